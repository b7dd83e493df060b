# Engine slot area

The whole image filled 90% of the device's COMB cells, and its failing core
paths were two thirds routing, so the engine slot was made smaller without a
change to its ports, its output words or its cycle-count bound. One slot
(`engine_slot`, four matrices, six labels, three-row windows) went from 4,721
to 3,914 TRELLIS_COMB out of context (17% fewer) and from 2,944 to 2,243
flip-flops, and it is now faster alone than before. Eight slots come to about
31,300 COMB against the 32,800 LUTs that the architecture gives the engines
and resolvers.

## How to repeat it

You get the per-module figures and the out-of-context timing with:

```
make engine-area
make engine-ooc
make engine-lint engine-test
```

`engine-area` synthesizes the slot with `read_slang --keep-hierarchy` and
`synth_ecp5 -nowidelut`, keeps every module as its own block and tabulates
the cells of each (`build/engine/area/table.txt`). It fails when yosys fails
or the report holds no figures, which was seen once by pointing
`ENGINE_FIFO` at a missing file. `engine-ooc` runs seeds 1 to 3 side by side
and then the matrix engine alone, at most three nextpnr processes at a time.

The figures before the changes come from the same targets run on an export of
commit d160a69. The figures after come from commit a2d8341.

## Per module

Cells after synthesis with every module kept (`make engine-area`). The sum
is a little above the flattened netlist, because no logic is shared across a
module boundary.

| Module | Blocks | LUT4 before | LUT4 after | CCU2C before | CCU2C after | FF before | FF after | DPR16X4 before | DPR16X4 after | DP16KD |
|---|---|---|---|---|---|---|---|---|---|---|
| matrix_cell | 36 | 1,116 | 1,116 | 0 | 0 | 540 | 540 | 0 | 0 | 0 |
| matrix_engine | 1 | 1,263 | 956 | 58 | 84 | 580 | 298 | 0 | 0 | 0 |
| engine_fifo | 5 | 418 | 199 | 82 | 63 | 758 | 361 | 37 | 37 | 3 |
| engine_slot (own logic) | 1 | 343 | 349 | 45 | 34 | 361 | 361 | 0 | 0 | 0 |
| centroid | 1 | 267 | 90 | 34 | 16 | 238 | 196 | 0 | 0 | 0 (2 MULT18X18D) |
| label_accumulator | 1 | 156 | 88 | 29 | 27 | 154 | 116 | 12 | 11 | 0 |
| async_fifo (shared) | 2 | 94 | 94 | 53 | 53 | 249 | 249 | 0 | 0 | 4 |
| isolated_resolver | 1 | 3 | 3 | 0 | 0 | 59 | 59 | 0 | 0 | 0 |
| resolver_table, reciprocal_table | 2 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 2 |
| cdc_sync (shared) | 4 | 0 | 0 | 0 | 0 | 68 | 68 | 0 | 0 | 0 |
| Total | | 3,660 | 2,895 | 301 | 277 | 3,007 | 2,248 | 49 | 48 | 9 |

## Out of context

Core clock at 115 MHz and the tx side of the two output FIFOs at 200 MHz, as
in the engine's own timing run (`runs/engine-ooc`).

| | Before (d160a69) | After (a2d8341) |
|---|---|---|
| TRELLIS_COMB | 4,721 | 3,914 |
| TRELLIS_FF | 2,944 | 2,243 |
| TRELLIS_RAMW | 49 | 48 |
| DP16KD | 9 | 9 |
| MULT18X18D | 2 | 2 |
| Core Fmax, seeds 1, 2, 3 (MHz) | 122.25, 119.90, 121.08 | 124.46, 123.78, 122.25 |
| tx Fmax, seeds 1, 2, 3 (MHz) | 181.23, 174.06, 178.99 | 174.34, 166.67, 175.41 |
| Matrix engine alone (MHz) | 117.62 (2,544 COMB) | 125.79 (2,335 COMB) |

The worst core path before ran through the window compare into the
label-merge loop. Seed 2 reported:

```
Info:   clk-to-q  0.40  0.40 Source engine.opened_TRELLIS_FF_Q_3.Q
Info:                          Sink engine.part_touched_TRELLIS_FF_Q_22.DI
Info: 2.02 ns logic, 6.32 ns routing
```

