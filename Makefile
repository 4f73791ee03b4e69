SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN_TOP := delaware_tsc
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_150.json"))["files"]))')
STAT1K_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_stat1k.json"))["files"]))')

# PRODUCTS
# GRADE=133, the default, is the 133.3 MHz product, built from its RTL
# (rtl/ without the 150 MHz grade's clock gates, recovered below) in build/.
# GRADE=150 is the 150 MHz grade, built from rtl/ in build/grade-150 (make
# grade-150). GRADE=compact is the grade's compact derivative, built from
# rtl/ in build/compact (make compact). GRADE=stat1k is the
# statistics-memory derivative: the compact derivative with one 1024 x 64
# statistics memory, built from the files of design_stat1k.json in
# build/stat1k (make stat1k).
# The constraints take the clock period from CORE_PERIOD_NS, and the layout
# scripts their grade's settings from FLOW_GRADE and their outline from
# FLOW_OUTLINE.
GRADE ?= 133
GRADE_150_BUILD := build/grade-150
COMPACT_BUILD := build/compact
STAT1K_BUILD := build/stat1k
ifeq ($(GRADE),133)
BUILD := build
CORE_PERIOD_NS := 7.5
DESIGN_JSON := design.json
SIGNOFF_CONFIG := signoff/$(DESIGN_TOP).toml
else ifeq ($(GRADE),150)
BUILD := $(GRADE_150_BUILD)
CORE_PERIOD_NS := 6.666
DESIGN_JSON := design_150.json
SIGNOFF_CONFIG := signoff/$(DESIGN_TOP)_150.toml
else ifeq ($(GRADE),compact)
BUILD := $(COMPACT_BUILD)
CORE_PERIOD_NS := 6.666
DESIGN_JSON := design_150.json
SIGNOFF_CONFIG := signoff/$(DESIGN_TOP)_compact.toml
else ifeq ($(GRADE),stat1k)
BUILD := $(STAT1K_BUILD)
CORE_PERIOD_NS := 6.666
DESIGN_JSON := design_stat1k.json
SIGNOFF_CONFIG := signoff/$(DESIGN_TOP)_stat1k.toml
else
$(error GRADE is 133, 150, compact or stat1k, not '$(GRADE)')
endif
export CORE_PERIOD_NS
export FLOW_GRADE := $(if $(filter compact stat1k,$(GRADE)),150,$(GRADE))
export FLOW_OUTLINE := $(if $(filter compact stat1k,$(GRADE)),$(GRADE),release-1.1)

SYNTH := $(BUILD)/synth
PNR := $(BUILD)/pnr
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
MACRO_VIEWS := $(BUILD)/views
FINAL := $(BUILD)/final

include tools/flow.mk

SETTINGS := flow/settings.tcl flow/libraries.tcl eco/release-1.1.pins
MACRO_VIEW_COPIES := $(foreach master,$(MACRO_MASTERS),$(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,\
    $(MACRO_VIEWS)/$(master)_$(corner).lib))
STAGE_OPEN := $(SETTINGS) $(MACRO_VIEW_COPIES) tools/extraction.tcl flow/open_stage.tcl constraints/flow.sdc constraints/func.sdc
NETLIST := $(SYNTH)/$(DESIGN_TOP).v

.PHONY: all grade-133 synth floorplan place cts repair route eco final views \
    ci-flow equivalence picture check-floorplan early clean FORCE
.DEFAULT_GOAL := all

# The stages below build the product of GRADE and end in its final layout;
# at 133.3 MHz make also builds the other three products.
ifeq ($(GRADE),133)
all: grade-133 grade-150 compact stat1k
grade-133: final views picture congestion-map
else
all: final views picture congestion-map
endif
synth: $(NETLIST)
floorplan: $(PNR)/3_pdn.def
place: $(PNR)/6_place.def $(REPORTS)/place_summary.rpt
cts: $(PNR)/7_cts.def
repair: $(PNR)/8_repair.def
route: $(PNR)/9_route.def
eco: $(PNR)/11_eco_shift.def
final: $(FINAL)/$(DESIGN_TOP).def $(FINAL)/$(DESIGN_TOP).v $(FINAL)/$(DESIGN_TOP).gds
ci-flow: $(BUILD)/ci/checks.pass
equivalence: $(BUILD)/equivalence/pass
picture: $(BUILD)/picture/$(DESIGN_TOP).png
check-floorplan: $(BUILD)/ci/floorplan.pass

