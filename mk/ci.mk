# Checks run on every landing

# The longest chains start first. A step that reads another step's build products follows it: the model tools
# are built once by model-test, and the synthesized netlist once by synth.
CI_STEPS := model-test model-cases tb-test tb-bus-selftest planted synth pack cdc \
            engine-test link-test regs-test spy-test eth-test core-test coreregs-test models-test \
            common-test prims-test cdc-selftest spy-pack copy-selftest hold-selftest floorplan-selftest \
            common-lint lint core-lint engine-lint link-lint coreregs-lint regs-lint eth-lint spy-lint models-lint
CI_AFTER := model-cases:model-test tb-test:model-cases tb-bus-selftest:tb-test engine-test:model-test pack:synth cdc:synth floorplan-selftest:stub-pack
CI_JOBS ?= 6

.PHONY: ci ci-serial
ci:
	python3 scripts/ci_run.py --jobs $(CI_JOBS) --logs $(BUILD)/ci --after "$(CI_AFTER)" $(CI_STEPS)

# One step after another, for a machine with few cores
ci-serial:
	@set -e; passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: step $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: step $$step FAILED"; fi; \
	done; \
	echo "ci: $$passed steps passed, $$failed failed"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
