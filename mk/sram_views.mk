# SRAM Liberty without power, which the sign-off configuration names

SRAM_KINDS := fakeram_256x64 fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64
SRAM_SOURCE_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SRAM_VIEWS_DIR := build/sram_views
SRAM_VIEWS := $(foreach kind,$(SRAM_KINDS),$(SRAM_VIEWS_DIR)/$(kind).lib)
SRAM_SELFTEST_DIR := $(SRAM_VIEWS_DIR)/selftest

.PHONY: sram-views sram-views-selftest

sram-views: $(SRAM_VIEWS)

$(SRAM_VIEWS_DIR)/%.lib: $(SRAM_SOURCE_DIR)/%.lib scripts/sram_views.tcl
	tclsh scripts/sram_views.tcl $< $@

# Each scripted edit of a platform copy must make the generator fail with its
# own message: a power group on one line with the first timing group after it,
# which the line-based removal takes along, and a leakage_power group that
# shares the area line, which it leaves behind.
SRAM_SELFTEST_SOURCE := $(SRAM_SOURCE_DIR)/fakeram_256x64.lib
sram-selftest-timing_taken: edit = 0,/^        timing() {$$/s//        internal_power() { } timing() {/
sram-selftest-timing_taken: says = 9 timing groups in the source, 8 in the view
sram-selftest-power_left: edit = s/^\(    area : .*\)$$/\1 leakage_power() { value : 1.0; }/
sram-selftest-power_left: says = power group .*leakage_power.* left in the view

sram-views-selftest: sram-selftest-timing_taken sram-selftest-power_left
	@echo "sram views self-test: 2 damaged copies caught"

sram-selftest-%: $(SRAM_VIEWS_DIR)/fakeram_256x64.lib
	@mkdir -p $(SRAM_SELFTEST_DIR)
	@sed '$(edit)' $(SRAM_SELFTEST_SOURCE) > $(SRAM_SELFTEST_DIR)/$*.source.lib
	@! cmp -s $(SRAM_SELFTEST_SOURCE) $(SRAM_SELFTEST_DIR)/$*.source.lib || (echo "$*: the edit changed nothing"; exit 1)
	@if tclsh scripts/sram_views.tcl $(SRAM_SELFTEST_DIR)/$*.source.lib $(SRAM_SELFTEST_DIR)/$*.lib \
		> $(SRAM_SELFTEST_DIR)/$*.log 2>&1; then echo "$*: not caught"; exit 1; fi
	@grep -E '$(says)' $(SRAM_SELFTEST_DIR)/$*.log || (echo "$*: failed for another reason"; cat $(SRAM_SELFTEST_DIR)/$*.log; exit 1)
	@test ! -e $(SRAM_SELFTEST_DIR)/$*.lib || (echo "$*: a view was written"; exit 1)