# CONTENT STAMPS
# A stamp holds the hashes of a stage's inputs and is rewritten only when they
# change, so a stage reruns on new content and never on a new date alone.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo '$(TOOL_VERSIONS) $(PLATFORM_DIR) grade $(GRADE) $(CORE_PERIOD_NS)'; } > $@.new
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

# RTL OF THE 133.3 MHZ PRODUCT
# rtl/ holds the 150 MHz grade. The 133.3 MHz product's RTL is rtl/ without
# the grade's clock gates: it is recovered in build/release-1.2/src, the
# folder that design.json names, by taking eco/release-1.4-rtl.patch back
# out of a copy of rtl/.
REL12_SRC := build/release-1.2/src
REL12_PATCH := eco/release-1.4-rtl.patch
REL12_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifneq ($(REL12_RTL_FILES),$(addprefix $(REL12_SRC)/,$(RTL_FILES)))
$(error design.json must name the files of design_150.json under $(REL12_SRC))
endif

.PHONY: release-1.2-sources
release-1.2-sources: $(REL12_RTL_FILES)

$(REL12_RTL_FILES) &: $(REL12_PATCH) $(RTL_FILES)
	rm -rf $(REL12_SRC)
	mkdir -p $(REL12_SRC)
	cp --parents $(RTL_FILES) $(REL12_SRC)/
	patch --quiet --no-backup-if-mismatch --reverse --fuzz=0 -p1 -d $(REL12_SRC) < $(REL12_PATCH)

# The patch is written from git by make release-1.4-rtl-patch, from commit
# REL12_COMMIT, whose rtl/ holds the 133.3 MHz RTL, to the checkout. It must
# be written again whenever rtl/ changes, and the 133.3 MHz RTL needs a new
# commit of its own when a change reaches it too. make signoff checks that
# the patch is the one git writes and that it gives back that commit's rtl/.
REL12_COMMIT := 8ef3716
REL12_PATCH_CHECK := build/release-1.2/patch-check

.PHONY: release-1.4-rtl-patch check-release-1.4-rtl-patch
release-1.4-rtl-patch:
	bash scripts/release_patch.sh $(REL12_COMMIT) $(RTL_FILES) > $(REL12_PATCH).new
	mv $(REL12_PATCH).new $(REL12_PATCH)

check-release-1.4-rtl-patch: $(REL12_RTL_FILES)
	rm -rf $(REL12_PATCH_CHECK)
	mkdir -p $(REL12_PATCH_CHECK)/commit
	bash scripts/release_patch.sh $(REL12_COMMIT) $(RTL_FILES) > $(REL12_PATCH_CHECK)/release-1.4-rtl.patch
	if ! cmp -s $(REL12_PATCH) $(REL12_PATCH_CHECK)/release-1.4-rtl.patch; then \
	    echo "FAIL $(REL12_PATCH) differs from the patch written from the checkout (make release-1.4-rtl-patch)"; exit 1; \
	fi
	git archive $(REL12_COMMIT) -- $(RTL_FILES) | tar -x -C $(REL12_PATCH_CHECK)/commit
	diff -r $(REL12_PATCH_CHECK)/commit/rtl $(REL12_SRC)/rtl
	@echo "PASS $(REL12_PATCH) is the checkout's and recovers the rtl/ of commit $(REL12_COMMIT)"

BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# RTL OF THE GRADE
# The RTL that each grade's sign-off configuration names: release 1.2's at
# 133.3 MHz, rtl/ at 150 MHz, and the files of design_stat1k.json in the
# statistics-memory derivative
ifeq ($(GRADE),133)
GRADE_RTL_FILES := $(REL12_RTL_FILES)
else ifeq ($(GRADE),stat1k)
GRADE_RTL_FILES := $(STAT1K_RTL_FILES)
else
GRADE_RTL_FILES := $(RTL_FILES)
endif

# SYNTHESIS
SYNTH_RTL_FILES := $(GRADE_RTL_FILES)

