# Engine slot: lint, unit test and out-of-context timing

ENGINE_FIFO ?= rtl/common/async_fifo.sv
ENGINE_RTL := rtl/common/readout_pkg.sv rtl/common/cdc_sync.sv $(ENGINE_FIFO) \
              rtl/engine/engine_fifo.sv rtl/engine/resolver_table.sv rtl/engine/reciprocal_table.sv \
              rtl/engine/isolated_resolver.sv rtl/engine/centroid.sv rtl/engine/label_accumulator.sv rtl/engine/matrix_cell.sv \
              rtl/engine/matrix_engine.sv rtl/engine/engine_slot.sv
ENGINE_DIR := $(BUILD)/engine
ENGINE_MATRICES ?= 4
ENGINE_LABELS ?= 6
ENGINE_CASES := tests/cases/engine/rtl_directed.txt tests/cases/engine/rtl_random.txt
ENGINE_CASES_ROWS4 := tests/cases/engine/rtl_random_rows4.txt
ENGINE_VECTORS := $(BUILD)/model/vectors
ENGINE_SEEDS ?= 1 2 3
ENGINE_RANDOM_STARTS ?= 1000
ENGINE_VERILATOR := verilator --cc --exe --build -O2 -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
                    -CFLAGS "-O2 -std=c++17"

.PHONY: engine-lint engine-test engine-cases engine-ooc

engine-lint:
	verilator --lint-only -Wall tb/unit/engine/lint.vlt $(ENGINE_RTL) --top-module engine_slot
	verilator --lint-only -Wall -GWINDOW_ROWS=4 tb/unit/engine/lint.vlt $(ENGINE_RTL) --top-module engine_slot
	TMPDIR=/tmp yosys -q -p "read_slang --allow-use-before-declare $(ENGINE_RTL) --top engine_slot; hierarchy -top engine_slot"

# Regenerate the RTL cases from the C++ engine model.
engine-cases:
	@mkdir -p $(ENGINE_DIR)
	g++ -std=c++17 -O2 -Wall -Wextra -Imodel/include tb/unit/engine/make_cases.cpp \
	  model/src/engine.cpp model/src/resolver.cpp -o $(ENGINE_DIR)/make_cases
	$(ENGINE_DIR)/make_cases --out tests/cases/engine --matrices $(ENGINE_MATRICES) --labels $(ENGINE_LABELS)

$(ENGINE_DIR)/rows%/Vengine_slot: $(ENGINE_RTL) tb/unit/engine/engine_tb.cpp tb/unit/engine/upset.vlt
	@mkdir -p $(@D)
	$(ENGINE_VERILATOR) -Mdir $(@D) -GMATRICES=$(ENGINE_MATRICES) -GLABELS=$(ENGINE_LABELS) -GWINDOW_ROWS=$* \
	  -CFLAGS "-DTB_MATRICES=$(ENGINE_MATRICES) -DTB_LABELS=$(ENGINE_LABELS) -DTB_WINDOW_ROWS=$*" \
	  --top-module engine_slot tb/unit/engine/upset.vlt $(ENGINE_RTL) tb/unit/engine/engine_tb.cpp > $(@D)/verilate.log

$(ENGINE_DIR)/adjacency/Vadjacency_tb: rtl/engine/matrix_cell.sv tb/unit/engine/adjacency_tb.sv
	@mkdir -p $(@D)
	verilator --binary -O2 -Wno-fatal -Wno-lint -Wno-style -Mdir $(@D) --top-module adjacency_tb \
	  rtl/engine/matrix_cell.sv tb/unit/engine/adjacency_tb.sv > $(@D)/verilate.log

$(ENGINE_DIR)/centroid/Vcentroid_tb: rtl/engine/centroid.sv rtl/engine/reciprocal_table.sv tb/unit/engine/centroid_tb.sv
	@mkdir -p $(@D)
	verilator --binary -O2 -Wno-fatal -Wno-lint -Wno-style -Mdir $(@D) --top-module centroid_tb \
	  rtl/engine/centroid.sv rtl/engine/reciprocal_table.sv tb/unit/engine/centroid_tb.sv > $(@D)/verilate.log

