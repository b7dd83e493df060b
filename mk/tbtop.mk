# Top-level testbench

TB_TOP_DIR := $(BUILD)/tbtop
TB_TOP_REVISION ?= HEAD
TB_TOP_BUILD ?= tb-build
TB_TOP_SOURCES := tb/top/tb_codec_pkg.sv tb/top/tb_top_pkg.sv tb/top/tb_out_monitor.sv
TB_TOP_PRIMS := tb/prims/ecp5_prims.sv tb/top/tb_extra_prims.sv
TB_TOP_MODELS := tb/models/sdram_model.sv tb/models/rgmii_host_pkg.sv tb/models/rgmii_host.sv
TB_TOP_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps
TB_TOP_RUN := scripts/run_top_cases.sh --casegen $(BUILD)/model/casegen --out $(TB_TOP_DIR)

# Every case runs in a few seconds, so CI runs them all, several side by side
TB_TOP_JOBS ?= 6
TB_TOP_ALL_CASES := $(basename $(notdir $(wildcard tests/cases/top/*.case)))
TB_TOP_CI_CASES := $(TB_TOP_ALL_CASES)

# Cases for the front-end harness, which has the clocking and the link receivers but no aligner
TB_TOP_FRONTEND_CASES := baseline drift code_error disparity_error lane_slip clock_loss drop_rejoin_skew

.PHONY: tb-build tb-build-committed tb-build-replay tb-build-stub tb-build-frontend tb-selftest tb-frontend tb-test tb-image-test \
        tb-case tb-all tb-diagnose

tb-build: $(BUILD)/model/casegen
	@mkdir -p $(TB_TOP_DIR)
	@test -f rtl/files.f || { echo "tb-build: rtl/files.f is missing, so readout_top cannot be built"; exit 1; }
	$(TB_TOP_VERILATOR) -j 3 -DTB_HOOKS -Itb/top --top-module tb_top -Mdir $(TB_TOP_DIR)/obj -o tb_top \
	  $(TB_TOP_PRIMS) -f rtl/files.f $(TB_TOP_MODELS) $(TB_TOP_SOURCES) tb/top/tb_top.sv > $(TB_TOP_DIR)/verilate.log 2>&1 \
	  || { tail -n 30 $(TB_TOP_DIR)/verilate.log; exit 1; }

# The image as last committed, for runs while the working tree is being edited
tb-build-committed: $(BUILD)/model/casegen
	@mkdir -p $(TB_TOP_DIR)/committed
	rm -rf $(TB_TOP_DIR)/committed/rtl
	git archive $(TB_TOP_REVISION) rtl | tar -x -C $(TB_TOP_DIR)/committed
	git rev-parse --short $(TB_TOP_REVISION) > $(TB_TOP_DIR)/committed/revision
	sed 's|^|$(TB_TOP_DIR)/committed/|' $(TB_TOP_DIR)/committed/rtl/files.f > $(TB_TOP_DIR)/committed/files.f
	$(TB_TOP_VERILATOR) -j 3 -DTB_HOOKS -Itb/top --top-module tb_top -Mdir $(TB_TOP_DIR)/obj -o tb_top \
	  $(TB_TOP_PRIMS) -f $(TB_TOP_DIR)/committed/files.f $(TB_TOP_MODELS) $(TB_TOP_SOURCES) tb/top/tb_top.sv \
	  > $(TB_TOP_DIR)/verilate.log 2>&1 || { tail -n 30 $(TB_TOP_DIR)/verilate.log; exit 1; }

tb-build-replay: $(BUILD)/model/casegen
	@mkdir -p $(TB_TOP_DIR)
	$(TB_TOP_VERILATOR) -DTB_DUT=tb_output_replay --top-module tb_top -Mdir $(TB_TOP_DIR)/obj_replay -o tb_top \
	  $(TB_TOP_SOURCES) tb/top/tb_output_replay.sv tb/top/tb_top.sv > $(TB_TOP_DIR)/verilate_replay.log 2>&1 \
	  || { tail -n 30 $(TB_TOP_DIR)/verilate_replay.log; exit 1; }

tb-build-stub:
	@mkdir -p $(TB_TOP_DIR)
	$(TB_TOP_VERILATOR) -DTB_DUT=readout_stub --top-module tb_top -Mdir $(TB_TOP_DIR)/obj_stub -o tb_top \
	  $(TB_TOP_PRIMS) $(COMMON_RTL) rtl/top/clocking.sv rtl/top/readout_stub.sv $(TB_TOP_SOURCES) tb/top/tb_top.sv \
	  > $(TB_TOP_DIR)/verilate_stub.log 2>&1 || { tail -n 30 $(TB_TOP_DIR)/verilate_stub.log; exit 1; }

tb-build-frontend:
	@mkdir -p $(TB_TOP_DIR)
	$(TB_TOP_VERILATOR) -DTB_FRONTEND -DTB_DUT=tb_frontend --top-module tb_top -Mdir $(TB_TOP_DIR)/obj_frontend -o tb_top \
	  $(TB_TOP_PRIMS) $(COMMON_RTL) rtl/top/clocking.sv $(LINK_RX_RTL) $(TB_TOP_SOURCES) tb/top/tb_frontend.sv \
	  tb/top/tb_top.sv > $(TB_TOP_DIR)/verilate_frontend.log 2>&1 || { tail -n 30 $(TB_TOP_DIR)/verilate_frontend.log; exit 1; }

tb-frontend: tb-build-frontend $(BUILD)/model/casegen
	scripts/run_top_cases.sh --casegen $(BUILD)/model/casegen --out $(TB_TOP_DIR)/frontend \
	  --bin $(TB_TOP_DIR)/obj_frontend/tb_top --timeout 300 --selftest-frontend
	scripts/run_top_cases.sh --casegen $(BUILD)/model/casegen --out $(TB_TOP_DIR)/frontend \
	  --bin $(TB_TOP_DIR)/obj_frontend/tb_top --timeout 300 --jobs $(TB_TOP_JOBS) $(TB_TOP_FRONTEND_CASES)

tb-selftest: tb-build-replay
	$(TB_TOP_RUN) --selftest --bin $(TB_TOP_DIR)/obj_replay/tb_top --timeout 120

# CI runs the self-test, the front-end cases and the short image cases, and fails if any of them fails
tb-test:
	@passed=0; failed=0; \
	for step in tb-selftest tb-frontend tb-image-test; do \
	  echo "tb-test: step $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "tb-test: step $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

tb-image-test: $(TB_TOP_BUILD)
	$(TB_TOP_RUN) --bin $(TB_TOP_DIR)/obj/tb_top --timeout 150 --selftest-image
	$(TB_TOP_RUN) --bin $(TB_TOP_DIR)/obj/tb_top --timeout 300 --jobs $(TB_TOP_JOBS) $(TB_TOP_CI_CASES)

tb-case: $(TB_TOP_BUILD)
	@test -n "$(CASE)" || { echo "tb-case: give CASE=<name>"; exit 1; }
	$(TB_TOP_RUN) --bin $(TB_TOP_DIR)/obj/tb_top --timeout 1800 $(CASE)

# Diagnostic run, never a pass: every case 200 BX later, with the receiver reset loop of the link trackers cut
tb-diagnose: $(TB_TOP_BUILD)
	$(TB_TOP_RUN)/diagnose --bin $(TB_TOP_DIR)/obj/tb_top --timeout 600 --shift 200 --plusargs +diagnose_reset_loop \
	  $(TB_TOP_ALL_CASES)

tb-all: $(TB_TOP_BUILD)
	$(TB_TOP_RUN) --bin $(TB_TOP_DIR)/obj/tb_top --timeout 1800 $(TB_TOP_ALL_CASES)
