# Scan shift simulation of the stitched database

SCAN_DB ?= build/$(TOP)/3_2_scan.odb
SCAN_REPORT ?= build/$(TOP)/reports/scan_chains.txt
SCAN_SIM_BUILD ?= build/scan_sim

.PHONY: scan-sim scan-sim-selftest

# The database is not rebuilt from here. A missing one fails the run.
scan-sim:
	tests/scan/run.sh $(SCAN_DB) $(SCAN_REPORT) $(SCAN_SIM_BUILD)/stitched

# Each broken copy of the database must fail the simulation on the chain that
# was broken, and on no other.
SCAN_BAD_CASES := skip short
scan-sim-bad-skip: chain = 6
scan-sim-bad-short: chain = 15

scan-sim-selftest: $(addprefix scan-sim-bad-,$(SCAN_BAD_CASES))
	@echo "scan shift self-test: $(words $(SCAN_BAD_CASES)) broken chains caught"

scan-sim-bad-%:
	@mkdir -p $(SCAN_SIM_BUILD)/$*
	@DB=$(SCAN_DB) OUTPUT=$(SCAN_SIM_BUILD)/$*/broken.odb BREAK=$* CHAIN=$(chain) \
		openroad -exit -no_init tests/scan/break_chain.tcl > $(SCAN_SIM_BUILD)/$*/break.log 2>&1 \
		|| (tail -5 $(SCAN_SIM_BUILD)/$*/break.log; exit 1)
	@grep '^chain ' $(SCAN_SIM_BUILD)/$*/break.log
	@if tests/scan/run.sh $(SCAN_SIM_BUILD)/$*/broken.odb $(SCAN_REPORT) $(SCAN_SIM_BUILD)/$* \
		> $(SCAN_SIM_BUILD)/$*/sim.out 2>&1; then \
		echo "$*: the simulation passed a broken chain"; exit 1; fi
	@grep -q '^SCAN chain $(chain): .* wrong' $(SCAN_SIM_BUILD)/$*/sim.out \
		&& test $$(grep -c '^SCAN chain .* wrong' $(SCAN_SIM_BUILD)/$*/sim.out) -eq 1 \
		|| (echo "$*: chain $(chain) did not fail alone"; cat $(SCAN_SIM_BUILD)/$*/sim.out; exit 1)
	@echo "$*: $$(grep '^SCAN chain $(chain):' $(SCAN_SIM_BUILD)/$*/sim.out)"
	@rm -f $(SCAN_SIM_BUILD)/$*/broken.odb
