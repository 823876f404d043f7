# manufacturability rule, Vt share, routed floorplan and scan_en timing checks on a database, with their planted
# failing cases

CHECK_ODB ?= build/flow/final.odb
CHECKS_BUILD ?= build/checks
CHECKS_OPENROAD := openroad -exit -no_init -threads 2
CHECK_FLOORPLAN_ODB ?= $(dir $(CHECK_ODB))2_2_scan_swap.odb
GUIDES_ODB ?= $(dir $(CHECK_ODB))5_1_global_route.odb

.PHONY: check-rules check-rules-fails vt-share vt-share-fails check-floorplan-routed check-floorplan-routed-fails \
	trunk-guides trunk-guides-fails scan-en-hold scan-en-hold-fails

check-rules:
	@mkdir -p $(CHECKS_BUILD) && rm -f $(CHECKS_BUILD)/check_rules.rpt
	@CHECK_DATABASE=$(CHECK_ODB) CHECK_SETTINGS=flow/settings.tcl CHECK_REPORT=$(CHECKS_BUILD)/check_rules.rpt \
		$(CHECKS_OPENROAD) scripts/check_rules.tcl > $(CHECKS_BUILD)/check_rules.log 2>&1; status=$$?; \
	if [ -f $(CHECKS_BUILD)/check_rules.rpt ]; then cat $(CHECKS_BUILD)/check_rules.rpt; else tail -n 30 $(CHECKS_BUILD)/check_rules.log; fi; \
	exit $$status

# The plant adds one breach of each rule to a copy of the database, and a second clock trunk breach behind a clock
# gate. Each rule, and the trunk count behind gates, must count more violations on the copy than on the database
# itself, or this target fails.
check-rules-fails:
	@mkdir -p $(CHECKS_BUILD) && rm -f $(CHECKS_BUILD)/rules_plant.odb $(CHECKS_BUILD)/check_rules_base.rpt $(CHECKS_BUILD)/check_rules_plant.rpt
	@PLANT_DATABASE=$(CHECK_ODB) PLANT_OUTPUT=$(CHECKS_BUILD)/rules_plant.odb \
		$(CHECKS_OPENROAD) tests/cases/rules_plant.tcl > $(CHECKS_BUILD)/rules_plant.log 2>&1 || \
		{ tail -n 30 $(CHECKS_BUILD)/rules_plant.log; echo "rules_plant.tcl failed"; exit 1; }
	@grep "^rules_plant:" $(CHECKS_BUILD)/rules_plant.log
	@CHECK_DATABASE=$(CHECK_ODB) CHECK_SETTINGS=flow/settings.tcl CHECK_REPORT=$(CHECKS_BUILD)/check_rules_base.rpt \
		$(CHECKS_OPENROAD) scripts/check_rules.tcl > $(CHECKS_BUILD)/check_rules_base.log 2>&1; \
	CHECK_DATABASE=$(CHECKS_BUILD)/rules_plant.odb CHECK_SETTINGS=flow/settings.tcl CHECK_REPORT=$(CHECKS_BUILD)/check_rules_plant.rpt \
		$(CHECKS_OPENROAD) scripts/check_rules.tcl > $(CHECKS_BUILD)/check_rules_plant.log 2>&1; \
	if [ $$? -ne 1 ]; then tail -n 30 $(CHECKS_BUILD)/check_rules_plant.log; echo "check_rules did not fail on the planted case"; exit 1; fi
	@for rule in clock_trunk clock_trunk/gated padding feedthrough; do \
		base=$$(sed -n "s|^$$rule: \([0-9]*\) violations* .*|\1|p" $(CHECKS_BUILD)/check_rules_base.rpt); \
		planted=$$(sed -n "s|^$$rule: \([0-9]*\) violations* .*|\1|p" $(CHECKS_BUILD)/check_rules_plant.rpt); \
		if [ -z "$$base" ] || [ -z "$$planted" ] || [ "$$planted" -le "$$base" ]; then \
			cat $(CHECKS_BUILD)/check_rules_plant.rpt; echo "check_rules missed the planted $$rule breach ($${base:-?} before, $${planted:-?} after)"; exit 1; \
		fi; \
		echo "$$rule: $$base violations before the plant, $$planted after"; \
	done
	@echo "check_rules rejected the planted breach of every rule, as it must"

