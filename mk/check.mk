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
