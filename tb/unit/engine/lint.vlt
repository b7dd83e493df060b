`verilator_config
// The shared package holds sizes for every unit.
lint_off -rule UNUSEDPARAM -file "*readout_pkg.sv"
// The shared FIFO resets its pointers asynchronously and the slot resets its own
// logic synchronously from the same released reset.
lint_off -rule SYNCASYNCNET -file "*engine_slot.sv"
// The cell file also holds the window and the adjacency test.
lint_off -rule DECLFILENAME -file "*matrix_cell.sv"