vt-share:
	@mkdir -p $(CHECKS_BUILD) && rm -f $(CHECKS_BUILD)/vt_share.rpt
	@CHECK_DATABASE=$(CHECK_ODB) CHECK_SETTINGS=flow/settings.tcl CHECK_REPORT=$(CHECKS_BUILD)/vt_share.rpt \
		$(CHECKS_OPENROAD) scripts/vt_share.tcl > $(CHECKS_BUILD)/vt_share.log 2>&1; status=$$?; \
	if [ -f $(CHECKS_BUILD)/vt_share.rpt ]; then cat $(CHECKS_BUILD)/vt_share.rpt; else tail -n 30 $(CHECKS_BUILD)/vt_share.log; fi; \
	exit $$status

# The plant swaps two in five cells of a copy to SLVT, and the check must fail on it.
vt-share-fails:
	@mkdir -p $(CHECKS_BUILD) && rm -f $(CHECKS_BUILD)/vt_share_plant.odb $(CHECKS_BUILD)/vt_share_plant.rpt
	@PLANT_DATABASE=$(CHECK_ODB) PLANT_OUTPUT=$(CHECKS_BUILD)/vt_share_plant.odb \
		$(CHECKS_OPENROAD) tests/cases/vt_share_plant.tcl > $(CHECKS_BUILD)/vt_share_plant.log 2>&1 || \
		{ tail -n 30 $(CHECKS_BUILD)/vt_share_plant.log; echo "vt_share_plant.tcl failed"; exit 1; }
	@grep "^vt_share_plant:" $(CHECKS_BUILD)/vt_share_plant.log
	@CHECK_DATABASE=$(CHECKS_BUILD)/vt_share_plant.odb CHECK_SETTINGS=flow/settings.tcl CHECK_REPORT=$(CHECKS_BUILD)/vt_share_plant.rpt \
		$(CHECKS_OPENROAD) scripts/vt_share.tcl > $(CHECKS_BUILD)/vt_share_plant_check.log 2>&1; \
	if [ $$? -ne 1 ] || ! grep -q "^vt_share: SLVT .*, FAIL$$" $(CHECKS_BUILD)/vt_share_plant.rpt; then \
		tail -n 30 $(CHECKS_BUILD)/vt_share_plant_check.log; echo "vt_share did not fail on the planted case"; exit 1; \
	fi
	@tail -n 1 $(CHECKS_BUILD)/vt_share_plant.rpt
	@echo "vt_share rejected the planted SLVT share, as it must"

# The floorplan check on the routed database, where it also judges the layers of every signal wire. The outline
# and utilisation still come from the floorplan database.
check-floorplan-routed: check-floorplan-routed-fails
	@mkdir -p $(CHECKS_BUILD)
	@CHECK_DATABASE=$(CHECK_ODB) CHECK_FLOORPLAN=$(CHECK_FLOORPLAN_ODB) CHECK_SETTINGS=flow/settings.tcl \
		$(CHECKS_OPENROAD) scripts/check_floorplan.tcl > $(CHECKS_BUILD)/check_floorplan_routed.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|OPEN) |^check_floorplan: ' $(CHECKS_BUILD)/check_floorplan_routed.log || \
		{ tail -n 30 $(CHECKS_BUILD)/check_floorplan_routed.log; status=1; }; \
	exit $$status

# The planted case has a wire on M8 and an M7 wire that ends in a via to M8. The check must name both nets.
check-floorplan-routed-fails:
	@mkdir -p $(CHECKS_BUILD)
	@if CHECK_DATABASE=tests/cases/floorplan_routed_bad.def CHECK_SETTINGS=flow/settings.tcl CHECK_PENDING=/dev/null \
			$(CHECKS_OPENROAD) scripts/check_floorplan.tcl > $(CHECKS_BUILD)/check_floorplan_routed_bad.log 2>&1; then \
		cat $(CHECKS_BUILD)/check_floorplan_routed_bad.log; echo "check_floorplan passed wires above M7"; exit 1; \
	fi
	@for net in in_valid out_valid; do \
		grep -q "^FAIL routing_layers: .*$$net on M8" $(CHECKS_BUILD)/check_floorplan_routed_bad.log || \
			{ cat $(CHECKS_BUILD)/check_floorplan_routed_bad.log; echo "check_floorplan missed $$net on M8"; exit 1; }; \
	done
	@grep "^FAIL routing_layers:" $(CHECKS_BUILD)/check_floorplan_routed_bad.log
	@echo "check_floorplan rejected the planted wire and via above M7, as it must"

