# Timing unit, event aligner and switch: lint, unit tests and out-of-context timing

CORE_DIR := $(BUILD)/core
CORE_ALIGNER_RTL := rtl/common/readout_pkg.sv rtl/core/core_pkg.sv rtl/common/cdc_sync.sv \
                    rtl/core/block_ram.sv rtl/core/lut_fifo.sv rtl/core/counter_bank.sv rtl/core/chip_fifo.sv rtl/core/sort_buffer.sv \
                    rtl/core/link_tracker.sv rtl/core/event_close.sv rtl/core/event_aligner.sv \
                    rtl/core/switch.sv rtl/core/aligner_switch.sv
CORE_TIMING_RTL := rtl/common/readout_pkg.sv rtl/common/cdc_sync.sv rtl/common/reset_sync.sv \
                   rtl/common/async_fifo.sv rtl/core/fast_command.sv rtl/core/timing_unit.sv
CORE_VERILATOR := verilator --binary --timing --timescale 1ps/1ps -j 3
CORE_OOC_FREQ ?= 115
CORE_OOC_SEEDS ?= 1 2 3
CORE_OOC_RUN ?= runs/core-ooc

.PHONY: core-lint core-synth core-test core-backpressure core-ooc core-tracker-pair

core-lint:
	verilator --lint-only -Wall rtl/core/lint.vlt $(CORE_ALIGNER_RTL) --top-module aligner_switch
	verilator --lint-only -Wall rtl/core/lint.vlt $(CORE_TIMING_RTL) --top-module timing_unit
	TMPDIR=/tmp yosys -q -p "read_slang --top aligner_switch $(CORE_ALIGNER_RTL); hierarchy -top aligner_switch"
	TMPDIR=/tmp yosys -q -p "read_slang --top timing_unit $(CORE_TIMING_RTL); hierarchy -top timing_unit"

core-synth:
	@mkdir -p $(CORE_DIR)
	TMPDIR=/tmp yosys -q -l $(CORE_DIR)/synth_aligner_switch.log \
	  -p "read_slang --top aligner_switch $(CORE_ALIGNER_RTL); synth_ecp5 -nowidelut -top aligner_switch; tee -o $(CORE_DIR)/aligner_switch.stat stat"
	TMPDIR=/tmp yosys -q -l $(CORE_DIR)/synth_timing_unit.log \
	  -p "read_slang --top timing_unit $(CORE_TIMING_RTL); synth_ecp5 -nowidelut -top timing_unit; tee -o $(CORE_DIR)/timing_unit.stat stat"
	@grep -E "LUT4|CCU2C|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4" $(CORE_DIR)/aligner_switch.stat $(CORE_DIR)/timing_unit.stat

$(CORE_DIR)/timing_tb/timing_unit_tb: $(CORE_TIMING_RTL) tb/unit/core/timing_unit_tb.sv rtl/core/lint.vlt
	@mkdir -p $(@D)
	$(CORE_VERILATOR) -Mdir $(@D) -o timing_unit_tb --top-module timing_unit_tb \
	  rtl/core/lint.vlt $(CORE_TIMING_RTL) tb/unit/core/timing_unit_tb.sv > $(@D)/verilate.log

$(CORE_DIR)/aligner_tb/aligner_tb: $(CORE_ALIGNER_RTL) tb/unit/core/aligner_tb.sv rtl/core/lint.vlt
	@mkdir -p $(@D)
	$(CORE_VERILATOR) -Mdir $(@D) -o aligner_tb --top-module aligner_tb \
	  rtl/core/lint.vlt $(CORE_ALIGNER_RTL) tb/unit/core/aligner_tb.sv > $(@D)/verilate.log

$(CORE_DIR)/rules_tb/aligner_rules_tb: $(CORE_ALIGNER_RTL) tb/unit/core/aligner_rules_tb.sv rtl/core/lint.vlt
	@mkdir -p $(@D)
	$(CORE_VERILATOR) -Mdir $(@D) -o aligner_rules_tb --top-module aligner_rules_tb \
	  rtl/core/lint.vlt $(CORE_ALIGNER_RTL) tb/unit/core/aligner_rules_tb.sv > $(@D)/verilate.log

# A run counts only if it exits cleanly and ends with "N passed, 0 failed".
core-test: $(CORE_DIR)/timing_tb/timing_unit_tb $(CORE_DIR)/aligner_tb/aligner_tb $(CORE_DIR)/rules_tb/aligner_rules_tb
	@passed=0; failed=0; \
	for bench in $^; do \
	  echo "== $$bench"; \
	  timeout 600 $$bench > $$bench.out 2>&1; status=$$?; cat $$bench.out; \
	  if [ $$status -eq 0 ] && grep -Eq '^[0-9]+ passed, 0 failed$$' $$bench.out; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "core-test: $$bench FAILED (exit $$status)"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Aligner bench with the engines ready about one cycle in sixteen, so the slots back up, the close stalls and
# the sort buffers run into their record window. The bench's own checks assume engines at full rate and fail
# here, so the run passes when it reaches its result line with no assertion of the RAMs, queues or buffers.
CORE_BACKPRESSURE_DIR := $(CORE_DIR)/backpressure
CORE_READY_LINE := sp_ready = 8'(\$$urandom) | 8'(\$$urandom) | 8'(\$$urandom);
CORE_READY_THIN := sp_ready = 8'(\$$urandom) \& 8'(\$$urandom) \& 8'(\$$urandom) \& 8'(\$$urandom);

