# CLOCK ESTIMATES AGAINST THE ROUTED LAYOUT
# The repaired placement is routed globally as the route stage does, and the
# clk_core arrivals at a fixed list of sinks are compared, at slow and fast,
# with those of the final layout on the sign-off run's parasitics.
ESTIMATE := $(CHECKS)/estimate
# Estimates take the extraction rules' nominal capacitance at every corner,
# while routed parasitics scale it by 1.12 at slow and 0.88 at fast. Repair
# on global routes keeps 0.1 ns of hold margin and starts detailed routing
# within 0.1 ns of setup, which is the error it can take.
ESTIMATE_TOLERANCE_NS := 0.1
ESTIMATE_INPUTS := $(CHECK_TOOL_INPUTS) scripts/estimate_check.tcl $(CLOSURE_OPEN) flow/closure_procs.tcl
ESTIMATE_ROUTED := $(foreach corner,slow fast,$(ESTIMATE)/routed_$(corner).txt)

# $(call signoff_spef,CORNER): the sign-off run's parasitics of one corner
signoff_spef = $(SIGNOFF_OUT)/parasitics/$(lastword $(subst :, ,$(filter $(1):%,$(SIGNOFF_CORNERS)))).spef

# $(call estimate_step,STEP,DATABASE,CORNER,SPEF,FIGURES,LOG)
estimate_step = STEP=$(1) IN_DB=$(2) CORNER=$(3) SPEF=$(4) FIGURES=$(5) CLOCK_TREE_BUILT=1 \
    $(call check_layout,scripts/estimate_check.tcl,$(6))

.PHONY: estimate-check check-bad-estimate
estimate-check: $(CHECKS)/estimate.pass
check-bad-estimate: $(CHECKS)/bad/estimate_parasitics.pass

$(ESTIMATE)/estimate.txt: $(PNR)/8_repair.odb $(ESTIMATE_INPUTS)
	@mkdir -p $(@D) $(CHECK_LOGS)
	rm -f $@
	$(call estimate_step,estimate,$<,,,$@,$(CHECK_LOGS)/estimate.log)
	grep -q '^Estimate check estimate: pass' $(CHECK_LOGS)/estimate.log

$(ESTIMATE)/routed_%.txt: $(FINAL)/$(DESIGN_TOP).odb $(SIGNOFF_SPEF) $(ESTIMATE_INPUTS)
	@mkdir -p $(@D) $(CHECK_LOGS)
	rm -f $@
	$(call estimate_step,routed,$<,$*,$(call signoff_spef,$*),$@,$(CHECK_LOGS)/estimate_routed_$*.log)
	grep -q '^Estimate check routed: pass' $(CHECK_LOGS)/estimate_routed_$*.log

$(CHECKS)/estimate.pass: $(ESTIMATE)/estimate.txt $(ESTIMATE_ROUTED) scripts/estimate_table.tcl
	@mkdir -p $(@D) $(CHECK_LOGS)
	rm -f $@
	ESTIMATE_FIGURES=$(ESTIMATE)/estimate.txt ROUTED_FIGURES='$(ESTIMATE_ROUTED)' TOLERANCE_NS=$(ESTIMATE_TOLERANCE_NS) \
	REPORT=$(ESTIMATE)/estimate.rst tclsh scripts/estimate_table.tcl 2>&1 | tee $(CHECK_LOGS)/estimate_table.log
	grep -q '^Estimate check: pass' $(CHECK_LOGS)/estimate_table.log
	touch $@

# BAD INPUT
# The fast corner's sign-off parasitics without the clock leaf net of
# u_coef.set_sigma[0]
ESTIMATE_DROPPED_PIN := u_coef.set_sigma[0]$$_SDFFE_PP0P_/CLK

$(CHECKS)/bad/estimate_parasitics.pass: $(FINAL)/$(DESIGN_TOP).odb $(FAST_SIGNOFF_SPEF) tests/cases/spef_drop_clock_leaf.awk $(ESTIMATE_INPUTS)
	@mkdir -p $(@D) $(CHECK_LOGS)
	rm -f $@
	awk -v pin='$(ESTIMATE_DROPPED_PIN)' -f tests/cases/spef_drop_clock_leaf.awk $(FAST_SIGNOFF_SPEF) > $(@D)/estimate_dropped_leaf.spef
	if $(call estimate_step,routed,$<,fast,$(@D)/estimate_dropped_leaf.spef,$(@D)/estimate_routed_fast.txt,$(CHECK_LOGS)/bad_estimate_parasitics.log); then \
	    echo 'estimate check passed parasitics without the clock leaf of $(ESTIMATE_DROPPED_PIN)'; exit 1; \
	fi
	grep -F ' of $(ESTIMATE_DROPPED_PIN) has no parasitics in ' $(CHECK_LOGS)/bad_estimate_parasitics.log \
	    | grep -q '^FAIL fast: clock net clknet_leaf_'
	test ! -e $(@D)/estimate_routed_fast.txt
	touch $@
