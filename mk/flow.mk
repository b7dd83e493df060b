# Full-image synthesis, pack and place and route

FLOW_DIR := $(BUILD)/flow
TOP := readout_top
NEXTPNR_DEVICE := --85k --package CABGA756 --speed 8
SEED := $(shell cat flow/seed)
# The committed seed and three others
RELEASE_SEEDS := $(SEED) $(wordlist 1,3,$(filter-out $(SEED),2 3 4 5))

.PHONY: synth pack pnr pnr-seeds bit crossings hold release lint copy-selftest hold-selftest floorplan-selftest

$(FLOW_DIR)/$(TOP).json: $(shell cat rtl/files.f 2>/dev/null) rtl/files.f flow/synth.ys
	@mkdir -p $(FLOW_DIR)
	@echo "flow: synthesizing $(TOP)"
	yosys -l $(FLOW_DIR)/synth.log -p "script flow/synth.ys; write_json $@; tee -q -o $(FLOW_DIR)/synth_stat.txt stat" \
	  > /dev/null || { tail -20 $(FLOW_DIR)/synth.log; exit 1; }
	@grep -A40 "Printing statistics" $(FLOW_DIR)/synth.log | grep -E "LUT4|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_IO|EHXPLLL" | tail -8

# Register copies that must stay apart in the netlist: every reset copy, each slot's sequence number and each
# receiver lane's datapath clear
COPY_NETS := core_rst_unit tx_rst_unit 'transmitter[0].tx.local_rst' 'transmitter[1].tx.local_rst' \
             $(foreach slot,0 1 2 3 4 5 6 7,'engine[$(slot)].now_seq') \
             $(foreach link,0 1 2 3,'receiver[$(link)].rx.lane_clear' 'receiver[$(link)].rx.datapath_clear')

synth: $(FLOW_DIR)/$(TOP).json
	python3 scripts/copy_check.py $< $(COPY_NETS)

pack: $(FLOW_DIR)/$(TOP).json constraints/readout.lpf
	@echo "flow: packing $(TOP)"
	nextpnr-ecp5 $(NEXTPNR_DEVICE) --lpf constraints/readout.lpf --json $< \
	  --pack-only --log $(FLOW_DIR)/pack.log > /dev/null 2>&1 || { tail -20 $(FLOW_DIR)/pack.log; exit 1; }
	@grep -E "^Info: +(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_IO|EHXPLLL|ECLKSYNCB|CLKDIVF|IDDRX2F|ODDRX2F):" $(FLOW_DIR)/pack.log || true
	@echo "flow: pack done"

# FLOORPLAN=none places without the regions
FLOORPLAN ?= floorplan

pnr: $(FLOW_DIR)/$(TOP).json constraints/readout.lpf flow/floorplan.py
	flow/pnr.sh $(FLOW_DIR) $(SEED) $(FLOORPLAN)

pnr-seeds: $(FLOW_DIR)/$(TOP).json constraints/readout.lpf flow/floorplan.py
	for seed in $(RELEASE_SEEDS); do flow/pnr.sh $(FLOW_DIR) $$seed $(FLOORPLAN) & done; wait
	python3 scripts/timing_summary.py $(addprefix $(FLOW_DIR)/seed-,$(addsuffix /report.json,$(RELEASE_SEEDS)))

# Lint of the whole image, with the vendor cells as black boxes
lint:
	@mkdir -p $(FLOW_DIR)
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-PINCONNECTEMPTY -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  -Wno-SYNCASYNCNET flow/lint.vlt rtl/eth/lint.vlt -f rtl/files.f /usr/local/share/yosys/ecp5/cells_bb.v \
	  --top-module readout_top > $(FLOW_DIR)/lint.log 2>&1 || { grep -E "^%(Error|Warning)" $(FLOW_DIR)/lint.log | head -20; exit 1; }
	@echo "lint: readout_top clean"

# Release checks on the routed seeds: every clock met, every crossing bounded, and the bitstream
crossings:
	for seed in $(RELEASE_SEEDS); do python3 scripts/crossing_delays.py $(FLOW_DIR)/seed-$$seed/report.json || exit 1; done

# Worst hold slack of every clock on the routed seeds
hold:
	@status=0; for seed in $(RELEASE_SEEDS); do \
	  echo "hold: seed $$seed"; \
	  grep -q "Hold/min time violation" $(FLOW_DIR)/seed-$$seed/nextpnr.log && { echo "hold: nextpnr reports hold violations"; status=1; }; \
	  python3 scripts/hold_summary.py $(FLOW_DIR)/seed-$$seed/report.json $(FLOW_DIR)/seed-$$seed/clock_delays.json || status=1; \
	done; exit $$status

bit:
	ecppack --input $(FLOW_DIR)/seed-$(SEED)/readout_top.config --bit $(FLOW_DIR)/readout_top.bit
	@ls -l $(FLOW_DIR)/readout_top.bit

release: pnr-seeds crossings hold bit

# The copy check must pass copies kept as modules and refuse copies that synthesis merged
FLOW_TEST_DIR := $(BUILD)/flow-tests
FLOW_TEST_COPIES := rtl/common/reset_sync.sv tests/cases/flow/reset_copies.sv

