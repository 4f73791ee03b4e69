CHECKS := $(BUILD)/checks
CHECK_LOGS := $(CHECKS)/logs
FINAL_NETLIST := $(BUILD)/final/$(DESIGN_TOP).v
FINAL_DEF := $(BUILD)/final/$(DESIGN_TOP).def
FINAL_SPEF := $(BUILD)/final/$(DESIGN_TOP).spef
CHAINS := $(PNR)/5_chains.txt

# KIT MODELS
# Read in place from the kit; the memories' behavioural model needs FUNCTIONAL.
PDK_ROOT ?= /opt/pdk
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GATE_MODELS := $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(foreach master,$(MACRO_MASTERS),$(KIT_MODELS)/sg13g2_sram/verilog/$(master).v)

# LIMITS
# Insertion delay and skew within a domain and at the crossings, hold-fix share
# of the standard-cell area, and the 2:1 outline, all from the specification.
CLOCK_LIMITS := INSERTION_LIMIT_NS=2.7 SKEW_LIMIT_NS=0.6 CROSSING_SKEW_LIMIT_NS=0.6
AREA_LIMITS := HOLD_SHARE_LIMIT_PCT=8 ASPECT_TOLERANCE=0.01

CHECK_MODES := func shift
CHECK_CORNERS := slow typ fast

.PHONY: checks check-pins check-scan-stitch check-scan check-four-state check-clocks-cts check-clocks check-crossings check-area check-floorplan-final check-bad-inputs

checks: check-scan check-four-state check-clocks check-crossings check-area check-floorplan-final check-pins
check-pins: $(CHECKS)/pins.pass
check-scan-stitch: $(CHECKS)/scan_shift_stitch.pass
check-scan: $(CHECKS)/scan_shift_final.pass
check-four-state: $(CHECKS)/four_state.pass
check-clocks-cts: $(CHECKS)/clocks_cts.pass
check-clocks: $(CHECKS)/clocks_final.pass
check-crossings: $(CHECKS)/crossings.pass
check-area: $(CHECKS)/area_final.pass
check-floorplan-final: $(CHECKS)/floorplan_final.pass
check-bad-inputs: $(CHECKS)/bad/scan_shift.pass $(CHECKS)/bad/four_state.pass \
    $(CHECKS)/bad/clocks.pass $(CHECKS)/bad/crossings.pass $(CHECKS)/bad/crossings_parasitics.pass $(CHECKS)/bad/area.pass $(CHECKS)/bad/floorplan_spare.pass $(CHECKS)/bad/floorplan_unread.pass \
    $(CHECKS)/bad/pins.pass check-bad-ports

# The statistics memory off the middle of the spine is a bad input of the
# statistics-memory derivative alone.
ifeq ($(GRADE),stat1k)
check-bad-inputs: $(CHECKS)/bad/floorplan_macro.pass
endif

# SCAN SHIFT
# Each chain is flushed with zeros, then carries its own pattern, which must
# leave scan_out after exactly the number of flops in the chain record.
define scan_shift
	@mkdir -p $(@D) $(CHECK_LOGS)
	rm -f $@
	$(call simulate_netlist,$(1),scripts/scan_shift_tb.sv,scan_shift_tb,+chains=$(CHAINS),$(CHECK_LOGS)/$(2).log)
	grep -q '^SCAN SHIFT PASS' $(CHECK_LOGS)/$(2).log
	touch $@
endef

SCAN_CHECK_INPUTS := $(CHAINS) scripts/scan_shift_tb.sv $(CHECK_TOOL_INPUTS)

$(CHECKS)/scan_shift_stitch.pass: $(PNR)/5_stitch.v $(SCAN_CHECK_INPUTS)
	$(call scan_shift,$<,scan_shift_stitch)

$(CHECKS)/scan_shift_final.pass: $(FINAL_NETLIST) $(SCAN_CHECK_INPUTS)
	$(call scan_shift,$<,scan_shift_final)

