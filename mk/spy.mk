# Spy capture and SDRAM controller: lint, unit test and out-of-context timing

SPY_BUILD := $(BUILD)/spy
SPY_CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v
SPY_RTL := rtl/common/readout_pkg.sv rtl/common/cdc_sync.sv rtl/common/reset_sync.sv \
           rtl/common/pulse_sync.sv rtl/common/async_fifo.sv \
           rtl/spy/spy_tap.sv rtl/spy/sdram_controller.sv rtl/spy/spy_capture.sv rtl/spy/spy_unit.sv
SPY_SIM := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --timescale 1ns/1ps -j 3
SPY_OOC_SEEDS ?= 1 2 3

.PHONY: spy-lint spy-test spy-ooc spy-pack

spy-lint:
	@echo "spy-lint: verilator"
	verilator --lint-only -Wall rtl/spy/lint.vlt $(SPY_RTL) $(SPY_CELLS) --top-module spy_unit
	@echo "spy-lint: yosys read_slang"
	TMPDIR=/tmp yosys -q -p "read_slang --allow-use-before-declare -v $(SPY_CELLS) $(SPY_RTL) --top spy_unit; \
	  hierarchy -check -top spy_unit"

$(SPY_BUILD)/tb/spy_tb: $(SPY_RTL) tb/prims/ecp5_prims.sv tb/models/sdram_model.sv tb/unit/spy/spy_tb.sv
	@mkdir -p $(@D)
	$(SPY_SIM) --top-module spy_tb -Mdir $(@D) -o spy_tb $^ > $(@D)/verilate.log

# Four-state run in Icarus: no unknown control output once the resets are released
$(SPY_BUILD)/icarus/spy_reset_tb: $(SPY_RTL) tb/prims/ecp5_prims.sv tb/models/sdram_model.sv tb/unit/spy/spy_reset_tb.sv
	@mkdir -p $(@D)
	iverilog -g2012 -s spy_reset_tb -o $@ $^ > $(@D)/compile.log 2>&1 || (cat $(@D)/compile.log; exit 1)

# A bench counts only if it exits cleanly and ends with "N passed, 0 failed".
spy-test: $(SPY_BUILD)/tb/spy_tb $(SPY_BUILD)/icarus/spy_reset_tb
	@passed=0; failed=0; \
	for bench in $(SPY_BUILD)/tb/spy_tb "vvp -n $(SPY_BUILD)/icarus/spy_reset_tb"; do \
	  echo "spy-test: $$bench"; \
	  timeout 600 $$bench > $(SPY_BUILD)/run.txt 2>&1; status=$$?; cat $(SPY_BUILD)/run.txt; \
	  if [ $$status -eq 0 ] && grep -Eq '^[0-9]+ passed, 0 failed$$' $(SPY_BUILD)/run.txt; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "spy-test: $$bench FAILED (exit $$status)"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Out-of-context place and route of the whole unit, three seeds side by side. The I/O registers and the DQ
# tristate cannot be placed out of context, so the SDRAM clock cell is a fabric stand-in, the tristate
# becomes logic and the I/O register attribute is dropped after synthesis.
$(SPY_BUILD)/ooc/spy_unit.json: $(SPY_RTL) runs/spy-ooc/oddr_stub.sv
	@mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -l $(@D)/synth.log -p "read_slang --allow-use-before-declare runs/spy-ooc/oddr_stub.sv \
	  $(SPY_RTL) --top spy_unit; hierarchy -top spy_unit; proc; flatten; tribuf -formal; chformal -remove; \
	  synth_ecp5 -top spy_unit -nowidelut; setattr -unset syn_useioff; tee -o $(@D)/stat.txt stat; write_json $@"

spy-ooc: $(SPY_BUILD)/ooc/spy_unit.json
	@for seed in $(SPY_OOC_SEEDS); do \
	  echo "spy-ooc: seed $$seed"; \
	  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --threads 1 --json $< \
	    --pre-pack runs/spy-ooc/clocks.py --placer static --seed $$seed \
	    --report $(SPY_BUILD)/ooc/seed$$seed.json --log $(SPY_BUILD)/ooc/seed$$seed.log > /dev/null 2>&1 & \
	done; wait
	@status=0; for seed in $(SPY_OOC_SEEDS); do \
	  log=$(SPY_BUILD)/ooc/seed$$seed.log; \
	  lines=$$(sed -n '/Routing complete/,$$p' $$log | grep "Max frequency for clock"); \
	  if [ -z "$$lines" ]; then echo "spy_unit seed $$seed: no timing report"; status=1; continue; fi; \
	  echo "$$lines" | sed -E "s/^(Info|ERROR): */spy_unit seed $$seed: /"; \
	  if echo "$$lines" | grep -q FAIL || grep -q "^ERROR" $$log; then status=1; fi; \
	done; exit $$status

# Pack the unit on the image's SDRAM pins and count its I/O cells: 23 command, address and mask registers,
# 32 DQ cells with their output and input registers, and the clock cell (cke is a constant). The other ports of the unit have no
# pins here, so they are let through unconstrained.
spy-pack: $(SPY_RTL)
	@mkdir -p $(SPY_BUILD)/pack
	TMPDIR=/tmp yosys -q -l $(SPY_BUILD)/pack/synth.log -p "read_slang --allow-use-before-declare -v $(SPY_CELLS) \
	  $(SPY_RTL) --top spy_unit; synth_ecp5 -top spy_unit -nowidelut -json $(SPY_BUILD)/pack/spy_unit.json"
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $(SPY_BUILD)/pack/spy_unit.json \
	  --lpf constraints/readout.lpf --lpf-allow-unconstrained --pack-only --log $(SPY_BUILD)/pack/pack.log > /dev/null 2>&1
	@cells=$$(grep -c "IOLOGIC component" $(SPY_BUILD)/pack/pack.log); \
	echo "spy-pack: $$cells I/O logic cells, 56 expected"; test "$$cells" -eq 56
