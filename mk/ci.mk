CI_OUT := build/ci
CI_JOBS := 3
ci_steps := ci-slice-function ci-top-function ci-slice-mutants ci-top-mutants ci-slice-flow ci-slice-early ci-top-early

# The function steps' list of checks is a variable: written out inside
# $(call ...), its commas split the call's arguments, and the step ran the
# lock check alone.
ci_function_checks := lock,design,bench,coverage

.PHONY: ci $(ci_steps)

# Each step prints one line, CI PASS or CI FAIL, which .ci/run counts. The
# steps run side by side and a failed step does not stop the others.
ci:
	@$(MAKE) --no-print-directory -k -j$(CI_JOBS) $(ci_steps)

define ci_step
	@mkdir -p $(CI_OUT)
	@if $(2) > $(CI_OUT)/$(1).log 2>&1; then echo "CI PASS $(1)"; \
	  else tail -n 25 $(CI_OUT)/$(1).log; echo "CI FAIL $(1)"; exit 1; fi
endef

ci-slice-function:
	$(call ci_step,slice-function,signoff run signoff/periyar_slice.toml --only $(ci_function_checks) --out $(CI_OUT)/slice_function)

ci-top-function:
	$(call ci_step,top-function,signoff run signoff/periyar_top.toml --only $(ci_function_checks) --out $(CI_OUT)/top_function)

ci-slice-mutants:
	$(call ci_step,slice-mutants,signoff run signoff/periyar_slice.toml --only mutants --out $(CI_OUT)/slice_mutants)

ci-top-mutants:
	$(call ci_step,top-mutants,signoff run signoff/periyar_top.toml --only mutants --out $(CI_OUT)/top_mutants)

ci-slice-flow:
	$(call ci_step,slice-flow,$(MAKE) --no-print-directory ci-flow)

ci-slice-early: ci-slice-flow
	$(call ci_step,slice-early,signoff run signoff/periyar_slice.toml --early $(slice)/5_place.odb --out $(CI_OUT)/slice_early)

ci-top-early:
	$(call ci_step,top-early,$(MAKE) --no-print-directory synth-top && signoff run signoff/periyar_top.toml --early $(top)/1_synth.v --out $(CI_OUT)/top_early)