# Every run must end with its own "N passed, N failed" line, or it counts as failed.
# Later runs start every register and memory of the slot from random values,
# or load the accumulator with a finished insert of no label as a reset asserts.
# The model's vectors come from model-engine-vectors with the same sizes.
$(ENGINE_VECTORS)/w3/expected.txt $(ENGINE_VECTORS)/w4/expected.txt:
	$(MAKE) model-engine-vectors MODEL_ENGINE_MATRICES=$(ENGINE_MATRICES) MODEL_ENGINE_LABELS=$(ENGINE_LABELS)

engine-test: $(ENGINE_DIR)/rows3/Vengine_slot $(ENGINE_DIR)/rows4/Vengine_slot $(ENGINE_DIR)/centroid/Vcentroid_tb \
             $(ENGINE_DIR)/adjacency/Vadjacency_tb \
             $(ENGINE_VECTORS)/w3/expected.txt $(ENGINE_VECTORS)/w4/expected.txt
	@passed=0; failed=0; \
	run() { \
	  echo "== $$*"; "$$@" > $(ENGINE_DIR)/run.out 2>&1; status=$$?; cat $(ENGINE_DIR)/run.out; \
	  last=$$(grep -v '^- ' $(ENGINE_DIR)/run.out | tail -n 1); \
	  if echo "$$last" | grep -Eq '^[0-9]+ passed, [0-9]+ failed$$'; then \
	    passed=$$((passed + $$(echo "$$last" | cut -d' ' -f1))); \
	    failed=$$((failed + $$(echo "$$last" | cut -d' ' -f3))); \
	    if [ $$status -ne 0 ] && [ "$$(echo "$$last" | cut -d' ' -f3)" = 0 ]; then failed=$$((failed + 1)); fi; \
	  else \
	    echo "no result line (exit $$status)"; failed=$$((failed + 1)); \
	  fi; \
	}; \
	run $(ENGINE_DIR)/centroid/Vcentroid_tb; \
	run $(ENGINE_DIR)/adjacency/Vadjacency_tb; \
	for cases in $(ENGINE_CASES); do run $(ENGINE_DIR)/rows3/Vengine_slot $$cases; done; \
	for seed in $(ENGINE_SEEDS); do run $(ENGINE_DIR)/rows3/Vengine_slot $(word 2,$(ENGINE_CASES)) --stall --seed $$seed; done; \
	for cases in $(ENGINE_CASES_ROWS4); do run $(ENGINE_DIR)/rows4/Vengine_slot $$cases; done; \
	run $(ENGINE_DIR)/rows3/Vengine_slot $(ENGINE_VECTORS)/w3/input.txt $(ENGINE_VECTORS)/w3/expected.txt; \
	run $(ENGINE_DIR)/rows4/Vengine_slot $(ENGINE_VECTORS)/w4/input.txt $(ENGINE_VECTORS)/w4/expected.txt; \
	run $(ENGINE_DIR)/rows3/Vengine_slot $(ENGINE_VECTORS)/w3/input.txt $(ENGINE_VECTORS)/w3/expected.txt --stall --seed 7; \
	run $(ENGINE_DIR)/rows3/Vengine_slot $(word 2,$(ENGINE_CASES)) --reset 5000; \
	run $(ENGINE_DIR)/rows3/Vengine_slot $(ENGINE_VECTORS)/w3/input.txt $(ENGINE_VECTORS)/w3/expected.txt --stall --reset 20000; \
	run $(ENGINE_DIR)/rows3/Vengine_slot $(word 2,$(ENGINE_CASES)) --reset 5000 --reset-cycles 2 --on-insert; \
	run tb/unit/engine/start_sweep.sh $(ENGINE_DIR)/rows3/Vengine_slot $(word 1,$(ENGINE_CASES)) 1 $(ENGINE_RANDOM_STARTS); \
	for seed in $(ENGINE_SEEDS); do \
	  run $(ENGINE_DIR)/rows3/Vengine_slot $(word 2,$(ENGINE_CASES)) --stall --seed $$seed +verilator+rand+reset+2 +verilator+seed+$$seed; \
	done; \
	run $(ENGINE_DIR)/rows4/Vengine_slot $(ENGINE_CASES_ROWS4) +verilator+rand+reset+2 +verilator+seed+1; \
	for cases in $(ENGINE_CASES); do run $(ENGINE_DIR)/rows3/Vengine_slot $$cases --upset; done; \
	run $(ENGINE_DIR)/rows4/Vengine_slot $(ENGINE_CASES_ROWS4) --upset; \
	run $(ENGINE_DIR)/rows3/Vengine_slot $(ENGINE_VECTORS)/w3/input.txt $(ENGINE_VECTORS)/w3/expected.txt --stall --seed 7 --upset; \
	run $(ENGINE_DIR)/rows3/Vengine_slot $(word 2,$(ENGINE_CASES)) --reset 5000 --reset-cycles 2 --on-insert --upset; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Out-of-context timing: the core clock at 115 MHz and the tx side of the