$(STAMPS)/synth: $(SYNTH_RTL_FILES) $(MACRO_VIEW_COPIES) constraints/func.sdc design.json $(FLOW_TOOL_INPUTS) FORCE
	$(call stamp)

$(NETLIST): $(STAMPS)/synth
	@mkdir -p $(LOGS)
	rm -rf $(SYNTH)
	$(call synthesize,$(SYNTH),$(SYNTH_RTL_FILES),$(LOGS)/synth.log)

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

$(STAMPS)/detail_place: $(PNR)/5_stitch.def $(STAGE_OPEN) flow/spares.tcl flow/detail_place.tcl FORCE
	$(call stamp)
$(PNR)/6_place.odb $(PNR)/6_place.def $(REPORTS)/place_summary.rpt &: $(STAMPS)/detail_place | $(PNR)/5_stitch.odb
	IN_DB=$(PNR)/5_stitch.odb OUT_DB=$(PNR)/6_place.odb OUT_DEF=$(PNR)/6_place.def REPORT_DIR=$(REPORTS) \
	    $(call layout,flow/detail_place.tcl,$(LOGS)/6_place.log)

# CLOSURE STAGES
# From the clock tree on, every stage loads the slow, typical and fast corners.
CLOSURE_OPEN := $(STAGE_OPEN) flow/closure_settings.tcl flow/open_corners.tcl

$(STAMPS)/cts: $(PNR)/6_place.def $(CLOSURE_OPEN) flow/cts.tcl FORCE
	$(call stamp)
$(PNR)/7_cts.odb $(PNR)/7_cts.def &: $(STAMPS)/cts | $(PNR)/6_place.odb
	IN_DB=$(PNR)/6_place.odb OUT_DB=$(PNR)/7_cts.odb OUT_DEF=$(PNR)/7_cts.def REPORT_DIR=$(REPORTS) \
	    $(call layout,flow/cts.tcl,$(LOGS)/7_cts.log)

$(STAMPS)/repair: $(PNR)/7_cts.def $(CLOSURE_OPEN) flow/closure_procs.tcl flow/repair.tcl FORCE
	$(call stamp)
$(PNR)/8_repair.odb $(PNR)/8_repair.def &: $(STAMPS)/repair | $(PNR)/7_cts.odb
	IN_DB=$(PNR)/7_cts.odb OUT_DB=$(PNR)/8_repair.odb OUT_DEF=$(PNR)/8_repair.def REPORT_DIR=$(REPORTS) CLOCK_TREE_BUILT=1 \
	    $(call layout,flow/repair.tcl,$(LOGS)/8_repair.log)

$(STAMPS)/route: $(PNR)/8_repair.def $(CLOSURE_OPEN) flow/closure_procs.tcl flow/route.tcl FORCE
	$(call stamp)
$(PNR)/9_route.odb $(PNR)/9_route.def &: $(STAMPS)/route | $(PNR)/8_repair.odb
	IN_DB=$(PNR)/8_repair.odb OUT_DB=$(PNR)/9_route.odb OUT_DEF=$(PNR)/9_route.def REPORT_DIR=$(REPORTS) CLOCK_TREE_BUILT=1 \
	    $(call layout,flow/route.tcl,$(LOGS)/9_route.log)

# ECO ON THE ROUTED DATABASE
# Hold is repaired on routed parasitics, first in the flow constraints, then
# in the shift constraints, whose port hold the flow constraints do not time.
ECO_INPUTS := $(CLOSURE_OPEN) flow/closure_procs.tcl flow/eco.tcl

$(STAMPS)/eco_func: $(PNR)/9_route.def $(ECO_INPUTS) FORCE
	$(call stamp)
$(PNR)/10_eco_func.odb $(PNR)/10_eco_func.def &: $(STAMPS)/eco_func | $(PNR)/9_route.odb
	IN_DB=$(PNR)/9_route.odb OUT_DB=$(PNR)/10_eco_func.odb OUT_DEF=$(PNR)/10_eco_func.def REPORT_DIR=$(REPORTS) \
	SCRATCH_DIR=$(PNR)/eco STAGE=eco_func CLOCK_TREE_BUILT=1 \
	    $(call layout,flow/eco.tcl,$(LOGS)/10_eco_func.log)

