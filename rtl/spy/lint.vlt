`verilator_config

// Vendor cell declarations follow their own naming
lint_off -file "*share/yosys/ecp5/cells_bb.v"

// The shared package serves every unit, so each unit leaves some of it unused
lint_off -rule UNUSEDPARAM -file "*rtl/common/readout_pkg.sv"

// The shared synchronizers reset asynchronously, the spy logic synchronously on the same released reset
lint_off -rule SYNCASYNCNET -file "*rtl/spy/*"

// The shared FIFO's fill counts and the readback FIFO's ready flag are not needed
lint_off -rule PINCONNECTEMPTY -file "*rtl/spy/*" -match "*wr_count*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/spy/*" -match "*rd_count*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/spy/spy_unit.sv" -match "*wr_ready*"
