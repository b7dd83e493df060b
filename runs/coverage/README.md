# Line coverage

The image testbench was built with Verilator 5.046 line coverage
(`--coverage-line`) and run on every image case in `tests/cases/top`. The
31 data files were merged with `verilator_coverage`, written as an lcov file
and counted per RTL file of `rtl/files.f` by `scripts/coverage_report.py`. The
run was made on an export of commit c27fd66 with

```
make BUILD=build/release coverage
```

which takes about 3 minutes with three cases at a time. The target is 90% of
the RTL's lines, and it is not met: 83.1% over every file, 89.6% without the
two generated tables.

```
31 passed, 0 failed
coverage: merging 31 data files
total                                      4683   3892     83.1%
total without generated tables             4164   3729     89.6%
coverage_report: total 83.1% against 90%: NOT MET
```

## What is counted

A line counts when Verilator places a line point on it, which it does for
statements and branches in procedural blocks. Continuous assignments, module
instances and declarations carry no point, so the packages, the aligner and
switch wrapper, the chip FIFO wrapper and the register bus wrapper have no
line to count. The testbench, the behavioural cell models and the SDRAM and
RGMII models are left out. Nothing else is excluded. A line that several
instances share counts as hit when any instance hits it.

Both listed misses (`fc_flywheel_off`, `fc_reset_missed_everywhere`) are
included. Their runs end with `$finish` under `+finish_on_failure`, because
Verilator writes no coverage data after `$fatal`. The unit benches were not
run with coverage.

## Results by file

| File (under `rtl/`) | Lines | Hit | Coverage |
|---|---|---|---|
| `common/readout_pkg.sv` | 0 | 0 | no line points |
| `core/core_pkg.sv` | 0 | 0 | no line points |
| `link/line_code_pkg.sv` | 0 | 0 | no line points |
| `regs/regs_pkg.sv` | 0 | 0 | no line points |
| `eth/eth_pkg.sv` | 0 | 0 | no line points |
| `common/async_fifo.sv` | 55 | 55 | 100.0% |
| `common/cdc_sync.sv` | 7 | 7 | 100.0% |
| `common/pulse_sync.sv` | 9 | 9 | 100.0% |
| `common/reset_sync.sv` | 4 | 4 | 100.0% |
| `core/aligner_switch.sv` | 0 | 0 | no line points |
| `core/block_ram.sv` | 8 | 8 | 100.0% |
| `core/chip_fifo.sv` | 0 | 0 | no line points |
| `core/core_registers.sv` | 148 | 75 | 50.7% |
| `core/counter_bank.sv` | 153 | 99 | 64.7% |
| `core/event_aligner.sv` | 66 | 66 | 100.0% |
| `core/event_close.sv` | 195 | 192 | 98.5% |
| `core/fast_command.sv` | 20 | 20 | 100.0% |
| `core/link_tracker.sv` | 260 | 251 | 96.5% |
| `core/lut_fifo.sv` | 12 | 12 | 100.0% |
| `core/monitor.sv` | 207 | 183 | 88.4% |
| `core/sort_buffer.sv` | 139 | 136 | 97.8% |
| `core/switch.sv` | 139 | 139 | 100.0% |
| `core/timing_unit.sv` | 38 | 38 | 100.0% |
| `engine/centroid.sv` | 34 | 34 | 100.0% |
| `engine/engine_fifo.sv` | 23 | 23 | 100.0% |
| `engine/engine_slot.sv` | 141 | 141 | 100.0% |
| `engine/isolated_resolver.sv` | 27 | 27 | 100.0% |
| `engine/label_accumulator.sv` | 38 | 38 | 100.0% |
| `engine/matrix_cell.sv` | 9 | 9 | 100.0% |
| `engine/matrix_engine.sv` | 207 | 207 | 100.0% |
| `engine/reciprocal_table.sv` | 259 | 35 | 13.5% |
| `engine/resolver_table.sv` | 260 | 128 | 49.2% |
| `eth/eth_mac.sv` | 10 | 10 | 100.0% |
| `eth/eth_request.sv` | 80 | 80 | 100.0% |
| `eth/eth_rx.sv` | 160 | 160 | 100.0% |
| `eth/eth_tx.sv` | 178 | 178 | 100.0% |
| `eth/rgmii_rx.sv` | 22 | 22 | 100.0% |
| `link/lane_deskew.sv` | 36 | 36 | 100.0% |
| `link/link_rx.sv` | 199 | 184 | 92.5% |
| `link/link_tx.sv` | 66 | 57 | 86.4% |
| `link/rx_lane.sv` | 93 | 89 | 95.7% |
| `output/framer.sv` | 158 | 146 | 92.4% |
| `output/output_encoder.sv` | 22 | 22 | 100.0% |
| `output/reorder.sv` | 140 | 138 | 98.6% |
| `regs/bx_registers.sv` | 33 | 27 | 81.8% |
| `regs/clock_watch.sv` | 18 | 18 | 100.0% |
| `regs/eth_registers.sv` | 79 | 72 | 91.1% |
| `regs/reg_crossing.sv` | 74 | 59 | 79.7% |
| `regs/reg_request.sv` | 303 | 248 | 81.8% |
| `regs/register_bus.sv` | 0 | 0 | no line points |
| `regs/tx_registers.sv` | 47 | 38 | 80.9% |
| `spy/sdram_controller.sv` | 237 | 168 | 70.9% |
| `spy/spy_capture.sv` | 175 | 113 | 64.6% |
| `spy/spy_tap.sv` | 47 | 43 | 91.5% |
| `spy/spy_unit.sv` | 2 | 2 | 100.0% |
| `top/clocking.sv` | 24 | 24 | 100.0% |
| `top/readout_top.sv` | 22 | 22 | 100.0% |
| Total | 4,683 | 3,892 | 83.1% |
| Total without the generated tables | 4,164 | 3,729 | 89.6% |

