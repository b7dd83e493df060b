# Core registers, counter bank and monitor: lint, unit tests and out-of-context timing

COREREGS_DIR := $(BUILD)/coreregs
COREREGS_RTL := rtl/common/readout_pkg.sv rtl/common/cdc_sync.sv rtl/common/reset_sync.sv rtl/common/pulse_sync.sv \
                rtl/core/counter_bank.sv rtl/core/monitor.sv rtl/core/core_registers.sv
COREREGS_VERILATOR := verilator --binary --timing --timescale 1ps/1ps -j 3
COREREGS_OOC_FREQ ?= 115
COREREGS_OOC_SEEDS ?= 1 2 3
# The static placer held the RAM overlap at 25% without converging on this
# block, so the heap placer is used.
COREREGS_OOC_PLACER ?= heap

.PHONY: coreregs-lint coreregs-test coreregs-synth coreregs-ooc

coreregs-lint:
	verilator --lint-only -Wall rtl/core/lint.vlt $(COREREGS_RTL) --top-module core_registers
	verilator --lint-only -Wall rtl/core/lint.vlt $(COREREGS_RTL) --top-module monitor
	verilator --lint-only -Wall rtl/core/counter_bank.sv --top-module counter_bank
	TMPDIR=/tmp yosys -q -p "read_slang --top core_registers $(COREREGS_RTL); hierarchy -top core_registers"

$(COREREGS_DIR)/registers_tb/core_registers_tb: $(COREREGS_RTL) tb/unit/core/core_registers_tb.sv rtl/core/lint.vlt
	@mkdir -p $(@D)
	$(COREREGS_VERILATOR) -Mdir $(@D) -o core_registers_tb --top-module core_registers_tb \
	  rtl/core/lint.vlt $(COREREGS_RTL) tb/unit/core/core_registers_tb.sv > $(@D)/verilate.log

$(COREREGS_DIR)/monitor_tb/monitor_tb: $(COREREGS_RTL) tb/unit/core/monitor_tb.sv rtl/core/lint.vlt
	@mkdir -p $(@D)
	$(COREREGS_VERILATOR) -Mdir $(@D) -o monitor_tb --top-module monitor_tb \
	  rtl/core/lint.vlt $(COREREGS_RTL) tb/unit/core/monitor_tb.sv > $(@D)/verilate.log

# A run counts only if it exits cleanly and ends with "N passed, 0 failed".
coreregs-test: $(COREREGS_DIR)/registers_tb/core_registers_tb $(COREREGS_DIR)/monitor_tb/monitor_tb
	@passed=0; failed=0; \
	for bench in $^; do \
	  echo "== $$bench"; \
	  timeout 900 $$bench > $$bench.out 2>&1; status=$$?; cat $$bench.out; \
	  if [ $$status -eq 0 ] && grep -Eq '^[0-9]+ passed, 0 failed$$' $$bench.out; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "coreregs-test: $$bench FAILED (exit $$status)"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

coreregs-synth:
	@mkdir -p $(COREREGS_DIR)/synth
	TMPDIR=/tmp yosys -q -l $(COREREGS_DIR)/synth/synth.log \
	  -p "read_slang --top core_registers $(COREREGS_RTL); synth_ecp5 -nowidelut -top core_registers; tee -o $(COREREGS_DIR)/synth/core_registers.stat stat"
	@grep -E "LUT4|CCU2C|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4" $(COREREGS_DIR)/synth/core_registers.stat

# Out-of-context place and route of the register block with its monitor, one core per seed.
# The target fails unless every seed reports both clocks at or above their targets.
coreregs-ooc:
	@mkdir -p $(COREREGS_DIR)/ooc
	TMPDIR=/tmp yosys -q -l $(COREREGS_DIR)/ooc/synth.log \
	  -p "read_slang --top core_registers $(COREREGS_RTL); synth_ecp5 -nowidelut -top core_registers -json $(COREREGS_DIR)/ooc/core_registers.json"
	@rm -f $(COREREGS_DIR)/ooc/seed*.json
	@for seed in $(COREREGS_OOC_SEEDS); do \
	  echo "coreregs-ooc: seed $$seed"; \
	  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq $(COREREGS_OOC_FREQ) \
	    --seed $$seed --placer $(COREREGS_OOC_PLACER) --json $(COREREGS_DIR)/ooc/core_registers.json \
	    --report $(COREREGS_DIR)/ooc/seed$$seed.json \
	    > $(COREREGS_DIR)/ooc/pnr_seed$$seed.log 2>&1 & \
	done; wait
	@python3 -c 'import json, sys; \
	target = float(sys.argv[1]); bad = 0; \
	seeds = sys.argv[2:]; \
	reports = [(seed, json.load(open(seed))) for seed in seeds]; \
	[print(seed, clock, "%.1f MHz" % values["achieved"]) for seed, report in reports for clock, values in sorted(report["fmax"].items())]; \
	bad = [seed for seed, report in reports if len(report["fmax"]) < 2 or min(v["achieved"] for v in report["fmax"].values()) < target]; \
	print("coreregs-ooc: %d of %d seeds meet %.0f MHz" % (len(reports) - len(bad), len(reports), target)); \
	sys.exit(1 if bad else 0)' $(COREREGS_OOC_FREQ) $(foreach seed,$(COREREGS_OOC_SEEDS),$(COREREGS_DIR)/ooc/seed$(seed).json)
