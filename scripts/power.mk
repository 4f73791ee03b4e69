# POWER BREAKDOWN
# The sign-off power table split into clock network, registers, combinational
# logic and memories, by unit and by register, with the clock gates that the
# routed netlist shows and the workload activity behind them.
POWER_NETLIST := $(FINAL)/$(DESIGN_TOP).v
POWER_INPUTS := $(SIGNOFF_OUT)/report.json $(SIGNOFF_OUT)/power/instances.tsv \
    $(SIGNOFF_OUT)/activity/activity.tcl $(POWER_NETLIST) scripts/power_breakdown.py
POWER_BAD := $(BUILD)/power_bad

# $(call power_breakdown,SIGNOFF,REPORT,LOG)
power_breakdown = $(PYTHON_EXE) scripts/power_breakdown.py --signoff $(1) --netlist $(POWER_NETLIST) \
    --out $(2).rst --json $(2).json > $(3) 2>&1

.PHONY: power-breakdown check-bad-power

power-breakdown: $(REPORTS)/power_breakdown.rst
check-bad-power: $(POWER_BAD)/missing_row.pass $(POWER_BAD)/garbled_line.pass \
    $(POWER_BAD)/missing_clock.pass $(POWER_BAD)/total.pass

$(REPORTS)/power_breakdown.rst: $(POWER_INPUTS)
	@mkdir -p $(@D) $(LOGS)
	rm -f $@ $(REPORTS)/power_breakdown.json
	$(call power_breakdown,$(SIGNOFF_OUT),$(REPORTS)/power_breakdown,$(LOGS)/power_breakdown.log) \
	    || { cat $(LOGS)/power_breakdown.log; exit 1; }
	cat $(LOGS)/power_breakdown.log

# BAD INPUTS
# Each case links the sign-off files into its own folder, replaces one of them
# with a damaged copy and passes only when the script stops with the message
# for that damage. The real files must pass first, so that a failure comes
# from the damage alone.

# $(call power_case,CASE) links the unchanged sign-off files
power_case = rm -rf $(POWER_BAD)/$(1) && mkdir -p $(POWER_BAD)/$(1)/power $(POWER_BAD)/$(1)/activity && \
    ln -s $(abspath $(SIGNOFF_OUT))/report.json $(POWER_BAD)/$(1)/report.json && \
    ln -s $(abspath $(SIGNOFF_OUT))/power/instances.tsv $(POWER_BAD)/$(1)/power/instances.tsv && \
    ln -s $(abspath $(SIGNOFF_OUT))/activity/activity.tcl $(POWER_BAD)/$(1)/activity/activity.tcl

# $(call power_rejects,CASE)
power_rejects = if $(call power_breakdown,$(POWER_BAD)/$(1),$(POWER_BAD)/$(1)_report,$(POWER_BAD)/$(1).log); then \
        echo "power breakdown passed the case $(1)"; exit 1; \
    fi

# The power table without the row of one scan flop
$(POWER_BAD)/missing_row.pass: $(REPORTS)/power_breakdown.rst $(POWER_INPUTS)
	@mkdir -p $(@D)
	rm -f $@
	$(call power_case,missing_row)
	rm $(POWER_BAD)/missing_row/power/instances.tsv
	awk -F'\t' -v dropped=$(POWER_BAD)/missing_row.instance \
	    'NR > 1 && !done && $$2 ~ /^sg13g2_sdfrbpq_/ { done = 1; print $$1 > dropped; next } { print }' \
	    $(SIGNOFF_OUT)/power/instances.tsv > $(POWER_BAD)/missing_row/power/instances.tsv
	$(call power_rejects,missing_row)
	grep -qxF "FAIL instance $$(cat $(POWER_BAD)/missing_row.instance) of the netlist has no row in instances.tsv" \
	    $(POWER_BAD)/missing_row.log
	touch $@

# The activity file with one brace of line 1000 turned round
$(POWER_BAD)/garbled_line.pass: $(REPORTS)/power_breakdown.rst $(POWER_INPUTS)
	@mkdir -p $(@D)
	rm -f $@
	$(call power_case,garbled_line)
	rm $(POWER_BAD)/garbled_line/activity/activity.tcl
	sed '1000s/}$$/{/' $(SIGNOFF_OUT)/activity/activity.tcl > $(POWER_BAD)/garbled_line/activity/activity.tcl
	$(call power_rejects,garbled_line)
	grep -q '^FAIL activity.tcl line 1000 is not parsed: ' $(POWER_BAD)/garbled_line.log
	touch $@

# The activity file without the CLK line of one flop
$(POWER_BAD)/missing_clock.pass: $(REPORTS)/power_breakdown.rst $(POWER_INPUTS)
	@mkdir -p $(@D)
	rm -f $@
	$(call power_case,missing_clock)
	rm $(POWER_BAD)/missing_clock/activity/activity.tcl
	awk -v dropped=$(POWER_BAD)/missing_clock.instance \
	    '!done && /^set "::so::activity\(.*_\.CLK\)"/ { done = 1; print > dropped; next } { print }' \
	    $(SIGNOFF_OUT)/activity/activity.tcl > $(POWER_BAD)/missing_clock/activity/activity.tcl
	$(call power_rejects,missing_clock)
	register=$$(sed -e 's/^set "::so::activity(//' -e 's/\.CLK)".*//' -e 's/\\//g' $(POWER_BAD)/missing_clock.instance); \
	    grep -qxF "FAIL register $$register has no CLK activity" $(POWER_BAD)/missing_clock.log
	touch $@

