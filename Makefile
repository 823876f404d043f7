# Moray-SKA build and checks. Each stage writes under build/.

SHELL := /bin/bash
THREADS ?= 8
SIGNOFF ?= signoff
CONFIG := signoff/ska.toml

.PHONY: all test check-bench check-mutants check-coverage check-early check-floorplan signoff clean

all: place

# flow stages: synth, floorplan, place
-include flow/flow.mk
# own simulations: scan shift and four-state reset
-include flow/sims.mk
# own checks: manufacturability rules and SLVT share
-include flow/checks.mk

# the README's test command: what CI runs
test: check-bench check-mutants check-coverage reset-x check-early check-floorplan

check-bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff-bench

check-mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants -j $(THREADS) --out build/signoff-mutants

check-coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage -j $(THREADS) --out build/signoff-coverage

check-early: place
	$(SIGNOFF) run $(CONFIG) --early build/flow/3_place.odb -j $(THREADS) --out build/signoff-early

clean:
	rm -rf build/flow build/signoff-*
