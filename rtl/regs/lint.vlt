`verilator_config

// The shared packages serve every unit, so each unit leaves some of them unused
lint_off -rule UNUSEDPARAM -file "*rtl/common/readout_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*rtl/regs/regs_pkg.sv"

// The shared synchronizers reset asynchronously, the register logic synchronously on the same released reset
lint_off -rule SYNCASYNCNET -file "*rtl/regs/*"
