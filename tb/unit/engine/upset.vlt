`verilator_config
// The testbench reads and loads the accumulator's operation registers.
public_flat_rw -module "label_accumulator" -var "current_*"
public_flat_rw -module "label_accumulator" -var "running"
