# Synthesis

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_INPUTS := design.json $(BLOCK_SETUP) flow/lib/synth.tcl $(RTL_FILES)

.PHONY: synth FORCE
synth: $(BLOCK_BUILD)/1_synth.v

# The stamp holds the hashes of the inputs and the tool version, and is
# rewritten only when they change, so synthesis reruns on new content and not
# on new dates.
$(BLOCK_BUILD)/synth.stamp: FORCE
	@mkdir -p $(@D)
	@sha256sum $(SYNTH_INPUTS) > $@.new
	@yosys -V >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BLOCK_BUILD)/1_synth.v: $(BLOCK_BUILD)/synth.stamp
	@mkdir -p $(BLOCK_BUILD)/logs
	BLOCK_SETUP=$(BLOCK_SETUP) BLOCK_BUILD=$(BLOCK_BUILD) \
		yosys -q -l $(BLOCK_BUILD)/logs/1_synth.log -c flow/lib/synth.tcl
	@sed -n '1,12p' $(BLOCK_BUILD)/reports/synth_stat.txt
