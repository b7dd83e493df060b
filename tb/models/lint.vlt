`verilator_config

// Models run timing code in blocking steps and start from initialised state
lint_off -rule BLKSEQ -file "*tb/models/*"
lint_off -rule PROCASSINIT -file "*tb/models/*"

// Delays that a parameter sets can be zero, as RX_SETUP and RX_HOLD of a whole half cycle give
lint_off -rule ZERODLY -file "*tb/models/*"

// Testbenches use the package and the host results, which lint of the model alone does not see
lint_off -rule UNUSEDPARAM -file "*tb/models/rgmii_host_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*tb/models/rgmii_host_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*tb/models/rgmii_host.sv" -match "*last_fault*"
