# READ GATE CHECKS
# Every bench run again with tests/read_gate_checks.sv bound into the units.
# The checker only observes, so the bench's verdict stays the last line of the
# log, and the checker writes its own summary beside it. One thread a run.
READ_GATE_CHECKER := tests/read_gate_checks.sv
READ_GATE_LOGS := $(SIM_LOGS)/read_gates
READ_GATE_REGISTERS := 8
READ_GATE_INPUTS := $(READ_GATE_CHECKER) design.json $(DESIGN_JSON) tools/gates.mk tools/sim.mk

# $(call simulate_read_gates,RUN,FILES,STEM): writes STEM.log, STEM.summary and
# STEM.result, the line that gives both verdicts and the run's time
simulate_read_gates = { rm -f $(3).log $(3).summary; start=$$EPOCHREALTIME; status=0; \
    $(SIMULATOR) sim -D FUNCTIONAL --threads 1 --build-threads 1 $(SIM_MODELS) $(2) $(READ_GATE_CHECKER) \
        --top $(SIM_TOP) --seed $(SIM_SEED) +test=$(1) +period_ns=$(SIM_PERIOD_NS) +read_gates_summary=$(3).summary \
        > $(3).log 2>&1 || status=$$?; \
    seconds=$$(awk -v start=$$start -v end=$$EPOCHREALTIME 'BEGIN { printf "%.1f", end - start }'); \
    bench=$$(tail -n 1 $(3).log); \
    gates=$$(tail -n 1 $(3).summary 2>/dev/null || echo 'no read gate summary'); \
    echo "read gates $(1): $$bench, $$gates, exit $$status, $$seconds s" | tee $(3).result; \
    [ $$status -eq 0 ] && [ "$$bench" = "BENCH PASS" ] && ! grep -q 'read gate [a-z0-9_]*: ' $(3).log \
        && [ "$$gates" = "READ GATES PASS on $(READ_GATE_REGISTERS) registers" ]; }

.PHONY: check-read-gates check-bad-read-gates
check-read-gates: $(addprefix $(READ_GATE_LOGS)/,$(addsuffix .pass,$(SIM_RUNS)))

$(READ_GATE_LOGS)/%.pass: $(SIM_FILES) $(READ_GATE_INPUTS)
	@mkdir -p $(@D)
	@rm -f $@
	@if ! $(call simulate_read_gates,$*,$(SIM_FILES),$(@D)/$*); then \
	    cat $(@D)/$*.summary 2>/dev/null; exit 1; \
	fi
	@cat $(@D)/$*.summary
	@cat $(@D)/$*.result $(@D)/$*.summary > $@

# BAD READ GATES
# Each patch breaks the read path of one unit in a copy of rtl/. The checker
# must fail the run named for it with its own message, in the log or in its
# summary. The bench's verdict is the same as without the checker, and is
# printed.
READ_GATE_MUTANTS := stats_enable_ren coef_enables_swapped snapshot_enables_swapped loader_early stats_never_read
READ_GATE_RUN_stats_enable_ren := workload
READ_GATE_RUN_coef_enables_swapped := workload
READ_GATE_RUN_snapshot_enables_swapped := snapshot
READ_GATE_RUN_loader_early := workload
READ_GATE_RUN_stats_never_read := workload
READ_GATE_MESSAGE_stats_enable_ren := read gate stats[0-3]: register holds
READ_GATE_MESSAGE_coef_enables_swapped := read gate coef_[ab]: register holds
READ_GATE_MESSAGE_snapshot_enables_swapped := read gate \(raw\|corrected\): register holds
READ_GATE_MESSAGE_loader_early := read gate coef_[ab]: coefficient load takes the register before the first read
READ_GATE_MESSAGE_stats_never_read := ^stats0 reads 0 checked 0 .* required 1 FAIL:.* never checked$$

check-bad-read-gates: $(addprefix $(READ_GATE_LOGS)/bad/,$(addsuffix .pass,$(READ_GATE_MUTANTS)))

