# Floorplan and scan check of the globally placed block

FLOORPLAN_DB ?= build/$(TOP)/3_2_scan.odb
FLOORPLAN_BAD_DIR ?= build/$(TOP)/floorplan_bad
CHECK_OPENROAD := openroad -exit -no_init

.PHONY: check-floorplan check-floorplan-selftest floorplan-unbroken

# The database is not rebuilt from here. A missing one fails the check.
check-floorplan:
	DB=$(FLOORPLAN_DB) $(CHECK_OPENROAD) scripts/check_floorplan.tcl

# Each broken copy of the database must turn its own line from PASS (or NOT
# CHECKED) on the unbroken database to FAIL, and fail the check as a whole.
FLOORPLAN_CASES := pin_north macro_rotated channel_open tap_in_halo plain_flop strap_m5 wire_m8 \
	chains_short
floorplan-bad-pin_north: line = pin sides
floorplan-bad-macro_rotated: line = macro pins
floorplan-bad-channel_open: line = channel blockages
floorplan-bad-tap_in_halo: line = macro halo
floorplan-bad-plain_flop: line = scan flops
floorplan-bad-strap_m5: line = supply layers
floorplan-bad-wire_m8: line = signal layers
floorplan-bad-chains_short: line = scan chains

check-floorplan-selftest: $(addprefix floorplan-bad-,$(FLOORPLAN_CASES))
	@echo "floorplan check self-test: $(words $(FLOORPLAN_CASES)) broken databases caught"

floorplan-unbroken:
	@mkdir -p $(FLOORPLAN_BAD_DIR)
	@DB=$(FLOORPLAN_DB) $(CHECK_OPENROAD) scripts/check_floorplan.tcl > $(FLOORPLAN_BAD_DIR)/unbroken.log 2>&1 || true

floorplan-bad-%: floorplan-unbroken
	@grep -Eq '^$(line) +.*(PASS|NOT CHECKED)$$' $(FLOORPLAN_BAD_DIR)/unbroken.log \
		|| (echo "$*: '$(line)' does not pass on the unbroken database"; \
		grep '^$(line) ' $(FLOORPLAN_BAD_DIR)/unbroken.log; exit 1)
	@DB=$(FLOORPLAN_DB) OUTPUT=$(FLOORPLAN_BAD_DIR)/$*.odb \
		$(CHECK_OPENROAD) tests/cases/floorplan_bad/$*.tcl > $(FLOORPLAN_BAD_DIR)/$*.make.log 2>&1 \
		|| (tail -5 $(FLOORPLAN_BAD_DIR)/$*.make.log; exit 1)
	@if DB=$(FLOORPLAN_BAD_DIR)/$*.odb $(CHECK_OPENROAD) scripts/check_floorplan.tcl \
		> $(FLOORPLAN_BAD_DIR)/$*.log 2>&1; then \
		echo "$*: the check passed a broken database"; exit 1; fi
	@grep -Eq '^$(line) +.*FAIL$$' $(FLOORPLAN_BAD_DIR)/$*.log \
		&& ! grep -Eq '^$(line) +cannot measure' $(FLOORPLAN_BAD_DIR)/$*.log \
		|| (echo "$*: '$(line)' did not fail on its figure"; grep '^$(line) ' $(FLOORPLAN_BAD_DIR)/$*.log; exit 1)
	@echo "$*: $$(grep '^$(line) ' $(FLOORPLAN_BAD_DIR)/$*.log)"
	@rm -f $(FLOORPLAN_BAD_DIR)/$*.odb

# M8 and M9 spacing at short edges over the whole die, on a GDS or on the DEF
# of a database. The grid is complete from the floorplan on, so CI checks the
# floorplan and sign-off the final GDS.
GRID_LAYOUT ?= $(BLOCK_BUILD)/final.gds
GRID_DIR ?= $(BLOCK_BUILD)/grid
GRID_CHECK = $(PYTHON_EXE) scripts/check_grid_spacing.py

.PHONY: check-grid-spacing check-grid-spacing-selftest

check-grid-spacing:
	@mkdir -p $(GRID_DIR)
	@case "$(GRID_LAYOUT)" in \
	*.odb) \
		DB=$(GRID_LAYOUT) OUT=$(GRID_DIR)/layout.def $(CHECK_OPENROAD) scripts/write_def.tcl \
			> $(GRID_DIR)/write_def.log 2>&1 || { tail -5 $(GRID_DIR)/write_def.log; exit 1; }; \
		layout=$(GRID_DIR)/layout.def ;; \
	*) layout=$(GRID_LAYOUT) ;; \
	esac; \
	$(GRID_CHECK) $$layout $(TOP) --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(STREAM_LEFS) \
		> $(GRID_DIR)/check.log 2>&1; status=$$?; \
	grep -v '^Warning: DEF UNITS' $(GRID_DIR)/check.log; exit $$status

# Each bad case must fail on its own rule, and the clean one must pass.
check-grid-spacing-selftest:
	@mkdir -p $(GRID_DIR)/cases
	@$(PYTHON_EXE) tests/cases/grid_spacing/make_cases.py $(GRID_DIR)/cases > $(GRID_DIR)/cases/expected.txt
	@test -s $(GRID_DIR)/cases/expected.txt || { echo "grid spacing self-test: no cases written"; exit 1; }
	@while read -r name expected; do \
		if $(GRID_CHECK) $(GRID_DIR)/cases/$$name.gds top > $(GRID_DIR)/cases/$$name.log 2>&1; then \
			result=PASS; else result=FAIL; fi; \
		if [ "$$expected" = PASS ]; then \
			[ $$result = PASS ] || { echo "$$name: the check failed a clean layout"; cat $(GRID_DIR)/cases/$$name.log; exit 1; }; \
		else \
			[ $$result = FAIL ] || { echo "$$name: the check passed a layout that breaks $$expected"; exit 1; }; \
			grep -Eq "^  $$expected: 1$$|$$expected in" $(GRID_DIR)/cases/$$name.log \
				|| { echo "$$name: the check did not name $$expected"; cat $(GRID_DIR)/cases/$$name.log; exit 1; }; \
		fi; \
		echo "$$name: $$result, $$(tail -1 $(GRID_DIR)/cases/$$name.log)"; \
	done < $(GRID_DIR)/cases/expected.txt
	@echo "grid spacing self-test: $$(wc -l < $(GRID_DIR)/cases/expected.txt) cases"
