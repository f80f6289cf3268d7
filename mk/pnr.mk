# Floorplan and placement

OPENROAD := openroad -exit -no_init
PNR_LIB := flow/lib/kit.tcl flow/lib/pins.tcl flow/lib/reports.tcl
FLOORPLAN_INPUTS := $(BLOCK_SETUP) flow/$(TOP)/floorplan.tcl flow/$(TOP)/floorplan_settings.tcl \
	flow/$(TOP)/pdn.tcl $(PNR_LIB)
GPLACE_INPUTS := constraints/func.sdc $(BLOCK_SETUP) flow/$(TOP)/global_place.tcl flow/$(TOP)/floorplan_settings.tcl \
	flow/$(TOP)/place_settings.tcl $(PNR_LIB)
SCAN_INPUTS := flow/$(TOP)/scan_stitch.tcl flow/$(TOP)/setup.tcl flow/lib/kit.tcl
PLACE_INPUTS := constraints/func.sdc $(BLOCK_SETUP) flow/$(TOP)/place.tcl flow/$(TOP)/floorplan_settings.tcl \
	flow/$(TOP)/place_settings.tcl $(PNR_LIB)

.PHONY: floorplan gplace scan place picture

floorplan: $(BLOCK_BUILD)/2_floorplan.odb
gplace: $(BLOCK_BUILD)/3_1_gplace.odb
scan: $(BLOCK_BUILD)/3_2_scan.odb
place: $(BLOCK_BUILD)/3_place.odb

# Each stage reruns when the content of its inputs (scripts and the previous
# stage's result) changes, not their dates.
$(BLOCK_BUILD)/floorplan.stamp: $(BLOCK_BUILD)/1_synth.v FORCE
	@sha256sum $(FLOORPLAN_INPUTS) $(BLOCK_BUILD)/1_synth.v > $@.new
	@openroad -version >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BLOCK_BUILD)/2_floorplan.odb: $(BLOCK_BUILD)/floorplan.stamp
	@mkdir -p $(BLOCK_BUILD)/logs $(BLOCK_BUILD)/reports
	NETLIST=$(BLOCK_BUILD)/1_synth.v OUTPUT=$@ REPORTS=$(BLOCK_BUILD)/reports \
		$(OPENROAD) flow/$(TOP)/floorplan.tcl > $(BLOCK_BUILD)/logs/2_floorplan.log 2>&1 \
		|| (tail -20 $(BLOCK_BUILD)/logs/2_floorplan.log; exit 1)
	@cat $(BLOCK_BUILD)/reports/floorplan.txt

$(BLOCK_BUILD)/gplace.stamp: $(BLOCK_BUILD)/2_floorplan.odb FORCE
	@sha256sum $(GPLACE_INPUTS) $(BLOCK_BUILD)/2_floorplan.odb > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BLOCK_BUILD)/3_1_gplace.odb: $(BLOCK_BUILD)/gplace.stamp
	@mkdir -p $(BLOCK_BUILD)/logs $(BLOCK_BUILD)/reports
	INPUT=$(BLOCK_BUILD)/2_floorplan.odb OUTPUT=$@ REPORTS=$(BLOCK_BUILD)/reports \
		$(OPENROAD) flow/$(TOP)/global_place.tcl > $(BLOCK_BUILD)/logs/3_1_gplace.log 2>&1 \
		|| (tail -20 $(BLOCK_BUILD)/logs/3_1_gplace.log; exit 1)
	@head -1 $(BLOCK_BUILD)/reports/global_place.timing.txt

$(BLOCK_BUILD)/scan.stamp: $(BLOCK_BUILD)/3_1_gplace.odb FORCE
	@sha256sum $(SCAN_INPUTS) $(BLOCK_BUILD)/3_1_gplace.odb > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BLOCK_BUILD)/3_2_scan.odb: $(BLOCK_BUILD)/scan.stamp
	@mkdir -p $(BLOCK_BUILD)/logs $(BLOCK_BUILD)/reports
	INPUT=$(BLOCK_BUILD)/3_1_gplace.odb OUTPUT=$@ REPORTS=$(BLOCK_BUILD)/reports \
		$(OPENROAD) flow/$(TOP)/scan_stitch.tcl > $(BLOCK_BUILD)/logs/3_2_scan.log 2>&1 \
		|| (tail -20 $(BLOCK_BUILD)/logs/3_2_scan.log; exit 1)
	@head -1 $(BLOCK_BUILD)/reports/scan_chains.txt

$(BLOCK_BUILD)/place.stamp: $(BLOCK_BUILD)/3_2_scan.odb FORCE
	@sha256sum $(PLACE_INPUTS) $(BLOCK_BUILD)/3_2_scan.odb > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BLOCK_BUILD)/3_place.odb: $(BLOCK_BUILD)/place.stamp
	@mkdir -p $(BLOCK_BUILD)/logs $(BLOCK_BUILD)/reports
	INPUT=$(BLOCK_BUILD)/3_2_scan.odb OUTPUT=$@ REPORTS=$(BLOCK_BUILD)/reports \
		$(OPENROAD) flow/$(TOP)/place.tcl > $(BLOCK_BUILD)/logs/3_place.log 2>&1 \
		|| (tail -20 $(BLOCK_BUILD)/logs/3_place.log; exit 1)
	@cat $(BLOCK_BUILD)/reports/place.utilization.txt
	@head -1 $(BLOCK_BUILD)/reports/place.timing.txt
	@grep -A14 'GRT-0096' $(BLOCK_BUILD)/logs/3_place.log | tail -13

# layout picture of the placed block, cells coloured by unit
picture: $(BLOCK_BUILD)/3_place.odb
	echo 'source flow/lib/kit.tcl; read_db $(BLOCK_BUILD)/3_place.odb; source flow/lib/dump_boxes.tcl' \
		> $(BLOCK_BUILD)/dump_boxes.tcl
	BOXES=$(BLOCK_BUILD)/reports/place.boxes $(OPENROAD) $(BLOCK_BUILD)/dump_boxes.tcl > /dev/null
	$(PYTHON_EXE) flow/lib/picture.py $(BLOCK_BUILD)/reports/place.boxes $(BLOCK_BUILD)/reports/place.png 480