$(STAMPS)/eco_shift: $(PNR)/10_eco_func.def $(ECO_INPUTS) constraints/shift.sdc FORCE
	$(call stamp)
$(PNR)/11_eco_shift.odb $(PNR)/11_eco_shift.def &: $(STAMPS)/eco_shift | $(PNR)/10_eco_func.odb
	IN_DB=$(PNR)/10_eco_func.odb OUT_DB=$(PNR)/11_eco_shift.odb OUT_DEF=$(PNR)/11_eco_shift.def REPORT_DIR=$(REPORTS) \
	SCRATCH_DIR=$(PNR)/eco STAGE=eco_shift STAGE_SDC=constraints/shift.sdc CLOCK_TREE_BUILT=1 \
	    $(call layout,flow/eco.tcl,$(LOGS)/11_eco_shift.log)

CORNERS := slow typ fast

# OTHER PRODUCTS
# Each is built by a make of its own in its own folder. The derivatives'
# pins are placed by the floorplan; eco/release-1.6.pins and
# eco/release-1.7.pins are written from their floorplans by make
# release-1.6-pins and make release-1.7-pins and committed, and make checks
# holds each final layout to its table.
.PHONY: grade-150 compact stat1k release-1.6-pins release-1.7-pins
grade-150:
	$(MAKE) --no-print-directory GRADE=150 all

compact:
	$(MAKE) --no-print-directory GRADE=compact all

stat1k:
	$(MAKE) --no-print-directory GRADE=stat1k all

release-1.6-pins:
	$(MAKE) --no-print-directory GRADE=compact floorplan
	python3 scripts/pin_table.py $(COMPACT_BUILD)/pnr/1_floorplan.def --release 1.6 --write eco/release-1.6.pins

release-1.7-pins:
	$(MAKE) --no-print-directory GRADE=stat1k floorplan
	python3 scripts/pin_table.py $(STAT1K_BUILD)/pnr/1_floorplan.def --release 1.7 --write eco/release-1.7.pins

# FINAL DATABASE
# The routed database after the hold ECOs
FINAL_SPEF := $(foreach corner,$(CORNERS),$(FINAL)/$(DESIGN_TOP)_$(corner).spef)
FINAL_FROM := $(PNR)/11_eco_shift

$(STAMPS)/final: $(FINAL_FROM).def $(CLOSURE_OPEN) flow/closure_procs.tcl flow/finish.tcl FORCE
	$(call stamp)
$(FINAL)/$(DESIGN_TOP).odb $(FINAL)/$(DESIGN_TOP).def $(FINAL)/$(DESIGN_TOP).v $(FINAL_SPEF) &: $(STAMPS)/final | $(FINAL_FROM).odb
	IN_DB=$(FINAL_FROM).odb FINAL_DIR=$(FINAL) REPORT_DIR=$(REPORTS) CLOCK_TREE_BUILT=1 \
	    $(call layout,flow/finish.tcl,$(LOGS)/13_final.log)

$(STAMPS)/gds: $(FINAL)/$(DESIGN_TOP).def flow/merge_gds.py $(FLOW_TOOL_INPUTS) FORCE
	$(call stamp)
$(FINAL)/$(DESIGN_TOP).gds: $(STAMPS)/gds
	$(call stream_gds,$(FINAL)/$(DESIGN_TOP).def,$@,$(LOGS)/gds.log)

# HAND-OFF VIEWS
# Each corner's timing model is written in a session of its own, from the
# functional constraints without their driving cells. The constraints handed
# off are the block's own, one file per mode.
HANDOFF_SDC := $(foreach mode,func shift,$(MACRO_VIEWS)/$(DESIGN_TOP)_$(mode).sdc)
HANDOFF_VIEWS := $(foreach corner,$(CORNERS),$(MACRO_VIEWS)/$(DESIGN_TOP)_$(corner).lib $(MACRO_VIEWS)/$(DESIGN_TOP)_$(corner).spef) \
    $(MACRO_VIEWS)/$(DESIGN_TOP).lef $(MACRO_VIEWS)/$(DESIGN_TOP).v $(MACRO_VIEWS)/$(DESIGN_TOP).gds $(HANDOFF_SDC)
