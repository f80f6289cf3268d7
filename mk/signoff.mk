# Sign-off of the final block, the project's own checks on the same database,
# and the bump feed points for the drop analysis

SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_OUT ?= build/signoff/$(TOP)
SIGNOFF_JOBS ?= 4
SIGNOFF_LOGS ?= $(BLOCK_BUILD)/logs/signoff
# --only or -v for a trial; an --only run is never a pass
SIGNOFF_ARGS ?=
FINAL_DB := $(BLOCK_BUILD)/final.odb

.PHONY: signoff bump-sources

# Every step runs whatever the others gave, and prints one line: PASS or FAIL,
# then the step's own verdict line. Sign-off passes only on SIGNOFF PASS, so an
# OPEN run (failures all on the pending list) fails the target too. The views
# come first, because the sign-off compares the committed ones with them.
signoff: $(BLOCK_BUILD)/final.gds $(FINAL_DB) sram-views
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/summary.txt; failed=0; \
	step() { \
		name=$$1; verdict=$$2; needed=$$3; shift 3; \
		echo "=== $$name: $$*"; \
		if "$$@" > $(SIGNOFF_LOGS)/$$name.log 2>&1; then result=PASS; else result=FAIL; fi; \
		line=$$(grep -E "$$verdict" $(SIGNOFF_LOGS)/$$name.log | tail -1); \
		if [ -z "$$line" ]; then line=$$(tail -1 $(SIGNOFF_LOGS)/$$name.log); fi; \
		if [ -n "$$needed" ] && ! echo "$$line" | grep -Eq "$$needed"; then result=FAIL; fi; \
		if [ $$result = FAIL ]; then failed=$$((failed + 1)); fi; \
		printf '%-14s %-4s %s\n' $$name $$result "$$line" >> $(SIGNOFF_LOGS)/summary.txt; \
	}; \
	step views '^views: ' '' \
		$(MAKE) --no-print-directory views VIEWS_DB=$(FINAL_DB); \
	step model-check '^model check: ' '' \
		$(MAKE) --no-print-directory model-check VIEWS_DB=$(FINAL_DB); \
	step signoff '^SIGNOFF ' '^SIGNOFF PASS' \
		signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); \
	step clock-report '^clock report: ' '' \
		$(MAKE) --no-print-directory clock-report CLOCK_DB=$(FINAL_DB) CLOCK_SPEF=$(BLOCK_BUILD)/final.spef \
		CLOCK_REPORT_DIR=$(BLOCK_BUILD)/reports/final; \
	step floorplan '^floorplan check: ' '' \
		$(MAKE) --no-print-directory check-floorplan FLOORPLAN_DB=$(FINAL_DB); \
	step scan-sim '^SCAN (PASS|FAIL)' '' \
		$(MAKE) --no-print-directory scan-sim SCAN_DB=$(FINAL_DB) SCAN_SIM_BUILD=$(BLOCK_BUILD)/scan_sim; \
	step grid-spacing '^grid spacing: ' '' \
		$(MAKE) --no-print-directory check-grid-spacing GRID_LAYOUT=$(BLOCK_BUILD)/final.gds; \
	echo; cat $(SIGNOFF_LOGS)/summary.txt; \
	echo "sign-off: $$((7 - failed)) of 7 steps passed, logs in $(SIGNOFF_LOGS)"; \
	test $$failed -eq 0

# Feed points for the drop analysis, included by the sign-off configuration.
# The file is generated and committed; it changes only with the die or the
# M9 straps.
BUMP_DB ?= $(FINAL_DB)
BUMP_FILE := signoff/$(TOP).bumps.toml

bump-sources: $(BUMP_DB)
	@mkdir -p $(BLOCK_BUILD)/logs
	DB=$(BUMP_DB) OUTPUT=$(BUMP_FILE).new $(OPENROAD) scripts/bump_sources.tcl \
		> $(BLOCK_BUILD)/logs/bump_sources.log 2>&1 || (tail -5 $(BLOCK_BUILD)/logs/bump_sources.log; rm -f $(BUMP_FILE).new; exit 1)
	@mv $(BUMP_FILE).new $(BUMP_FILE)
	@tail -1 $(BLOCK_BUILD)/logs/bump_sources.log
