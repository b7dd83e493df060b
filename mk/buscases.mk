# Planted faults for the register, reset and spy capture cases, run on the cases that tb-image-test generated

.PHONY: tb-bus-selftest

tb-bus-selftest: $(TB_TOP_BUILD)
	scripts/bus_cases_selftest.sh --bin $(TB_TOP_DIR)/obj/tb_top --cases $(TB_TOP_DIR)/cases --out $(BUILD)/bus-selftest