# FOUR-STATE RESET
# On the grade's RTL, release 1.2's at 133.3 MHz
$(CHECKS)/four_state.pass: $(GRADE_RTL_FILES) scripts/four_state_tb.sv $(CHECK_TOOL_INPUTS)
	@mkdir -p $(@D) $(CHECK_LOGS)
	rm -f $@
	$(call simulate_rtl,$(GRADE_RTL_FILES),scripts/four_state_tb.sv,four_state_tb,$(CHECK_LOGS)/four_state.log)
	grep -q '^FOUR STATE PASS' $(CHECK_LOGS)/four_state.log
	touch $@

# CLOCK TREES
# Every mode and corner runs, and the target fails afterwards on any miss.
define check_clocks_all
	@mkdir -p $(CHECKS)/$(1) $(CHECK_LOGS)
	rm -f $@
	status=0; \
	for mode in $(CHECK_MODES); do \
	    for corner in $(CHECK_CORNERS); do \
	        MODE=$$mode CORNER=$$corner $(CLOCK_LIMITS) $(2) REPORT=$(CHECKS)/$(1)/$${mode}_$${corner}.rpt \
	            $(call check_layout,scripts/check_clocks.tcl,$(CHECK_LOGS)/$(1)_$${mode}_$${corner}.log) || status=1; \
	        grep -q "^Clock check $$mode $$corner .*: pass" $(CHECK_LOGS)/$(1)_$${mode}_$${corner}.log || status=1; \
	    done; \
	done; \
	exit $$status
	touch $@
endef

CLOCK_CHECK_INPUTS := $(CHECK_TOOL_INPUTS) scripts/check_clocks.tcl $(SETTINGS) $(MACRO_VIEW_COPIES) constraints/func.sdc constraints/shift.sdc

$(CHECKS)/clocks_cts.pass: $(PNR)/7_cts.odb $(CLOCK_CHECK_INPUTS)
	$(call check_clocks_all,clocks_cts,IN_DB=$(PNR)/7_cts.odb)

$(CHECKS)/clocks_final.pass: $(FINAL_DEF) $(FINAL_SPEF) $(CLOCK_CHECK_INPUTS)
	$(call check_clocks_all,clocks_final,DEF=$(FINAL_DEF) SPEF=$(FINAL_SPEF))

# CROSSING ALLOWANCE
# The routed layout is timed at each corner with the parasitics of the whole
# sign-off run and the clk_cfg pin moved by each of CROSSING_SHIFTS against
# clk_core; every path between the two clocks must keep setup and hold.
CROSSING_SHIFTS := -0.15 0.15
SIGNOFF_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
SIGNOFF_SPEF := $(foreach corner,$(SIGNOFF_CORNERS),$(SIGNOFF_OUT)/parasitics/$(lastword $(subst :, ,$(corner))).spef)
CROSSING_CHECK_INPUTS := $(CHECK_TOOL_INPUTS) scripts/check_crossings.tcl $(SETTINGS) flow/closure_settings.tcl \
    $(MACRO_VIEW_COPIES) constraints/func.sdc

$(SIGNOFF_SPEF):
	@echo "no sign-off parasitics at $@: the crossing check reads those of a whole sign-off run (make signoff)"
	@exit 1

