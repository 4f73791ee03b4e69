SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN_TOP := delaware_tsc
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

BUILD := build
SYNTH := $(BUILD)/synth
PNR := $(BUILD)/pnr
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
MACRO_VIEWS := $(BUILD)/views

include tools/flow.mk

SETTINGS := flow/settings.tcl flow/libraries.tcl
MACRO_VIEW_COPIES := $(foreach master,$(MACRO_MASTERS),$(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,\
    $(MACRO_VIEWS)/$(master)_$(corner).lib))
STAGE_OPEN := $(SETTINGS) $(MACRO_VIEW_COPIES) flow/open_stage.tcl constraints/flow.sdc constraints/func.sdc
NETLIST := $(SYNTH)/$(DESIGN_TOP).v

.PHONY: synth floorplan place ci-flow eqcheck picture check-floorplan early clean FORCE

synth: $(NETLIST)
floorplan: $(PNR)/3_pdn.def
place: $(PNR)/6_place.def $(REPORTS)/place_summary.rpt
ci-flow: $(BUILD)/ci/checks.pass
eqcheck: $(BUILD)/equivalence/pass
picture: $(BUILD)/picture/$(DESIGN_TOP).png
check-floorplan: $(BUILD)/ci/floorplan.pass

# CONTENT STAMPS
# A stamp holds the hashes of a stage's inputs and is rewritten only when they
# change, so a stage reruns on new content and never on a new date alone.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo '$(TOOL_VERSIONS) $(PLATFORM_DIR)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# MEMORY VIEWS
# Run-time copies of the memories' Liberty with the read-data load limit in
# pF, as its delay tables are; a copy that did not change fails.
$(MACRO_VIEWS)/%.lib: $(PLATFORM_DIR)/lib/%.lib
	@mkdir -p $(@D)
	sed 's/max_capacitance  *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@.new
	grep -q 'max_capacitance : 0.064' $@.new
	mv $@.new $@

# SYNTHESIS
$(STAMPS)/synth: $(RTL_FILES) $(MACRO_VIEW_COPIES) constraints/func.sdc design.json $(FLOW_TOOL_INPUTS) FORCE
	$(call stamp)

$(NETLIST): $(STAMPS)/synth
	@mkdir -p $(LOGS)
	rm -rf $(SYNTH)
	$(call synthesize,$(SYNTH),$(RTL_FILES),$(LOGS)/synth.log)

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own with a
# DEF beside it; the next stage's stamp hashes that DEF.
$(STAMPS)/floorplan: $(NETLIST) $(STAGE_OPEN) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl FORCE
	$(call stamp)
$(PNR)/1_floorplan.odb $(PNR)/1_floorplan.def &: $(STAMPS)/floorplan
	@mkdir -p $(PNR) $(LOGS)
	NETLIST=$(NETLIST) OUT_DB=$(PNR)/1_floorplan.odb OUT_DEF=$(PNR)/1_floorplan.def REPORT_DIR=$(REPORTS) \
	    $(call layout,flow/floorplan.tcl,$(LOGS)/1_floorplan.log)

$(STAMPS)/scan: $(PNR)/1_floorplan.def $(STAGE_OPEN) flow/scan_insert.tcl FORCE
	$(call stamp)
$(PNR)/2_scan.odb $(PNR)/2_scan.def &: $(STAMPS)/scan | $(PNR)/1_floorplan.odb
	IN_DB=$(PNR)/1_floorplan.odb OUT_DB=$(PNR)/2_scan.odb OUT_DEF=$(PNR)/2_scan.def \
	    $(call layout,flow/scan_insert.tcl,$(LOGS)/2_scan.log)

$(STAMPS)/pdn: $(PNR)/2_scan.def $(STAGE_OPEN) flow/pdn.tcl FORCE
	$(call stamp)
$(PNR)/3_pdn.odb $(PNR)/3_pdn.def &: $(STAMPS)/pdn | $(PNR)/2_scan.odb
	IN_DB=$(PNR)/2_scan.odb OUT_DB=$(PNR)/3_pdn.odb OUT_DEF=$(PNR)/3_pdn.def \
	    $(call layout,flow/pdn.tcl,$(LOGS)/3_pdn.log)

$(STAMPS)/global_place: $(PNR)/3_pdn.def $(STAGE_OPEN) flow/place.tcl FORCE
	$(call stamp)
$(PNR)/4_global_place.odb $(PNR)/4_global_place.def &: $(STAMPS)/global_place | $(PNR)/3_pdn.odb
	IN_DB=$(PNR)/3_pdn.odb OUT_DB=$(PNR)/4_global_place.odb OUT_DEF=$(PNR)/4_global_place.def \
	    $(call layout,flow/place.tcl,$(LOGS)/4_global_place.log)