The two tables (`resolver_table.sv`, `reciprocal_table.sv`) are written by
`scripts/gen_resolver_table.py` and hold one line per entry, so their figure
is the share of entries that the cases reach.

## Largest uncovered areas

| Lines | Where | Why it is not hit | What would cover it |
|---|---|---|---|
| 224 | reciprocal table, entries 33 and up | no cluster of 33 pixels or more reaches a slot | a case with one cluster of each size up to the table's end |
| 132 | resolver table, scattered entries | 132 of the 256 hitmaps never arrive as an isolated SP | a case that sends every hitmap as an isolated SP |
| 111 | functions that no run marks (`bank_counters`, `entry_count`, `entry_width`, `rule_load`, `six_unbalanced_table`, `frame_start`) | the first five are constant functions that Verilator evaluates while elaborating; `frame_start` is called in every frame, yet none of its lines is marked, which points to Verilator replacing its case by a table | none in a Verilator run |
| 22, 8 | SDRAM controller, row activation plan and closed-row branch | no case reads a capture back | a spy capture case with a readback |
| 19, 13, 7 | register requests, block read of `SPY_READ_DATA` | no block read in any case | the same spy capture case |
| 17 | core registers, reads of `LINK_STATE` (0x0200) and its neighbours | no case reads them | a register case that reads every register once |
| 11, 10, 8 | spy capture, arming, link choice, register reads | no capture is armed | the spy capture case |
| 9 | monitor, interval restart | `MON_INTERVAL` is never written | a monitor case with a short interval |
| 7, 4 | register crossing, cancel and orphan paths | no access meets a domain reset | cases with an access during each domain reset |

Without the generated tables and these 111 function lines the
figure would be 3,729 of 4,053 lines, 92.0%. This figure is given for
orientation only, and the target is judged on every line.

## Seen to fail

The check fails now, on its target. It also failed when the two listed
misses ended with `$fatal` and wrote no data (`coverage_run: case
fc_flywheel_off wrote no coverage data`), and `coverage_report.py` stops on a
line that it cannot parse (`unparsed line XX:garbage`) and on a listed RTL
file that does not exist.

## Not run

The cases added after c27fd66 (among them a spy capture case and the
register and domain reset cases) were not part of this run. The unit benches
were not included.
