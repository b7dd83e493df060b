# Line coverage

The image testbench is built with Verilator 5.046 line coverage
(`--coverage-line`) and run on every image case in `tests/cases/top`. The
data files are merged with `verilator_coverage`, written as an lcov file and
counted per RTL file of `rtl/files.f` by `scripts/coverage_report.py`. The
latest run was made on an export of commit a3c9398 with

```
make BUILD=build/verif COVERAGE_JOBS=2 coverage
```

which took 10 minutes with two cases at a time. The target is 90% of the
RTL's lines, counted over every file, and it is met: 95.7% over every file,
95.2% without the two generated tables.

```
coverage: merging 41 data files
total                                      5074   4854     95.7%
total without generated tables             4555   4336     95.2%
coverage_report: total 95.7% against 90%: met
```

`make coverage` still exits with an error at a3c9398, because one image case
fails in its runner. `register_no_bunch_clock` gives `no read reached the tx
block in cycle 2 after a release in 10 attempts`, also without coverage in
`make tb-test`. It passes at 5307f79 and fails at 75948fa, and the only RTL
change between the two is 7161872, which registers every input of the core
register block. Its data is merged like that of every other case.

| Run | Cases | Lines | Hit | Coverage | Without the tables |
|---|---|---|---|---|---|
| c27fd66 | 31 | 4,683 | 3,892 | 83.1% | 89.6% |
| c52ad74 | 39 | 4,710 | 4,125 | 87.6% | 94.5% |
| 414fd75 (working tree) | 39 | 4,751 | 4,165 | 87.7% | 94.5% |
| ecb4f30 | 40 | 4,818 | 4,583 | 95.1% | 94.6% |
| e9b3bcf | 41 | 5,060 | 4,762 | 94.1% | 95.2% |
| a3c9398 | 41 | 5,074 | 4,854 | 95.7% | 95.2% |

The line count grows with the RTL. The 414fd75 run was made on the working
tree of that commit, with edits of other units in progress. At e9b3bcf the
bands of the flipped chips reached the engine in falling columns, so their
counts passed only multiples of 8 until the last SP, and the reciprocal table
fell to 181 of 259 lines. Commit a3c9398 sends them in the chip's own column
order.

## Cases added for coverage

The generated traffic never reaches most of the two tables, because no
cluster of more than 32 pixels reaches a slot and only about half of the 256
hitmaps arrive as an isolated SP. Two image cases, made of new case keys of
`casegen` (Readout model, section Cases), close these gaps and a few smaller
ones.

| Case | Keys | What it reaches |
|---|---|---|
| `band_and_hitmaps` | `band`, `isolated_hitmaps`, `flip` | Each chip gets one band of 32 full SPs, 2 SP rows by 16 SP columns, sent in column order, with 0 to 7 pixels left out of its first SP. Every SP touches the one before it, so the count of the band's label passes 8 k less the left-out pixels after k SPs, and the eight bands pass every count from 1 to 256 through the accumulator's read port and the centroid's table. Each chip also gets one event of 32 isolated SPs, which together carry every hitmap from 0x01 to 0xFF. Chips 0, 2, 5 and 7 are flipped, which no case did before. |
| `discarded_sps` | `late_sp`, `empty_sp`, `register` | Six SPs are sent in the first idle slot after the EE that covers their BX and four with a zero hitmap. The image discards them and counts `LATE_HITS` 2, 2, 1, 1 and `SP_EMPTY` 4, as the model does. `STALL_LIMIT` and `INSERT_LIMIT` are written. No case reached these counts or wrote these registers before. |

Both cases pass bit for bit, in 12 to 14 s each. Without the column order of
the band's SPs, which the front ends otherwise send in a random order within
a BX, the first band was split into 10 clusters by eviction, and the largest
counts were never formed. `casegen` refuses a band with 8 or more pixels left
out, a zero first hitmap, and a `late_sp` or `empty_sp` whose link sends no
SP of that BX. `discarded_sps` fails when `SP_EMPTY` is planted as 3 and
`LATE_HITS[2]` as 0 in the model's counters, and `band_and_hitmaps` fails in
81 words when its stimulus leaves `FLIP` at 0:

```
FAIL at 122.977 us: counter SP_EMPTY: model 3, image 4 (read 4, of which 0 after the stimulus)
FAIL at 122.977 us: counter LATE_HITS[2]: model 0, image 1 (read 1, of which 0 after the stimulus)
2677 passed, 2 failed
FAIL at 48.442 us: link 1 era 0 event seq 1721 BXID 1 word 1: expected 0bfdf230 got 13edf230
```