$(STAMPS)/stitch: $(PNR)/4_global_place.def $(STAGE_OPEN) flow/scan_stitch.tcl FORCE
	$(call stamp)
$(PNR)/5_stitch.odb $(PNR)/5_stitch.def $(PNR)/5_stitch.v $(PNR)/5_chains.txt &: $(STAMPS)/stitch | $(PNR)/4_global_place.odb
	IN_DB=$(PNR)/4_global_place.odb OUT_DB=$(PNR)/5_stitch.odb OUT_DEF=$(PNR)/5_stitch.def \
	OUT_NETLIST=$(PNR)/5_stitch.v OUT_CHAINS=$(PNR)/5_chains.txt \
	    $(call layout,flow/scan_stitch.tcl,$(LOGS)/5_stitch.log)

$(STAMPS)/detail_place: $(PNR)/5_stitch.def $(STAGE_OPEN) flow/detail_place.tcl FORCE
	$(call stamp)
$(PNR)/6_place.odb $(PNR)/6_place.def $(REPORTS)/place_summary.rpt &: $(STAMPS)/detail_place | $(PNR)/5_stitch.odb
	IN_DB=$(PNR)/5_stitch.odb OUT_DB=$(PNR)/6_place.odb OUT_DEF=$(PNR)/6_place.def REPORT_DIR=$(REPORTS) \
	    $(call layout,flow/detail_place.tcl,$(LOGS)/6_place.log)

# CI FLOW
# Both sign-off modes are read on the stitched layout, and the floorplan check
# holds it to the plan.
$(STAMPS)/ci: $(PNR)/5_stitch.def $(SETTINGS) $(MACRO_VIEW_COPIES) flow/ci_checks.tcl constraints/func.sdc constraints/shift.sdc FORCE
	$(call stamp)
$(BUILD)/ci/checks.pass: $(STAMPS)/ci $(BUILD)/ci/floorplan_stitch.pass | $(PNR)/5_stitch.odb
	@mkdir -p $(@D)
	for mode in func shift; do \
	    IN_DB=$(PNR)/5_stitch.odb MODE_SDC=constraints/$$mode.sdc \
	        $(call layout,flow/ci_checks.tcl,$(LOGS)/ci_$$mode.log); \
	done
	touch $@

$(STAMPS)/check_stitch: $(PNR)/5_stitch.def scripts/check_floorplan.tcl $(SETTINGS) FORCE
	$(call stamp)
$(BUILD)/ci/floorplan_stitch.pass: $(STAMPS)/check_stitch
	@mkdir -p $(@D) $(LOGS)
	DEF=$(PNR)/5_stitch.def openroad -exit -no_splash scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan_stitch.log
	touch $@

$(STAMPS)/check_place: $(PNR)/6_place.def scripts/check_floorplan.tcl $(SETTINGS) FORCE
	$(call stamp)
$(BUILD)/ci/floorplan.pass: $(STAMPS)/check_place
	@mkdir -p $(@D) $(LOGS)
	DEF=$(PNR)/6_place.def openroad -exit -no_splash scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log
	touch $@

# EQUIVALENCE
$(STAMPS)/equivalence: $(PNR)/5_stitch.v $(NETLIST) $(RTL_FILES) $(FLOW_TOOL_INPUTS) FORCE
	$(call stamp)
$(BUILD)/equivalence/pass: $(STAMPS)/equivalence
	rm -f $@
	$(call equivalence,$(BUILD)/equivalence/work,$(PNR)/5_stitch.v,$(SYNTH)/stages,$(RTL_FILES),$(LOGS)/equivalence.log)
	touch $@

# EARLY SIGN-OFF
early: $(PNR)/5_stitch.def
	signoff run signoff/$(DESIGN_TOP).toml --early $(PNR)/5_stitch.def

# PICTURE
$(STAMPS)/picture: $(PNR)/6_place.def flow/picture.tcl $(SETTINGS) FORCE
	$(call stamp)
$(BUILD)/picture/$(DESIGN_TOP).png: $(STAMPS)/picture
	@mkdir -p $(@D) $(LOGS)
	DEF=$(PNR)/6_place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl 2>&1 | tee $(LOGS)/picture.log

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/stamps $(BUILD)/logs $(BUILD)/reports \
	    $(BUILD)/ci $(BUILD)/equivalence $(BUILD)/picture $(MACRO_VIEWS)

FORCE:
