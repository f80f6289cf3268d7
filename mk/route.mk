# Global and detailed routing, the final database and the GDS

ROUTE_LIB := flow/$(TOP)/setup.tcl flow/$(TOP)/route_settings.tcl flow/lib/kit.tcl flow/lib/reports.tcl
GRT_INPUTS := constraints/func.sdc flow/$(TOP)/global_route.tcl flow/$(TOP)/place_settings.tcl $(ROUTE_LIB)
DRT_INPUTS := constraints/func.sdc flow/$(TOP)/detail_route.tcl $(ROUTE_LIB)
ECO_INPUTS := constraints/func.sdc constraints/shift.sdc flow/$(TOP)/eco.tcl flow/$(TOP)/extract.tcl flow/$(TOP)/floorplan_settings.tcl \
	flow/$(TOP)/place_settings.tcl \
	flow/lib/eco_checks.tcl flow/lib/flavour.tcl $(ROUTE_LIB)
CLOCK_ECO_INPUTS := constraints/func.sdc constraints/shift.sdc flow/$(TOP)/clock_eco.tcl flow/$(TOP)/cts_settings.tcl \
	flow/lib/eco_checks.tcl flow/lib/mode_timing.tcl $(ROUTE_LIB)
SETUP_ECO_INPUTS := constraints/func.sdc constraints/shift.sdc flow/$(TOP)/setup_eco.tcl flow/lib/eco_checks.tcl \
	flow/lib/flavour.tcl flow/lib/mode_timing.tcl $(ROUTE_LIB)
FINAL_INPUTS := constraints/func.sdc flow/$(TOP)/final.tcl $(ROUTE_LIB)
STREAM_INPUTS := flow/lib/stream.py
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x64 fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)
STREAM_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: grt route eco clock-eco setup-eco final gds

grt: $(BLOCK_BUILD)/5_1_grt.odb
route: $(BLOCK_BUILD)/5_route.odb
eco: $(BLOCK_BUILD)/5_2_eco.odb
clock-eco: $(BLOCK_BUILD)/5_3_clock_eco.odb
setup-eco: $(BLOCK_BUILD)/5_4_setup_eco.odb
final: $(BLOCK_BUILD)/final.odb
gds: $(BLOCK_BUILD)/final.gds

$(BLOCK_BUILD)/grt.stamp: $(BLOCK_BUILD)/4_cts.odb FORCE
	@sha256sum $(GRT_INPUTS) $(BLOCK_BUILD)/4_cts.odb > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BLOCK_BUILD)/5_1_grt.odb: $(BLOCK_BUILD)/grt.stamp
	@mkdir -p $(BLOCK_BUILD)/logs $(BLOCK_BUILD)/reports
	INPUT=$(BLOCK_BUILD)/4_cts.odb OUTPUT=$@ REPORTS=$(BLOCK_BUILD)/reports \
		$(OPENROAD) flow/$(TOP)/global_route.tcl > $(BLOCK_BUILD)/logs/5_1_grt.log 2>&1 \
		|| (tail -20 $(BLOCK_BUILD)/logs/5_1_grt.log; exit 1)
	@cat $(BLOCK_BUILD)/reports/grt.utilization.txt
	@head -1 $(BLOCK_BUILD)/reports/grt.timing.txt
	@grep -A14 'GRT-0096' $(BLOCK_BUILD)/logs/5_1_grt.log | tail -13

$(BLOCK_BUILD)/drt.stamp: $(BLOCK_BUILD)/5_1_grt.odb FORCE
	@sha256sum $(DRT_INPUTS) $(BLOCK_BUILD)/5_1_grt.odb $(BLOCK_BUILD)/5_1_grt.guide > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BLOCK_BUILD)/5_route.odb: $(BLOCK_BUILD)/drt.stamp
	INPUT=$(BLOCK_BUILD)/5_1_grt.odb OUTPUT=$@ REPORTS=$(BLOCK_BUILD)/reports \
		$(OPENROAD) flow/$(TOP)/detail_route.tcl > $(BLOCK_BUILD)/logs/5_route.log 2>&1 \
		|| (tail -20 $(BLOCK_BUILD)/logs/5_route.log; exit 1)
	@grep -E 'Total number of violations|DRT-0199' $(BLOCK_BUILD)/logs/5_route.log | tail -2
	@awk '/DRT-0195/ {name = $$4 " " $$5 " " $$6} /DRT-0267/ && name != "" {print name, $$0; name = ""}' \
		$(BLOCK_BUILD)/logs/5_route.log | sed 's/\[INFO DRT-0267\] //' > $(BLOCK_BUILD)/reports/route.memory.txt
	@tail -1 $(BLOCK_BUILD)/reports/route.memory.txt

$(BLOCK_BUILD)/eco.stamp: $(BLOCK_BUILD)/5_route.odb FORCE
	@sha256sum $(ECO_INPUTS) $(BLOCK_BUILD)/5_route.odb > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BLOCK_BUILD)/5_2_eco.odb: $(BLOCK_BUILD)/eco.stamp
	INPUT=$(BLOCK_BUILD)/5_route.odb OUTPUT=$(BLOCK_BUILD)/5_route.spef \
		$(OPENROAD) flow/$(TOP)/extract.tcl > $(BLOCK_BUILD)/logs/5_2_extract.log 2>&1 \
		|| (tail -20 $(BLOCK_BUILD)/logs/5_2_extract.log; exit 1)
	INPUT=$(BLOCK_BUILD)/5_route.odb SPEF=$(BLOCK_BUILD)/5_route.spef OUTPUT=$@ REPORTS=$(BLOCK_BUILD)/reports \
		$(OPENROAD) flow/$(TOP)/eco.tcl > $(BLOCK_BUILD)/logs/5_2_eco.log 2>&1 \
		|| (tail -20 $(BLOCK_BUILD)/logs/5_2_eco.log; exit 1)
	@grep -E '^(eco_before|eco_after|eco_shift_before|eco_shift_after|eco_route|eco_shift_route|ECO):' $(BLOCK_BUILD)/logs/5_2_eco.log

