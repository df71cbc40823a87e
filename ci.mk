# CONTINUOUS INTEGRATION
# Every step runs, and the last line counts them, so that one failure does not hide another.
SIGNOFF := signoff
CI_OUT := $(BUILD)/ci
CI_FUNCTION_CHECKS := lock,design,bench,mutants

CI_STEPS := function-$(PARTITION) function-$(TOP) flow targets early-$(PARTITION) early-$(TOP)

ci-function-%:
	$(SIGNOFF) run signoff/$*.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/function_$*
ci-flow-step: ci-flow
ci-targets: check-targets
ci-early-$(PARTITION): $(BUILD)/$(PARTITION)/5_scan.def
	$(SIGNOFF) run signoff/$(PARTITION).toml --early $<
ci-early-$(TOP): $(BUILD)/$(TOP)/1_synth.v $(PARTITION_VIEWS)
	$(SIGNOFF) run signoff/$(TOP).toml --early $<

ci:
	@mkdir -p $(CI_OUT)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  target=ci-$$step; [ $$step = flow ] && target=ci-flow-step; \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$target > $(CI_OUT)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); tail -3 $(CI_OUT)/$$step.log; echo "ci: $$step passed"; \
	  else \
	    failed=$$((failed + 1)); tail -25 $(CI_OUT)/$$step.log; echo "ci: $$step FAILED"; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: ci ci-flow-step ci-targets $(foreach step,$(CI_STEPS),ci-$(step))