$(READ_GATE_LOGS)/bad/%.pass: tests/cases/read_gate_%.patch $(SIM_FILES) $(READ_GATE_INPUTS)
	@mkdir -p $(@D)
	rm -f $@
	rm -rf $(@D)/$*
	mkdir -p $(@D)/$*
	cp --parents $(RTL_FILES) $(@D)/$*/
	patch -s -d $(@D)/$* -p1 < $<
	@if $(call simulate_read_gates,$(READ_GATE_RUN_$*),$(addprefix $(@D)/$*/,$(RTL_FILES)) $(BENCH_FILES),$(@D)/$*); then \
	    echo "the read gate checker passed $<"; exit 1; \
	fi
	grep -h -m 1 '$(READ_GATE_MESSAGE_$*)' $(@D)/$*.log $(@D)/$*.summary
	@echo "bench verdict with $*: $$(tail -n 1 $(@D)/$*.log)" | tee $@

# CORE RESET DURING A READ
# A core reset falls 0 to 9 core cycles into an AXI read of coefficient bank
# B, with the checker bound in. A read register must still follow its bank.
# Bad input: the read_done registers with the synchronous core reset, which
# lose the read at the first edge of the reset.
READ_GATE_RESET_TB := tests/read_gate_reset_tb.sv
READ_GATE_RESET_OFFSETS := 0 1 2 3 4 5 6 7 8 9
READ_GATE_RESET_BAD_OFFSET := 4

# $(call simulate_read_gate_reset,OFFSET,FILES,STEM)
simulate_read_gate_reset = { rm -f $(3).log $(3).summary; status=0; \
    $(SIMULATOR) sim -D FUNCTIONAL --threads 1 --build-threads 1 $(SIM_MODELS) $(2) $(READ_GATE_CHECKER) $(READ_GATE_RESET_TB) \
        --top read_gate_reset_tb --seed $(SIM_SEED) +test=read_gate_reset +offset=$(1) +read_gates_summary=$(3).summary > $(3).log 2>&1 || status=$$?; \
    gates=$$(tail -n 1 $(3).summary 2>/dev/null || echo 'no read gate summary'); \
    echo "read gate reset offset $(1): $$gates, exit $$status"; \
    [ $$status -eq 0 ] && grep -q "^RESET RUN END offset $(1)\$$" $(3).log && ! grep -q 'read gate [a-z0-9_]*: ' $(3).log \
        && [ "$$gates" = "READ GATES PASS on $(READ_GATE_REGISTERS) registers" ]; }

.PHONY: check-read-gate-reset check-bad-read-gate-reset
check-read-gate-reset: $(READ_GATE_LOGS)/reset/all.pass
$(READ_GATE_LOGS)/reset/all.pass: $(RTL_FILES) $(READ_GATE_RESET_TB) $(READ_GATE_INPUTS)
	@mkdir -p $(@D)
	@rm -f $@
	@for offset in $(READ_GATE_RESET_OFFSETS); do \
	    $(call simulate_read_gate_reset,$$offset,$(RTL_FILES),$(@D)/offset_$$offset) || exit 1; \
	done
	@touch $@

check-bad-read-gate-reset: $(READ_GATE_LOGS)/bad/reset_read_done.pass
$(READ_GATE_LOGS)/bad/reset_read_done.pass: tests/cases/read_gate_reset_read_done.patch $(RTL_FILES) $(READ_GATE_RESET_TB) $(READ_GATE_INPUTS)
	@mkdir -p $(@D)
	rm -f $@
	rm -rf $(@D)/reset_read_done
	mkdir -p $(@D)/reset_read_done
	cp --parents $(RTL_FILES) $(@D)/reset_read_done/
	patch -s -d $(@D)/reset_read_done -p1 < $<
	@if $(call simulate_read_gate_reset,$(READ_GATE_RESET_BAD_OFFSET),$(addprefix $(@D)/reset_read_done/,$(RTL_FILES)),$(@D)/reset_read_done_run); then \
	    echo "the read gate checker passed $<"; exit 1; \
	fi
	grep -h -m 1 'read gate coef_b: register holds' $(@D)/reset_read_done_run.log
	touch $@
