# ska clock tree stage and clock report, after flow.mk: make -f flow/flow.mk -f flow/cts.mk cts clock-report

export SKA_THREADS := $(NUM_CORES)
CLOCK_MODES := func shift
CLOCK_CORNERS := SS FF

.PHONY: cts clock-report clock-report-fails

cts: place
	$(call stage,$(FLOW_BUILD)/4_cts.odb,$(FLOW_BUILD)/3_place.odb.sha256 flow/cts.tcl flow/clock.tcl flow/corners.tcl flow/scan_order.tcl $(STAGE_FILES),\
		$(OPENROAD) flow/cts.tcl)

# Insertion and skew of both clocks in every mode at both corners, one session each
clock-report: cts clock-report-fails
	@status=0; \
	for mode in $(CLOCK_MODES); do \
		for corner in $(CLOCK_CORNERS); do \
			log=$(FLOW_BUILD)/logs/clock_report_$${mode}_$${corner}.log; \
			CLOCK_DATABASE=$(FLOW_BUILD)/4_cts.odb CLOCK_MODE=$$mode CLOCK_CORNER=$$corner \
				$(OPENROAD) scripts/clock_report.tcl > $$log 2>&1 || status=1; \
			grep -E '^(clk|pclk): |^FAIL |^clock_report: [0-9]' $$log || { tail -n 20 $$log; status=1; }; \
		done; \
	done; \
	exit $$status

# The tighter bars of the planted case must fail both clocks, or this target fails.
clock-report-fails: cts
	@mkdir -p $(FLOW_BUILD)/logs
	@if CLOCK_DATABASE=$(FLOW_BUILD)/4_cts.odb CLOCK_MODE=func CLOCK_CORNER=SS CLOCK_LIMITS=tests/cases/clock_limits_tight.tcl \
			$(OPENROAD) scripts/clock_report.tcl > $(FLOW_BUILD)/logs/clock_report_bad.log 2>&1; then \
		cat $(FLOW_BUILD)/logs/clock_report_bad.log; \
		echo "clock_report passed a tree that breaks the planted limits"; \
		exit 1; \
	fi
	@for item in clk/insertion clk/skew pclk/insertion pclk/skew; do \
		grep -q "^FAIL $$item:" $(FLOW_BUILD)/logs/clock_report_bad.log || \
			{ cat $(FLOW_BUILD)/logs/clock_report_bad.log; echo "clock_report missed $$item"; exit 1; }; \
	done
	@grep -E '^clock_report: [0-9]+ passed, [1-9][0-9]* failed' $(FLOW_BUILD)/logs/clock_report_bad.log
	@echo "clock_report rejected the planted limits, as it must"
