# ska flow through placement: make -f flow/flow.mk place, from the project root
#
# A stage reruns only when the hash of what it reads differs from the one stored beside its database.

FLOW_BUILD ?= build/flow
RTL ?= $(sort $(wildcard rtl/*.sv))
# threads of every stage, THREADS of the top makefile
NUM_CORES := $(or $(THREADS),8)
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

ORFS_WORK := $(abspath $(FLOW_BUILD))/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/ska/base
OPENROAD := openroad -exit -no_init -threads $(NUM_CORES)
STAGE_FILES := flow/common.tcl flow/settings.tcl constraints/ska.sdc

export SKA_BUILD := $(FLOW_BUILD)
export SKA_THREADS := $(NUM_CORES)
export SKA_SYNTH_ODB := $(FLOW_BUILD)/results/1_synth.odb
export DONT_USE_CELLS

.PHONY: synth floorplan global_place place place-image place-congestion check-floorplan check-floorplan-fails clean-flow

# the hash of a stage's inputs: $(1) files that it depends on
stage_hash = $$({ cat $(1); echo '$(DONT_USE_CELLS) $(RTL)'; } | sha256sum | cut -d' ' -f1)

# $(1) database, $(2) files that it depends on, $(3) commands that build it
define stage
	@mkdir -p $(FLOW_BUILD)/logs
	@hash=$(call stage_hash,$(2)); \
	if [ -f $(1) ] && [ "$$(cat $(1).sha256 2>/dev/null)" = "$$hash" ]; then \
		echo "$(notdir $(1)) is up to date"; \
	else \
		echo "$(notdir $(1)): building"; \
		rm -f $(1).sha256; \
		if ! ( $(3) ) > $(FLOW_BUILD)/logs/$(basename $(notdir $(1))).log 2>&1; then \
			tail -n 30 $(FLOW_BUILD)/logs/$(basename $(notdir $(1))).log; \
			echo "$(notdir $(1)) failed, see $(FLOW_BUILD)/logs/$(basename $(notdir $(1))).log"; \
			exit 1; \
		fi; \
		echo $$hash > $(1).sha256; \
	fi
endef

# The platform's makefile names 1_2_yosys.v and 1_2_yosys.sdc as two targets of one recipe, so under a parallel
# make it ran Yosys twice at once, and the two copies of the SDC collided ('cp: cannot create regular file
# 1_synth.sdc: File exists'), which failed CI once. Its sub-make therefore runs one job at a time.
synth:
	$(call stage,$(FLOW_BUILD)/results/1_synth.odb,$(RTL) flow/config.mk,\
		rm -rf $(ORFS_WORK) && mkdir -p $(FLOW_BUILD)/results && \
		$(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
			NUM_CORES=$(NUM_CORES) "DONT_USE_CELLS=$(DONT_USE_CELLS)" "VERILOG_FILES=$(abspath $(RTL))" synth && \
		cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/results/1_synth.v && \
		cp $(ORFS_RESULTS)/1_synth.odb $(FLOW_BUILD)/results/1_synth.odb && \
		cat $(RTL) | sha256sum > $(FLOW_BUILD)/results/rtl.sha256)

floorplan: synth
	$(call stage,$(FLOW_BUILD)/2_1_floorplan.odb,$(FLOW_BUILD)/results/1_synth.odb.sha256 flow/floorplan.tcl $(STAGE_FILES),\
		$(OPENROAD) flow/floorplan.tcl)
	$(call stage,$(FLOW_BUILD)/2_2_scan_swap.odb,$(FLOW_BUILD)/2_1_floorplan.odb.sha256 flow/scan_swap.tcl $(STAGE_FILES),\
		$(OPENROAD) flow/scan_swap.tcl)

global_place: floorplan
	$(call stage,$(FLOW_BUILD)/3_1_global_place.odb,$(FLOW_BUILD)/2_2_scan_swap.odb.sha256 flow/global_place.tcl $(STAGE_FILES),\
		$(OPENROAD) flow/global_place.tcl)
	$(call stage,$(FLOW_BUILD)/3_2_scan_stitch.odb,$(FLOW_BUILD)/3_1_global_place.odb.sha256 flow/scan_stitch.tcl $(STAGE_FILES),\
		$(OPENROAD) flow/scan_stitch.tcl)

place: global_place
	$(call stage,$(FLOW_BUILD)/3_3_repair.odb,$(FLOW_BUILD)/3_2_scan_stitch.odb.sha256 flow/repair.tcl $(STAGE_FILES),\
		$(OPENROAD) flow/repair.tcl)
	$(call stage,$(FLOW_BUILD)/3_place.odb,$(FLOW_BUILD)/3_3_repair.odb.sha256 flow/detail_place.tcl $(STAGE_FILES),\
		$(OPENROAD) flow/detail_place.tcl)

# picture of the placed layout for the run records
place-image: place
	klayout -zz -r flow/layout_image.py -rd layout_def=$(FLOW_BUILD)/3_place.def -rd image=$(FLOW_BUILD)/3_place.png

# trial global route for the congestion figures, outside CI
place-congestion: place
	$(OPENROAD) flow/congestion.tcl > $(FLOW_BUILD)/logs/congestion.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/logs/congestion.log; exit 1; }
	grep -E 'GRT-0096|GRT-0097|GRT-0101|Total|overflow' $(FLOW_BUILD)/logs/congestion.log | tail -n 20

# The chains are stitched in 3_2_scan_stitch, and the outline, macros, pins and grid are fixed before it.
FLOORPLAN_DATABASE ?= $(FLOW_BUILD)/3_2_scan_stitch.odb
check-floorplan: global_place check-floorplan-fails
	CHECK_DATABASE=$(FLOORPLAN_DATABASE) CHECK_SETTINGS=flow/settings.tcl $(OPENROAD) scripts/check_floorplan.tcl

# The planted case must fail the check on its macros, their pins, the port pins, layers and chains, or this target
# fails.
check-floorplan-fails:
	@mkdir -p $(FLOW_BUILD)/logs
	@if CHECK_DATABASE=tests/cases/floorplan_bad.def CHECK_SETTINGS=tests/cases/floorplan_bad_settings.tcl CHECK_PENDING=/dev/null \
			$(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_BUILD)/logs/check_floorplan_bad.log 2>&1; then \
		cat $(FLOW_BUILD)/logs/check_floorplan_bad.log; \
		echo "check_floorplan passed a floorplan that breaks the targets"; \
		exit 1; \
	fi
	@for item in settings/utilisation aspect utilisation macro_placement macro_pins pin_sides feedthrough/M6 routing_layers scan_chains; do \
		grep -q "^FAIL $$item:" $(FLOW_BUILD)/logs/check_floorplan_bad.log || \
			{ cat $(FLOW_BUILD)/logs/check_floorplan_bad.log; echo "check_floorplan missed $$item"; exit 1; }; \
	done
	@grep -q '^FAIL macro_pins: .*g_bank\[2\]\.u_ram\.u_macro/rd_out\[0\] 0\.048 um from' $(FLOW_BUILD)/logs/check_floorplan_bad.log || \
		{ cat $(FLOW_BUILD)/logs/check_floorplan_bad.log; echo "check_floorplan missed the abutting banks' pins"; exit 1; }
	@grep -E '^check_floorplan: [0-9]+ passed, [1-9][0-9]* failed' $(FLOW_BUILD)/logs/check_floorplan_bad.log
	@echo "check_floorplan rejected the planted case, as it must"

clean-flow:
	rm -rf $(FLOW_BUILD)
