# Hand-off views of the routed block, the timing model check and the release
# record

VIEWS_DB ?= $(BLOCK_BUILD)/final.odb
VIEWS_SPEF ?= $(basename $(VIEWS_DB)).spef
VIEWS_DEF ?= $(basename $(VIEWS_DB)).def
VIEWS_GDS ?= $(BLOCK_BUILD)/final.gds
VIEWS_DIR ?= $(BLOCK_BUILD)/views
VIEWS_WORK ?= $(BLOCK_BUILD)/views_work
VIEWS_CORNERS := SS TT FF
# 1 times the views on placement estimates, to try the scripts before routing
VIEWS_ESTIMATE ?= 0
VIEWS_INPUTS := constraints/func.sdc constraints/shift.sdc $(BLOCK_SETUP) flow/$(TOP)/views.tcl flow/lib/kit.tcl
SCHEDULE_INPUTS := constraints/func.sdc $(BLOCK_SETUP) flow/$(TOP)/cts_settings.tcl flow/lib/kit.tcl \
	scripts/clock_report.tcl
SCHEDULE_SPEF := $(if $(filter 0,$(VIEWS_ESTIMATE)),$(VIEWS_SPEF))

VIEWS_LAYOUT := $(addprefix $(VIEWS_DIR)/$(TOP),.lef .v .pg.v .func.sdc)
VIEWS_SHIFT := $(VIEWS_DIR)/$(TOP).shift.sdc
VIEWS_TIMING := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner).spef)
VIEWS_SCHEDULE := $(addprefix $(VIEWS_DIR)/$(TOP).schedule,.rst .csv)
VIEWS_DATABASE := $(addprefix $(VIEWS_DIR)/$(TOP),.odb .def .gds)
VIEWS_ALL := $(VIEWS_DATABASE) $(VIEWS_LAYOUT) $(VIEWS_SHIFT) $(VIEWS_TIMING) $(VIEWS_SCHEDULE)
VIEWS_RUN = INPUT=$(VIEWS_DB) SPEF=$(VIEWS_SPEF) VIEWS=$(VIEWS_DIR) WORK=$(VIEWS_WORK) ESTIMATE=$(VIEWS_ESTIMATE)

# The text views that integration reads are kept in the repository as well,
# and sign-off compares them with the ones just built.
VIEWS_KEPT := $(addprefix $(TOP),.lef .func.sdc .shift.sdc .schedule.rst .schedule.csv) \
	$(foreach corner,$(VIEWS_CORNERS),$(TOP)_$(corner).lib)

.PHONY: views views-update release-record model-check model-check-selftest

views: $(VIEWS_ALL)
	@missing=0; for file in $^; do \
		if [ -s $$file ]; then stat -c '%12s %n' $$file; \
		else echo "missing or empty: $$file"; missing=$$((missing + 1)); fi; done; \
	if [ $(VIEWS_ESTIMATE) != 0 ]; then echo "timed on placement estimates, not for hand-off"; fi; \
	echo "views: $$(($(words $^) - missing)) of $(words $^) files in $(VIEWS_DIR)"; \
	test $$missing -eq 0

views-update: $(addprefix $(VIEWS_DIR)/,$(VIEWS_KEPT))
	@mkdir -p views
	cp $^ views/

$(VIEWS_WORK)/views.stamp: $(VIEWS_DB) FORCE
	@mkdir -p $(@D) $(BLOCK_BUILD)/logs
	@sha256sum $(VIEWS_INPUTS) $(VIEWS_DB) > $@.new
	@echo "estimate $(VIEWS_ESTIMATE)" >> $@.new
	@openroad -version >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEWS_WORK)/schedule.stamp: $(VIEWS_DB) FORCE
	@mkdir -p $(@D)
	@sha256sum $(SCHEDULE_INPUTS) $(VIEWS_DB) $(SCHEDULE_SPEF) > $@.new
	@openroad -version >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The sessions run one after another, each in up to 6 GB: layout, shift,
# then the corners.
$(VIEWS_LAYOUT) &: $(VIEWS_WORK)/views.stamp
	$(VIEWS_RUN) $(OPENROAD) flow/$(TOP)/views.tcl > $(BLOCK_BUILD)/logs/views.log 2>&1 \
		|| (tail -20 $(BLOCK_BUILD)/logs/views.log; exit 1)
	@grep -E '^(abstract|constraints) ' $(BLOCK_BUILD)/logs/views.log

$(VIEWS_SHIFT): $(VIEWS_WORK)/views.stamp | $(VIEWS_LAYOUT)
	MODE=shift $(VIEWS_RUN) $(OPENROAD) flow/$(TOP)/views.tcl > $(BLOCK_BUILD)/logs/views_shift.log 2>&1 \
		|| (tail -20 $(BLOCK_BUILD)/logs/views_shift.log; exit 1)
	@grep '^constraints ' $(BLOCK_BUILD)/logs/views_shift.log

$(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_WORK)/views.stamp
	CORNER=$* $(VIEWS_RUN) $(OPENROAD) flow/$(TOP)/views.tcl > $(BLOCK_BUILD)/logs/views_$*.log 2>&1 \
		|| (tail -20 $(BLOCK_BUILD)/logs/views_$*.log; exit 1)
	@grep '^$*: ' $(BLOCK_BUILD)/logs/views_$*.log

