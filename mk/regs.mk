# Register bus: lint, unit tests and out-of-context timing

REGS_DIR := $(BUILD)/regs
REGS_BUS_RTL := rtl/common/readout_pkg.sv rtl/regs/regs_pkg.sv rtl/common/cdc_sync.sv rtl/common/reset_sync.sv \
                rtl/core/block_ram.sv rtl/regs/clock_watch.sv rtl/regs/reg_crossing.sv rtl/regs/eth_registers.sv \
                rtl/regs/reg_request.sv rtl/regs/register_bus.sv
REGS_DOMAIN_RTL := rtl/common/readout_pkg.sv rtl/regs/regs_pkg.sv rtl/regs/bx_registers.sv rtl/regs/tx_registers.sv
REGS_TB := tb/unit/regs/register_bus_tb.sv
# Keep each generated function whole, because Verilator 5.046 splits the testbench's long initial block
# inside a fork and the split C++ loses the fork's join variable
REGS_VERILATOR := verilator --binary --timing --timescale 1ps/1ps -j 3 --output-split-cfuncs 0
REGS_OOC_FREQ ?= 166
REGS_OOC_SEEDS ?= 1 2 3
REGS_OOC_LIMIT ?= 900

.PHONY: regs-lint regs-synth regs-test regs-ooc

regs-lint:
	verilator --lint-only -Wall rtl/regs/lint.vlt $(REGS_BUS_RTL) --top-module register_bus
	verilator --lint-only -Wall rtl/regs/lint.vlt rtl/common/readout_pkg.sv rtl/regs/regs_pkg.sv rtl/regs/bx_registers.sv --top-module bx_registers
	verilator --lint-only -Wall rtl/regs/lint.vlt rtl/common/readout_pkg.sv rtl/regs/regs_pkg.sv rtl/regs/tx_registers.sv --top-module tx_registers
	TMPDIR=/tmp yosys -q -p "read_slang --top register_bus $(REGS_BUS_RTL); hierarchy -top register_bus"
	TMPDIR=/tmp yosys -q -p "read_slang --top bx_registers $(REGS_DOMAIN_RTL); hierarchy -top bx_registers"
	TMPDIR=/tmp yosys -q -p "read_slang --top tx_registers $(REGS_DOMAIN_RTL); hierarchy -top tx_registers"

regs-synth:
	@mkdir -p $(REGS_DIR)
	TMPDIR=/tmp yosys -q -l $(REGS_DIR)/synth_register_bus.log \
	  -p "read_slang --top register_bus $(REGS_BUS_RTL); synth_ecp5 -nowidelut -top register_bus; tee -o $(REGS_DIR)/register_bus.stat stat"
	TMPDIR=/tmp yosys -q -l $(REGS_DIR)/synth_domains.log \
	  -p "read_slang $(REGS_DOMAIN_RTL); synth_ecp5 -nowidelut -top bx_registers; tee -o $(REGS_DIR)/bx_registers.stat stat; \
	      design -reset; read_slang $(REGS_DOMAIN_RTL); synth_ecp5 -nowidelut -top tx_registers; tee -o $(REGS_DIR)/tx_registers.stat stat"
	@grep -E "LUT4|CCU2C|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4" $(REGS_DIR)/register_bus.stat $(REGS_DIR)/bx_registers.stat $(REGS_DIR)/tx_registers.stat

$(REGS_DIR)/tb/register_bus_tb: $(REGS_BUS_RTL) $(REGS_DOMAIN_RTL) rtl/common/async_fifo.sv $(REGS_TB) rtl/regs/lint.vlt
	@mkdir -p $(@D)
	$(REGS_VERILATOR) -Wno-fatal -Mdir $(@D) -o register_bus_tb --top-module register_bus_tb \
	  rtl/regs/lint.vlt $(REGS_BUS_RTL) rtl/regs/bx_registers.sv rtl/regs/tx_registers.sv rtl/common/async_fifo.sv \
	  $(REGS_TB) > $(@D)/verilate.log 2>&1 || (cat $(@D)/verilate.log; exit 1)

# A run counts only if it exits cleanly and ends with "N passed, 0 failed".
regs-test: $(REGS_DIR)/tb/register_bus_tb
	@bench=$(REGS_DIR)/tb/register_bus_tb; \
	timeout 600 $$bench > $$bench.out 2>&1; status=$$?; cat $$bench.out; \
	if [ $$status -eq 0 ] && grep -Eq '^[0-9]+ passed, 0 failed$$' $$bench.out; then echo "regs-test: passed"; \
	else echo "regs-test: $$bench FAILED (exit $$status)"; exit 1; fi

# Out-of-context place and route of the eth side with its crossings, one core per seed. A seed that runs
# past REGS_OOC_LIMIT seconds leaves no report and counts as failed.
regs-ooc:
	@mkdir -p $(REGS_DIR)/ooc
	TMPDIR=/tmp yosys -q -l $(REGS_DIR)/ooc/synth.log \
	  -p "read_slang --top register_bus $(REGS_BUS_RTL); synth_ecp5 -nowidelut -top register_bus -json $(REGS_DIR)/ooc/register_bus.json"
	@rm -f $(REGS_DIR)/ooc/seed*.json
	@for seed in $(REGS_OOC_SEEDS); do \
	  echo "regs-ooc: seed $$seed"; \
	  timeout $(REGS_OOC_LIMIT) nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq $(REGS_OOC_FREQ) \
	    --seed $$seed --placer static --json $(REGS_DIR)/ooc/register_bus.json \
	    --report $(REGS_DIR)/ooc/seed$$seed.json --detailed-timing-report \
	    > $(REGS_DIR)/ooc/pnr_seed$$seed.log 2>&1 & \
	done; wait
	python3 runs/regs-ooc/ooc_check.py $(foreach seed,$(REGS_OOC_SEEDS),$(REGS_DIR)/ooc/seed$(seed).json)