VIEW_SDC := $(MACRO_VIEWS)/$(DESIGN_TOP)_undriven.sdc
views: $(HANDOFF_VIEWS)

VIEW_INPUTS := $(FINAL)/$(DESIGN_TOP).def $(VIEW_SDC) $(SETTINGS) $(MACRO_VIEW_COPIES) flow/closure_settings.tcl flow/views.tcl

$(VIEW_SDC): constraints/func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@.new
	test $$(grep -c '^set_driving_cell' $<) -gt 0
	mv $@.new $@

# Stamps made by a pattern rule are kept, or make would delete them as
# intermediate files and write the views again on every call.
.PRECIOUS: $(STAMPS)/views_%
$(STAMPS)/views_%: $(VIEW_INPUTS) $(FINAL)/$(DESIGN_TOP)_%.spef FORCE
	$(call stamp)
$(MACRO_VIEWS)/$(DESIGN_TOP)_%.lib: $(STAMPS)/views_% | $(FINAL)/$(DESIGN_TOP).odb
	@mkdir -p $(LOGS)
	IN_DB=$(FINAL)/$(DESIGN_TOP).odb CORNER=$* SPEF=$(FINAL)/$(DESIGN_TOP)_$*.spef VIEW_SDC=$(VIEW_SDC) OUT_LIBERTY=$@ \
	    $(call layout,flow/views.tcl,$(LOGS)/views_$*.log)
$(MACRO_VIEWS)/$(DESIGN_TOP)_%.spef: $(FINAL)/$(DESIGN_TOP)_%.spef
	cp $< $@

$(STAMPS)/views_abstract: $(FINAL)/$(DESIGN_TOP).def $(SETTINGS) $(MACRO_VIEW_COPIES) flow/closure_settings.tcl flow/views.tcl FORCE
	$(call stamp)
$(MACRO_VIEWS)/$(DESIGN_TOP).lef: $(STAMPS)/views_abstract | $(FINAL)/$(DESIGN_TOP).odb
	@mkdir -p $(LOGS)
	IN_DB=$(FINAL)/$(DESIGN_TOP).odb CORNER=slow OUT_LEF=$@ \
	    $(call layout,flow/views.tcl,$(LOGS)/views_abstract.log)
$(MACRO_VIEWS)/$(DESIGN_TOP).v: $(FINAL)/$(DESIGN_TOP).v
	cp $< $@
$(MACRO_VIEWS)/$(DESIGN_TOP).gds: $(FINAL)/$(DESIGN_TOP).gds
	cp $< $@
# The functional constraints take the clock period from the environment, so
# the handed-off copy sets it for its grade first.
$(MACRO_VIEWS)/$(DESIGN_TOP)_func.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	{ echo '# $(GRADE) MHz grade: constraints/func.sdc with its clock period'; \
	  echo 'set ::env(CORE_PERIOD_NS) $(CORE_PERIOD_NS)'; cat $<; } > $@
$(MACRO_VIEWS)/$(DESIGN_TOP)_shift.sdc: constraints/shift.sdc
	@mkdir -p $(@D)
	cp $< $@

# PORT FIGURES
# Each corner's model is timed at the ports in the block's functional
# constraints, beside the flat routed block in the same constraints. Each
# grade's table goes to its build folder, and doc/integration_ports.rst is
# written from both.
PORTS := $(BUILD)/ports
PORT_INPUTS := scripts/port_figures.tcl constraints/func.sdc $(SETTINGS) flow/closure_settings.tcl
PORT_FIGURES := $(foreach corner,$(CORNERS),$(PORTS)/model_$(corner).txt $(PORTS)/flat_$(corner).txt)
PORT_TABLE := $(PORTS)/integration_ports.rst
ifeq ($(GRADE),133)
PORT_TITLE := 133.3 MHz, release 1.8
else ifeq ($(GRADE),150)
PORT_TITLE := 150 MHz grade, release 1.8
else ifeq ($(GRADE),compact)
PORT_TITLE := compact derivative of the 150 MHz grade, release 1.8
else
PORT_TITLE := statistics-memory derivative, release 1.8
endif
PORT_SYNTH_STAMP := $(STAMPS)/synth