# FIFOs at 200 MHz, three seeds side by side.
ENGINE_OOC_DIR ?= $(ENGINE_DIR)/ooc
ENGINE_OOC_SEEDS ?= 1 2 3

engine-ooc:
	@mkdir -p $(ENGINE_OOC_DIR)
	@echo "synthesizing engine_slot"
	TMPDIR=/tmp yosys -q -l $(ENGINE_OOC_DIR)/synth.log -p "read_slang --keep-hierarchy --allow-use-before-declare $(ENGINE_RTL) --top engine_slot; synth_ecp5 -nowidelut -top engine_slot -json $(ENGINE_OOC_DIR)/engine_slot.json"
	printf 'ctx.addClock("clk_core", 115)\nctx.addClock("clk_tx", 200)\n' > $(ENGINE_OOC_DIR)/clocks.py
	@for seed in $(ENGINE_OOC_SEEDS); do \
	  echo "placing and routing seed $$seed"; \
	  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --seed $$seed \
	    --json $(ENGINE_OOC_DIR)/engine_slot.json --pre-pack $(ENGINE_OOC_DIR)/clocks.py \
	    --report $(ENGINE_OOC_DIR)/report_$$seed.json --placed-svg $(ENGINE_OOC_DIR)/placed_$$seed.svg \
	    > $(ENGINE_OOC_DIR)/pnr_$$seed.log 2>&1 & \
	done; wait
	@echo "placing and routing the matrix engine alone, for its label-merge loop"
	TMPDIR=/tmp yosys -q -l $(ENGINE_OOC_DIR)/loop_synth.log -p "read_slang --keep-hierarchy rtl/engine/matrix_cell.sv rtl/engine/matrix_engine.sv --top matrix_engine; synth_ecp5 -nowidelut -top matrix_engine -json $(ENGINE_OOC_DIR)/matrix_engine.json"
	printf 'ctx.addClock("clk", 115)\n' > $(ENGINE_OOC_DIR)/loop_clock.py
	-nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --seed 1 \
	  --json $(ENGINE_OOC_DIR)/matrix_engine.json --pre-pack $(ENGINE_OOC_DIR)/loop_clock.py \
	  > $(ENGINE_OOC_DIR)/loop_pnr.log 2>&1
	@grep -E "Max frequency for clock +'clk'" $(ENGINE_OOC_DIR)/loop_pnr.log | tail -n 1 | sed 's/^/matrix engine: /'
	@status=0; for seed in $(ENGINE_OOC_SEEDS); do \
	  line=$$(grep "Max frequency for clock 'clk_core'" $(ENGINE_OOC_DIR)/pnr_$$seed.log | tail -n 1); \
	  if [ -z "$$line" ]; then echo "seed $$seed: no timing result"; status=1; continue; fi; \
	  echo "seed $$seed: $$line"; \
	  echo "$$line" | grep -q PASS || status=1; \
	  tx=$$(grep -E "Max frequency for clock +'clk_tx'" $(ENGINE_OOC_DIR)/pnr_$$seed.log | tail -n 1); \
	  echo "seed $$seed: $$tx"; \
	  echo "$$tx" | grep -q PASS || status=1; \
	done; exit $$status

