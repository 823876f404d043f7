# Moray-SKA build and checks. Each stage writes under build/.

SHELL := /bin/bash
THREADS ?= 8
SIGNOFF ?= signoff
CONFIG := signoff/ska.toml

.PHONY: all test check-function check-bench check-mutants check-coverage check-early check-floorplan signoff clean

all: place

# flow stages: synth, floorplan, place
-include flow/flow.mk
# own simulations: scan shift and four-state reset
-include flow/sims.mk
# own checks: manufacturability rules and SLVT share
-include flow/checks.mk
# clock tree, routing, GDS and views
-include flow/cts.mk
-include flow/route.mk
# the README's hand-off picture
-include flow/image.mk
# flow timing against sign-off's
-include flow/compare.mk
# static IR drop estimate of the placed grid
-include flow/ir.mk
# the top-level bench at BINS = 64, which the sign-off command does not run
-include flow/bench.mk

# the README's test command: what CI runs
# Under make -j the function checks and the four-state simulation run beside synthesis and placement, and the
# early run and the floorplan check start together once the scan chains are stitched. bench-bins64 runs the bench at
# BINS = 64 beside them.
test: check-function bench-bins64 reset-x check-early check-floorplan

# cores for the function checks while the flow takes its own eight
FUNCTION_THREADS ?= $(THREADS)

# lock, design, bench, mutants and coverage in one run, which shares its builds and cores among them
check-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(FUNCTION_THREADS) --out build/signoff-function

check-bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff-bench

check-mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants -j $(THREADS) --out build/signoff-mutants

check-coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage -j $(THREADS) --out build/signoff-coverage

# The scan stitch gives the first placed database with every scan input driven, which the early run needs to judge
# all inputs, scan output delays and the exceptions' paths.
check-early: global_place
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/3_2_scan_stitch.odb -j $(THREADS) --out build/signoff-early

# The whole sign-off from a clean checkout: the flow to GDS and views, the sign-off command on the routed design,
# and beside it the own checks (rules, SLVT share, scan shift, scan_en hold, four-state reset, clock report) with
# their planted failing cases. Every step runs; the target fails unless the command says SIGNOFF PASS and every own
# check passes. The checks run in the background, one after another, so that they do not lengthen the chain,
# which on route-9 took 4 hours 34 minutes from synthesis to the end of the detailed route alone.
# The checks' line calls plain make, not $(MAKE), since make -n runs every line that names $(MAKE) and would
# start the sign-off command.
SIGNOFF_OUT ?= build/signoff
# extra options for the command, such as --record to renew runs/signoff.csv
SIGNOFF_ARGS ?=
SIGNOFF_CHECKS := check-rules check-rules-fails trunk-guides-fails vt-share vt-share-fails scan-shift scan-en-hold \
	scan-en-hold-fails reset-x clock-report check-floorplan-routed
signoff:
	@$(MAKE) --no-print-directory gds views
	@rm -f build/own-checks.out build/own-checks.status; \
	( status=0; \
	for check in $(SIGNOFF_CHECKS); do \
		make --no-print-directory $$check SCAN_DATABASE=build/flow/final.odb || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	echo $$status > build/own-checks.status ) > build/own-checks.out 2>&1 & \
	checks=$$!; \
	status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) 2>&1 | tee build/signoff.out; \
	tail -n 1 build/signoff.out | grep -q '^SIGNOFF PASS' || { echo "signoff: the command did not pass"; status=1; }; \
	wait $$checks; \
	cat build/own-checks.out; \
	[ "$$(cat build/own-checks.status 2>/dev/null)" = 0 ] || { echo "signoff: an own check failed or did not finish"; status=1; }; \
	exit $$status

clean:
	rm -rf build/flow build/signoff-*