.PHONY: port-table integration-ports check-bad-ports
# The synthesis stamp holds the hashes of the RTL that the layout was built
# from, so the table names any RTL file of the checkout that differs from it.
port-table: $(PORT_FIGURES) scripts/port_table.tcl $(FINAL)/$(DESIGN_TOP).def
	@test -f $(PORT_SYNTH_STAMP) || { echo "no synthesis stamp $(PORT_SYNTH_STAMP), so the RTL of the layout is unknown"; exit 1; }
	commit=$$(git rev-parse --short=7 HEAD); \
	git diff --quiet HEAD || commit="$$commit with uncommitted changes"; \
	rtl_changes=$$(grep -E ' ($(REL12_SRC)/)?rtl/' $(PORT_SYNTH_STAMP) | { sha256sum --check 2>/dev/null || true; } | sed -n 's/: FAILED.*//p' | tr '\n' ' '); \
	PORT_DIR=$(PORTS) CORNERS='$(CORNERS)' COMMIT="$$commit" RTL_CHANGES="$$rtl_changes" BUILD_DIR=$(BUILD) \
	LAYOUT_NAME=$(DESIGN_TOP).def LAYOUT_HASH=$$(sha256sum $(FINAL)/$(DESIGN_TOP).def | cut -c1-12) \
	TITLE='$(PORT_TITLE)' OUT=$(PORT_TABLE) tclsh scripts/port_table.tcl

ifeq ($(GRADE),133)
integration-ports: port-table
	$(MAKE) --no-print-directory GRADE=150 port-table
	$(MAKE) --no-print-directory GRADE=compact port-table
	$(MAKE) --no-print-directory GRADE=stat1k port-table
	{ echo '.. Generated by make integration-ports (scripts/port_figures.tcl and scripts/port_table.tcl); do not edit.'; \
	  echo; cat $(PORT_TABLE); echo; cat $(GRADE_150_BUILD)/ports/integration_ports.rst; \
	  echo; cat $(COMPACT_BUILD)/ports/integration_ports.rst; echo; cat $(STAT1K_BUILD)/ports/integration_ports.rst; } \
	    > doc/integration_ports.rst.new
	mv doc/integration_ports.rst.new doc/integration_ports.rst
endif

$(PORTS)/model_%.txt: $(MACRO_VIEWS)/$(DESIGN_TOP)_%.lib $(PORT_INPUTS)
	@mkdir -p $(@D) $(LOGS)
	rm -f $@
	VIEW=model CORNER=$* LIBERTY=$< SCRATCH_DIR=$(PORTS)/model_$* FIGURES=$@ \
	    $(call layout,scripts/port_figures.tcl,$(LOGS)/ports_model_$*.log)

$(PORTS)/flat_%.txt: $(FINAL)/$(DESIGN_TOP).v $(FINAL)/$(DESIGN_TOP)_%.spef $(MACRO_VIEW_COPIES) $(PORT_INPUTS)
	@mkdir -p $(@D) $(LOGS)
	rm -f $@
	VIEW=flat CORNER=$* NETLIST=$< SPEF=$(FINAL)/$(DESIGN_TOP)_$*.spef FIGURES=$@ \
	    $(call layout,scripts/port_figures.tcl,$(LOGS)/ports_flat_$*.log)

# The slow model with every arc of adc_data[5] deleted must stop the run with
# a failure that names the port.
check-bad-ports: $(PORTS)/bad/missing_arc.pass
$(PORTS)/bad/missing_arc.pass: $(MACRO_VIEWS)/$(DESIGN_TOP)_slow.lib tests/cases/liberty_drop_arcs.awk $(PORT_INPUTS)
	@mkdir -p $(@D) $(LOGS)
	rm -f $@
	awk -v pin='adc_data[5]' -f tests/cases/liberty_drop_arcs.awk $< > $(@D)/$(DESIGN_TOP)_slow.lib
	if VIEW=model CORNER=slow LIBERTY=$(@D)/$(DESIGN_TOP)_slow.lib SCRATCH_DIR=$(@D)/model FIGURES=$(@D)/model_slow.txt \
	    $(call layout,scripts/port_figures.tcl,$(LOGS)/ports_bad_missing_arc.log); then \
	    echo "port figures passed a model without the arcs of adc_data[5]"; exit 1; \
	fi
	grep -q 'FAIL no setup path from adc_data\[5\]' $(LOGS)/ports_bad_missing_arc.log
	test ! -e $(@D)/model_slow.txt
	touch $@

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
	DEF=$(PNR)/5_stitch.def SPARES=none openroad -exit -no_splash scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan_stitch.log
	touch $@

