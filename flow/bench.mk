# The top-level bench at another bin count. The sign-off command runs the bench with the design's default
# parameters only (BINS = 48), so this target builds it again with +define+SKA_TB_BINS, which the bench passes to
# the block, using the simulator and flags of the sign-off command's bench build (Verilator 5, --timing, -O1, the
# bench's long initial process compiled without optimisation). The kit's clock gate is the project's model in sim/. The target fails unless every run ends with BENCH PASS and
# prints no BENCH FAIL; a build that fails or a run that crashes fails it too.

SHELL := /bin/bash
BENCH_BINS ?= 64
BENCH_BINS_BUILD ?= build/bench-bins$(BENCH_BINS)
# one core: under CI's make -j 4 the flow takes eight and the function checks six of the fifteen
BENCH_THREADS ?= 1
# runs, each as +test=NAME +seed=1
BENCH_BINS_TESTS ?= refill_loop workload keysets
BENCH_BINS_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_BINS_TB := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_BINS_PERIOD := $(shell python3 -c 'import json; print("%g" % json.load(open("design.json"))["clocks"][0]["period_ns"])')

.PHONY: bench-bins64

$(BENCH_BINS_BUILD)/obj/bench: $(BENCH_BINS_RTL) $(BENCH_BINS_TB) $(wildcard sim/*.sv) flow/bench.mk design.json
	@rm -rf $(BENCH_BINS_BUILD)/obj && mkdir -p $(BENCH_BINS_BUILD)
	@verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
		-Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DSKA_TB_BINS=$(BENCH_BINS) \
		--Mdir $(BENCH_BINS_BUILD)/obj --cc --main --exe --prefix Vbench --top-module ska_tb -o bench \
		--x-initial unique --x-assign unique --output-groups $(BENCH_THREADS) --output-split-cfuncs 1000 \
		-Itb -Irtl $(wildcard sim/*.sv) $(BENCH_BINS_RTL) $(BENCH_BINS_TB) > $(BENCH_BINS_BUILD)/build.log 2>&1 || \
		{ grep -m 5 '^%Error' $(BENCH_BINS_BUILD)/build.log; echo "bench-bins$(BENCH_BINS): verilator failed, see $(BENCH_BINS_BUILD)/build.log"; exit 1; }
	@python3 scripts/verilator_long.py $(BENCH_BINS_BUILD)/obj Vbench > $(BENCH_BINS_BUILD)/long.log 2>&1 || \
		{ cat $(BENCH_BINS_BUILD)/long.log; echo "bench-bins$(BENCH_BINS): splitting the long processes failed"; exit 1; }
	@MAKEFLAGS= make -s -C $(BENCH_BINS_BUILD)/obj -f Vbench.mk -j $(BENCH_THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
		> $(BENCH_BINS_BUILD)/compile.log 2>&1 || \
		{ tail -n 20 $(BENCH_BINS_BUILD)/compile.log; echo "bench-bins$(BENCH_BINS): the C++ build failed, see $(BENCH_BINS_BUILD)/compile.log"; exit 1; }
	@test -x $@ || { echo "bench-bins$(BENCH_BINS): no program built"; exit 1; }

# A run passes when it exits with 0, prints no BENCH FAIL and its last line, figures and Verilator's own lines
# aside, is BENCH PASS: the sign-off command's reading.
bench-bins64: $(BENCH_BINS_BUILD)/obj/bench
	@status=0; \
	for test in $(BENCH_BINS_TESTS); do \
		log=$(BENCH_BINS_BUILD)/run.$$test.log; \
		start=$$(date +%s.%N); \
		prlimit --fsize=50000000 --core=0 --stack=1000000000 $< +verilator+seed+1 +test=$$test +seed=1 \
			+period_ns=$(BENCH_BINS_PERIOD) > $$log 2>&1; code=$$?; \
		seconds=$$(awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN { print b - a }'); \
		last=$$(grep -v -E '^(FIGURE |SIGNOFF |- |\s*$$)' $$log | tail -n 1); \
		grep -E '^(FIGURE|REFILL_LOOP|INSTEP|KEYMIX)' $$log | sed "s/^/bench-bins$(BENCH_BINS) $$test: /"; \
		if [ $$code = 0 ] && ! grep -q 'BENCH FAIL' $$log && [ "$$last" = "BENCH PASS" ]; then \
			printf 'bench-bins$(BENCH_BINS) %s: PASS in %.1f s\n' $$test $$seconds; \
		else \
			printf 'bench-bins$(BENCH_BINS) %s: FAIL in %.1f s (exit %s): %s\n' $$test $$seconds $$code \
				"$$(grep -m 1 'BENCH FAIL' $$log || echo "$$last")"; \
			status=1; \
		fi; \
	done; \
	exit $$status
