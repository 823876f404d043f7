# ska clock tree stage and clock reports: make -f flow/route.mk clock-report (routed), clock-report-cts (tree stage)

export SKA_THREADS := $(NUM_CORES)
CLOCK_MODES := func shift
CLOCK_CORNERS := SS FF

.PHONY: cts clock-report clock-report-fails clock-report-cts clock-report-cts-fails

cts: place
	$(call stage,$(FLOW_BUILD)/4_cts.odb,$(FLOW_BUILD)/3_place.odb.sha256 flow/cts.tcl flow/clock.tcl flow/corners.tcl flow/scan_order.tcl flow/scan_enable.tcl $(STAGE_FILES),\
		$(OPENROAD) flow/cts.tcl)

# Insertion, skew and port registers of both clocks in every mode at both corners, one session each
# $(1) database, $(2) SPEF name ahead of the corner (final_ for final_ss.spef) or empty for the placement estimate,
# $(3) log name
define clock_report
	@mkdir -p $(FLOW_BUILD)/logs
	@status=0; \
	for mode in $(CLOCK_MODES); do \
		for corner in $(CLOCK_CORNERS); do \
			log=$(FLOW_BUILD)/logs/$(3)_$${mode}_$${corner}.log; \
			parasitics=$(if $(2),CLOCK_SPEF=$(FLOW_BUILD)/$(2)$$(echo $$corner | tr A-Z a-z).spef); \
			env $$parasitics CLOCK_DATABASE=$(1) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner \
				$(OPENROAD) scripts/clock_report.tcl > $$log 2>&1 || status=1; \
			grep -E '^(clk|pclk)(: | port registers)|^clock_report: |^FAIL ' $$log || { tail -n 20 $$log; status=1; }; \
		done; \
	done; \
	exit $$status
endef

# The tighter bars of the planted case must fail every item of both clocks, or the target fails.
# $(1) database, $(2) SPEF at SS or empty, $(3) log
define clock_report_fails
	@mkdir -p $(FLOW_BUILD)/logs
	@if env $(if $(2),CLOCK_SPEF=$(2)) CLOCK_DATABASE=$(1) CLOCK_MODE=func CLOCK_CORNER=SS \
			CLOCK_LIMITS=tests/cases/clock_limits_tight.tcl $(OPENROAD) scripts/clock_report.tcl > $(3) 2>&1; then \
		cat $(3); \
		echo "clock_report passed a tree that breaks the planted limits"; \
		exit 1; \
	fi
	@for item in clk/insertion clk/skew pclk/insertion pclk/skew clk/ports/west clk/ports/east clk/ports/south \
			pclk/ports/north; do \
		grep -q "^FAIL $$item:" $(3) || { cat $(3); echo "clock_report missed $$item"; exit 1; }; \
	done
	@grep -E '^clock_report: [0-9]+ passed, [1-9][0-9]* failed' $(3)
	@echo "clock_report rejected the planted limits, as it must"
endef

# the routed design with its extracted parasitics
clock-report: final clock-report-fails
	$(call clock_report,$(FLOW_BUILD)/final.odb,final_,clock_report)

clock-report-fails: final
	$(call clock_report_fails,$(FLOW_BUILD)/final.odb,$(FLOW_BUILD)/final_ss.spef,$(FLOW_BUILD)/logs/clock_report_bad.log)

# the tree stage's database with the placement estimate, to judge a tree before routing
clock-report-cts: cts clock-report-cts-fails
	$(call clock_report,$(FLOW_BUILD)/4_cts.odb,,clock_report_cts)

clock-report-cts-fails: cts
	$(call clock_report_fails,$(FLOW_BUILD)/4_cts.odb,,$(FLOW_BUILD)/logs/clock_report_cts_bad.log)