$(STAMPS)/check_place: $(PNR)/6_place.def scripts/check_floorplan.tcl $(SETTINGS) FORCE
	$(call stamp)
$(BUILD)/ci/floorplan.pass: $(STAMPS)/check_place
	@mkdir -p $(@D) $(LOGS)
	DEF=$(PNR)/6_place.def SPARES=placed openroad -exit -no_splash scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log
	touch $@

# EQUIVALENCE
# The stitched netlist against the RTL it was synthesized from
$(STAMPS)/equivalence: $(PNR)/5_stitch.v $(NETLIST) $(SYNTH_RTL_FILES) $(FLOW_TOOL_INPUTS) FORCE
	$(call stamp)
$(BUILD)/equivalence/pass: $(STAMPS)/equivalence
	rm -f $@
	$(call equivalence,$(BUILD)/equivalence/work,$(PNR)/5_stitch.v,$(SYNTH)/stages,$(SYNTH_RTL_FILES),$(LOGS)/equivalence.log)
	touch $@

# EARLY SIGN-OFF
early: ci-early

# PICTURE
# The routed layout for the run record, and doc/layout.png for the README,
# which shows placement without routing.
$(STAMPS)/picture: $(FINAL)/$(DESIGN_TOP).def flow/picture.tcl $(SETTINGS) FORCE
	$(call stamp)
$(BUILD)/picture/$(DESIGN_TOP).png: $(STAMPS)/picture
	@mkdir -p $(@D) $(LOGS)
	DEF=$(FINAL)/$(DESIGN_TOP).def IMAGE=$@ IMAGE_WIDTH=1600 SHOW_ROUTING=1 QT_QPA_PLATFORM=offscreen \
	    openroad -gui -exit -no_splash flow/picture.tcl 2>&1 | tee $(LOGS)/picture.log

# CONGESTION MAP
# The gcells over capacity in the route stage's first global route, over the
# placement that it routed
.PHONY: congestion-map
congestion-map: $(BUILD)/picture/congestion.png
$(BUILD)/picture/congestion.png: $(PNR)/9_route.def $(PNR)/8_repair.def scripts/congestion_map.py
	@mkdir -p $(@D)
	python3 scripts/congestion_map.py --def $(PNR)/8_repair.def --congestion $(REPORTS)/route_congestion.rpt --image $@ \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)