# Clock trunk guides below M6 on the global route, outside the gcells of each net's own pins, by cause
trunk-guides:
	@mkdir -p $(CHECKS_BUILD) && rm -f $(CHECKS_BUILD)/trunk_guides.rpt
	@GUIDES_DATABASE=$(GUIDES_ODB) GUIDES_REPORT=$(CHECKS_BUILD)/trunk_guides.rpt \
		$(CHECKS_OPENROAD) scripts/trunk_guides.tcl > $(CHECKS_BUILD)/trunk_guides.log 2>&1; status=$$?; \
	if [ -f $(CHECKS_BUILD)/trunk_guides.rpt ]; then cat $(CHECKS_BUILD)/trunk_guides.rpt; else tail -n 30 $(CHECKS_BUILD)/trunk_guides.log; fi; \
	exit $$status

# The plant adds an M4 guide ten gcells long to the first trunk net of a copy, and the count must rise.
trunk-guides-fails:
	@mkdir -p $(CHECKS_BUILD) && rm -f $(CHECKS_BUILD)/trunk_guides_plant.odb $(CHECKS_BUILD)/trunk_guides_base.rpt $(CHECKS_BUILD)/trunk_guides_plant.rpt
	@PLANT_DATABASE=$(GUIDES_ODB) PLANT_OUTPUT=$(CHECKS_BUILD)/trunk_guides_plant.odb \
		$(CHECKS_OPENROAD) tests/cases/trunk_guides_plant.tcl > $(CHECKS_BUILD)/trunk_guides_plant.log 2>&1 || \
		{ tail -n 30 $(CHECKS_BUILD)/trunk_guides_plant.log; echo "trunk_guides_plant.tcl failed"; exit 1; }
	@grep "^trunk_guides_plant:" $(CHECKS_BUILD)/trunk_guides_plant.log
	@GUIDES_DATABASE=$(GUIDES_ODB) GUIDES_REPORT=$(CHECKS_BUILD)/trunk_guides_base.rpt \
		$(CHECKS_OPENROAD) scripts/trunk_guides.tcl > $(CHECKS_BUILD)/trunk_guides_base.log 2>&1; \
	GUIDES_DATABASE=$(CHECKS_BUILD)/trunk_guides_plant.odb GUIDES_REPORT=$(CHECKS_BUILD)/trunk_guides_plant.rpt \
		$(CHECKS_OPENROAD) scripts/trunk_guides.tcl > $(CHECKS_BUILD)/trunk_guides_plant_check.log 2>&1; \
	if [ $$? -ne 1 ]; then tail -n 30 $(CHECKS_BUILD)/trunk_guides_plant_check.log; echo "trunk_guides did not fail on the planted case"; exit 1; fi
	@base=$$(sed -n 's|^trunk_guides: .*, \([0-9]*\) outside on .*|\1|p' $(CHECKS_BUILD)/trunk_guides_base.rpt); \
	planted=$$(sed -n 's|^trunk_guides: .*, \([0-9]*\) outside on .*|\1|p' $(CHECKS_BUILD)/trunk_guides_plant.rpt); \
	if [ -z "$$base" ] || [ -z "$$planted" ] || [ "$$planted" -le "$$base" ]; then \
		cat $(CHECKS_BUILD)/trunk_guides_plant.rpt; echo "trunk_guides missed the planted guide ($${base:-?} before, $${planted:-?} after)"; exit 1; \
	fi; \
	echo "trunk_guides: $$base guide boxes outside pin gcells before the plant, $$planted after, as it must"

