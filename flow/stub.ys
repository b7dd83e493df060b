# Stub image synthesis

read_slang -v /usr/local/share/yosys/ecp5/cells_bb.v rtl/common/readout_pkg.sv rtl/common/cdc_sync.sv rtl/common/reset_sync.sv rtl/top/clocking.sv rtl/top/readout_stub.sv --top readout_stub
hierarchy -check -top readout_stub
synth_ecp5 -top readout_stub
