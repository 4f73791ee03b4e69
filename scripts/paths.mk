# WORST PATHS BY CLASS
# The routed layout is timed at each corner with the parasitics of the whole
# sign-off run: setup and hold at slow, hold at typical and fast. Each report
# also sorts the hold-fix cells by the pins that they feed.
PATHS := $(CHECKS)/paths
PATH_SLACK_THRESHOLD := 0.1
PATH_SDC ?= constraints/func.sdc
PATH_CLASS_INPUTS := $(CHECK_TOOL_INPUTS) scripts/path_classes.tcl $(SETTINGS) flow/closure_settings.tcl \
    $(MACRO_VIEW_COPIES) $(PATH_SDC)

.PHONY: path-classes check-bad-paths

path-classes: $(CHECKS)/paths.pass
check-bad-paths: $(CHECKS)/bad/paths_parasitics.pass $(CHECKS)/bad/paths_macro_reads.pass

# $(call path_classes,CORNER,SPEF,SDC,REPORT,LOG)
path_classes = CORNER=$(1) NETLIST=$(FINAL_NETLIST) DEF=$(FINAL_DEF) SPEF=$(2) SDC=$(3) REPORT=$(4) \
    SLACK_THRESHOLD=$(PATH_SLACK_THRESHOLD) $(call check_layout,scripts/path_classes.tcl,$(5))

# Every corner runs, and the target fails afterwards on any miss.
$(CHECKS)/paths.pass: $(FINAL_NETLIST) $(FINAL_DEF) $(SIGNOFF_SPEF) $(PATH_CLASS_INPUTS)
	@mkdir -p $(PATHS) $(CHECK_LOGS)
	rm -f $@
	status=0; \
	for pair in $(SIGNOFF_CORNERS); do \
	    corner=$${pair%%:*}; \
	    $(call path_classes,$$corner,$(SIGNOFF_OUT)/parasitics/$${pair#*:}.spef,$(PATH_SDC),$(PATHS)/$$corner.txt,$(CHECK_LOGS)/paths_$$corner.log) \
	        || status=1; \
	    grep -q "^Path classes $$corner: pass" $(CHECK_LOGS)/paths_$$corner.log || status=1; \
	done; \
	test $$status -eq 0
	touch $@

# BAD INPUTS
# The fast corner's sign-off parasitics without one loaded net
$(CHECKS)/bad/paths_parasitics.pass: $(FINAL_NETLIST) $(FINAL_DEF) $(FAST_SIGNOFF_SPEF) tests/cases/spef_drop_net.awk $(PATH_CLASS_INPUTS)
	@mkdir -p $(@D) $(CHECK_LOGS)
	rm -f $@
	awk -f tests/cases/spef_drop_net.awk $(FAST_SIGNOFF_SPEF) > $(@D)/paths_dropped_net.spef
	if $(call path_classes,fast,$(@D)/paths_dropped_net.spef,$(PATH_SDC),$(@D)/paths_parasitics.txt,$(CHECK_LOGS)/bad_paths_parasitics.log); then \
	    echo "path classes passed parasitics without a loaded net"; exit 1; \
	fi
	grep -q '^FAIL 1 loaded drivers without parasitics' $(CHECK_LOGS)/bad_paths_parasitics.log
	touch $@

# Constraints that take every path out of the memories, which in the
# statistics-memory derivative also empties the statistics read class
$(CHECKS)/bad/paths_macro_reads.pass: $(FINAL_NETLIST) $(FINAL_DEF) $(FAST_SIGNOFF_SPEF) tests/cases/false_path_macro_reads.sdc $(PATH_CLASS_INPUTS)
	@mkdir -p $(@D) $(CHECK_LOGS)
	rm -f $@
	if $(call path_classes,fast,$(FAST_SIGNOFF_SPEF),tests/cases/false_path_macro_reads.sdc,$(@D)/paths_macro_reads.txt,$(CHECK_LOGS)/bad_paths_macro_reads.log); then \
	    echo "path classes passed without a macro read path"; exit 1; \
	fi
	grep -q '^FAIL no min path in class macro read' $(CHECK_LOGS)/bad_paths_macro_reads.log
ifeq ($(GRADE),stat1k)
	grep -q '^FAIL no min path in class statistics read' $(CHECK_LOGS)/bad_paths_macro_reads.log
endif
	touch $@