# scan_en hold and setup in shift at SS and FF, one session a corner, on the SPEF files beside the database
# SCAN_EN_ESTIMATE=placement times a placed database on the placement estimate instead.
SCAN_EN_ESTIMATE ?=
SCAN_EN_PASS = worst hold [+-][0-9]+\.[0-9] ps at [^ ]+, [0-9]+ endpoints under 0, [0-9]+ under \+10 ps, worst setup [+-][0-9]+\.[0-9] ps, PASS

# $(1) corner, $(2) SDC, $(3) name of the report and log
scan_en_hold_run = SCAN_EN_DATABASE=$(CHECK_ODB) SCAN_EN_CORNER=$(1) SCAN_EN_SDC=$(2) \
	$(if $(SCAN_EN_ESTIMATE),SCAN_EN_ESTIMATE=$(SCAN_EN_ESTIMATE),SCAN_EN_SPEF=$(CHECK_ODB:.odb=)_$(1).spef) \
	SCAN_EN_REPORT=$(CHECKS_BUILD)/$(3)_$(1).rpt SKA_THREADS=2 \
	$(CHECKS_OPENROAD) scripts/scan_en_hold.tcl > $(CHECKS_BUILD)/$(3)_$(1).log 2>&1

scan-en-hold:
	@mkdir -p $(CHECKS_BUILD)
	@status=0; \
	for corner in ss ff; do \
		rm -f $(CHECKS_BUILD)/scan_en_hold_$$corner.rpt; \
		$(call scan_en_hold_run,$$corner,constraints/ska.sdc,scan_en_hold) || status=1; \
		report=$(CHECKS_BUILD)/scan_en_hold_$$corner.rpt; \
		if [ -f $$report ]; then grep -v "^  hold " $$report; else tail -n 20 $(CHECKS_BUILD)/scan_en_hold_$$corner.log; fi; \
		grep -Eq "^scan_en_hold $$corner: $(SCAN_EN_PASS)$$" $$report 2>/dev/null || status=1; \
	done; \
	[ $$status -eq 0 ] && echo "scan_en_hold: PASS at SS and FF" || echo "scan_en_hold: FAIL, see $(CHECKS_BUILD)/scan_en_hold_*.rpt"; \
	exit $$status

# The plant is a copy of the SDC in which scan_en may change 1 ns before the clk edge in shift. The reading must
# fail at both corners with a hold miss of more than 500 ps, on a reading it could judge.
scan-en-hold-fails:
	@mkdir -p $(CHECKS_BUILD)
	@sed 's|^\(    set_input_delay {\*}\$$core -min\) 0 \(\[get_ports scan_en\]\)$$|\1 -1000 \2|' constraints/ska.sdc \
		> $(CHECKS_BUILD)/scan_en_hold_plant.sdc
	@changed=$$(diff constraints/ska.sdc $(CHECKS_BUILD)/scan_en_hold_plant.sdc | grep -c '^>'); \
	[ "$$changed" -eq 1 ] || { echo "scan_en_hold_plant.sdc: $$changed lines changed, not the one min input delay of scan_en"; exit 1; }
	@status=0; \
	for corner in ss ff; do \
		rm -f $(CHECKS_BUILD)/scan_en_hold_plant_$$corner.rpt; \
		$(call scan_en_hold_run,$$corner,$(CHECKS_BUILD)/scan_en_hold_plant.sdc,scan_en_hold_plant); \
		code=$$?; \
		report=$(CHECKS_BUILD)/scan_en_hold_plant_$$corner.rpt; \
		worst=$$(sed -n "s|^scan_en_hold $$corner: worst hold \([+-][0-9]*\.[0-9]\) ps at .*, FAIL$$|\1|p" $$report 2>/dev/null); \
		if [ $$code -ne 1 ] || [ -z "$$worst" ] || ! awk "BEGIN { exit !($$worst < -500) }"; then \
			tail -n 20 $(CHECKS_BUILD)/scan_en_hold_plant_$$corner.log; \
			echo "scan_en_hold did not fail on the planted SDC at $$corner (exit $$code, worst hold $${worst:-unread})"; status=1; \
		else \
			tail -n 1 $$report; \
		fi; \
	done; \
	[ $$status -eq 0 ] && echo "scan_en_hold rejected the planted min input delay of scan_en at SS and FF, as it must"; \
	exit $$status
