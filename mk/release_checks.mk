# Release checks: line coverage, netlist smoke test, four-state run, rate runs

RELEASE_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 3
RELEASE_TB = $(TB_TOP_SOURCES) tb/top/tb_top.sv
YOSYS_SHARE := /usr/local/share/yosys
GENERATED_TABLES := rtl/engine/resolver_table.sv rtl/engine/reciprocal_table.sv

.PHONY: coverage gate-smoke four-state four-state-selftest rate-run release-checks

release-checks:
	@passed=0; failed=0; \
	for step in coverage gate-smoke four-state four-state-selftest rate-run; do \
	  echo "release-checks: step $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "release-checks: step $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Line coverage of the RTL over every image case. A failing case still gives its data (+finish_on_failure).
COVERAGE_DIR := $(BUILD)/coverage
COVERAGE_JOBS ?= 3

coverage: $(BUILD)/model/casegen
	@mkdir -p $(COVERAGE_DIR)
	@test -f rtl/files.f || { echo "coverage: rtl/files.f is missing"; exit 1; }
	@echo "coverage: building the image testbench with line coverage"
	$(RELEASE_VERILATOR) --coverage-line -DTB_HOOKS -Itb/top --top-module tb_top -Mdir $(COVERAGE_DIR)/obj -o tb_top \
	  $(TB_TOP_PRIMS) -f rtl/files.f $(TB_TOP_MODELS) $(RELEASE_TB) > $(COVERAGE_DIR)/verilate.log 2>&1 \
	  || { tail -n 30 $(COVERAGE_DIR)/verilate.log; exit 1; }
	@status=0; \
	scripts/coverage_run.sh --bin $(COVERAGE_DIR)/obj/tb_top --casegen $(BUILD)/model/casegen --out $(COVERAGE_DIR) \
	  --jobs $(COVERAGE_JOBS) $(TB_TOP_ALL_CASES) || status=1; \
	rm -f $(COVERAGE_DIR)/merged.dat $(COVERAGE_DIR)/merged.info; \
	echo "coverage: merging $$(ls $(COVERAGE_DIR)/data/*.dat 2>/dev/null | wc -l) data files"; \
	verilator_coverage --write $(COVERAGE_DIR)/merged.dat $(COVERAGE_DIR)/data/*.dat \
	  && verilator_coverage --write-info $(COVERAGE_DIR)/merged.info $(COVERAGE_DIR)/merged.dat || status=1; \
	scripts/coverage_report.py --info $(COVERAGE_DIR)/merged.info --files rtl/files.f \
	  --generated $(GENERATED_TABLES) > $(COVERAGE_DIR)/report.txt 2>&1 || status=1; \
	cat $(COVERAGE_DIR)/report.txt; \
	test $$status -eq 0

# Baseline on the synthesized netlist, with the ECP5 cell models of the installed Yosys, after the same case on
# the RTL in the same testbench build (no hooks, which reach into the RTL hierarchy). The block RAM model comes
# ahead of the installed library, whose DP16KD has no behaviour, because Verilator keeps the first declaration.
GATE_DIR := $(BUILD)/gate
GATE_CASES := baseline

# Stimulus time zero in simulation, which the hooks find from the timing unit (s = 1 at 8.562 us) and which a build
# without hooks must be given. The RTL reference run fails if it is wrong.
GATE_ORIGIN_NS := 8525

$(GATE_DIR)/readout_top_netlist.v: $(shell cat rtl/files.f 2>/dev/null) rtl/files.f flow/synth.ys
	@mkdir -p $(GATE_DIR)
	@echo "gate-smoke: synthesizing readout_top"
	yosys -l $(GATE_DIR)/synth.log -p "script flow/synth.ys; write_verilog -noattr $@.part" > /dev/null \
	  || { tail -n 20 $(GATE_DIR)/synth.log; exit 1; }
	mv $@.part $@

gate-smoke: $(GATE_DIR)/readout_top_netlist.v $(BUILD)/model/casegen
	@echo "gate-smoke: building the RTL reference"
	$(RELEASE_VERILATOR) --top-module tb_top -Itb/top -Mdir $(GATE_DIR)/obj_rtl -o tb_top \
	  $(TB_TOP_PRIMS) -f rtl/files.f $(RELEASE_TB) > $(GATE_DIR)/verilate_rtl.log 2>&1 \
	  || { tail -n 30 $(GATE_DIR)/verilate_rtl.log; exit 1; }
	scripts/run_top_cases.sh --bin $(GATE_DIR)/obj_rtl/tb_top --casegen $(BUILD)/model/casegen --out $(GATE_DIR)/rtl \
	  --timeout 600 --plusargs "+origin_ns=$(GATE_ORIGIN_NS)" $(GATE_CASES)
	@# Synthesis keeps the DEL_VALUE string that the packer needs, and the delay model takes a number
	sed 's/\.DEL_VALUE("DELAY0")/.DEL_VALUE(0)/' $(GATE_DIR)/readout_top_netlist.v > $(GATE_DIR)/readout_top_sim.v
	@echo "gate-smoke: building the netlist testbench"
	@# Compile the netlist's 180 MB of C++ without optimization, which takes minutes instead of hours at -Os
	$(RELEASE_VERILATOR) --top-module tb_top -Itb/top -I$(YOSYS_SHARE)/ecp5 -Mdir $(GATE_DIR)/obj -o tb_top \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  $(TB_TOP_PRIMS) tb/release/dp16kd_model.sv $(YOSYS_SHARE)/ecp5/cells_sim.v $(YOSYS_SHARE)/simcells.v \
	  tb/release/mult18x18d_model.sv \
	  $(GATE_DIR)/readout_top_sim.v $(RELEASE_TB) > $(GATE_DIR)/verilate.log 2>&1 \
	  || { tail -n 30 $(GATE_DIR)/verilate.log; exit 1; }
	scripts/run_top_cases.sh --bin $(GATE_DIR)/obj/tb_top --casegen $(BUILD)/model/casegen --out $(GATE_DIR)/netlist \
	  --timeout 7200 --plusargs "+origin_ns=$(GATE_ORIGIN_NS)" $(GATE_CASES)

# Four-state run in Icarus, on the RTL as Yosys elaborates it, because Icarus does not read the SystemVerilog
FOUR_STATE_DIR := $(BUILD)/four-state
FOUR_STATE_SOURCES := tb/release/four_state_tb.sv tb/prims/ecp5_prims.sv tb/top/tb_extra_prims.sv tb/models/sdram_model.sv
FOUR_STATE_RUN_US := 30

# Elaborate, compile and run one copy of the RTL (1: file list, 2: folder)
define four_state_run
	@mkdir -p $(2)
	yosys -q -l $(2)/elaborate.log -p "read_slang -v $(YOSYS_SHARE)/ecp5/cells_bb.v -f $(1) --top readout_top \
	  --keep-hierarchy -G SDRAM_INIT_CYCLES=400; hierarchy -check -top readout_top; proc; bwmuxmap; opt_clean; \
	  setparam -set DEL_VALUE 0 t:DELAYG; write_verilog -noattr $(2)/readout_top_rtl.v" > /dev/null \
	  || { tail -n 20 $(2)/elaborate.log; exit 1; }
	iverilog -g2012 -s four_state_tb -o $(2)/four_state.vvp $(FOUR_STATE_SOURCES) $(2)/readout_top_rtl.v \
	  > $(2)/compile.log 2>&1 || { cat $(2)/compile.log; exit 1; }
	@echo "four-state: running $(FOUR_STATE_RUN_US) us in Icarus, log $(2)/run.log"
	@status=0; timeout 1800 vvp -n $(2)/four_state.vvp +run_us=$(FOUR_STATE_RUN_US) > $(2)/run.log 2>&1 || status=$$?; \
	grep -v '^FAIL' $(2)/run.log | grep -v '^ *Time:'; \
	grep -Eq '^[0-9]+ passed, 0 failed$$' $(2)/run.log && test $$status -eq 0
endef

four-state:
	$(call four_state_run,rtl/files.f,$(FOUR_STATE_DIR))

# A copy of the RTL with the reset of the request stream's output count taken out must fail on request_valid
FOUR_STATE_PLANT_DIR := $(FOUR_STATE_DIR)/planted

four-state-selftest:
	@rm -rf $(FOUR_STATE_PLANT_DIR) && mkdir -p $(FOUR_STATE_PLANT_DIR)/rtl
	cp -r rtl/* $(FOUR_STATE_PLANT_DIR)/rtl/
	sed -i '/^      output_count <= .0;$$/d' $(FOUR_STATE_PLANT_DIR)/rtl/eth/eth_request.sv
	@! cmp -s rtl/eth/eth_request.sv $(FOUR_STATE_PLANT_DIR)/rtl/eth/eth_request.sv \
	  || { echo "four-state-selftest: the planted line was not found"; echo "0 passed, 1 failed"; exit 1; }
	sed 's|^|$(FOUR_STATE_PLANT_DIR)/|' rtl/files.f > $(FOUR_STATE_PLANT_DIR)/files.f
	@if $(MAKE) --no-print-directory four-state-planted; then \
	  echo "four-state-selftest: the planted unknown went through"; echo "0 passed, 1 failed"; exit 1; \
	elif grep -q '^four_state: dut.request_valid first unknown' $(FOUR_STATE_PLANT_DIR)/run.log; then \
	  echo "four-state-selftest: the planted unknown is reported on dut.request_valid"; echo "1 passed, 0 failed"; \
	else \
	  echo "four-state-selftest: the run failed without naming dut.request_valid"; echo "0 passed, 1 failed"; exit 1; \
	fi

.PHONY: four-state-planted
four-state-planted:
	$(call four_state_run,$(FOUR_STATE_PLANT_DIR)/files.f,$(FOUR_STATE_PLANT_DIR))

# Full-length runs at the generated rate and at one cluster per SP, with a probe bound into the image
RATE_DIR := $(BUILD)/rate-run
RATE_CASES := rate_generated rate_generated_short rate_one_cluster rate_one_cluster_short

rate-run: $(BUILD)/model/casegen
	@mkdir -p $(RATE_DIR)
	@echo "rate-run: building the image testbench with the rate and throughput probes"
	$(RELEASE_VERILATOR) -DTB_HOOKS -Itb/top --top-module tb_top -Mdir $(RATE_DIR)/obj -o tb_top \
	  $(TB_TOP_PRIMS) -f rtl/files.f $(TB_TOP_MODELS) $(RELEASE_TB) tb/release/rate_probe.sv tb/release/throughput_probe.sv \
	  > $(RATE_DIR)/verilate.log 2>&1 || { tail -n 30 $(RATE_DIR)/verilate.log; exit 1; }
	scripts/rate_run.py --bin $(RATE_DIR)/obj/tb_top --casegen $(BUILD)/model/casegen --out $(RATE_DIR) $(RATE_CASES)
