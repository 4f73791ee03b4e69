# CONTINUOUS INTEGRATION
# The function checks run on the 133.3 MHz, 150 MHz and statistics-memory
# RTL, the read gate checker with every bench run and its bad inputs, the
# statistics read proof with its bad inputs, the reset fan-in check on the
# synthesized netlists of the 133.3 MHz product, the 150 MHz grade and the
# statistics-memory derivative with its bad input, and the flows of the 150 MHz
# grade, the compact derivative and the statistics-memory derivative run
# through scan stitching with their checks and early sign-off, the grade's
# with equivalence too.
# Each step writes a pass file; the summary line counts them, so a step that
# stops the run is counted as failed.
CI_STEPS := function-133 function-150 function-stat1k read-gates stat-read-proof reset-fanin flow-150 equivalence-150 early-150 \
    flow-compact early-compact flow-stat1k early-stat1k
CI_RESULT := build/ci-result
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-early

ci:
	@rm -rf $(CI_RESULT) && mkdir -p $(CI_RESULT)
	-$(MAKE) --no-print-directory GRADE=133 ci-function && touch $(CI_RESULT)/function-133
	-$(MAKE) --no-print-directory GRADE=150 ci-function && touch $(CI_RESULT)/function-150
	-$(MAKE) --no-print-directory GRADE=stat1k ci-function && touch $(CI_RESULT)/function-stat1k
	-$(MAKE) --no-print-directory GRADE=150 check-read-gates check-read-gate-reset check-bad-read-gates check-bad-read-gate-reset \
	    && touch $(CI_RESULT)/read-gates
	-$(MAKE) --no-print-directory -j 6 GRADE=stat1k prove-stat-read check-bad-stat-read && touch $(CI_RESULT)/stat-read-proof
	-$(MAKE) --no-print-directory GRADE=150 check-bad-reset-fanin check-reset-fanin \
	    && $(MAKE) --no-print-directory GRADE=133 check-reset-fanin \
	    && $(MAKE) --no-print-directory GRADE=stat1k check-reset-fanin && touch $(CI_RESULT)/reset-fanin
	-$(MAKE) --no-print-directory GRADE=150 ci-flow && touch $(CI_RESULT)/flow-150
	-$(MAKE) --no-print-directory GRADE=150 equivalence && touch $(CI_RESULT)/equivalence-150
	-$(MAKE) --no-print-directory GRADE=150 ci-early && touch $(CI_RESULT)/early-150
	-$(MAKE) --no-print-directory GRADE=compact ci-flow && touch $(CI_RESULT)/flow-compact
	-$(MAKE) --no-print-directory GRADE=compact ci-early && touch $(CI_RESULT)/early-compact
	-$(MAKE) --no-print-directory GRADE=stat1k ci-flow && touch $(CI_RESULT)/flow-stat1k
	-$(MAKE) --no-print-directory GRADE=stat1k ci-early && touch $(CI_RESULT)/early-stat1k
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if [ -e $(CI_RESULT)/$$step ]; then passed=$$((passed + 1)); echo "PASS $$step"; \
	    else failed=$$((failed + 1)); echo "FAIL $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function: $(GRADE_RTL_FILES)
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --only $(CI_FUNCTION_CHECKS) --out $(BUILD)/signoff/ci-function

ci-early: $(PNR)/5_stitch.def
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --early $(PNR)/5_stitch.def --out $(BUILD)/signoff/ci-early