# A total power in report.json 0.01 mW above the sum of the power table
$(POWER_BAD)/total.pass: $(REPORTS)/power_breakdown.rst $(POWER_INPUTS)
	@mkdir -p $(@D)
	rm -f $@
	$(call power_case,total)
	rm $(POWER_BAD)/total/report.json
	$(PYTHON_EXE) -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["power_mw"] += 0.01; json.dump(report, open(sys.argv[2], "w"))' \
	    $(SIGNOFF_OUT)/report.json $(POWER_BAD)/total/report.json
	$(call power_rejects,total)
	grep -q '^FAIL groups add up to [0-9.]* mW, which differs from report.json power_mw [0-9.]* mW by -0.0100 mW$$' \
	    $(POWER_BAD)/total.log
	touch $@

# MEMORY ACCESS POWER
# The memories' access energy on the workload counted from their enables'
# activity, beside the independent product of the enables' duties, and the
# block's power with the difference (scripts/memory_access_power.py).
MEMORY_POWER_INPUTS := $(SIGNOFF_OUT)/report.json $(SIGNOFF_OUT)/power/instances.tsv \
    $(SIGNOFF_OUT)/activity/activity.tcl scripts/memory_access_power.py

# $(call memory_power,SIGNOFF,REPORT,LOG)
memory_power = $(PYTHON_EXE) scripts/memory_access_power.py --signoff $(1) --out $(2).txt --json $(2).json > $(3) 2>&1

# $(call memory_power_rejects,CASE)
memory_power_rejects = if $(call memory_power,$(POWER_BAD)/$(1),$(POWER_BAD)/$(1)_report,$(POWER_BAD)/$(1).log); then \
        echo "memory power passed the case $(1)"; exit 1; \
    fi

.PHONY: memory-power check-bad-memory-power
memory-power: $(REPORTS)/memory_power.txt
check-bad-memory-power: $(POWER_BAD)/memory_write_arc.pass $(POWER_BAD)/memory_overlap.pass

$(REPORTS)/memory_power.txt: $(MEMORY_POWER_INPUTS)
	@mkdir -p $(@D) $(LOGS)
	rm -f $@ $(REPORTS)/memory_power.json
	$(call memory_power,$(SIGNOFF_OUT),$(REPORTS)/memory_power,$(LOGS)/memory_power.log) \
	    || { cat $(LOGS)/memory_power.log; exit 1; }
	cat $(LOGS)/memory_power.log

# The memories' Liberty copies with the condition of A_CLK's write energy
# turned into that of a write enable without a memory enable, so that no
# write energy is found
$(POWER_BAD)/memory_write_arc.pass: $(REPORTS)/memory_power.txt $(MEMORY_POWER_INPUTS)
	@mkdir -p $(@D)
	rm -f $@
	$(call power_case,memory_write_arc)
	for lib in $(SIGNOFF_OUT)/power/*.lib; do \
	    sed 's/"A_MEN  *& *A_WEN  *& *!A_REN"/"!A_MEN \& A_WEN \& !A_REN"/' $$lib \
	        > $(POWER_BAD)/memory_write_arc/power/$$(basename $$lib); \
	done
	! cmp -s $(firstword $(wildcard $(SIGNOFF_OUT)/power/*.lib)) \
	    $(POWER_BAD)/memory_write_arc/power/$(notdir $(firstword $(wildcard $(SIGNOFF_OUT)/power/*.lib)))
	$(call memory_power_rejects,memory_write_arc)
	grep -q '^FAIL RM_IHPSG13_1P_[0-9x]*_c2_bm_bist: no A_CLK energy for A_MEN & A_WEN & !A_REN$$' \
	    $(POWER_BAD)/memory_write_arc.log
	touch $@

# The activity file with the first memory's A_MEN duty raised to 0.5, as if
# writes and reads overlapped
$(POWER_BAD)/memory_overlap.pass: $(REPORTS)/memory_power.txt $(MEMORY_POWER_INPUTS)
	@mkdir -p $(@D)
	rm -f $@
	$(call power_case,memory_overlap)
	for lib in $(SIGNOFF_OUT)/power/*.lib; do ln -s $(abspath $(SIGNOFF_OUT))/power/$$(basename $$lib) $(POWER_BAD)/memory_overlap/power/; done
	rm $(POWER_BAD)/memory_overlap/activity/activity.tcl
	awk '!done && /^set "::so::activity\(.*u_macro\.A_MEN\)"/ { sub(/ [^ ]*}$$/, " 0.5}"); done = 1 } { print }' \
	    $(SIGNOFF_OUT)/activity/activity.tcl > $(POWER_BAD)/memory_overlap/activity/activity.tcl
	! cmp -s $(SIGNOFF_OUT)/activity/activity.tcl $(POWER_BAD)/memory_overlap/activity/activity.tcl
	$(call memory_power_rejects,memory_overlap)
	grep -q "^FAIL .*u_macro: A_MEN's duty 0.500000 is not that of A_WEN plus A_REN" $(POWER_BAD)/memory_overlap.log
	touch $@
