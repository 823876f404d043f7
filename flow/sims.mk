# scan shift and four-state reset simulations

SHELL := /bin/bash
SIMS_BUILD ?= build/sims
SIM_THREADS ?= 4
SCAN_DATABASE ?= build/flow/3_place.odb
SCAN_NETLIST ?= $(SIMS_BUILD)/scan/ska.v
SCAN_SIMULATOR ?= verilator
SCAN_BREAKS := tie swap
RESET_X_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: scan-shift scan-shift-fails reset-x reset-x-fails

$(SIMS_BUILD)/scan/ska.v: $(SCAN_DATABASE) scripts/scan_shift.tcl
	@mkdir -p $(@D)
	@SCAN_DATABASE=$(SCAN_DATABASE) SCAN_NETLIST=$@ SKA_THREADS=$(SIM_THREADS) \
		openroad -exit -no_init -threads $(SIM_THREADS) scripts/scan_shift.tcl > $(@D)/netlist.log 2>&1 || \
		{ tail -n 20 $(@D)/netlist.log; rm -f $@; echo "scan netlist: write_verilog failed"; exit 1; }

scan-shift: $(SCAN_NETLIST) scan-shift-fails
	@mkdir -p $(SIMS_BUILD)/scan
	@set -o pipefail; python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --out $(SIMS_BUILD)/scan \
		--simulator $(SCAN_SIMULATOR) --threads $(SIM_THREADS) | tee $(SIMS_BUILD)/scan/scan_shift.out

# Each planted break must fail in the simulation itself, with mismatches on chain 0, and not only in the trace.
scan-shift-fails: $(SCAN_NETLIST)
	@for mode in $(SCAN_BREAKS); do \
		folder=$(SIMS_BUILD)/scan_break_$$mode; \
		python3 tests/cases/scan_break.py --netlist $(SCAN_NETLIST) --out $$folder/ska.v --mode $$mode || exit 1; \
		if python3 scripts/scan_shift.py --netlist $$folder/ska.v --out $$folder --simulator $(SCAN_SIMULATOR) \
				--threads $(SIM_THREADS) > $$folder/scan_shift.out 2>&1; then \
			cat $$folder/scan_shift.out; echo "scan_shift passed the $$mode break"; exit 1; \
		fi; \
		grep -E '^chain +0: .*, [1-9][0-9]* mismatches' $$folder/scan_shift.out || \
			{ cat $$folder/scan_shift.out; echo "scan_shift missed the $$mode break in simulation"; exit 1; }; \
		tail -n 1 $$folder/scan_shift.out | grep -E '^scan_shift: .* FAIL$$' || { cat $$folder/scan_shift.out; exit 1; }; \
	done
	@echo "scan_shift rejected the planted breaks, as it must"

# $(1) folder, $(2) RTL files
define reset_x_run
	@mkdir -p $(1)
	@iverilog -g2012 -s ska_reset_x_tb -o $(1)/reset_x.vvp $(wildcard sim/*.sv) $(2) tb/ska_reset_x_tb.sv \
		> $(1)/build.log 2>&1 || { grep -v 'constant selects in always_' $(1)/build.log | head -n 30; \
		echo "reset_x: iverilog failed, see $(1)/build.log"; exit 1; }
	@vvp -n $(1)/reset_x.vvp > $(1)/simulation.log 2>&1; echo $$? > $(1)/status
	@grep '^reset_x:' $(1)/simulation.log | tail -n 17
endef

reset-x: reset-x-fails
	$(call reset_x_run,$(SIMS_BUILD)/reset_x,$(RESET_X_RTL))
	@[ "$$(cat $(SIMS_BUILD)/reset_x/status)" = 0 ] && grep -qx 'reset_x: PASS' $(SIMS_BUILD)/reset_x/simulation.log

# Without its reset, out_valid must show X while the readies are low, or this target fails.
reset-x-fails:
	@tests/cases/reset_x_break.sh $(SIMS_BUILD)/reset_x_break/rtl
	$(call reset_x_run,$(SIMS_BUILD)/reset_x_break,$(patsubst rtl/%,$(SIMS_BUILD)/reset_x_break/rtl/%,$(RESET_X_RTL)))
	@[ "$$(cat $(SIMS_BUILD)/reset_x_break/status)" != 0 ] && grep -qx 'reset_x: FAIL' $(SIMS_BUILD)/reset_x_break/simulation.log || \
		{ echo "reset_x passed RTL without the out_valid reset"; exit 1; }
	@grep -qE '^reset_x: out_valid +[0-9]+ +[1-9][0-9]* ' $(SIMS_BUILD)/reset_x_break/simulation.log || \
		{ echo "reset_x did not see out_valid unknown without its reset"; exit 1; }
	@echo "reset_x rejected RTL without the out_valid reset, as it must"