# The testbench must fail on a wrong cluster word, a wrong charge and a cut file.
.PHONY: engine-test-bad
engine-test-bad: $(ENGINE_DIR)/rows3/Vengine_slot
	@mkdir -p $(ENGINE_DIR)/bad
	sed '0,/^cluster /s/^cluster ./cluster f/' tests/cases/engine/rtl_directed.txt > $(ENGINE_DIR)/bad/word.txt
	sed '0,/^charge /s/^charge \([0-9]*\) \([0-9]*\) \([0-9]*\) \([0-9]*\)/charge \1 \2 \3 1/' \
	  tests/cases/engine/rtl_directed.txt > $(ENGINE_DIR)/bad/charge.txt
	head -n 40 tests/cases/engine/rtl_directed.txt > $(ENGINE_DIR)/bad/cut.txt
	mkdir -p $(ENGINE_DIR)/bad/plain
	python3 scripts/gen_resolver_table.py --plain --out $(ENGINE_DIR)/bad/plain > /dev/null
	verilator --binary -O2 -Wno-fatal -Wno-lint -Wno-style -Mdir $(ENGINE_DIR)/bad/plain --top-module centroid_tb \
	  rtl/engine/centroid.sv $(ENGINE_DIR)/bad/plain/reciprocal_table.sv tb/unit/engine/centroid_tb.sv > $(ENGINE_DIR)/bad/plain/verilate.log
	@$(ENGINE_DIR)/bad/plain/Vcentroid_tb > $(ENGINE_DIR)/bad/plain.out 2>&1; \
	last=$$(grep -v '^- ' $(ENGINE_DIR)/bad/plain.out | tail -n 1); \
	if echo "$$last" | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$'; then \
	  echo "plain reciprocal: failed as it must ($$last)"; \
	else \
	  echo "plain reciprocal: passed, but must fail ($$last)"; exit 1; \
	fi
	@status=0; for bad in word charge cut; do \
	  if $(ENGINE_DIR)/rows3/Vengine_slot $(ENGINE_DIR)/bad/$$bad.txt > $(ENGINE_DIR)/bad/$$bad.out 2>&1; then \
	    echo "$$bad: passed, but must fail"; status=1; \
	  else \
	    echo "$$bad: failed as it must ($$(grep -v '^- ' $(ENGINE_DIR)/bad/$$bad.out | tail -n 1))"; \
	  fi; \
	done; exit $$status

# Area of every engine module, each kept as its own block. The figures are
# cells after synthesis, and the total is the sum of the blocks.
.PHONY: engine-area
ENGINE_AREA_DIR ?= $(ENGINE_DIR)/area

engine-area:
	@mkdir -p $(ENGINE_AREA_DIR)
	@echo "synthesizing engine_slot with every module kept"
	TMPDIR=/tmp yosys -q -l $(ENGINE_AREA_DIR)/synth.log -p "read_slang --keep-hierarchy --allow-use-before-declare $(ENGINE_RTL) --top engine_slot; hierarchy -top engine_slot; setattr -mod -set keep_hierarchy 1 *; synth_ecp5 -nowidelut -top engine_slot; tee -q -o $(ENGINE_AREA_DIR)/stat.txt stat"
	@awk ' \
	  /^=== / { name = $$2; sub(/\$$.*/, "", name); if (name == "design") name = "total"; \
	            if (!(name in blocks)) order[++count] = name; blocks[name]++; next } \
	  $$2 == "LUT4" { lut[name] += $$1 } $$2 == "CCU2C" { carry[name] += $$1 } \
	  $$2 == "TRELLIS_FF" { ff[name] += $$1 } $$2 == "TRELLIS_DPR16X4" { lutram[name] += $$1 } \
	  $$2 == "DP16KD" { bram[name] += $$1 } $$2 == "MULT18X18D" { mult[name] += $$1 } \
	  END { \
	    if (count == 0 || lut["total"] == 0) { print "no module figures in the stat report"; exit 1 } \
	    printf "%-20s %6s %6s %6s %6s %8s %6s %6s\n", "module", "blocks", "LUT4", "CCU2C", "FF", "DPR16X4", "DP16KD", "MULT"; \
	    for (i = 1; i <= count; i++) { name = order[i]; \
	      printf "%-20s %6d %6d %6d %6d %8d %6d %6d\n", name, name == "total" ? 1 : blocks[name], lut[name], \
	             carry[name], ff[name], lutram[name], bram[name], mult[name] } \
	  }' $(ENGINE_AREA_DIR)/stat.txt | tee $(ENGINE_AREA_DIR)/table.txt
