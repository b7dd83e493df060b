# Shared RTL library

COMMON_RTL := rtl/common/readout_pkg.sv rtl/common/cdc_sync.sv rtl/common/reset_sync.sv \
              rtl/common/pulse_sync.sv rtl/common/async_fifo.sv
VERILATOR_TB := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style

.PHONY: common-lint common-test

common-lint:
	verilator --lint-only -Wall rtl/common/cdc_sync.sv rtl/common/async_fifo.sv --top-module async_fifo
	verilator --lint-only -Wall -Wno-UNUSEDPARAM rtl/common/readout_pkg.sv
	verilator --lint-only -Wall rtl/common/cdc_sync.sv rtl/common/reset_sync.sv rtl/common/pulse_sync.sv --top-module pulse_sync
	verilator --lint-only -Wall rtl/common/reset_sync.sv --top-module reset_sync

common-test:
	@mkdir -p $(BUILD)/common
	$(VERILATOR_TB) --top-module async_fifo_tb -Mdir $(BUILD)/common/obj -o async_fifo_tb \
	  rtl/common/cdc_sync.sv rtl/common/async_fifo.sv tb/unit/common/async_fifo_tb.sv > $(BUILD)/common/verilate.log
	$(BUILD)/common/obj/async_fifo_tb
	$(VERILATOR_TB) --top-module async_fifo_tb -GOUTPUT_STAGE=1 -Mdir $(BUILD)/common/obj_stage -o async_fifo_tb \
	  rtl/common/cdc_sync.sv rtl/common/async_fifo.sv tb/unit/common/async_fifo_tb.sv > $(BUILD)/common/verilate_stage.log
	$(BUILD)/common/obj_stage/async_fifo_tb
