# Line coverage

The image testbench is built with Verilator 5.046 line coverage
(`--coverage-line`) and run on every image case in `tests/cases/top`. The
data files are merged with `verilator_coverage`, written as an lcov file and
counted per RTL file of `rtl/files.f` by `scripts/coverage_report.py`. The
latest run was made on an export of commit c52ad74 with

```
make BUILD=build/release coverage
```

which takes about 6 minutes with three cases at a time. The target is 90% of
the RTL's lines, and it is not met: 87.6% over every file, 94.5% without the
two generated tables.

```
coverage: merging 39 data files
total                                      4710   4125     87.6%
total without generated tables             4191   3959     94.5%
coverage_report: total 87.6% against 90%: NOT MET
```

| Run | Cases | Lines | Hit | Coverage | Without the tables |
|---|---|---|---|---|---|
| c27fd66 | 31 | 4,683 | 3,892 | 83.1% | 89.6% |
| c52ad74 | 39 | 4,710 | 4,125 | 87.6% | 94.5% |

The eight cases added between the two runs (the register, domain reset and
spy capture cases among them) reach the spy capture, the SDRAM controller's
readback and the register block reads, which were the largest gaps outside
the tables in the first run.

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
Verilator writes no coverage data after `$fatal`. In the c52ad74 run the
runner failed `long_baseline` because it passed while still listed as a
miss, and its data is included. The unit benches are not run with coverage.

## Results by file (c52ad74)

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
| `core/core_registers.sv` | 148 | 92 | 62.2% |
| `core/counter_bank.sv` | 131 | 83 | 63.4% |
| `core/event_aligner.sv` | 66 | 66 | 100.0% |
| `core/event_close.sv` | 225 | 222 | 98.7% |
| `core/fast_command.sv` | 20 | 20 | 100.0% |
| `core/link_tracker.sv` | 260 | 251 | 96.5% |
| `core/lut_fifo.sv` | 18 | 18 | 100.0% |
| `core/monitor.sv` | 207 | 205 | 99.0% |
| `core/sort_buffer.sv` | 151 | 148 | 98.0% |
| `core/switch.sv` | 169 | 169 | 100.0% |
| `core/timing_unit.sv` | 38 | 38 | 100.0% |
| `engine/centroid.sv` | 34 | 34 | 100.0% |
| `engine/engine_fifo.sv` | 23 | 23 | 100.0% |
| `engine/engine_slot.sv` | 141 | 141 | 100.0% |
| `engine/isolated_resolver.sv` | 27 | 27 | 100.0% |
| `engine/label_accumulator.sv` | 38 | 38 | 100.0% |
| `engine/matrix_cell.sv` | 9 | 9 | 100.0% |
| `engine/matrix_engine.sv` | 207 | 207 | 100.0% |
| `engine/reciprocal_table.sv` | 259 | 35 | 13.5% |
| `engine/resolver_table.sv` | 260 | 131 | 50.4% |
| `eth/eth_mac.sv` | 10 | 10 | 100.0% |
| `eth/eth_request.sv` | 80 | 80 | 100.0% |
| `eth/eth_rx.sv` | 160 | 160 | 100.0% |
| `eth/eth_tx.sv` | 178 | 178 | 100.0% |
| `eth/rgmii_rx.sv` | 22 | 22 | 100.0% |
| `link/lane_deskew.sv` | 36 | 36 | 100.0% |
| `link/link_rx.sv` | 199 | 184 | 92.5% |
| `link/link_tx.sv` | 37 | 37 | 100.0% |
| `link/rx_lane.sv` | 93 | 89 | 95.7% |
| `output/framer.sv` | 158 | 146 | 92.4% |
| `output/output_encoder.sv` | 22 | 22 | 100.0% |
| `output/reorder.sv` | 140 | 138 | 98.6% |
| `regs/bx_registers.sv` | 33 | 29 | 87.9% |
| `regs/clock_watch.sv` | 18 | 18 | 100.0% |
| `regs/eth_registers.sv` | 79 | 75 | 94.9% |
| `regs/reg_crossing.sv` | 74 | 67 | 90.5% |
| `regs/reg_request.sv` | 303 | 270 | 89.1% |
| `regs/register_bus.sv` | 0 | 0 | no line points |
| `regs/tx_registers.sv` | 47 | 45 | 95.7% |
| `spy/sdram_controller.sv` | 237 | 226 | 95.4% |
| `spy/spy_capture.sv` | 175 | 162 | 92.6% |
| `spy/spy_tap.sv` | 47 | 43 | 91.5% |
| `spy/spy_unit.sv` | 2 | 2 | 100.0% |
| `top/clocking.sv` | 24 | 24 | 100.0% |
| `top/readout_top.sv` | 22 | 22 | 100.0% |
| Total | 4,710 | 4,125 | 87.6% |
| Total without the generated tables | 4,191 | 3,959 | 94.5% |

The two tables (`resolver_table.sv`, `reciprocal_table.sv`) are written by
`scripts/gen_resolver_table.py` and hold one line per entry, so their figure
is the share of entries that the cases reach.

## Largest uncovered areas (c52ad74)

| Lines | Where | Why it is not hit | What would cover it |
|---|---|---|---|
| 224 | reciprocal table, entries 33 and up | no cluster of 33 pixels or more reaches a slot | a case with one cluster of each size up to the table's end |
| 129 | resolver table, scattered entries | 129 of the 256 hitmaps never arrive as an isolated SP | a case that sends every hitmap as an isolated SP |
| 107 | functions that no run marks (`bank_counters`, `entry_count`, `entry_width`, `rule_load`, `frame_start`) | the first four are constant functions that Verilator evaluates while elaborating; `frame_start` is called in every frame, yet none of its lines is marked, which points to Verilator replacing its case by a table | none in a Verilator run |
| 8, 6 | register requests, zero fill after a failed block read, and a block read refused as a bad request | no block read fails or is malformed | a block read of `SPY_READ_DATA` that times out, and one with a bad count |
| 6 | core registers, writes of `FLIP`, `STALL_LIMIT` and `INSERT_LIMIT` (0x0201 to 0x0203) | no case writes them through this block | a case that writes each of them |
| 4 | link tracker, an SP with an empty hitmap | the generated traffic never sends a zero hitmap | a case with a zero-hitmap SP on a live link |

Without the generated tables and these 107 function lines the figure would be
3,959 of 4,084 lines, 96.9%. This figure is given for orientation only, and
the target is judged on every line.

## Seen to fail

The check fails now, on its target. It also failed when the two listed
misses ended with `$fatal` and wrote no data (`coverage_run: case
fc_flywheel_off wrote no coverage data`), and `coverage_report.py` stops on a
line that it cannot parse (`unparsed line XX:garbage`) and on a listed RTL
file that does not exist.
