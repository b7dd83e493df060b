rtl/common/readout_pkg.sv
rtl/core/core_pkg.sv
rtl/link/line_code_pkg.sv
rtl/regs/regs_pkg.sv
rtl/eth/eth_pkg.sv
rtl/common/async_fifo.sv
rtl/common/cdc_sync.sv
rtl/common/pulse_sync.sv
rtl/common/reset_sync.sv
rtl/core/aligner_switch.sv
rtl/core/block_ram.sv
rtl/core/chip_fifo.sv
rtl/core/core_registers.sv
rtl/core/counter_bank.sv
rtl/core/event_aligner.sv
rtl/core/event_close.sv
rtl/core/fast_command.sv
rtl/core/link_tracker.sv
rtl/core/lut_fifo.sv
rtl/core/monitor.sv
rtl/core/sort_buffer.sv
rtl/core/switch.sv
rtl/core/timing_unit.sv
rtl/engine/centroid.sv
rtl/engine/engine_fifo.sv
rtl/engine/engine_slot.sv
rtl/engine/isolated_resolver.sv
rtl/engine/label_accumulator.sv
rtl/engine/matrix_cell.sv
rtl/engine/matrix_engine.sv
rtl/engine/reciprocal_table.sv
rtl/engine/resolver_table.sv
rtl/eth/eth_mac.sv
rtl/eth/eth_request.sv
rtl/eth/eth_rx.sv
rtl/eth/eth_tx.sv
rtl/eth/rgmii_rx.sv
rtl/link/lane_deskew.sv
rtl/link/link_rx.sv
rtl/link/link_tx.sv
rtl/link/rx_lane.sv
rtl/output/framer.sv
rtl/output/output_encoder.sv
rtl/output/reorder.sv
rtl/regs/bx_registers.sv
rtl/regs/clock_watch.sv
rtl/regs/eth_registers.sv
rtl/regs/reg_crossing.sv
rtl/regs/reg_request.sv
rtl/regs/register_bus.sv
rtl/regs/tx_registers.sv
rtl/spy/sdram_controller.sv
rtl/spy/spy_capture.sv
rtl/spy/spy_tap.sv
rtl/spy/spy_unit.sv
rtl/top/clocking.sv
rtl/top/readout_top.sv
