# LANDING CHECKS
# Each step runs even when an earlier one failed, so one landing shows every
# miss; the last line counts them.
-include scripts/checks.mk

CI_STEPS = model-test cases-check signoff-function flow check-floorplan early check-scan check-reset-x check-recurrence check-assertions

.PHONY: ci signoff-function $(addprefix ci-,$(CI_STEPS))

signoff-function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants

ci:
	@passed=0; failed=0; missed=""; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed $$step"; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "failed:$$missed"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