copy-selftest:
	@mkdir -p $(FLOW_TEST_DIR)
	yosys -q -l $(FLOW_TEST_DIR)/copies_kept.log -p "read_slang $(FLOW_TEST_COPIES) --top reset_copies --keep-hierarchy; \
	  setattr -mod -set keep_hierarchy 1 reset_sync\$$*; synth_ecp5 -top reset_copies -nowidelut; \
	  setattr -mod -unset keep_hierarchy *; flatten; write_json $(FLOW_TEST_DIR)/copies_kept.json" > /dev/null
	yosys -q -l $(FLOW_TEST_DIR)/copies_merged.log -p "read_slang $(FLOW_TEST_COPIES) --top reset_copies; \
	  synth_ecp5 -top reset_copies -nowidelut; write_json $(FLOW_TEST_DIR)/copies_merged.json" > /dev/null
	python3 scripts/copy_check.py --top reset_copies $(FLOW_TEST_DIR)/copies_kept.json unit_rst
	! python3 scripts/copy_check.py --top reset_copies $(FLOW_TEST_DIR)/copies_merged.json unit_rst
	@echo "copy-selftest: the check refused the merged copies"
	@echo "2 passed, 0 failed"

# nextpnr's hold check must fire on a register launched by a clock delayed through LUTs. With the capturing
# register on the delayed clock, nextpnr 0.11.1 applies the clock delay with the opposite sign and reports no
# violation, which this target expects, so a tool that starts to report it is noticed. The hold summary must
# refuse a design whose capture clock is made 1 ns late.
HOLD_TEST := tests/cases/flow/hold_skew
HOLD_PNR := nextpnr-ecp5 $(NEXTPNR_DEVICE) --lpf $(HOLD_TEST).lpf --placer static --seed 1

hold-selftest:
	@mkdir -p $(FLOW_TEST_DIR)
	@set -e; for launch in 1 0; do \
	  yosys -q -p "read_slang $(HOLD_TEST).sv --top hold_skew -G LAUNCH_DELAYED=$$launch; \
	    synth_ecp5 -top hold_skew -nowidelut -json $(FLOW_TEST_DIR)/hold_$$launch.json" > /dev/null; \
	  mkdir -p $(FLOW_TEST_DIR)/hold_$$launch; \
	  RUN_DIR=$(FLOW_TEST_DIR)/hold_$$launch $(HOLD_PNR) --json $(FLOW_TEST_DIR)/hold_$$launch.json \
	    --report $(FLOW_TEST_DIR)/hold_$$launch/report.json --detailed-timing-report \
	    --post-route flow/post_route.py --log $(FLOW_TEST_DIR)/hold_$$launch/nextpnr.log > /dev/null 2>&1 || true; \
	  grep -q "Program finished\|Hold/min" $(FLOW_TEST_DIR)/hold_$$launch/nextpnr.log || { echo "hold-selftest: nextpnr did not finish"; exit 1; }; \
	done
	@grep -A8 "Hold/min time violations" $(FLOW_TEST_DIR)/hold_1/nextpnr.log | head -12
	grep -q "ERROR: Hold/min time violation" $(FLOW_TEST_DIR)/hold_1/nextpnr.log
	@echo "hold-selftest: nextpnr reports the register launched on the delayed clock"
	! grep -q "Hold/min time violation" $(FLOW_TEST_DIR)/hold_0/nextpnr.log
	@echo "hold-selftest: nextpnr reports nothing for the register captured on the delayed clock, as expected of 0.11.1"
	python3 scripts/hold_summary.py $(FLOW_TEST_DIR)/hold_1/report.json $(FLOW_TEST_DIR)/hold_1/clock_delays.json
	python3 -c "import json, sys; cells = json.load(open(sys.argv[1])); \
	  [port.__setitem__(1, port[1] + 1.0) for name, cell in cells.items() if name.startswith('seen') \
	   for port in cell['clocks'].values()]; json.dump(cells, open(sys.argv[2], 'w'))" \
	  $(FLOW_TEST_DIR)/hold_1/clock_delays.json $(FLOW_TEST_DIR)/hold_late.clocks.json
	! python3 scripts/hold_summary.py $(FLOW_TEST_DIR)/hold_1/report.json $(FLOW_TEST_DIR)/hold_late.clocks.json \
	  --placement $(FLOW_TEST_DIR)/hold_1/placement.json
	@echo "hold-selftest: the hold summary refused the late capture clock"
	@echo "4 passed, 0 failed"

# The floorplan must refuse a netlist without the units it places: the stub image has no receivers
floorplan-selftest: $(BUILD)/pins/readout_stub.json
	@mkdir -p $(FLOW_TEST_DIR)
	! nextpnr-ecp5 $(NEXTPNR_DEVICE) --lpf constraints/readout.lpf --json $< --pre-place flow/floorplan.py \
	  --placer static --log $(FLOW_TEST_DIR)/floorplan_stub.log > $(FLOW_TEST_DIR)/floorplan_stub.out 2>&1
	grep "^floorplan: ERROR" $(FLOW_TEST_DIR)/floorplan_stub.out
	@echo "floorplan-selftest: the floorplan refused the stub image"
	@echo "1 passed, 0 failed"
