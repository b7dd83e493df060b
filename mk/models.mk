# Testbench models: SDRAM device and RGMII host

MODELS_DIR := $(BUILD)/tbmodels
MODELS_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3
MODELS_SDRAM := tb/models/sdram_model.sv
MODELS_SDRAM_TB := $(MODELS_DIR)/sdram/obj/sdram_model_tb
MODELS_SDRAM_RC_TB := $(MODELS_DIR)/sdram_rc/obj/sdram_model_tb
MODELS_SDRAM_ICARUS := $(MODELS_DIR)/sdram_icarus/sdram_model_tb.vvp
MODELS_RGMII := tb/models/rgmii_host_pkg.sv tb/models/rgmii_host.sv
MODELS_RGMII_TB := $(MODELS_DIR)/rgmii/obj/rgmii_host_tb

# Every case but tRC stops the model as built. With the assumed figures tRC equals tRAS plus tRP, so the
# tRC case runs on a copy with tRC raised to 75 ns.
MODELS_SDRAM_STOPS := init-early init-access init_order-refresh init_order-mode mode-latency mode-interleaved \
                      mode-length state-active state-refresh closed_row column tRCD tRP tRAS tRAS-auto tRRD \
                      tRFC tWR tMRD tRAS_max refresh contention contention-bus auto_precharge hold setup clock

# Unknown values only exist in a four-state simulator, so these run under Icarus
MODELS_SDRAM_FOUR_STATE_STOPS := write_data unknown

# Each fault that the responder can put into a response must stop the host
MODELS_RGMII_STOPS := crc ip_checksum udp_port tag marker echo preamble gap skew length address

.PHONY: models-lint models-test

models-lint:
	verilator --lint-only -Wall tb/models/lint.vlt $(MODELS_SDRAM) --top-module sdram_model
	verilator --lint-only -Wall tb/models/lint.vlt $(MODELS_RGMII) --top-module rgmii_host

$(MODELS_SDRAM_TB): $(MODELS_SDRAM) tb/unit/models/sdram_model_tb.sv
	@mkdir -p $(@D)
	$(MODELS_VERILATOR) --top-module sdram_model_tb -Mdir $(@D) -o sdram_model_tb \
	  $^ > $(@D)/verilate.log 2>&1 || { tail -n 30 $(@D)/verilate.log; exit 1; }

$(MODELS_SDRAM_RC_TB): $(MODELS_SDRAM) tb/unit/models/sdram_model_tb.sv
	@mkdir -p $(@D)
	$(MODELS_VERILATOR) --top-module sdram_model_tb -GMODEL_T_RC=75.0 -Mdir $(@D) -o sdram_model_tb \
	  $^ > $(@D)/verilate.log 2>&1 || { tail -n 30 $(@D)/verilate.log; exit 1; }

$(MODELS_SDRAM_ICARUS): $(MODELS_SDRAM) tb/unit/models/sdram_model_tb.sv
	@mkdir -p $(@D)
	iverilog -g2012 -o $@ $^

$(MODELS_RGMII_TB): $(MODELS_RGMII) tb/unit/models/rgmii_host_tb.sv
	@mkdir -p $(@D)
	$(MODELS_VERILATOR) --top-module rgmii_host_tb -Mdir $(@D) -o rgmii_host_tb \
	  $^ > $(@D)/verilate.log 2>&1 || { tail -n 30 $(@D)/verilate.log; exit 1; }

models-test: $(MODELS_SDRAM_TB) $(MODELS_SDRAM_RC_TB) $(MODELS_SDRAM_ICARUS) $(MODELS_RGMII_TB)
	tb/unit/models/run_cases.sh $(MODELS_DIR)/cases \
	  "pass sdram-legal $(MODELS_SDRAM_TB) +case=legal" \
	  $(foreach name,$(MODELS_SDRAM_STOPS),"stop $(name) $(MODELS_SDRAM_TB) +case=$(name)") \
	  "stop tRC $(MODELS_SDRAM_RC_TB) +case=tRC" \
	  "pass sdram-legal-four-state vvp -n $(MODELS_SDRAM_ICARUS) +case=legal" \
	  $(foreach name,$(MODELS_SDRAM_FOUR_STATE_STOPS),"stop $(name) vvp -n $(MODELS_SDRAM_ICARUS) +case=$(name)") \
	  "pass rgmii-legal $(MODELS_RGMII_TB)" \
	  $(foreach name,$(MODELS_RGMII_STOPS),"stop $(name) $(MODELS_RGMII_TB) +stop=$(name)")
