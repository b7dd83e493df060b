# Testbench models: SDRAM device and RGMII host

MODELS_DIR := $(BUILD)/tbmodels
MODELS_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3
MODELS_SDRAM := tb/models/sdram_model.sv
MODELS_SDRAM_TB := $(MODELS_DIR)/sdram/obj/sdram_model_tb
MODELS_SDRAM_RC_TB := $(MODELS_DIR)/sdram_rc/obj/sdram_model_tb

# Every case but tRC stops the model as built. With the assumed figures tRC equals tRAS plus tRP, so the
# tRC case runs on a copy with tRC raised to 75 ns.
MODELS_SDRAM_STOPS := init-early init-access init_order-refresh init_order-mode mode-latency mode-interleaved \
                      mode-length state-active state-refresh closed_row column tRCD tRP tRAS tRAS-auto tRRD \
                      tRFC tWR tMRD tRAS_max refresh contention contention-bus auto_precharge hold setup clock

.PHONY: models-lint models-test

models-lint:
	verilator --lint-only -Wall tb/models/lint.vlt $(MODELS_SDRAM) --top-module sdram_model

$(MODELS_SDRAM_TB): $(MODELS_SDRAM) tb/unit/models/sdram_model_tb.sv
	@mkdir -p $(@D)
	$(MODELS_VERILATOR) --top-module sdram_model_tb -Mdir $(@D) -o sdram_model_tb \
	  $^ > $(@D)/verilate.log 2>&1 || { tail -n 30 $(@D)/verilate.log; exit 1; }

$(MODELS_SDRAM_RC_TB): $(MODELS_SDRAM) tb/unit/models/sdram_model_tb.sv
	@mkdir -p $(@D)
	$(MODELS_VERILATOR) --top-module sdram_model_tb -GMODEL_T_RC=75.0 -Mdir $(@D) -o sdram_model_tb \
	  $^ > $(@D)/verilate.log 2>&1 || { tail -n 30 $(@D)/verilate.log; exit 1; }

models-test: $(MODELS_SDRAM_TB) $(MODELS_SDRAM_RC_TB)
	tb/unit/models/run_cases.sh $(MODELS_DIR)/cases \
	  "pass sdram-legal $(MODELS_SDRAM_TB) +case=legal" \
	  $(foreach name,$(MODELS_SDRAM_STOPS),"stop $(name) $(MODELS_SDRAM_TB) +case=$(name)") \
	  "stop tRC $(MODELS_SDRAM_RC_TB) +case=tRC"
