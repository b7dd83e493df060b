# Checks run on every landing

# Lint and unit tests first, then the model, the image in the testbench, synthesis and pack, and the
# planted bugs, which need every check above to exist
CI_STEPS := common-lint common-test prims-test lint core-lint engine-lint link-lint \
            coreregs-lint regs-lint eth-lint spy-lint models-lint \
            core-test engine-test link-test coreregs-test regs-test eth-test spy-test models-test \
            model-test model-cases tb-test \
            synth pack cdc cdc-selftest spy-pack planted

.PHONY: ci
ci:
	@set -e; passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: step $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: step $$step FAILED"; fi; \
	done; \
	echo "ci: $$passed steps passed, $$failed failed"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
