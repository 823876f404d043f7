# ska flow after placement: make -f flow/route.mk gds views, from the project root

ifndef stage
include flow/flow.mk
endif
ifndef CLOCK_MODES
include flow/cts.mk
endif

export SKA_THREADS := $(NUM_CORES)
PYTHON_EXE ?= python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
ROUTE_FILES := $(STAGE_FILES) flow/corners.tcl
MACROS := fakeram7_128x64 fakeram_256x64 fakeram7_64x256
KLAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
	$(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

.PHONY: global_route detail_route_trunks detail_route eco eco-hash closure rule_repair final gds views route-image

global_route: cts
	$(call stage,$(FLOW_BUILD)/5_1_global_route.odb,$(FLOW_BUILD)/4_cts.odb.sha256 flow/global_route.tcl flow/global_route_common.tcl flow/clock.tcl \
		scripts/trunk_guides.tcl $(ROUTE_FILES) $(wildcard flow/clock_layers.tcl),\
		$(OPENROAD) flow/global_route.tcl)

# The clock trunks alone, in routing sessions of their own (runs/trunk-below-m6.rst). The detailed route and the
# ECO's route hold their wires as fixed metal.
detail_route_trunks: global_route
	$(call stage,$(FLOW_BUILD)/5_2_trunk_route.odb,$(FLOW_BUILD)/5_1_global_route.odb.sha256 flow/detail_route_trunks.tcl \
		flow/detail_route_trunks_session.tcl flow/trunk_route.tcl flow/eco_wires.tcl scripts/trunk_guides.tcl $(STAGE_FILES),\
		$(OPENROAD) flow/detail_route_trunks.tcl)

detail_route: detail_route_trunks
	$(call stage,$(FLOW_BUILD)/5_2_detail_route.odb,$(FLOW_BUILD)/5_2_trunk_route.odb.sha256 flow/detail_route.tcl \
		flow/trunk_route.tcl flow/eco_wires.tcl $(STAGE_FILES),\
		$(OPENROAD) flow/detail_route.tcl)

# timing and electrical repair on the extracted parasitics, routing again only what it changed, one session a round
# until a round writes eco/done
# A round takes over an hour, so the rounds that an earlier run of the same inputs finished (eco/inputs.sha256
# holds their hash, and violations_N.txt ends round N) are kept, and the stage goes on from the next. Each round's
# session writes eco/session_N.log, which then goes into the stage's log.
ECO_INPUTS = $(FLOW_BUILD)/5_2_detail_route.odb.sha256 flow/eco.tcl flow/eco_extract.tcl flow/eco_droute.tcl flow/trunk_route.tcl flow/detail_route_trunks_session.tcl flow/eco_wires.tcl flow/access_points.tcl scripts/trunk_guides.tcl flow/clock_eco.tcl flow/clock.tcl flow/global_route_common.tcl flow/scan_enable.tcl flow/slew_leftovers.tcl $(ROUTE_FILES) $(wildcard flow/clock_layers.tcl)
ECO_DIR = $(FLOW_BUILD)/eco
eco: detail_route
	$(call stage,$(FLOW_BUILD)/5_3_eco.odb,$(ECO_INPUTS),\
		if [ -f $(ECO_DIR)/done ] || [ "$$(cat $(ECO_DIR)/inputs.sha256 2>/dev/null)" != "$$hash" ]; then \
			rm -rf $(ECO_DIR) && mkdir -p $(ECO_DIR) && echo $$hash > $(ECO_DIR)/inputs.sha256; \
		fi && first=1 && while [ -f $(ECO_DIR)/violations_$$first.txt ]; do first=$$((first + 1)); done && \
		if [ $$first -gt 1 ]; then echo "eco: rounds 1 to $$((first - 1)) of an earlier run of the same inputs kept"; fi && \
		for round in 1 2 3 4 5 6; do \
			[ $$round -lt $$first ] && continue; \
			SKA_ECO_ROUND=$$round $(OPENROAD) flow/eco.tcl > $(ECO_DIR)/session_$$round.log 2>&1; status=$$?; \
			cat $(ECO_DIR)/session_$$round.log; \
			[ $$status = 0 ] || exit 1; \
			[ -f $(ECO_DIR)/done ] && break; \
		done && [ -f $(ECO_DIR)/done ])

# the hash that the ECO stage keeps its rounds by
eco-hash:
	@echo $(call stage_hash,$(ECO_INPUTS))

# one more round on the ECO's result whose setup repair adds no cell (flow/eco_closure.tcl), in a build folder of
# its own: its input is the ECO's database and the router report of the ECO's last routed round (the detailed
# route's where the ECO routed none), and it routes up to two rounds
CLOSURE_DIR = $(FLOW_BUILD)/closure
closure: eco
	$(call stage,$(FLOW_BUILD)/5_4_closure.odb,$(FLOW_BUILD)/5_3_eco.odb.sha256 flow/eco_closure.tcl $(filter-out $(FLOW_BUILD)/5_2_detail_route.odb.sha256,$(ECO_INPUTS)),\
		rm -rf $(CLOSURE_DIR) && mkdir -p $(CLOSURE_DIR)/reports && \
		ln -s $(abspath $(FLOW_BUILD))/5_3_eco.odb $(CLOSURE_DIR)/5_2_detail_route.odb && \
		last=$$(ls $(ECO_DIR)/violations_*.txt 2>/dev/null | wc -l) && \
		if [ $$last -gt 0 ]; then report=$(FLOW_BUILD)/reports/eco_drc_$$last.rpt; else report=$(FLOW_BUILD)/reports/detail_route_drc.rpt; fi && \
		echo "closure: leftover router violations from $$report" && cp $$report $(CLOSURE_DIR)/reports/detail_route_drc.rpt && \
		for round in 1 2 3; do \
			SKA_BUILD=$(CLOSURE_DIR) SKA_ECO_ROUND=$$round $(OPENROAD) flow/eco_closure.tcl || exit 1; \
			[ -f $(CLOSURE_DIR)/eco/done ] && break; \
		done && [ -f $(CLOSURE_DIR)/eco/done ] && mv $(CLOSURE_DIR)/5_3_eco.odb $(FLOW_BUILD)/5_4_closure.odb)

# the router over the closed design with no wire held, for the rules that it does not count against held trunks,
# in runs that time their own extracted wires and route again or repair hold where they must; the stage fails,
# and saves nothing, where its last run still leaves a router violation or hold under its floor
rule_repair: closure
	$(call stage,$(FLOW_BUILD)/5_5_rule_repair.odb,$(FLOW_BUILD)/5_4_closure.odb.sha256 flow/rule_repair.tcl \
		flow/rule_repair_route.tcl flow/rule_repair_timing.tcl flow/global_route_common.tcl flow/trunk_route.tcl \
		flow/access_points.tcl scripts/trunk_guides.tcl $(ROUTE_FILES) $(wildcard flow/clock_layers.tcl),\
		$(OPENROAD) flow/rule_repair.tcl)

final: rule_repair
	$(call stage,$(FLOW_BUILD)/final.odb,$(FLOW_BUILD)/5_5_rule_repair.odb.sha256 flow/finish.tcl $(ROUTE_FILES),\
		$(OPENROAD) flow/finish.tcl)

# DEF and the kit's cell GDS merged by KLayout, as the platform's own flow does it. The kit ships no GDS for the
# fakeram macros, so they stay empty cells (GDS_ALLOW_EMPTY) and the decks see them as black boxes. The .lyt names
# its LEFs relative to the DEF's folder, so both are given by their real paths.
gds: final
	$(call stage,$(FLOW_BUILD)/final_merged.gds,$(FLOW_BUILD)/final.odb.sha256 flow/route.mk,\
		$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
			--output $(FLOW_BUILD)/klayout.lyt --lef-files $(KLAYOUT_LEFS) --reference-dir $(realpath $(FLOW_BUILD)) && \
		GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=ska -rd in_def=$(realpath $(FLOW_BUILD))/final.def \
			-rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$(FLOW_BUILD)/final_merged.gds \
			-rd tech_file=$(FLOW_BUILD)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py && \
		ln -f $(FLOW_BUILD)/final_merged.gds $(FLOW_BUILD)/final.gds)

# hand-off views
# The views read only the routed files, whose contents are hashed into views/inputs.sha256, so a stage reruns when
# the design or its script changes. views-only builds them on an existing build folder without the stages before
# it, for example make views-only FLOW_BUILD=build/route2 with final.odb, final.def, final.gds, final_ss.spef and
# final_ff.spef in it. The rule report is made by plain make rather than $(MAKE), which make -n would run.
VIEWS_DIR := $(FLOW_BUILD)/views
VIEWS_INPUTS := final.odb final.def final.gds final_ss.spef final_ff.spef
VIEWS_FILES := $(VIEWS_DIR)/inputs.sha256 flow/views_corner.tcl $(ROUTE_FILES)
VIEWS_LYT := $(PLATFORM_DIR)/KLayout/asap7.lyt
# output load of the SDC, fF, at which the port check reads the models' clock-to-output tables
VIEWS_LOAD := 5
VIEWS_PUBLISHED := ska.lef ska_func.sdc ska_shift.sdc scan_chains.rpt check_rules.rpt \
	lef_check.rpt port_check_ss.rpt port_check_ff.rpt port_check_tt.rpt sdc_check_func.rpt sdc_check_shift.rpt

.PHONY: views-only views-publish

define views_recipe
	@for file in $(VIEWS_INPUTS); do \
		[ -s $(FLOW_BUILD)/$$file ] || { echo "views: $(FLOW_BUILD)/$$file is missing"; exit 1; }; \
	done
	@mkdir -p $(VIEWS_DIR) && cd $(FLOW_BUILD) && sha256sum -b $(VIEWS_INPUTS) > views/inputs.sha256
	$(call stage,$(VIEWS_DIR)/ska_ss.lib,$(VIEWS_FILES) flow/views.tcl flow/views_abstract.tcl flow/views_scan.tcl,\
		SKA_CORNER=ss $(OPENROAD) flow/views.tcl)
	$(call stage,$(VIEWS_DIR)/ska_ff.lib,$(VIEWS_FILES) flow/views.tcl,\
		SKA_CORNER=ff $(OPENROAD) flow/views.tcl)
	$(call stage,$(VIEWS_DIR)/ska_tt.lib,$(VIEWS_FILES) flow/views.tcl,\
		SKA_CORNER=tt $(OPENROAD) flow/views.tcl)
	@for corner in ss ff tt; do ln -sf $(abspath $(FLOW_BUILD))/final_$$( [ $$corner = tt ] && echo ss || echo $$corner ).spef \
		$(VIEWS_DIR)/ska_$$corner.spef; done
	$(foreach mode,func shift,$(call views_sdc,$(mode)))
	$(call stage,$(VIEWS_DIR)/check_rules.rpt,$(VIEWS_DIR)/inputs.sha256 scripts/check_rules.tcl flow/settings.tcl,\
		make --no-print-directory -f Makefile check-rules CHECK_ODB=$(FLOW_BUILD)/final.odb CHECKS_BUILD=$(VIEWS_DIR)/rules \
			> $(VIEWS_DIR)/rules.out; [ -s $(VIEWS_DIR)/rules/check_rules.rpt ] && \
		grep -q '^check_rules: [0-9]* violations$$' $(VIEWS_DIR)/rules/check_rules.rpt && \
		{ echo "# Copied by make views from make check-rules (scripts/check_rules.tcl) on the routed database."; \
			cat $(VIEWS_DIR)/rules/check_rules.rpt; } > $(VIEWS_DIR)/check_rules.rpt)
	@$(VIEWS_CHECKS)
endef

# $(1) mode: the stand-alone SDC and the timing with the project's SDC, then the timing with the stand-alone SDC,
# with the plant read on top of it
define views_sdc
	$(call stage,$(VIEWS_DIR)/ska_$(1).sdc,$(VIEWS_FILES) flow/views_sdc.tcl,\
		SKA_MODE=$(1) SKA_SDC=project SKA_TIMING=$(VIEWS_DIR)/sdc_$(1)_project.tsv $(OPENROAD) flow/views_sdc.tcl)
	$(call stage,$(VIEWS_DIR)/sdc_$(1)_standalone.tsv,$(VIEWS_FILES) flow/views_sdc.tcl $(VIEWS_DIR)/ska_$(1).sdc \
			tests/cases/views_sdc_plant.tcl,\
		SKA_MODE=$(1) SKA_SDC=$(VIEWS_DIR)/ska_$(1).sdc SKA_TIMING=$(VIEWS_DIR)/sdc_$(1)_standalone.tsv \
			SKA_PLANT=tests/cases/views_sdc_plant.tcl SKA_PLANT_TIMING=$(VIEWS_DIR)/sdc_$(1)_plant.tsv \
			$(OPENROAD) flow/views_sdc.tcl)

endef

# The checks of the views rerun on every call. The LEF and SDC checks must pass on the views and fail on their
# plants. The port check records how far the timing model is from the routed timing; a figure over its bar is
# printed and recorded and stops nothing, since the difference is write_timing_model's own, while a port check
# that can't run fails.
define VIEWS_CHECKS
status=0; \
$(PYTHON_EXE) scripts/views_lef_check.py --lef $(VIEWS_DIR)/ska.lef --gds $(FLOW_BUILD)/final.gds --lyt $(VIEWS_LYT) \
	--report $(VIEWS_DIR)/lef_check.rpt > $(VIEWS_DIR)/lef_check.out 2>&1 || { cat $(VIEWS_DIR)/lef_check.out; status=1; }; \
tail -n 1 $(VIEWS_DIR)/lef_check.out; \
rm -f $(VIEWS_DIR)/ska_plant.lef; \
$(PYTHON_EXE) tests/cases/views_lef_plant.py --lef $(VIEWS_DIR)/ska.lef --out $(VIEWS_DIR)/ska_plant.lef || status=1; \
$(PYTHON_EXE) scripts/views_lef_check.py --lef $(VIEWS_DIR)/ska_plant.lef --gds $(FLOW_BUILD)/final.gds --lyt $(VIEWS_LYT) \
	> $(VIEWS_DIR)/lef_plant.out 2>&1; \
if [ $$? -ne 1 ]; then \
	tail -n 5 $(VIEWS_DIR)/lef_plant.out; echo "views_lef_check did not reject the planted LEF"; status=1; \
else \
	for item in outline names layer position shapes coverage; do \
		grep -q "^FAIL $$item:" $(VIEWS_DIR)/lef_plant.out || { echo "views_lef_check missed the planted $$item mismatch"; status=1; }; \
	done; \
	echo "views_lef_check rejected the planted LEF: $$(grep -c '^FAIL' $(VIEWS_DIR)/lef_plant.out) mismatches"; \
fi; \
for corner in ss ff tt; do \
	python3 scripts/views_port_check.py --lib $(VIEWS_DIR)/ska_$$corner.lib --timing $(VIEWS_DIR)/port_timing_$$corner.tsv \
		--latency $(VIEWS_DIR)/clock_latency_$${corner}_none.rpt --load $(VIEWS_LOAD) \
		--report $(VIEWS_DIR)/port_check_$$corner.rpt > $(VIEWS_DIR)/port_check_$$corner.out 2>&1; \
	[ $$? -le 1 ] || { cat $(VIEWS_DIR)/port_check_$$corner.out; status=1; }; \
	echo "$$corner: $$(tail -n 1 $(VIEWS_DIR)/port_check_$$corner.out), recorded in port_check_$$corner.rpt"; \
done; \
for mode in func shift; do \
	python3 scripts/views_sdc_compare.py $(VIEWS_DIR)/sdc_$${mode}_project.tsv $(VIEWS_DIR)/sdc_$${mode}_standalone.tsv \
		--label "$$mode at SS" --report $(VIEWS_DIR)/sdc_check_$$mode.rpt > $(VIEWS_DIR)/sdc_check_$$mode.out 2>&1 || \
		{ cat $(VIEWS_DIR)/sdc_check_$$mode.out; status=1; }; \
	tail -n 1 $(VIEWS_DIR)/sdc_check_$$mode.out; \
	python3 scripts/views_sdc_compare.py $(VIEWS_DIR)/sdc_$${mode}_project.tsv $(VIEWS_DIR)/sdc_$${mode}_plant.tsv \
		--label "$$mode at SS, planted" > $(VIEWS_DIR)/sdc_plant_$$mode.out 2>&1; \
	if [ $$? -ne 1 ] || ! grep -q '^DIFFERENT setup ' $(VIEWS_DIR)/sdc_plant_$$mode.out; then \
		tail -n 5 $(VIEWS_DIR)/sdc_plant_$$mode.out; echo "views_sdc_compare missed the planted difference in $$mode"; status=1; \
	else \
		echo "views_sdc_compare rejected the planted SDC in $$mode: $$(tail -n 1 $(VIEWS_DIR)/sdc_plant_$$mode.out)"; \
	fi; \
done; \
grep -E '^(check_rules|scan|abstract):' $(VIEWS_DIR)/check_rules.rpt $(FLOW_BUILD)/logs/ska_ss.log | sed 's/^[^:]*://'; \
exit $$status
endef

views: gds
	$(views_recipe)

views-only:
	$(views_recipe)

# Copies of the small text views into the repository's views folder; GDS, netlists and SPEF stay in the build.
views-publish:
	@mkdir -p views
	@for file in $(VIEWS_PUBLISHED); do \
		[ -s $(VIEWS_DIR)/$$file ] || { echo "views-publish: $(VIEWS_DIR)/$$file is missing, run make views first"; exit 1; }; \
		cp $(VIEWS_DIR)/$$file views/$$file; \
	done
	@echo "views-publish: $(words $(VIEWS_PUBLISHED)) files copied to views/"

# Picture of the routed layout (M2 to M7) from the GDS, for the run records
route-image: gds
	klayout -zz -r flow/routed_image.py -rd gds=$(FLOW_BUILD)/final.gds -rd image=$(FLOW_BUILD)/final.png
