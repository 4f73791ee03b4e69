# CLOCK GATE PROOF
# The four units that release 1.4 put behind new clock gates are proved equal
# to release 1.2 at their outputs and macro pins, cycle by cycle in functional
# mode from a core reset, with both copies reading the same macro data. The
# cover run shows that the miter reaches a read answer, a commit and an LMS
# step in each unit, so that no check passes for want of traffic.
PROOF := build/proof
PROOF_FILES := $(addprefix scripts/gate_proof/,prove.py read.ys expose.ys unit.sby sg13g2_slgcp_1.v sg13g2_mux2_1.v)

# UNIT:METHOD:CYCLES:TIMEOUT, where CYCLES is the induction length or the
# bound in clk_core cycles and each cycle is two solver steps. An induction
# job runs two solver processes, so six processes hold three units at once.
PROOF_PLAN := tsc_stats:induction:12:900 tsc_coef:induction:12:900 tsc_snapshot:induction:12:900 \
    tsc_estimator:induction:12:900
PROOF_COVER := tsc_stats:cover:16:900 tsc_coef:cover:60:1800 tsc_snapshot:cover:16:900 tsc_estimator:cover:20:900
PROOF_PROCESSES := 6

# The estimator's two multipliers are cut out with their products shared,
# because the solvers cannot prove two copies of a multiplier equal in
# reasonable time. They are the same file in both releases and their
# operands are compared.
PROOF_CUT := --cut tsc_estimator

prove_gates = python3 scripts/gate_proof/prove.py --processes $(PROOF_PROCESSES) $(PROOF_CUT) --old $(REL12_SRC)

.PHONY: prove-gates check-bad-proof
prove-gates: $(PROOF)/gates.pass
check-bad-proof: $(PROOF)/bad/stats_enable_ren.pass

$(PROOF)/gates.pass: $(REL12_RTL_FILES) $(RTL_FILES) $(PROOF_FILES)
	@mkdir -p $(@D)
	rm -rf $@ $(PROOF)/units $(PROOF)/cover
	$(prove_gates) --new . --out $(PROOF)/units --summary $(PROOF)/summary.txt $(PROOF_PLAN)
	$(prove_gates) --new . --out $(PROOF)/cover --summary $(PROOF)/cover_summary.txt $(PROOF_COVER)
	touch $@

# BAD INPUT
# Release 1.4 with the statistics read registers clocked on the read itself,
# a cycle before the bank output holds the data. The proof must fail on the
# read answer.
PROOF_BAD_PATCH := tests/cases/read_gate_stats_enable_ren.patch

$(PROOF)/bad/stats_enable_ren.pass: $(REL12_RTL_FILES) $(RTL_FILES) $(PROOF_BAD_PATCH) $(PROOF_FILES)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp --parents $(RTL_FILES) $(@D)/
	patch --quiet --no-backup-if-mismatch --fuzz=0 -p1 -d $(@D) < $(PROOF_BAD_PATCH)
	$(prove_gates) --expect fail --new $(@D) --out $(@D)/units --summary $(@D)/summary.txt \
	    $(filter tsc_stats:%,$(PROOF_PLAN))
	touch $@
