# Ethernet MAC: lint, unit test and out-of-context timing

ETH_DIR := $(BUILD)/eth
ETH_CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v
ETH_RTL := rtl/common/cdc_sync.sv rtl/common/reset_sync.sv rtl/common/async_fifo.sv \
           rtl/eth/eth_pkg.sv rtl/eth/rgmii_rx.sv rtl/eth/eth_rx.sv rtl/eth/eth_request.sv \
           rtl/eth/eth_tx.sv rtl/eth/eth_mac.sv
ETH_SIM := verilator --binary --timing --timescale 1ps/1ps -j 3 -Wno-fatal -Wno-lint -Wno-style -O2
ETH_OOC_FREQ ?= 166
ETH_OOC_SEEDS ?= 1 2 3

.PHONY: eth-lint eth-test eth-ooc eth-mutants

eth-lint:
	@echo "eth-lint: verilator"
	verilator --lint-only -Wall rtl/eth/lint.vlt $(ETH_RTL) $(ETH_CELLS) --top-module eth_mac
	@echo "eth-lint: yosys read_slang and synth_ecp5"
	@mkdir -p $(ETH_DIR)
	TMPDIR=/tmp yosys -q -l $(ETH_DIR)/lint.log \
	  -p "read_slang -v $(ETH_CELLS) $(ETH_RTL) --top eth_mac; hierarchy -check -top eth_mac; synth_ecp5 -nowidelut -top eth_mac; tee -o $(ETH_DIR)/eth_mac.stat stat"
	@grep -E "LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD" $(ETH_DIR)/eth_mac.stat

$(ETH_DIR)/tb/eth_mac_tb: $(ETH_RTL) tb/prims/ecp5_prims.sv tb/unit/eth/eth_mac_tb.sv
	@mkdir -p $(@D)
	$(ETH_SIM) -Mdir $(@D) -o eth_mac_tb --top-module eth_mac_tb $^ > $(@D)/verilate.log

$(ETH_DIR)/host_tb/eth_host_tb: $(ETH_RTL) tb/prims/ecp5_prims.sv tb/models/rgmii_host_pkg.sv tb/models/rgmii_host.sv \
                                 tb/unit/eth/eth_host_tb.sv
	@mkdir -p $(@D)
	$(ETH_SIM) -Mdir $(@D) -o eth_host_tb --top-module eth_host_tb $^ > $(@D)/verilate.log

# The MAC with the register bus, whose eth registers count what the MAC receives and drops
ETH_BUS_RTL := rtl/common/readout_pkg.sv rtl/regs/regs_pkg.sv rtl/core/block_ram.sv rtl/regs/clock_watch.sv \
               rtl/regs/reg_crossing.sv rtl/regs/eth_registers.sv rtl/regs/reg_request.sv rtl/regs/register_bus.sv

$(ETH_DIR)/bus_tb/eth_bus_tb: $(ETH_RTL) $(ETH_BUS_RTL) tb/prims/ecp5_prims.sv tb/models/rgmii_host_pkg.sv \
                               tb/models/rgmii_host.sv tb/unit/eth/eth_bus_tb.sv
	@mkdir -p $(@D)
	$(ETH_SIM) -Mdir $(@D) -o eth_bus_tb --top-module eth_bus_tb $^ > $(@D)/verilate.log

# A bench counts only if it exits cleanly and its last result line is "N passed, 0 failed".
ETH_BENCHES := $(ETH_DIR)/tb/eth_mac_tb $(ETH_DIR)/host_tb/eth_host_tb $(ETH_DIR)/bus_tb/eth_bus_tb

eth-test: $(ETH_BENCHES)
	@passed=0; failed=0; \
	for bench in $(ETH_BENCHES); do \
	  echo "eth-test: $$bench"; \
	  timeout 900 $$bench > $$bench.out 2>&1; status=$$?; cat $$bench.out; \
	  if [ $$status -eq 0 ] && grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$bench.out | tail -n 1 | grep -Eq ' 0 failed$$'; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "eth-test: $$bench FAILED (exit $$status)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Out-of-context place and route, three seeds side by side, one core each. The I/O cells are replaced by
