# CONTINUOUS INTEGRATION
# Each step writes a pass file; the summary line counts them, so a step that
# stops the run is counted as failed.
CI_STEPS := function flow equivalence early
CI_OUT := $(BUILD)/signoff
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-early

ci:
	@rm -rf $(BUILD)/ci-result && mkdir -p $(BUILD)/ci-result
	-$(MAKE) --no-print-directory ci-function && touch $(BUILD)/ci-result/function
	-$(MAKE) --no-print-directory ci-flow && touch $(BUILD)/ci-result/flow
	-$(MAKE) --no-print-directory equivalence && touch $(BUILD)/ci-result/equivalence
	-$(MAKE) --no-print-directory ci-early && touch $(BUILD)/ci-result/early
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if [ -e $(BUILD)/ci-result/$$step ]; then passed=$$((passed + 1)); echo "PASS $$step"; \
	    else failed=$$((failed + 1)); echo "FAIL $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	signoff run signoff/$(DESIGN_TOP).toml --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/ci-function

ci-early: $(PNR)/5_stitch.def
	signoff run signoff/$(DESIGN_TOP).toml --early $(PNR)/5_stitch.def --out $(CI_OUT)/ci-early