# The ECO's checks on the last ECO's databases as they are, then on copies
# doctored in memory, one for each way that a check must fail. Nothing is
# rebuilt from here, and a missing database fails the run.
.PHONY: eco-checks-selftest
eco-checks-selftest:
	@mkdir -p $(BLOCK_BUILD)/eco_checks
	@BUILD=$(BLOCK_BUILD) $(OPENROAD) -threads 1 tests/eco/bad_inputs.tcl > $(BLOCK_BUILD)/eco_checks/selftest.log 2>&1; \
		status=$$?; grep -E '^(pair |bad |eco checks|Error)' $(BLOCK_BUILD)/eco_checks/selftest.log; exit $$status

# Test clock muxes in their planned flavour, on the routed block
$(BLOCK_BUILD)/clock_eco.stamp: $(BLOCK_BUILD)/5_2_eco.odb FORCE
	@sha256sum $(CLOCK_ECO_INPUTS) $(BLOCK_BUILD)/5_2_eco.odb > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BLOCK_BUILD)/5_3_clock_eco.odb: $(BLOCK_BUILD)/clock_eco.stamp
	INPUT=$(BLOCK_BUILD)/5_2_eco.odb OUTPUT=$@ REPORTS=$(BLOCK_BUILD)/reports \
		$(OPENROAD) flow/$(TOP)/clock_eco.tcl > $(BLOCK_BUILD)/logs/5_3_clock_eco.log 2>&1 \
		|| (tail -20 $(BLOCK_BUILD)/logs/5_3_clock_eco.log; exit 1)
	@grep -E '^clock( ECO|_eco)' $(BLOCK_BUILD)/logs/5_3_clock_eco.log

# Setup swaps on the parasitics of the rerouted block
$(BLOCK_BUILD)/setup_eco.stamp: $(BLOCK_BUILD)/5_3_clock_eco.odb FORCE
	@sha256sum $(SETUP_ECO_INPUTS) $(BLOCK_BUILD)/5_3_clock_eco.odb $(BLOCK_BUILD)/5_3_clock_eco.spef > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BLOCK_BUILD)/5_4_setup_eco.odb: $(BLOCK_BUILD)/setup_eco.stamp
	INPUT=$(BLOCK_BUILD)/5_3_clock_eco.odb SPEF=$(BLOCK_BUILD)/5_3_clock_eco.spef OUTPUT=$@ REPORTS=$(BLOCK_BUILD)/reports \
		$(OPENROAD) flow/$(TOP)/setup_eco.tcl > $(BLOCK_BUILD)/logs/5_4_setup_eco.log 2>&1 \
		|| (tail -20 $(BLOCK_BUILD)/logs/5_4_setup_eco.log; exit 1)
	@grep -E '^setup( ECO|_eco)' $(BLOCK_BUILD)/logs/5_4_setup_eco.log

# The final database takes the routed block after its timing, clock and setup ECOs.
FINAL_SOURCE ?= $(BLOCK_BUILD)/5_4_setup_eco.odb

$(BLOCK_BUILD)/final.stamp: $(FINAL_SOURCE) FORCE
	@sha256sum $(FINAL_INPUTS) $(FINAL_SOURCE) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BLOCK_BUILD)/final.odb: $(BLOCK_BUILD)/final.stamp
	INPUT=$(FINAL_SOURCE) OUTPUT=$@ REPORTS=$(BLOCK_BUILD)/reports \
		$(OPENROAD) flow/$(TOP)/final.tcl > $(BLOCK_BUILD)/logs/6_final.log 2>&1 \
		|| (tail -20 $(BLOCK_BUILD)/logs/6_final.log; exit 1)
	@head -1 $(BLOCK_BUILD)/reports/final.timing.txt

# The SRAMs are abstracts without layout in the kit, so they stay empty.
$(BLOCK_BUILD)/final.gds: $(BLOCK_BUILD)/final.odb $(STREAM_INPUTS)
	$(PYTHON_EXE) flow/lib/stream.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(BLOCK_BUILD)/final.def $(TOP) $@ \
		'fakeram.*|fakeregfile.*' $(STREAM_LEFS) -- $(STREAM_GDS) > $(BLOCK_BUILD)/logs/6_gds.log 2>&1 \
		|| (tail -20 $(BLOCK_BUILD)/logs/6_gds.log; rm -f $@; exit 1)
	@tail -1 $(BLOCK_BUILD)/logs/6_gds.log

# layout picture of the routed block, signal layers only
.PHONY: route-picture
route-picture: $(BLOCK_BUILD)/final.gds
	@mkdir -p $(BLOCK_BUILD)/reports
	$(PYTHON_EXE) flow/lib/route_picture.py $< $(PLATFORM_DIR)/KLayout/asap7.lyp $(BLOCK_BUILD)/reports/route.png 480
