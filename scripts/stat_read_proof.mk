# STATISTICS READ PROOF
# The statistics-memory derivative's read register takes the memory output
# two cycles after the read, as the multicycle path in constraints/func.sdc
# has it. Induction on the unit alone, with the memory cut at its pins, shows
# that the memory is idle in the cycle after every read and that the register
# loads exactly at the second edge after one. The same run proves the
# block-end write sequence, the block count and the answer cycles of
# statistics requests. The cover run shows an answer, a block-end write out
# of reset, a read waiting behind a block end and a sequence delayed by a
# read, so that no check passes for want of traffic.
STAT_READ_PROOF := build/proof-stat-read
STAT_READ_RTL := rtl/tsc_stats_1k.v rtl/tsc_sram_1024x64.v rtl/tsc_clock_gate.v rtl/tsc_reset_sync.v
STAT_READ_FILES := $(addprefix scripts/stat_read_proof/,prove.py stat_read.sby stat_read_check.sv stat_write_check.sv) \
    scripts/gate_proof/sg13g2_slgcp_1.v scripts/gate_proof/sg13g2_mux2_1.v
PDK_ROOT ?= /opt/pdk
STAT_READ_MACRO := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v

# The read checks close at three cycles and the write and answer checks at
# thirteen. Sixteen give a base case that reaches answers and block-end
# writes after the first core reset, and take about a minute.
STAT_READ_CYCLES := 16
prove_stat_read = python3 scripts/stat_read_proof/prove.py --macro $(STAT_READ_MACRO) --timeout 240

.PHONY: prove-stat-read check-bad-stat-read
prove-stat-read: $(STAT_READ_PROOF)/pass

STAT_READ_BAD := read_early_load read_write_after_read read_busy_inverted \
    write_three_words write_endless write_channel_swap write_next_block write_word_order write_read_between \
    write_reset_ignored write_count_twice write_count_kept write_read_channel write_never_granted \
    write_answer_halves write_refused_okay write_answer_unasked write_any_window
check-bad-stat-read: $(patsubst %,$(STAT_READ_PROOF)/bad/%.pass,$(STAT_READ_BAD))

$(STAT_READ_PROOF)/pass: $(STAT_READ_RTL) $(STAT_READ_FILES) $(STAT_READ_MACRO)
	rm -rf $@ $(STAT_READ_PROOF)/induction $(STAT_READ_PROOF)/cover
	$(prove_stat_read) --source . --out $(STAT_READ_PROOF)/induction --cycles $(STAT_READ_CYCLES)
	$(prove_stat_read) --source . --out $(STAT_READ_PROOF)/cover --cycles $(STAT_READ_CYCLES) --cover
	touch $@

# BAD INPUTS
# Each patch breaks the unit in a copy of the RTL, and the proof must fail on
# every check named for it. read_busy_inverted is the mutant of the grant's
# busy register that the bench cannot see, since the simulator's memory
# answers in one cycle.
STAT_READ_FAILS_read_early_load := load_only_after_read
STAT_READ_FAILS_read_write_after_read := idle_after_read
STAT_READ_FAILS_read_busy_inverted := idle_after_read
STAT_READ_FAILS_write_three_words := write_sequence
STAT_READ_FAILS_write_endless := write_only_at_block_end
STAT_READ_FAILS_write_channel_swap := write_address
STAT_READ_FAILS_write_next_block := write_address
STAT_READ_FAILS_write_word_order := write_word
STAT_READ_FAILS_write_read_between := no_read_during_words,read_grant_cycle,read_answer_cycle
STAT_READ_FAILS_write_reset_ignored := no_write_after_reset
STAT_READ_FAILS_write_count_twice := blocks_count
STAT_READ_FAILS_write_count_kept := blocks_restart
STAT_READ_FAILS_write_read_channel := read_address
STAT_READ_FAILS_write_never_granted := read_wait_limit
STAT_READ_FAILS_write_answer_halves := read_answer_word
STAT_READ_FAILS_write_refused_okay := write_request_refused
STAT_READ_FAILS_write_answer_unasked := answer_after_load
STAT_READ_FAILS_write_any_window := answer_only_when_asked

$(STAT_READ_PROOF)/bad/%.pass: tests/cases/stat_%.patch $(STAT_READ_RTL) $(STAT_READ_FILES) $(STAT_READ_MACRO)
	rm -rf $@ $(@D)/$*
	mkdir -p $(@D)/$*
	cp --parents $(STAT_READ_RTL) $(@D)/$*/
	patch --quiet --no-backup-if-mismatch --fuzz=0 -p1 -d $(@D)/$* < $<
	$(prove_stat_read) --source $(@D)/$* --out $(@D)/$*/induction --cycles $(STAT_READ_CYCLES) \
	    --expect-fail $(STAT_READ_FAILS_$*)
	touch $@