## What is counted

A line counts when Verilator places a line point on it, which it does for
statements and branches in procedural blocks. Continuous assignments, module
instances and declarations carry no point, so the packages, the aligner and
switch wrapper, the chip FIFO wrapper and the register bus wrapper have no
line to count. The testbench, the behavioural cell models and the SDRAM and
RGMII models are left out. Nothing else is excluded. A line that several
instances share counts as hit when any instance hits it. Both tables are
read every cycle, so an entry counts when the count or hitmap at the table's
input takes its value in some cycle.

Verilator writes no coverage data after `$fatal`, so a failing case runs
with `+finish_on_failure` and still gives its data. The unit benches are not
run with coverage.

## Results by file (a3c9398)

| File (under `rtl/`) | Lines | Hit | Coverage |
|---|---|---|---|
| `common/readout_pkg.sv` | 0 | 0 | no line points |
| `core/core_pkg.sv` | 0 | 0 | no line points |
| `link/line_code_pkg.sv` | 0 | 0 | no line points |
| `regs/regs_pkg.sv` | 0 | 0 | no line points |
| `eth/eth_pkg.sv` | 0 | 0 | no line points |
| `common/async_fifo.sv` | 69 | 69 | 100.0% |
| `common/cdc_sync.sv` | 7 | 7 | 100.0% |
| `common/pulse_sync.sv` | 9 | 9 | 100.0% |
| `common/reset_sync.sv` | 4 | 4 | 100.0% |
| `core/aligner_switch.sv` | 0 | 0 | no line points |
| `core/block_ram.sv` | 8 | 8 | 100.0% |
| `core/chip_fifo.sv` | 0 | 0 | no line points |
| `core/core_registers.sv` | 185 | 135 | 73.0% |
| `core/counter_bank.sv` | 131 | 83 | 63.4% |
| `core/event_aligner.sv` | 94 | 94 | 100.0% |
| `core/event_close.sv` | 223 | 220 | 98.7% |
| `core/fast_command.sv` | 20 | 20 | 100.0% |
| `core/link_tracker.sv` | 307 | 303 | 98.7% |
| `core/lut_fifo.sv` | 18 | 18 | 100.0% |
| `core/monitor.sv` | 207 | 205 | 99.0% |
| `core/sort_buffer.sv` | 151 | 148 | 98.0% |
| `core/switch.sv` | 169 | 169 | 100.0% |
| `core/timing_unit.sv` | 38 | 38 | 100.0% |
| `engine/centroid.sv` | 34 | 34 | 100.0% |
| `engine/engine_fifo.sv` | 23 | 23 | 100.0% |
| `engine/engine_slot.sv` | 166 | 166 | 100.0% |
| `engine/isolated_resolver.sv` | 27 | 27 | 100.0% |
| `engine/label_accumulator.sv` | 40 | 40 | 100.0% |
| `engine/matrix_cell.sv` | 33 | 33 | 100.0% |
| `engine/matrix_engine.sv` | 226 | 226 | 100.0% |
| `engine/reciprocal_table.sv` | 259 | 259 | 100.0% |
| `engine/resolver_table.sv` | 260 | 259 | 99.6% |
| `eth/eth_mac.sv` | 10 | 10 | 100.0% |
| `eth/eth_request.sv` | 80 | 80 | 100.0% |
| `eth/eth_rx.sv` | 160 | 160 | 100.0% |
| `eth/eth_tx.sv` | 178 | 178 | 100.0% |
| `eth/rgmii_rx.sv` | 22 | 22 | 100.0% |
| `link/lane_deskew.sv` | 57 | 57 | 100.0% |
| `link/link_rx.sv` | 249 | 236 | 94.8% |
| `link/link_tx.sv` | 41 | 41 | 100.0% |
| `link/rx_lane.sv` | 83 | 79 | 95.2% |
| `output/framer.sv` | 158 | 146 | 92.4% |
| `output/output_encoder.sv` | 22 | 22 | 100.0% |
| `output/reorder.sv` | 181 | 179 | 98.9% |
| `regs/bx_registers.sv` | 33 | 29 | 87.9% |
| `regs/clock_watch.sv` | 18 | 18 | 100.0% |
| `regs/eth_registers.sv` | 79 | 75 | 94.9% |
| `regs/reg_crossing.sv` | 74 | 67 | 90.5% |
| `regs/reg_request.sv` | 303 | 270 | 89.1% |
| `regs/register_bus.sv` | 0 | 0 | no line points |
| `regs/tx_registers.sv` | 87 | 85 | 97.7% |
| `spy/sdram_controller.sv` | 237 | 226 | 95.4% |
| `spy/spy_capture.sv` | 175 | 162 | 92.6% |
| `spy/spy_tap.sv` | 47 | 43 | 91.5% |
| `spy/spy_unit.sv` | 2 | 2 | 100.0% |
| `top/clocking.sv` | 29 | 29 | 100.0% |
| `top/readout_top.sv` | 41 | 41 | 100.0% |
| Total | 5,074 | 4,854 | 95.7% |
| Total without the generated tables | 4,555 | 4,336 | 95.2% |

