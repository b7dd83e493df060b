# Pin plan, clock plan and stub image

# The placement picture is rendered with ImageMagick (convert), which is already installed here.

PINS_DIR := $(BUILD)/pins
STUB_SOURCES := rtl/common/readout_pkg.sv rtl/common/cdc_sync.sv rtl/common/reset_sync.sv \
                rtl/top/clocking.sv rtl/top/readout_stub.sv
STUB_DEVICE := --85k --package CABGA756 --speed 8
STUB_SEED := $(shell cat flow/seed)

CI_STEPS += pins-check pins-selftest stub-pack

.PHONY: pins pins-check pins-selftest stub-synth stub-pack stub-pnr stub-bit stub-picture

pins:
	python3 scripts/pinplan.py --out constraints

$(PINS_DIR)/readout_stub.json: $(STUB_SOURCES) flow/stub.ys
	@mkdir -p $(PINS_DIR)
	@echo "pins: synthesizing readout_stub"
	yosys -q -l $(PINS_DIR)/synth.log -p "script flow/stub.ys; write_json $@; tee -q -o $(PINS_DIR)/stub_stat.txt stat" \
	  > /dev/null
	@grep -E "^ +[0-9]+ +(LUT4|TRELLIS_FF|EHXPLLL|ECLKSYNCB|CLKDIVF|IDDRX2F|ODDRX2F|IDDRX1F|ODDRX1F)$$" $(PINS_DIR)/stub_stat.txt

stub-synth: $(PINS_DIR)/readout_stub.json

pins-check: $(PINS_DIR)/readout_stub.json
	python3 scripts/pinplan.py --out $(PINS_DIR)/regenerated
	diff -u constraints/readout.lpf $(PINS_DIR)/regenerated/readout.lpf
	diff -u constraints/pinplan.csv $(PINS_DIR)/regenerated/pinplan.csv
	python3 scripts/check_lpf.py constraints/readout.lpf $<
	python3 scripts/pinplan.py --rst | grep -v '^pinplan:' > $(PINS_DIR)/regenerated/pin_table.rst
	@python3 -c 'import sys; sys.exit(0 if open(sys.argv[2]).read() in open(sys.argv[1]).read() else \
	  "pins: FAIL, the pin table in " + sys.argv[1] + " differs from the generator")' \
	  doc/pins_and_clocks.rst $(PINS_DIR)/regenerated/pin_table.rst
	@echo "pins: plan, LPF, pin table and document agree"

# Both checks must refuse a broken plan, one planted fault at a time
pins-selftest: $(PINS_DIR)/readout_stub.json
	@mkdir -p $(PINS_DIR)/selftest
	sed 's/^LOCATE COMP "out_data\[0\]" SITE "[A-Z0-9]*";/LOCATE COMP "out_data[0]" SITE "C29";/' \
	  constraints/readout.lpf > $(PINS_DIR)/selftest/moved_output.lpf
	! python3 scripts/check_lpf.py $(PINS_DIR)/selftest/moved_output.lpf $<
	grep -v '"eth_mdc"' constraints/readout.lpf > $(PINS_DIR)/selftest/missing_port.lpf
	! python3 scripts/check_lpf.py $(PINS_DIR)/selftest/missing_port.lpf $<
	sed 's/^BANK 4 VCCIO 3.3 V;/BANK 4 VCCIO 2.5 V;/' constraints/readout.lpf > $(PINS_DIR)/selftest/bank_supply.lpf
	! python3 scripts/check_lpf.py $(PINS_DIR)/selftest/bank_supply.lpf $<
	! python3 scripts/pinplan.py --check-only --place 'eth_rxc=A19'
	! python3 scripts/pinplan.py --check-only --place 'fe_data[0]=C28'
	! python3 scripts/pinplan.py --check-only --place 'out_data[0]=C29'
	! python3 scripts/pinplan.py --check-only --place 'led[0]=D29'
	! python3 scripts/pinplan.py --check-only --place 'eth_mdc=A19' --place 'eth_mdio=A19'
	@echo "pins: every broken plan was refused"

stub-pack: $(PINS_DIR)/readout_stub.json constraints/readout.lpf
	@echo "pins: packing readout_stub"
	nextpnr-ecp5 $(STUB_DEVICE) --lpf constraints/readout.lpf --json $< \
	  --pack-only --log $(PINS_DIR)/pack.log > /dev/null 2>&1 || { tail -20 $(PINS_DIR)/pack.log; exit 1; }
	@grep -E "Promoted|placed PLL" $(PINS_DIR)/pack.log
	@echo "pins: pack done"

$(PINS_DIR)/pnr/readout_stub.config: $(PINS_DIR)/readout_stub.json constraints/readout.lpf flow/seed
	@mkdir -p $(PINS_DIR)/pnr
	@echo "pins: place and route with seed $(STUB_SEED), log in $(PINS_DIR)/pnr/nextpnr.log"
	nextpnr-ecp5 $(STUB_DEVICE) --lpf constraints/readout.lpf --json $< --seed $(STUB_SEED) \
	  --report $(PINS_DIR)/pnr/report.json --placed-svg $(PINS_DIR)/pnr/placed.svg \
	  --textcfg $@ --log $(PINS_DIR)/pnr/nextpnr.log > /dev/null 2>&1 || { tail -20 $(PINS_DIR)/pnr/nextpnr.log; exit 1; }
	@python3 -c 'import json, sys; fmax = json.load(open(sys.argv[1]))["fmax"]; \
	  [print("pins: %-40s %7.2f MHz against %7.2f" % (n, c["achieved"], c["constraint"])) for n, c in sorted(fmax.items())]; \
	  missed = [n for n, c in fmax.items() if c["achieved"] < c["constraint"]]; \
	  sys.exit("pins: FAIL, clocks missed: %s" % missed if missed or not fmax else 0)' $(PINS_DIR)/pnr/report.json

stub-pnr: $(PINS_DIR)/pnr/readout_stub.config

stub-bit: $(PINS_DIR)/pnr/readout_stub.config
	ecppack --input $< --bit $(PINS_DIR)/pnr/readout_stub.bit
	@ls -l $(PINS_DIR)/pnr/readout_stub.bit

# Redraw every used bel as a solid square, because the cells of the full-size picture vanish at 800 pixels
stub-picture: $(PINS_DIR)/pnr/readout_stub.config
	@mkdir -p runs/stub-pnr
	{ echo '<svg viewBox="0 0 6392.5 4847.5" width="6392.5" height="4847.5" xmlns="http://www.w3.org/2000/svg">'; \
	  echo '<rect x="0" y="0" width="6392.5" height="4847.5" fill="#ffffff"/>'; \
	  echo '<rect x="40" y="40" width="6312" height="4767" fill="#e8e8e8"/>'; \
	  awk -F'"' '/fill="#FF8080"/ { printf "<rect x=\"%d\" y=\"%d\" width=\"36\" height=\"36\" fill=\"#c00000\"/>\n", $$2 - 16, $$4 - 16 }' \
	    $(PINS_DIR)/pnr/placed.svg; \
	  echo '</svg>'; } > $(PINS_DIR)/pnr/picture.svg
	convert -density 12 $(PINS_DIR)/pnr/picture.svg -resize 800x800 -colors 8 runs/stub-pnr/placement.png
	@ls -l runs/stub-pnr/placement.png
