# Clock-crossing check

CDC_DIR := $(BUILD)/cdc
CDC_CROSSING_RTL := rtl/regs/regs_pkg.sv rtl/common/cdc_sync.sv rtl/common/reset_sync.sv rtl/regs/clock_watch.sv \
                    rtl/regs/reg_crossing.sv

.PHONY: cdc cdc-selftest

cdc: $(BUILD)/flow/readout_top.json
	python3 scripts/cdc_check.py $(BUILD)/flow/readout_top.json --list

# The check must pass a synchronized crossing and a register crossing, and refuse a direct one, also when it
# sits beside a register crossing in another file
cdc-selftest:
	@mkdir -p $(CDC_DIR)
	yosys -q -p "read_slang rtl/common/cdc_sync.sv tests/cases/cdc/crossing_good.sv --top readout_top; \
	  synth_ecp5 -top readout_top -json $(CDC_DIR)/good.json" > $(CDC_DIR)/good.log 2>&1
	yosys -q -p "read_slang tests/cases/cdc/crossing_bad.sv --top readout_top; \
	  synth_ecp5 -top readout_top -json $(CDC_DIR)/bad.json" > $(CDC_DIR)/bad.log 2>&1
	yosys -q -p "read_slang $(CDC_CROSSING_RTL) --top reg_crossing; \
	  synth_ecp5 -top reg_crossing -json $(CDC_DIR)/register.json" > $(CDC_DIR)/register.log 2>&1
	yosys -q -p "read_slang $(CDC_CROSSING_RTL) tests/cases/cdc/crossing_beside_register.sv --top readout_top; \
	  synth_ecp5 -top readout_top -json $(CDC_DIR)/beside.json" > $(CDC_DIR)/beside.log 2>&1
	python3 scripts/cdc_check.py $(CDC_DIR)/good.json
	! python3 scripts/cdc_check.py $(CDC_DIR)/bad.json
	python3 scripts/cdc_check.py $(CDC_DIR)/register.json --top reg_crossing --list
	! python3 scripts/cdc_check.py $(CDC_DIR)/beside.json --list
	@echo "cdc: the check passed both crossings and refused both direct ones"