core-backpressure: $(CORE_ALIGNER_RTL) tb/unit/core/aligner_tb.sv rtl/core/lint.vlt
	@mkdir -p $(CORE_BACKPRESSURE_DIR)
	@sed "s/$(CORE_READY_LINE)/$(CORE_READY_THIN)/" tb/unit/core/aligner_tb.sv > $(CORE_BACKPRESSURE_DIR)/aligner_tb.sv
	@grep -q "$(subst \&,&,$(CORE_READY_THIN))" $(CORE_BACKPRESSURE_DIR)/aligner_tb.sv \
	  || { echo "core-backpressure: the engines' ready line of the aligner bench was not found"; exit 1; }
	$(CORE_VERILATOR) -Mdir $(CORE_BACKPRESSURE_DIR)/obj -o aligner_tb --top-module aligner_tb \
	  rtl/core/lint.vlt $(CORE_ALIGNER_RTL) $(CORE_BACKPRESSURE_DIR)/aligner_tb.sv > $(CORE_BACKPRESSURE_DIR)/verilate.log
	@echo "core-backpressure: running the aligner bench with slow engines"; \
	timeout 900 $(CORE_BACKPRESSURE_DIR)/obj/aligner_tb > $(CORE_BACKPRESSURE_DIR)/run.out 2>&1; \
	grep -E "^[0-9]+ passed, [0-9]+ failed$$|Fatal" $(CORE_BACKPRESSURE_DIR)/run.out; \
	if grep -Eq "^[0-9]+ passed, [0-9]+ failed$$" $(CORE_BACKPRESSURE_DIR)/run.out \
	   && ! grep -Eq "block_ram|lut_fifo|sort_buffer" $(CORE_BACKPRESSURE_DIR)/run.out; then \
	  echo "1 passed, 0 failed"; \
	else \
	  echo "core-backpressure: the bench stopped on an assertion or did not finish"; echo "0 passed, 1 failed"; exit 1; \
	fi

# Out-of-context place and route of the aligner with the switch, one core per seed.
core-ooc:
	@mkdir -p $(CORE_DIR)/ooc
	TMPDIR=/tmp yosys -q -l $(CORE_DIR)/ooc/synth.log \
	  -p "read_slang --top aligner_switch $(CORE_ALIGNER_RTL); synth_ecp5 -nowidelut -top aligner_switch -json $(CORE_DIR)/ooc/aligner_switch.json"
	@rm -f $(CORE_DIR)/ooc/seed*.json
	@for seed in $(CORE_OOC_SEEDS); do \
	  echo "core-ooc: seed $$seed"; \
	  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq $(CORE_OOC_FREQ) \
	    --seed $$seed --placer static --json $(CORE_DIR)/ooc/aligner_switch.json \
	    --report $(CORE_DIR)/ooc/seed$$seed.json --detailed-timing-report \
	    > $(CORE_DIR)/ooc/pnr_seed$$seed.log 2>&1 & \
	done; wait
	python3 $(CORE_OOC_RUN)/ooc_summary.py --target $(CORE_OOC_FREQ) --synth-log $(CORE_DIR)/ooc/synth.log \
	  --png $(CORE_DIR)/ooc/fmax.png --text $(CORE_DIR)/ooc/summary.txt $(foreach seed,$(CORE_OOC_SEEDS),$(CORE_DIR)/ooc/seed$(seed).json)

# Link tracker against an earlier revision under random traffic, every output compared in every cycle
CORE_PAIR_REFERENCE ?= HEAD
CORE_PAIR_DIR := $(CORE_DIR)/tracker_pair

core-tracker-pair: tb/unit/core/tracker_pair_tb.sv rtl/core/link_tracker.sv
	@mkdir -p $(CORE_PAIR_DIR)
	git show $(CORE_PAIR_REFERENCE):rtl/core/link_tracker.sv | sed 's/\blink_tracker\b/link_tracker_reference/' \
	  > $(CORE_PAIR_DIR)/reference.sv
	@grep -q "module link_tracker_reference" $(CORE_PAIR_DIR)/reference.sv \
	  || { echo "core-tracker-pair: no reference tracker at $(CORE_PAIR_REFERENCE)"; echo "0 passed, 1 failed"; exit 1; }
	$(CORE_VERILATOR) -Mdir $(CORE_PAIR_DIR)/obj -o tracker_pair_tb --top-module tracker_pair_tb rtl/core/lint.vlt \
	  rtl/common/readout_pkg.sv rtl/core/core_pkg.sv $(CORE_PAIR_DIR)/reference.sv rtl/core/link_tracker.sv \
	  tb/unit/core/tracker_pair_tb.sv > $(CORE_PAIR_DIR)/verilate.log
	@timeout 600 $(CORE_PAIR_DIR)/obj/tracker_pair_tb +cycles=6000000 | tee $(CORE_PAIR_DIR)/run.out | grep "^tracker_pair\|passed"; \
	grep -Eq '^1 passed, 0 failed$$' $(CORE_PAIR_DIR)/run.out
