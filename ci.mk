# LANDING CHECKS
# Each step runs even when an earlier one failed, so one landing shows every
# miss; the last line counts them. A failing own check passes the landing only
# while signoff/pending lists it under its own name, with its figure.
-include scripts/checks.mk

# The ECOs' patched sources get their function checks here. Their layouts
# (about 16 minutes on top of the release's flow) run in make signoff only,
# to keep the landing near its half hour.
CI_STEPS = model-test cases-check signoff-function flow check-floorplan early check-scan check-reset-x \
  check-recurrence check-assertions check-mutant-tests check-skew check-ir-bist check-ir-shift check-flow-results \
  check-flow-results-fault check-equiv eco1-model-test eco1-function check-eco1-wrap-rtl eco2-model-test eco2-function \
  check-eco2-strobe-rtl eco3-model-test eco3-function check-eco3-close-rtl check-eco3-close-rtl-old \
  check-eco3-close-lanes5 check-eco3-close-lanes5-old

.PHONY: ci signoff-function

# Coverage is judged from the RTL freeze on.
signoff-function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage

ci:
	@passed=0; failed=0; missed=""; listed=""; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  elif grep -q "^$$step " signoff/pending 2>/dev/null; then passed=$$((passed + 1)); listed="$$listed $$step"; \
	  else failed=$$((failed + 1)); missed="$$missed $$step"; fi; \
	done; \
	if [ -n "$$listed" ]; then echo "failed but listed in signoff/pending:$$listed"; fi; \
	if [ $$failed -ne 0 ]; then echo "failed:$$missed"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
