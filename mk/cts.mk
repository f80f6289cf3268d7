# Clock tree synthesis and the clock tree report

CTS_INPUTS = constraints/func.sdc constraints/shift.sdc $(BLOCK_SETUP) flow/$(TOP)/cts.tcl flow/$(TOP)/cts_settings.tcl \
	flow/$(TOP)/place_settings.tcl $(PNR_LIB)
CLOCK_DB ?= $(BLOCK_BUILD)/4_cts.odb
CLOCK_REPORT_DIR ?= $(BLOCK_BUILD)/reports
# extracted parasitics for a routed database (empty: placement estimates)
CLOCK_SPEF ?=

.PHONY: cts clock-report clock-report-selftest

cts: $(BLOCK_BUILD)/4_cts.odb

$(BLOCK_BUILD)/cts.stamp: $(BLOCK_BUILD)/3_place.odb FORCE
	@sha256sum $(CTS_INPUTS) $(BLOCK_BUILD)/3_place.odb > $@.new
	@openroad -version >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BLOCK_BUILD)/4_cts.odb: $(BLOCK_BUILD)/cts.stamp
	@mkdir -p $(BLOCK_BUILD)/logs $(BLOCK_BUILD)/reports
	INPUT=$(BLOCK_BUILD)/3_place.odb OUTPUT=$@ REPORTS=$(BLOCK_BUILD)/reports \
		openroad -exit -no_init flow/$(TOP)/cts.tcl > $(BLOCK_BUILD)/logs/4_cts.log 2>&1 \
		|| (tail -20 $(BLOCK_BUILD)/logs/4_cts.log; exit 1)
	@cat $(BLOCK_BUILD)/reports/cts.utilization.txt
	@head -1 $(BLOCK_BUILD)/reports/cts_built.timing.txt
	@head -1 $(BLOCK_BUILD)/reports/cts.timing.txt

# The report writes the skew schedule table beside its log.
clock-report: $(CLOCK_DB)
	@mkdir -p $(CLOCK_REPORT_DIR)
	@DB=$(CLOCK_DB) SPEF=$(CLOCK_SPEF) SCHEDULE=$(CLOCK_REPORT_DIR)/$(TOP).schedule \
		openroad -exit -no_init scripts/clock_report.tcl > $(CLOCK_REPORT_DIR)/clock_report.log 2>&1; \
		status=$$?; grep -E 'PASS$$|FAIL$$|^clock report' $(CLOCK_REPORT_DIR)/clock_report.log; exit $$status

# Targets tightened past any real tree must fail the report on their own
# lines: the cap to 300 ps, skew to 1 ps, the schedule tolerance to 0.01 ps,
# the SLVT share to 0.01% and the hold-buffer share to 0.01%. A missing
# database must fail it too.
clock-report-selftest: $(CLOCK_DB)
	@mkdir -p $(CLOCK_REPORT_DIR)
	@if CLOCK_INSERTION_PS=300 CLOCK_SKEW_PS=1 SCHEDULE_TOLERANCE_PS=0.01 SLVT_SHARE_PCT=0.01 HOLD_SHARE_PCT=0.01 \
		DB=$(CLOCK_DB) openroad -exit -no_init scripts/clock_report.tcl > $(CLOCK_REPORT_DIR)/clock_report_tight.log 2>&1; then \
		echo "clock report passed tightened targets"; exit 1; fi
	@for line in '^skew core_clk SS ' '^schedule table SS ' '^schedule table FF ' '^schedule table registers SS ' \
		'^schedule context registers FF ' '^latest sink SS ' '^SLVT share ' '^hold buffer area '; do \
		grep -Eq "$$line.*FAIL$$" $(CLOCK_REPORT_DIR)/clock_report_tight.log \
			|| { echo "no failing line matches $$line"; exit 1; }; done
	@if DB=$(CLOCK_REPORT_DIR)/missing.odb openroad -exit -no_init scripts/clock_report.tcl \
		> $(CLOCK_REPORT_DIR)/clock_report_missing.log 2>&1; then \
		echo "clock report passed without a database"; exit 1; fi
	@grep -E 'FAIL$$' $(CLOCK_REPORT_DIR)/clock_report_tight.log $(CLOCK_REPORT_DIR)/clock_report_missing.log