# fabric registers, because an out-of-context run cannot place them.
eth-ooc:
	@mkdir -p $(ETH_DIR)/ooc
	@echo "eth-ooc: synthesizing eth_mac"
	TMPDIR=/tmp yosys -q -l $(ETH_DIR)/ooc/synth.log \
	  -p "read_slang runs/eth-ooc/ddr_stub.sv $(ETH_RTL) --top eth_mac; synth_ecp5 -nowidelut -top eth_mac -json $(ETH_DIR)/ooc/eth_mac.json"
	@echo "eth-ooc: placing and routing at $(ETH_OOC_FREQ) MHz, seeds $(ETH_OOC_SEEDS)"
	@for seed in $(ETH_OOC_SEEDS); do \
	  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --threads 1 --freq $(ETH_OOC_FREQ) \
	    --placer static --seed $$seed --json $(ETH_DIR)/ooc/eth_mac.json \
	    --report $(ETH_DIR)/ooc/seed$$seed.json --log $(ETH_DIR)/ooc/seed$$seed.log > /dev/null 2>&1 & \
	done; wait
	@status=0; for seed in $(ETH_OOC_SEEDS); do \
	  log=$(ETH_DIR)/ooc/seed$$seed.log; \
	  lines=$$(sed -n "/Routing complete/,\$$p" $$log 2>/dev/null | grep "Max frequency for clock"); \
	  if [ -z "$$lines" ]; then echo "eth-ooc: seed $$seed has no routed timing report"; status=1; continue; fi; \
	  echo "$$lines" | sed -E "s/^(Info|ERROR|Warning): */seed $$seed: /"; \
	  if echo "$$lines" | grep -q FAIL || grep -q "^ERROR" $$log; then status=1; fi; \
	done; \
	grep -E "TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD" $(ETH_DIR)/ooc/seed1.log | head -n 4; \
	if [ $$status -eq 0 ]; then echo "1 passed, 0 failed"; else echo "0 passed, 1 failed"; fi; exit $$status

# Build the testbench on copies of the unit with one planted fault each, and pass only if every copy fails
ETH_MUTANTS := tests/cases/eth/mutants.txt

eth-mutants: $(ETH_RTL) tb/prims/ecp5_prims.sv tb/unit/eth/eth_mac_tb.sv $(ETH_MUTANTS)
	@mkdir -p $(ETH_DIR)/mutants
	@caught=0; missed=0; \
	while IFS='|' read -r name file expression; do \
	  case "$$name" in ''|'#'*) continue;; esac; \
	  copy=$(ETH_DIR)/mutants/$$name; rm -rf $$copy; mkdir -p $$copy/rtl; cp -r rtl/eth $$copy/rtl/; \
	  sed -i "$$expression" $$copy/rtl/eth/$$file; \
	  if cmp -s rtl/eth/$$file $$copy/rtl/eth/$$file; then \
	    echo "eth-mutants: $$name did not change $$file"; missed=$$((missed + 1)); continue; fi; \
	  sources="$(filter rtl/common/%,$(ETH_RTL)) $(patsubst rtl/eth/%,$$copy/rtl/eth/%,$(filter rtl/eth/%,$(ETH_RTL)))"; \
	  if ! $(ETH_SIM) -Mdir $$copy/obj -o eth_mac_tb --top-module eth_mac_tb $$sources \
	       tb/prims/ecp5_prims.sv tb/unit/eth/eth_mac_tb.sv > $$copy/verilate.log 2>&1; then \
	    echo "eth-mutants: $$name does not build"; missed=$$((missed + 1)); continue; fi; \
	  timeout 900 $$copy/obj/eth_mac_tb > $$copy/run.txt 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -Eq '^[0-9]+ passed, 0 failed$$' $$copy/run.txt; then \
	    echo "eth-mutants: $$name caught: $$(grep -E '^FAIL' $$copy/run.txt | head -n 3 | tr '\n' ' ')"; \
	    caught=$$((caught + 1)); \
	  else \
	    echo "eth-mutants: $$name MISSED"; missed=$$((missed + 1)); fi; \
	done < $(ETH_MUTANTS); \
	echo "$$caught passed, $$missed failed"; test $$missed -eq 0 && test $$caught -gt 0