# EDGES OVER THE ADJUSTED CAPACITY
# The gcells of that global route over the router's adjusted capacity, each
# with the physical tracks left on it; a gcell short of physical tracks
# fails. The bad input raises one gcell's usage past its tracks.
MEMORY_LEFS := $(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
.PHONY: over-capacity check-bad-over-capacity
over-capacity: $(BUILD)/picture/over_capacity.txt
check-bad-over-capacity: $(BUILD)/picture/bad/over_capacity.pass
$(BUILD)/picture/over_capacity.txt: $(PNR)/9_route.def $(PNR)/8_repair.def scripts/over_capacity.py
	@mkdir -p $(@D)
	python3 scripts/over_capacity.py --congestion $(REPORTS)/route_congestion.rpt --def $(PNR)/8_repair.def \
	    --lef $(MEMORY_LEFS) --list $@.new
	mv $@.new $@

$(BUILD)/picture/bad/over_capacity.pass: $(PNR)/9_route.def $(PNR)/8_repair.def scripts/over_capacity.py tests/cases/congestion_overfill.awk
	@mkdir -p $(@D)
	rm -f $@
	awk -f tests/cases/congestion_overfill.awk $(REPORTS)/route_congestion.rpt > $(@D)/route_congestion.rpt
	if python3 scripts/over_capacity.py --congestion $(@D)/route_congestion.rpt --def $(PNR)/8_repair.def \
	    --lef $(MEMORY_LEFS) > $(@D)/over_capacity.log; then \
	    echo "a gcell used past its physical tracks passed"; exit 1; \
	fi
	grep -q '; 1 short of physical tracks' $(@D)/over_capacity.log
	touch $@

doc/layout.png: $(STAMPS)/picture
	@mkdir -p $(LOGS)
	DEF=$(FINAL)/$(DESIGN_TOP).def IMAGE=$@ IMAGE_WIDTH=720 SHOW_ROUTING=0 QT_QPA_PLATFORM=offscreen \
	    openroad -gui -exit -no_splash flow/picture.tcl 2>&1 | tee $(LOGS)/picture_doc.log

clean:
	rm -rf $(BUILD)/release-1.2 $(BUILD)/synth $(BUILD)/pnr $(BUILD)/stamps $(BUILD)/logs $(BUILD)/reports \
	    $(BUILD)/ci $(BUILD)/equivalence $(BUILD)/picture $(BUILD)/ports $(BUILD)/checks $(MACRO_VIEWS) $(FINAL)

FORCE:

# OWN CHECKS AND CI
# The crossing check reads the parasitics that the whole sign-off run
# extracted, from its folder.
SIGNOFF_OUT := $(BUILD)/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
include tools/sim.mk
include tools/gates.mk
include tools/checks.mk
include scripts/checks.mk
include scripts/paths.mk
include scripts/power.mk
include scripts/estimate.mk
include scripts/gate_proof.mk
include scripts/stat_read_proof.mk
include scripts/reset_fanin.mk

include ci.mk

# SIGN-OFF
# One whole run of the sign-off command on the product's final layout, then
# the project's own checks of what it does not measure. At 133.3 MHz, make
# signoff signs off the 133.3 MHz product, then the 150 MHz grade, the
# compact derivative and the statistics-memory derivative, each in its own
# build folder, and last proves the 150 MHz grade's gated units against the
# 133.3 MHz RTL and the derivative's statistics read sequence.
# SIGNOFF_FLAGS=--record writes each run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-grade
signoff-grade: final views picture congestion-map
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --out $(SIGNOFF_OUT) -j 8 $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory checks path-classes check-bad-inputs check-bad-paths \
	    power-breakdown check-bad-power memory-power check-bad-memory-power check-reset-fanin check-bad-reset-fanin
# The estimate check holds the 150 MHz grade's flow settings, whose
# estimates take the via resistance of the technology LEF. The 133.3 MHz
# product keeps release 1.1's settings, whose clock estimates lie 0.12 to
# 0.15 ns under the routed arrivals at slow, so the check is not run there.
ifneq ($(GRADE),133)
	$(MAKE) --no-print-directory estimate-check check-bad-estimate
endif
ifeq ($(GRADE),stat1k)
	$(MAKE) --no-print-directory over-capacity check-bad-over-capacity
endif
	$(MAKE) --no-print-directory check-release-1.8

# Release 1.8's layouts are held to the DEF and netlist of its release build
# (runs/release-1.8.rst), one hash file for each product, written by make
# release-1.8-hashes from the build folder of that run.
RELEASE_18_HASHES := eco/release-1.8-$(GRADE).sha256
.PHONY: release-1.8-hashes check-release-1.8
release-1.8-hashes: $(FINAL)/$(DESIGN_TOP).def $(FINAL)/$(DESIGN_TOP).v
	cd $(FINAL) && sha256sum $(DESIGN_TOP).def $(DESIGN_TOP).v > $(CURDIR)/$(RELEASE_18_HASHES)
check-release-1.8: $(FINAL)/$(DESIGN_TOP).def $(FINAL)/$(DESIGN_TOP).v
	cd $(FINAL) && sha256sum --check --strict $(CURDIR)/$(RELEASE_18_HASHES)

ifeq ($(GRADE),133)
signoff: check-release-1.4-rtl-patch signoff-grade
	$(MAKE) --no-print-directory GRADE=150 signoff-grade
	$(MAKE) --no-print-directory GRADE=compact signoff-grade
	$(MAKE) --no-print-directory GRADE=stat1k signoff-grade
	$(MAKE) --no-print-directory prove-gates check-bad-proof
	$(MAKE) --no-print-directory -j 6 GRADE=stat1k prove-stat-read check-bad-stat-read
else
signoff: signoff-grade
endif