## What is still not hit

| Lines | Where | Why |
|---|---|---|
| 98 | constant functions: `bank_counters` of the core register block, `entry_count` and `entry_width` of the counter bank, the rule table of the SDRAM controller | Verilator evaluates them while elaborating, so no run marks them |
| 9 | `frame_start` of the framer | called in every frame, yet none of its lines is marked, which points to Verilator replacing its case by a table |
| 61 | register requests and register blocks: zero fill after a failed block read, a refused or stopped block read, a time-out, a request with no target, read-only and out-of-range accesses, writes to counters and queue maxima, a cancel or domain reset during an access | no image case sends a failing or malformed request. The testbench chooses the register scenario of a case by the case's name, so a case file alone cannot reach them |
| 19 | spy capture and tap: a stop request, a length of 0 or above the largest, lost words, the Gray encoder of the tap, two `default` branches of the SDRAM controller | the same, and no capture loses words |
| 17 | link receiver: the overflow drop of a decoded group that finds no room, a deskew overflow, the marker cause of a reset, and the first window of the lane's word select | no case fills the receiver's FIFO |
| 10 | link tracker, sort buffer and event close: an EE with a wrong epoch bit, a late SP behind its chip's release point, the backstop drop path | the generated front ends never send these, and `late_sp` moves an SP past its EE, which the first late rule takes |
| 5 | framer underflow and reorder order error | internal errors that a correct image never shows |
| 1 | resolver table, `default` | every 8-bit hitmap has an entry |

Files below 90% on their own are the core register block (73.0%) and the
counter bank (63.4%), both mainly constant functions, the register request
block (89.1%) and the bx register block (87.9%). The target is judged on the
total over every file.

## Seen to fail

The check failed on its target before the two cases were added (87.7% at
414fd75). It also failed when two cases that were listed misses at the time
ended with `$fatal` and wrote no data (`coverage_run: case fc_flywheel_off
wrote no coverage data`), and `coverage_report.py` stops on a line that it
cannot parse (`unparsed line XX:garbage`) and on a listed RTL file that does
not exist.

## Rerun at 85fd4b0

`make coverage COVERAGE_JOBS=4` on an export of commit 85fd4b0, with the
register stages between units, the three EE rate cases and the new counter
bank, gave 95.1% of 5,262 lines against 90%, 94.6% without the generated
tables, over 44 image cases, and exited 0. The files below 90% are the
counter bank (57.9%, with the new de Bruijn counters, not examined line by
line), the core register block (73.0%), the
bx register block (87.9%) and the register request block (89.1%).

```
total                                      5262   5005     95.1%
total without generated tables             4743   4487     94.6%
coverage_report: total 95.1% against 90%: met
```

## Rerun at 59f4391

`make release-checks COVERAGE_JOBS=3` on an export of commit 59f4391, with
the three fault repairs of a5d571a, the receiver that raises no alignment
pulse at a domain reset, the fast-command decoder that waits for an idle
line after a reset, and the area and path cuts of the sixteenth run, gave
95.3% of 5,424 lines over 53 image cases, 94.8% without the generated
tables, and every case passed. The repaired units are covered in full or
nearly: `pulse_sync` 100%, `label_accumulator` 100%, `fast_command` 100%,
`async_fifo` 100%, the link tracker 98.9%, the sort buffer 98.5%, the close
98.6% and the receiver 95.7%, whose lines not hit include two of its drop
branches (lines 471 to 482).

```
total                                      5424   5169     95.3%
total without generated tables             4905   4651     94.8%
coverage_report: total 95.3% against 90%: met
```

The files below 90% on their own are again the counter bank (57.9%), the
core register block (72.4%), the bx register block (87.9%) and the register
request block (89.5%).
