`verilator_config
// Vendor cell declarations follow their own naming
lint_off -file "*share/yosys/ecp5/cells_bb.v"
// The shared package holds sizes for every unit
lint_off -rule UNUSEDPARAM -file "*rtl/common/readout_pkg.sv"
// The FIFO fill counts are not needed by the receiver
lint_off -rule PINCONNECTEMPTY -file "*rtl/eth/rgmii_rx.sv" -match "*_count*"
// Resets assert asynchronously and release synchronously, so logic may also use them synchronously
lint_off -rule SYNCASYNCNET -file "*rtl/eth/*"
// Header bytes are numbered in line order, so the frame index selects them directly
lint_off -rule ASCRANGE -file "*rtl/eth/eth_tx.sv"
