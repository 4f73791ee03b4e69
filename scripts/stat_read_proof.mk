# STATISTICS READ PROOF
# The statistics-memory derivative's read register takes the memory output
# two cycles after the read, as the multicycle path in constraints/func.sdc
# has it. Induction on the unit alone, with the memory cut at its pins, shows
# that the memory is idle in the cycle after every read and that the register
# loads exactly at the second edge after one. The cover run shows an answer
# and a block-end write out of reset, so that no check passes for want of
# traffic.
STAT_READ_PROOF := build/proof-stat-read
STAT_READ_RTL := rtl/tsc_stats_1k.v rtl/tsc_sram_1024x64.v rtl/tsc_clock_gate.v rtl/tsc_reset_sync.v
STAT_READ_FILES := $(addprefix scripts/stat_read_proof/,prove.py stat_read.sby stat_read_check.sv) \
    scripts/gate_proof/sg13g2_slgcp_1.v scripts/gate_proof/sg13g2_mux2_1.v
PDK_ROOT ?= /opt/pdk
STAT_READ_MACRO := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v

# Induction closes at three cycles. Sixteen give a base case that reaches
# answers and block-end writes after the first core reset, and take seconds.
STAT_READ_CYCLES := 16
prove_stat_read = python3 scripts/stat_read_proof/prove.py --macro $(STAT_READ_MACRO) --timeout 240

.PHONY: prove-stat-read check-bad-stat-read
prove-stat-read: $(STAT_READ_PROOF)/pass
check-bad-stat-read: $(STAT_READ_PROOF)/bad/early_load.pass $(STAT_READ_PROOF)/bad/write_after_read.pass \
    $(STAT_READ_PROOF)/bad/busy_inverted.pass

$(STAT_READ_PROOF)/pass: $(STAT_READ_RTL) $(STAT_READ_FILES) $(STAT_READ_MACRO)
	rm -rf $@ $(STAT_READ_PROOF)/induction $(STAT_READ_PROOF)/cover
	$(prove_stat_read) --source . --out $(STAT_READ_PROOF)/induction --cycles $(STAT_READ_CYCLES)
	$(prove_stat_read) --source . --out $(STAT_READ_PROOF)/cover --cycles $(STAT_READ_CYCLES) --cover
	touch $@

# BAD INPUTS
# Each patch breaks the read sequence in a copy of the RTL, and the proof
# must fail on the check named for it. busy_inverted is the mutant of the
# grant's busy register that the bench cannot see, since the simulator's
# memory answers in one cycle.
STAT_READ_FAILS_early_load := load_only_after_read
STAT_READ_FAILS_write_after_read := idle_after_read
STAT_READ_FAILS_busy_inverted := idle_after_read

$(STAT_READ_PROOF)/bad/%.pass: tests/cases/stat_read_%.patch $(STAT_READ_RTL) $(STAT_READ_FILES) $(STAT_READ_MACRO)
	rm -rf $@ $(@D)/$*
	mkdir -p $(@D)/$*
	cp --parents $(STAT_READ_RTL) $(@D)/$*/
	patch --quiet --no-backup-if-mismatch --fuzz=0 -p1 -d $(@D)/$* < $<
	$(prove_stat_read) --source $(@D)/$* --out $(@D)/$*/induction --cycles $(STAT_READ_CYCLES) \
	    --expect-fail $(STAT_READ_FAILS_$*)
	touch $@