$(addprefix $(VIEWS_DIR)/$(TOP)_SS,.lib .spef): | $(VIEWS_SHIFT)
$(addprefix $(VIEWS_DIR)/$(TOP)_TT,.lib .spef): | $(VIEWS_DIR)/$(TOP)_SS.lib
$(addprefix $(VIEWS_DIR)/$(TOP)_FF,.lib .spef): | $(VIEWS_DIR)/$(TOP)_TT.lib

# The schedule is the clock report's table, so a group off its offset or a
# sink over the cap leaves no schedule view.
$(VIEWS_SCHEDULE) &: $(VIEWS_WORK)/schedule.stamp | $(VIEWS_DIR)/$(TOP)_FF.lib
	@mkdir -p $(VIEWS_DIR)
	DB=$(VIEWS_DB) SPEF=$(SCHEDULE_SPEF) SCHEDULE=$(VIEWS_DIR)/$(TOP).schedule $(OPENROAD) scripts/clock_report.tcl \
		> $(BLOCK_BUILD)/logs/views_schedule.log 2>&1 \
		|| (grep -E 'FAIL$$' $(BLOCK_BUILD)/logs/views_schedule.log; rm -f $(VIEWS_SCHEDULE); exit 1)
	@grep -E '^(schedule written|clock report)' $(BLOCK_BUILD)/logs/views_schedule.log

$(VIEWS_DIR)/$(TOP).odb: $(VIEWS_DB)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP).def: $(VIEWS_DB)
	@mkdir -p $(@D)
	cp $(VIEWS_DEF) $@

$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

# Size and SHA-256 of every view, for the run record of a release
release-record: $(VIEWS_ALL)
	@mkdir -p $(BLOCK_BUILD)/reports
	python3 scripts/release_record.py $^ > $(BLOCK_BUILD)/reports/release_record.rst
	@cat $(BLOCK_BUILD)/reports/release_record.rst

# Timing model against the flat block, corner by corner, on the views' own
# database and parasitics
MODEL_CHECK_DIR ?= $(BLOCK_BUILD)/model_check
MODEL_CHECK = WORK=$(MODEL_CHECK_DIR) $(OPENROAD) scripts/model_check.tcl

model-check: $(VIEWS_DIR)/$(TOP).odb $(VIEWS_DIR)/$(TOP).lef $(VIEWS_TIMING)
	@mkdir -p $(MODEL_CHECK_DIR)
	@failed=0; for corner in $(VIEWS_CORNERS); do \
		SIDE=flat CORNER=$$corner DB=$(VIEWS_DIR)/$(TOP).odb SPEF=$(VIEWS_DIR)/$(TOP)_$$corner.spef $(MODEL_CHECK) \
			> $(MODEL_CHECK_DIR)/flat_$$corner.log 2>&1 || failed=1; \
		SIDE=model CORNER=$$corner LEF=$(VIEWS_DIR)/$(TOP).lef LIB=$(VIEWS_DIR)/$(TOP)_$$corner.lib $(MODEL_CHECK) \
			> $(MODEL_CHECK_DIR)/model_$$corner.log 2>&1 || failed=1; \
		grep -hE 'PASS$$|FAIL$$|NOT CHECKED$$' $(MODEL_CHECK_DIR)/flat_$$corner.log $(MODEL_CHECK_DIR)/model_$$corner.log; \
	done; \
	logs="$(foreach corner,$(VIEWS_CORNERS),$(MODEL_CHECK_DIR)/flat_$(corner).log $(MODEL_CHECK_DIR)/model_$(corner).log)"; \
	lines=$$(cat $$logs | grep -v '^model check'); \
	echo "model check: $$(echo "$$lines" | grep -c 'PASS$$') PASS, $$(echo "$$lines" | grep -c 'FAIL$$') FAIL at $(VIEWS_CORNERS)"; \
	test $$failed -eq 0

# A model doctored by 20 ps on one input and one output must fail the check
# on those two lines, and a missing model must fail it too.
model-check-selftest: $(MODEL_CHECK_DIR)/flat_SS.txt
	@mkdir -p $(MODEL_CHECK_DIR)/doctored
	python3 tests/views/doctor_model.py $(VIEWS_DIR)/$(TOP)_SS.lib $(MODEL_CHECK_DIR)/doctored/$(TOP)_SS.lib
	@if SIDE=model CORNER=SS LEF=$(VIEWS_DIR)/$(TOP).lef LIB=$(MODEL_CHECK_DIR)/doctored/$(TOP)_SS.lib $(MODEL_CHECK) \
		> $(MODEL_CHECK_DIR)/doctored/model_SS.log 2>&1; then \
		echo "model check passed a doctored model"; exit 1; fi
	@for line in '^setup req_in SS ' '^late vrd SS '; do \
		grep -Eq "$$line.*FAIL$$" $(MODEL_CHECK_DIR)/doctored/model_SS.log \
			|| { echo "no failing line matches $$line"; exit 1; }; done
	@if SIDE=model CORNER=SS LEF=$(VIEWS_DIR)/$(TOP).lef LIB=$(MODEL_CHECK_DIR)/doctored/missing.lib $(MODEL_CHECK) \
		> $(MODEL_CHECK_DIR)/doctored/missing_SS.log 2>&1; then \
		echo "model check passed without a model"; exit 1; fi
	@grep -E 'FAIL$$|^model check' $(MODEL_CHECK_DIR)/doctored/model_SS.log $(MODEL_CHECK_DIR)/doctored/missing_SS.log
	@echo "model check self-test: doctored and missing models caught"

$(MODEL_CHECK_DIR)/flat_SS.txt:
	$(MAKE) --no-print-directory model-check