After the changes the worst core path is the slot's input stage, from the
event's close time through the 16-bit age compare to a queue's write pointer
(seed 3):

```
Info:   clk-to-q  0.40  0.40 Source current_TRELLIS_FF_Q_4.Q
Info:                          Sink isolated_queue.write_pointer_TRELLIS_FF_Q_8.DI
Info: 3.11 ns logic, 5.07 ns routing
```

## Four-row windows

The slot was also synthesized flat with `WINDOW_ROWS = 4` (`read_slang ...
-G WINDOW_ROWS=4`, `synth_ecp5 -nowidelut`), but not placed. The fourth row
adds about 500 LUT4 before and after the changes, so it is now a larger share
of a smaller slot, still above the tenth that the requirements allow for the
extra row.

| Flat synthesis | LUT4 before | LUT4 after | CCU2C before | CCU2C after | FF before | FF after |
|---|---|---|---|---|---|---|
| Three rows | 3,581 | 2,844 | 292 | 268 | 2,944 | 2,243 |
| Four rows | 4,087 | 3,336 | 291 | 265 | 3,169 | 2,442 |
| Growth | 14.1% | 17.3% | | | | |

## Changes

Each step passed `make engine-lint engine-test` before it was committed.

* Slot FIFO collisions. Synthesis kept old-data reads on the block RAM and
  LUT RAM queues with a delayed write and a bypass, although a read that meets
  the write is never used, because the head is then marked empty. The memory
  now carries `no_rw_check` (118 LUT4 and 199 flip-flops).
* Window placement. Each window stored five column keys and five row keys,
  and each compare had a bypass for a window opened at the last edge. A window
  now stores one base per axis, and the SP's offset from it is decoded, so the
  equality trees became one short subtraction per axis (242 LUT4 and 280
  flip-flops for 26 carry cells). A closed window loads the base of the SP
  under decision every cycle and holds the compare against that base, so the
  held results are right at the edge that opens it, and the multiplexer that
  chose them left the label-merge loop.
* Head SP reach. The reach and corner bits of the head SP are held with its
  compare results, because the SP is computed only after a cycle at the head.
  This took a LUT and a long route off the compute path, and lifted the
  matrix engine alone from 120.6 to 125.8 MHz.
* Centroid. The table now holds `floor(n / 2) + c` as one bias, the product
  keeps only the bits above the smallest shift (17), and every shift is
  rounded down to an even step above 17. The generator checks each table
  entry against every reachable sum and all 256 counts stay exact. One adder
  per axis and a five-position shift remain (177 LUT4, 18 carry cells).
* Accumulators. Counts are 9 bits and sums 16 bits, which a chip's 256
  pixels never exceed. Each insert starts from the SP's own pixels, and an
  insert that touches no label reads a LUT RAM entry that is never written and
  reads as zero, so the first-cycle and write multiplexers went (68 LUT4).
* Staging. The record and operation queues sit in LUT RAM, whose output is
  fast, so their two staging registers were dropped (109 LUT4 and 198
  flip-flops). Every event now leaves the matrix path one cycle sooner.
* Space flags. The slot's FIFO space flags test bits of the count instead of
  comparing magnitudes (for example `result_count < 500`), so they map to
  LUTs (30 carry cells for 14 LUT4).

A registered occupied flag in each matrix cell, in place of the OR of its
hitmap, was tried and cost 36 LUT4 more, so it was dropped. The cells are
unchanged.

## Test results

`make engine-test` passes 34,323 checks after the changes against 34,318
before. The difference lies in the two reset cases only, where fewer events
are in flight at the reset (12 and 15 dropped instead of 14 and 18), because
summaries leave earlier. In every other case each run ends one cycle sooner,
and the count of events that came later than their charge after the previous
summary is unchanged. `make engine-test-bad` still fails on a wrong cluster word, a
wrong charge, a cut file and a plain reciprocal table (29 of 256 counts
wrong).

## Failed or not checked

* The tx side misses 200 MHz on every seed, before and after (166.67 to
  175.41 MHz after). Its worst paths lie in the shared `async_fifo`, as
  recorded in `runs/engine-ooc`. It meets the 150 MHz tx clock itself.