# $(call check_crossings_all,FOLDER,SHIFTS): a command that runs every corner
# and then fails on any miss.
check_crossings_all = mkdir -p $(CHECKS)/$(1) $(CHECK_LOGS); status=0; \
	for pair in $(SIGNOFF_CORNERS); do \
	    corner=$${pair%%:*}; \
	    CORNER=$$corner NETLIST=$(FINAL_NETLIST) SPEF=$(SIGNOFF_OUT)/parasitics/$${pair\#*:}.spef SHIFTS='$(2)' \
	        REPORT=$(CHECKS)/$(1)/$$corner.rpt \
	        $(call check_layout,scripts/check_crossings.tcl,$(CHECK_LOGS)/$(1)_$$corner.log) || status=1; \
	    grep -q "^Crossing check $$corner: pass" $(CHECK_LOGS)/$(1)_$$corner.log || status=1; \
	done; \
	test $$status -eq 0

$(CHECKS)/crossings.pass: $(FINAL_NETLIST) $(SIGNOFF_SPEF) $(CROSSING_CHECK_INPUTS)
	rm -f $@
	$(call check_crossings_all,crossings,$(CROSSING_SHIFTS))
	touch $@

# HOLD REPAIR SHARE, UTILIZATION AND OUTLINE
$(CHECKS)/area_final.pass: $(FINAL_DEF) $(REPORTS)/floorplan.rpt scripts/check_area.tcl $(SETTINGS) flow/closure_settings.tcl
	@mkdir -p $(@D) $(CHECK_LOGS)
	rm -f $@
	DEF=$(FINAL_DEF) FLOORPLAN_REPORT=$(REPORTS)/floorplan.rpt $(AREA_LIMITS) \
	    $(call check_layout,scripts/check_area.tcl,$(CHECK_LOGS)/area_final.log)
	grep -q '^Area check .*: pass' $(CHECK_LOGS)/area_final.log
	touch $@

# FLOORPLAN ON THE FINAL LAYOUT
FLOORPLAN_CHECK_INPUTS := scripts/check_floorplan.tcl $(SETTINGS)
check_floorplan = DEF=$(1) SPARES=placed openroad -exit -no_splash scripts/check_floorplan.tcl 2>&1 | tee $(2)

# The spares that a metal-only change connects are held to their own
# rules. No product connects any, and the list is empty.
ECO_SPARES_USED := $(PNR)/no_spares_used.txt
$(ECO_SPARES_USED):
	@mkdir -p $(@D)
	touch $@

$(CHECKS)/floorplan_final.pass: $(FINAL_DEF) $(ECO_SPARES_USED) $(FLOORPLAN_CHECK_INPUTS)
	@mkdir -p $(@D) $(CHECK_LOGS)
	rm -f $@
	SPARES_USED="$$(cat $(ECO_SPARES_USED))" $(call check_floorplan,$(FINAL_DEF),$(CHECK_LOGS)/floorplan_final.log)
	grep -q '^check_floorplan: pass' $(CHECK_LOGS)/floorplan_final.log
	touch $@

# PIN POSITIONS
# Every signal pin of the final layout must lie where its release's table
# has it: release 1.1's in the 133.3 MHz product and the 150 MHz grade, and the floorplan's own table in
# each derivative, eco/release-1.6.pins in the compact one and
# eco/release-1.7.pins in the statistics-memory one.
ifeq ($(GRADE),compact)
PIN_TABLE := eco/release-1.6.pins
else ifeq ($(GRADE),stat1k)
PIN_TABLE := eco/release-1.7.pins
else
PIN_TABLE := eco/release-1.1.pins
endif
PIN_CHECK_INPUTS := scripts/pin_table.py $(PIN_TABLE)

$(CHECKS)/pins.pass: $(FINAL_DEF) $(PIN_CHECK_INPUTS)
	@mkdir -p $(@D) $(CHECK_LOGS)
	rm -f $@
	python3 scripts/pin_table.py $(FINAL_DEF) --check $(PIN_TABLE) | tee $(CHECK_LOGS)/pins.log
	touch $@

# BAD INPUTS
# Each check runs once on an input that it must reject, and passes here only
# when it fails with its own failure message.
$(CHECKS)/bad/scan_shift.pass: $(PNR)/5_stitch.v $(CHAINS) tests/cases/scan_chain_break.awk scripts/scan_shift_tb.sv $(CHECK_TOOL_INPUTS)
	@mkdir -p $(@D) $(CHECK_LOGS)
	rm -f $@
	awk -f tests/cases/scan_chain_break.awk $< > $(@D)/scan_chain_break.v
	if $(call simulate_netlist,$(@D)/scan_chain_break.v,scripts/scan_shift_tb.sv,scan_shift_tb,+chains=$(CHAINS),$(CHECK_LOGS)/bad_scan_shift.log); then \
	    echo "scan shift passed a broken chain"; exit 1; \
	fi
	grep -q 'SCAN SHIFT FAIL' $(CHECK_LOGS)/bad_scan_shift.log
	touch $@

$(CHECKS)/bad/four_state.pass: $(GRADE_RTL_FILES) tests/cases/four_state_no_bvalid_reset.patch scripts/four_state_tb.sv $(CHECK_TOOL_INPUTS)
	@mkdir -p $(@D) $(CHECK_LOGS)
	rm -f $@
	rm -rf $(@D)/four_state_rtl
	mkdir -p $(@D)/four_state_rtl/rtl
	cp $(GRADE_RTL_FILES) $(@D)/four_state_rtl/rtl/
	patch -s -d $(@D)/four_state_rtl -p1 < tests/cases/four_state_no_bvalid_reset.patch
	if $(call simulate_rtl,$(addprefix $(@D)/four_state_rtl/rtl/,$(notdir $(GRADE_RTL_FILES))),scripts/four_state_tb.sv,four_state_tb,$(CHECK_LOGS)/bad_four_state.log); then \
	    echo "four-state run passed without the bvalid reset"; exit 1; \
	fi
	grep -q 'FOUR STATE FAIL' $(CHECK_LOGS)/bad_four_state.log
	touch $@

# Limits far below any tree: 0.1 ns of insertion and 10 ps of skew
$(CHECKS)/bad/clocks.pass: $(PNR)/7_cts.odb $(CLOCK_CHECK_INPUTS)
	@mkdir -p $(@D) $(CHECK_LOGS)
	rm -f $@
	if MODE=func CORNER=slow INSERTION_LIMIT_NS=0.1 SKEW_LIMIT_NS=0.01 CROSSING_SKEW_LIMIT_NS=0.01 \
	    IN_DB=$(PNR)/7_cts.odb REPORT=$(@D)/clocks.rpt \
	    $(call check_layout,scripts/check_clocks.tcl,$(CHECK_LOGS)/bad_clocks.log); then \
	    echo "clock check passed limits below the tree"; exit 1; \
	fi
	grep -q 'FAIL clk_core insertion delay' $(CHECK_LOGS)/bad_clocks.log
	grep -q 'FAIL clk_core skew' $(CHECK_LOGS)/bad_clocks.log
	grep -q 'FAIL clk_cfg to clk_core skew' $(CHECK_LOGS)/bad_clocks.log
	touch $@

# The clk_cfg pin 0.5 ns early and late, beyond the allowance
$(CHECKS)/bad/crossings.pass: $(FINAL_NETLIST) $(SIGNOFF_SPEF) $(CROSSING_CHECK_INPUTS)
	@mkdir -p $(@D) $(CHECK_LOGS)
	rm -f $@
	if ( $(call check_crossings_all,bad_crossings,-0.5 0.5) ); then \
	    echo "crossing check passed a pin skew of 0.5 ns"; exit 1; \
	fi
	grep -q '^FAIL fast cfg_core_hold shift -0.500 ns' $(CHECK_LOGS)/bad_crossings_fast.log
	touch $@

# The fast corner's sign-off parasitics without one loaded net
FAST_SIGNOFF_SPEF := $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef
$(CHECKS)/bad/crossings_parasitics.pass: $(FINAL_NETLIST) $(FAST_SIGNOFF_SPEF) tests/cases/spef_drop_net.awk $(CROSSING_CHECK_INPUTS)
	@mkdir -p $(@D) $(CHECK_LOGS)
	rm -f $@
	awk -f tests/cases/spef_drop_net.awk $(FAST_SIGNOFF_SPEF) > $(@D)/dropped_net.spef
	if CORNER=fast NETLIST=$(FINAL_NETLIST) SPEF=$(@D)/dropped_net.spef SHIFTS='$(CROSSING_SHIFTS)' \
	    REPORT=$(@D)/crossings_parasitics.rpt \
	    $(call check_layout,scripts/check_crossings.tcl,$(CHECK_LOGS)/bad_crossings_parasitics.log); then \
	    echo "crossing check passed parasitics without a loaded net"; exit 1; \
	fi
	grep -q '^FAIL 1 loaded drivers without parasitics' $(CHECK_LOGS)/bad_crossings_parasitics.log
	touch $@

# A hold share limit of 0% fails on any layout
$(CHECKS)/bad/area.pass: $(FINAL_DEF) $(REPORTS)/floorplan.rpt scripts/check_area.tcl $(SETTINGS) flow/closure_settings.tcl
	@mkdir -p $(@D) $(CHECK_LOGS)
	rm -f $@
	if DEF=$(FINAL_DEF) FLOORPLAN_REPORT=$(REPORTS)/floorplan.rpt HOLD_SHARE_LIMIT_PCT=0 ASPECT_TOLERANCE=0.01 \
	    $(call check_layout,scripts/check_area.tcl,$(CHECK_LOGS)/bad_area.log); then \
	    echo "area check passed a hold share limit of 0%"; exit 1; \
	fi
	grep -q 'FAIL hold buffers take' $(CHECK_LOGS)/bad_area.log
	touch $@

# One spare NAND2 taken out of the final layout
$(CHECKS)/bad/floorplan_spare.pass: $(FINAL_DEF) $(ECO_SPARES_USED) tests/cases/spare_removed.awk $(FLOORPLAN_CHECK_INPUTS)
	@mkdir -p $(@D) $(CHECK_LOGS)
	rm -f $@
	awk -f tests/cases/spare_removed.awk $< > $(@D)/spare_removed.def
	if SPARES_USED="$$(cat $(ECO_SPARES_USED))" $(call check_floorplan,$(@D)/spare_removed.def,$(CHECK_LOGS)/bad_floorplan_spare.log); then \
	    echo "floorplan check passed a layout without one spare"; exit 1; \
	fi
	grep -q 'FAIL spare group spare_.* unlike the others' $(CHECK_LOGS)/bad_floorplan_spare.log
	grep -q '^check_floorplan: [0-9]* failures' $(CHECK_LOGS)/bad_floorplan_spare.log
	touch $@

# The statistics memory, the whole spine, 60 um east of the middle
$(CHECKS)/bad/floorplan_macro.pass: $(FINAL_DEF) $(ECO_SPARES_USED) tests/cases/def_move_macro.awk $(FLOORPLAN_CHECK_INPUTS)
	@mkdir -p $(@D) $(CHECK_LOGS)
	rm -f $@
	awk -v instance=u_stats.u_stat.u_macro -v east_um=60 -f tests/cases/def_move_macro.awk $< > $(@D)/macro_moved.def
	if SPARES_USED="$$(cat $(ECO_SPARES_USED))" $(call check_floorplan,$(@D)/macro_moved.def,$(CHECK_LOGS)/bad_floorplan_macro.log); then \
	    echo "floorplan check passed a spine 60 um off the middle"; exit 1; \
	fi
	grep -q '^FAIL spine is off centre' $(CHECK_LOGS)/bad_floorplan_macro.log
	touch $@

# The final layout cut off halfway
$(CHECKS)/bad/floorplan_unread.pass: $(FINAL_DEF) $(FLOORPLAN_CHECK_INPUTS)
	@mkdir -p $(@D) $(CHECK_LOGS)
	rm -f $@
	head -c $$(($$(stat -c %s $<) / 2)) $< > $(@D)/truncated.def
	if $(call check_floorplan,$(@D)/truncated.def,$(CHECK_LOGS)/bad_floorplan_unread.log); then \
	    echo "floorplan check passed a truncated layout"; exit 1; \
	fi
	grep -q '^FAIL layout not read' $(CHECK_LOGS)/bad_floorplan_unread.log
	touch $@

# The final layout with adc_data[0] one track higher
$(CHECKS)/bad/pins.pass: $(FINAL_DEF) tests/cases/def_move_pin.awk $(PIN_CHECK_INPUTS)
	@mkdir -p $(@D) $(CHECK_LOGS)
	rm -f $@
	awk -f tests/cases/def_move_pin.awk $< > $(@D)/moved_pin.def
	if python3 scripts/pin_table.py $(@D)/moved_pin.def --check $(PIN_TABLE) > $(CHECK_LOGS)/bad_pins.log; then \
	    echo "pin check passed a moved pin"; exit 1; \
	fi
	moved=$$(awk '$$1 == "adc_data[0]" { printf "%.3f", $$4 + 0.42 }' $(PIN_TABLE)); \
	grep -qF "FAIL pin adc_data[0] at Metal3 0.360 $$moved" $(CHECK_LOGS)/bad_pins.log
	touch $@