* An intermediate run, after the accumulator change and before the reach
  was held, missed the core clock on seed 3 (113.40 MHz) on the compute path
  from the queue head through the cell adjacency test. Holding the reach
  fixed it. No committed step was timed at every commit.
* The out-of-context run was made with three-row windows only. The four-row
  build passes lint and the model's vectors, but it was not placed.
* Hold was not reported, no four-state simulation of the slot was run, and
  the full image was not placed and routed with the smaller slots.

## Row masks

After the changes above the 36 matrix cells were still the largest part of
the slot. Each cell formed its whole adjacency test from its row offset and
the reach and corner bits of the next SP, at 21 LUT4 a cell (777 of the
slot's 3,128 LUT4 with every module kept). The row part of that test is the
same for the three cells of a window row, so it was paid three times.

Each window row now forms eleven mask bits once (`sp_row_mask`), four for a
stored SP on either side and three for one in the same column, and a cell
only ANDs its hitmap with the mask of its column offset (`sp_adjacency`). A cell's test went from 21 to 12
LUT4, and the masks take 10 LUT4 per row. The matrix engine also spreads the
next SP's pixel columns once for every window, and each window keeps only its
own registered copy (32 LUT4). Eight slots come to about 1,730 LUT4 fewer in
the image, whose synthesis keeps every cell and window as its own block.

Two changes are aimed at failing core paths of the full image. The
accumulator's ready no longer contains the core reset, which steered the
operation queue's LUT RAM read address from the reset tree. The queue and
`current_valid` are reset together, and the operation registers are loaded
again before they are read. The input state tests the descriptor's chip
counts directly instead of the SP sum, so the sum's adders no longer lie
between the switch's `event_desc` and the state (13 LUT4 more).

The record queue (16 entries of 52 bits) moved from 13 LUT RAM blocks to
two DP16KD. Its head goes only into the summary register, so the RAM's
4.26 ns clock-to-out fits the cycle, and the RAM's own output register takes
the place of the fabric head register. This saves 79 COMB and 52 flip-flops
per slot for 16 more DP16KD in the image, which would then use 151 of 208
against 135 in the fifteenth run.

You can check the new adjacency against the pixel-level definition of the
model with an exhaustive testbench of every stored and new hitmap at each of
the nine offsets and outside them:

```
verilator --binary -O2 -Wno-fatal -Wno-lint -Wno-style -Mdir build/engine/adjacency \
  --top-module adjacency_tb rtl/engine/matrix_cell.sv tb/unit/engine/adjacency_tb.sv
build/engine/adjacency/Vadjacency_tb
```

It passes 10 of 10 groups. With the new SP's bottom left corner swapped for
its top left corner in `left_mask[3]` it fails, as it must:

```
  offset -1 -1: stored 80 new 01 gives 0
  offset -1 -1: 16384 of 65536 wrong
9 passed, 1 failed
```

The old and new adjacency were also proved equal for all 26 inputs, with no
one-hot assumption, by `sat -prove` in yosys on a miter of the two (`SAT
proof finished - no model found: SUCCESS!`). The same proof fails on the
swapped corner.

### Results

Before is an export of 961d5d8. The middle column is commit 43eafdd (row
masks, reach, ready and input state), and the last adds the record queue in
block RAM. Out of context from `make engine-ooc`, with every module kept from
`make engine-area`, and with `read_slang --keep-hierarchy` and `synth_ecp5
-nowidelut` as in the image for both window sizes.

| | Before | Row masks | Record queue in block RAM |
|---|---|---|---|
| TRELLIS_COMB | 4,092 | 3,876 | 3,797 |
| TRELLIS_FF | 2,660 | 2,660 | 2,608 |
| TRELLIS_RAMW, DP16KD, MULT18X18D | 48, 9, 2 | 48, 9, 2 | 35, 11, 2 |
| Core Fmax, seeds 1, 2, 3 (MHz) | 136.20, 126.28, 128.27 | 129.42, 133.65, 133.16 | 132.17, 135.04, 134.48 |
| tx Fmax, seeds 1, 2, 3 (MHz) | 186.43, 186.36, 183.39 | 188.61, 186.36, 180.73 | 185.60, 147.06, 141.64 |
| Matrix engine alone (MHz) | 137.04 (2,394 COMB) | 128.47 (2,161 COMB) | 128.47 (2,161 COMB) |
| LUT4, modules kept (`engine-area`) | 3,128 | 2,910 | 2,910 |
| LUT4, three rows | 3,044 | 2,828 | 2,828 |
| LUT4, four rows | 3,546 | 3,242 | 3,242 |
| Growth for the fourth row | 16.5% | 14.6% | 14.6% |

| Module | Blocks | LUT4 before | LUT4 after |
|---|---|---|---|
| sp_adjacency | 37 | 777 | 444 |
| sp_row_mask | 13 | | 130 |
| matrix_cell (own logic) | 36 | 468 | 468 |
| matrix_window | 4 | 244 | 212 |
| matrix_engine | 1 | 740 | 744 |
| engine_slot (own logic) | 1 | 374 | 387 |

The worst core path of the slot now runs from a row compare through a row
mask and a cell into the held touched labels (seed 2), where it ran from the
held labels into the root before:

```
Info:   clk-to-q  0.40  0.40 Source engine.row_at_TRELLIS_FF_Q_19.Q
Info:                          Sink engine.window[3].cells.right_mask_LUT4_Z_9.B
Info:      setup  0.00  7.48 Source engine.part_touched[3]_TRELLIS_FF_Q_2.DI
Info: 1.84 ns logic, 5.65 ns routing
```

To time the descriptor paths, the slot was also placed once (seed 1) in a
wrapper that registers `ev`, `ev_valid`, `now_seq` and `insert_limit` on a
third 115 MHz clock. The wrapper is not kept in the repository. The worst
path from those registers into the slot went from 8.26 ns into the input
state to 7.05 ns into `remaining`, whose load still takes the SP sum:

```
before: Source slot.input_state_TRELLIS_FF_Q_2.DI  3.04 ns logic, 5.21 ns routing
after:  Source slot.remaining_TRELLIS_FF_Q_4.DI    2.81 ns logic, 4.24 ns routing
```

`make engine-lint engine-test engine-test-bad` passes with 76,334 checks
before and after both steps, and every result line of the bench is the same,
which includes the cycle count of each directed case and the events dropped
by each reset. `make tb-test TB_TOP_JOBS=3` passes all 51 image cases.

### Failed or not checked

* The tx side still misses 200 MHz on every seed, in the shared
  `async_fifo` as before. With the record queue in block RAM, seeds 2 and 3
  fell to 147.06 and 141.64 MHz, below the 150 MHz tx clock itself. The
  worst path is the same in every run, the Gray decode of the cluster FIFO's
  synchronized write pointer through ten LUTs (2.02 ns logic, 4.78 and
  5.05 ns routing), which no change here touches. An intermediate run with
  the row masks alone gave 136.20 MHz on seed 2 on the same path. The figure
  moves with the placement of the slot, and the decode needs its own fix.
* The matrix engine alone is 8.57 MHz slower. Its worst path is the decision
  from the held touched labels through the root into `used`, which the masks
  do not touch, and the slot's own core figure rose on its worst seed.
* Synthesized flat without kept modules, the slot grows by 38 LUT4 (2,894
  to 2,932), because the mapper then shares the old test across cells. The
  gain holds only while the cells and windows stay separate blocks, as
  `flow/synth.ys` keeps them.
* No make target builds `adjacency_tb` yet, so CI does not run it.
* The descriptor paths were timed on one seed only and in a wrapper, not
  in the image. The age test from `ev.close_time` still runs through two
  carry chains, and the SP sum into `remaining` through a chain.
* The full image was not placed and routed with the smaller slots.

## Record queue back in LUT RAM

The record queue went back to its 13 LUT RAM blocks in 1172a3c, so the
slot's figures are those of the row-mask column above (3,876 TRELLIS_COMB,
9 DP16KD). With two DP16KD a slot the image needs 151 of the 208 block RAMs,
and five of the eight seeds placed with them stalled in routing, while every
seed without them routed (`runs/full-pnr-16`).
