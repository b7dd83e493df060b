# Engine slot out-of-context timing

The engine slot (`engine_slot` with four matrices, six labels and three-row
windows) is synthesized on its own and placed and routed out of context on the
LFE5U-85F CABGA756, speed grade 8. The core clock is constrained to 115 MHz
and the tx side of the two output FIFOs to 200 MHz, a third above their
85.71 MHz and 150 MHz clocks. Three seeds run side by side, and the matrix
engine is also placed alone so that its label-merge loop is timed apart from
the rest of the slot.

The figures below are those of the RTL before its area was cut. The
smaller slot and its timing are recorded in `runs/engine-area`.

You can repeat the run from a clean checkout with:

```
make engine-ooc
```

It runs `yosys` with `read_slang --keep-hierarchy --allow-use-before-declare`
and `synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --85k --package CABGA756
--speed 8 --out-of-context --seed N` for seeds 1 to 3 with the clocks set by
`ctx.addClock` in a pre-pack script. No allow-fail option is given, so the
target fails while any clock misses. `--keep-hierarchy` keeps every matrix
cell a separate block (its `keep_hierarchy` attribute), and
`--allow-use-before-declare` is needed only by the shared dual-clock FIFO.

## Results

Final run, after the changes below (`build/engine/ooc`, logs `pnr_1.log` to
`pnr_3.log` and `loop_pnr.log`):

| Seed | Core Fmax (target 115 MHz) | tx Fmax (target 200 MHz) | Core worst path |
|---|---|---|---|
| 1 | 118.27 MHz, met | 192.05 MHz, missed | inside the summary FIFO (shared `async_fifo`) |
| 2 | 117.97 MHz, met | 166.83 MHz, missed | slot input stage to the isolated queue |
| 3 | 112.76 MHz, missed | 163.75 MHz, missed | inside the summary FIFO (shared `async_fifo`) |
| matrix engine alone, seed 1 | 117.62 MHz, met | | label-merge loop, compute step |

Every tx worst path, and the core path that misses on seed 3, lies inside the
shared `async_fifo`. Its write side decodes the synchronized Gray read pointer
through a ten-level XOR chain into `wr_count`, `wr_ready` and the block RAM
write enable in one cycle, and its read side does the same into `fetch` and
the RAM clock enable. Seed 3 reports:

```
Info:   clk-to-q  0.40  0.40 Source summary_fifo.wr_fire_..._TRELLIS_FF_Q_1.Q
Info:      logic  0.18  6.88 Source summary_fifo.wr_fire_LUT4_Z.F
Info:    routing  1.79  8.67 Net summary_fifo.wr_fire (24,7) -> (15,22)
Info:      setup  0.20  8.87 Source summary_fifo.storage.0.0.ADA2
```

The label-merge loop is the compute step of the matrix engine. The look-ahead
compare of the next SP against every window, the adjacency of each cell, and
the per-window OR of the touched labels end in `part_touched`,
`matrix_touched` and `matrix_fresh`. The decide step then forms the touched
set, the root label and the eviction, and the cells take the root a cycle
later. The worst loop path on the matrix engine alone (117.62 MHz) is:

```
Info:   clk-to-q  0.40  0.40 Source row_at_new_held_TRELLIS_FF_Q_3.Q
Info:      logic  0.18  1.95 Source row_at_LUT4_Z_7.F
Info:      logic  0.18  4.98 Source window[3].site[5].position.touched_LUT4_Z.F
Info:      logic  0.18  8.38 Source compute_part_LUT4_Z.F
Info:      setup  0.00  8.50 Source part_touched_TRELLIS_FF_Q_23.DI
Info: 2.02 ns logic, 6.49 ns routing
```

## Utilization

| Resource | Slot | Matrix engine alone | Eight slots | Plan for eight (engines and resolvers) |
|---|---|---|---|---|
| LUT (TRELLIS_COMB) | 4,623 | 2,512 | 36,984 | 32,800 |
| FF | 2,778 | 1,120 | 22,224 | |
| LUT RAM (TRELLIS_RAMW) | 49 | 0 | 392 | |
| DP16KD | 9 | 0 | 72 | 40 |
| MULT18X18D | 2 | 0 | 16 | 16 |

The LUT figure counts every used LUT4, including carry and distributed-RAM
cells. The eight slots come out 13% above the plan. The nine block RAMs are
the isolated and matrix SP queues, the matrix cluster queue, the resolver and
reciprocal tables, and two each for the cluster and summary FIFOs, which are
65 and 63 bits wide. The cluster FIFO holds word pairs, so it takes two
DP16KD instead of one (see below). The summary FIFO and the matrix cluster
queue could move to LUT RAM to come back to seven.

![Placement of seed 1](placement.png)

The picture shows the used logic of seed 1 (red) on the whole device (grey).

## Runs

| Run | Sizes | Change | Core Fmax, seeds 1 to 3 (MHz) |
|---|---|---|---|
| 1 | 8 x 16 | first RTL | 62.46, 62.96, 62.87 |
| 2 | 8 x 16 | SP queues staged in fabric, window keys compared for equality | 87.60, 86.64, 82.67 |
| 4 | 8 x 16 | cells relabelled a cycle late | 78.81, 81.20, 78.31 |
| 5 | 4 x 6 | chosen sizes | 91.58, 88.78, 97.70 |
| 7 | 4 x 6 | FIFO space flags and writes registered | 98.35, 102.51, 102.56 |
| 9 | 4 x 6 | operation register before the queue, compare results held | 105.10, 102.68, 102.51 |
| 11 | 4 x 6 | two-stage resolver, pixel sums split over two cycles | 105.88, 103.35, 108.73 |
| 12 | 4 x 6 | pixel sums with two adder levels, tx pair flag registered | 122.09, 119.02, 118.51 |
| 13 | 4 x 6 | window keys load a cycle after the window opens | 118.27, 117.97, 112.76 |
| 14 | 4 x 6 | static placer, as the full flow places (e4ab7cc) | 119.93, 118.22, 116.29 |
| 15 | 4 x 6 | cell controls from registers of each window (e8007a2) | 127.44, 129.75, 120.77 |
| 16 | 4 x 6 | window label registers, held decision inputs (c0511b8) | 127.73, 123.21, 115.81 |
| 17 | 4 x 6 | touched windows masked in the decision, anchor without compares (5536c19) | 135.83, 127.80, 121.34 |

The first RTL read the SP queue straight out of a DP16KD, whose clock-to-out
of 4.1 ns left too little of the 8.7 ns period for the window compare. Every
block RAM in the slot now feeds two fabric registers first. The matrix cells
were mapped with wide LUTs at 61 LUT4s each, and `-nowidelut` with the cell
kept as its own block brought them to 39.

Most of the remaining time went into routing, about 70% of every long path.
The fixes shortened logic rather than fanout. The cells write their root label
a cycle after the decision from a registered bus, and the decide step maps the
labels it reads through the last merge, so the relabelling of every cell is
off the decision path. The space flags of the slot FIFOs come from the count
of the previous cycle with spare entries for the writes in flight.

Run 13 passes seeds 1 and 2 and misses seed 3 inside the shared FIFO. Run 12
passed all three seeds, so the shared FIFO path moves with placement around
115 MHz. To time the slot's own logic apart from it, the same run was made
with the shared FIFO replaced by `tb/unit/engine/async_fifo_timing.sv`, which
has the same ports and registers the Gray decode and the ready flags. That
stand-in is used for nothing else.

```
make engine-ooc ENGINE_FIFO=tb/unit/engine/async_fifo_timing.sv ENGINE_OOC_DIR=build/engine/ooc_standin
```

| Seed | Core Fmax with the stand-in FIFO | tx Fmax with the stand-in FIFO |
|---|---|---|
| 1 | 118.61 MHz, met | 173.49 MHz, missed |
| 2 | 118.74 MHz, met | 167.87 MHz, missed |
| 3 | 116.65 MHz, met | 168.24 MHz, missed |

With the stand-in the worst tx path is the block RAM read of the cluster
FIFO into the slot's pair register (4.26 ns clock-to-out, 5.76 ns in all).

## Core side for the full device

In the tenth full run (`runs/full-pnr-10`) the worst core path of seed 4 ran
from the matrix engine's label state through its decision into the cells of
one window:

```
engine.used (25,88) -> ... -> op_queue.space LUT (20,86)
  -> 3.73 ns -> engine.evict_pulse LUT (95,72)
  -> 4.45 ns -> engine.window[1].empty LUT (9,92)
  -> window[1].site[4].position.hitmap FF (6,93)
```

The evict pulse (`state == DECIDE && evict && advance`) cleared every cell of
the evicted window and also stepped the eviction counter of the core
register block at the right edge of the die, so its LUT was placed half-way
and both routes were long. The insert reached the store enable of all 36
cells in the same way. Out of context the same logic set the matrix engine
alone (run 14, seed 1):

```
Info:   clk-to-q  0.40  0.40 Source matrix_contains_TRELLIS_FF_Q_1.Q
Info:      logic  0.18  5.34 Source insert_LUT4_Z.F
Info:      logic  0.18  8.12 Source window[2].site[0].position_store_LUT4_Z.F
Info:      setup  0.00  8.72 Source window[2].site[0].position.hitmap_TRELLIS_FF_Q_6.CE
Info: 2.02 ns logic, 6.70 ns routing
```

Runs 14 to 17 use `--placer static`, as the full flow does, which
`make engine-ooc` now passes. Runs 15 to 17 take the decision off every
route into the cells:

* Each window is a block of its own (`matrix_window`) with registers for
  every control that reaches its cells: the store of each position, the
  clear, the merged labels, the root and the stored hitmap, all taken a cycle
  after the decision. A window is emptied a cycle after it leaves the ring.
  No decision reads a closed window, and an SP is stored into it a cycle
  after its own decision, so the late clear is never seen.
* Because a cell takes its SP a cycle late, the compute step after an insert
  tests the next SP against the SP decided last (`pending_adjacency`) and
  counts it under the last root in the window that stores it.
* Each window keeps the labels of its cells in a register that follows the
  cells, so the orphan test of an eviction no longer ORs 36 cell labels.
* The decision reads held values. The touched labels are held for open
  windows only and dropped for the head at an eviction, the window that
  takes the SP is chosen in the compute step and again at an eviction, and
  the lowest label is found without a carry chain. The base and place of a
  new window are tested against constants instead of compare chains.
* The accumulator flags the last step of an insert a cycle ahead, and the
  evict pulse leaves the engine from a register.

Every cycle count of `make engine-test` is unchanged on every state. The
image cases pass on every state except `register_no_bunch_clock` from
56969d2 on, whose tx release probe fails in the same way on 56969d2 and
e9b3bcf without these changes.

| State | Slot core, seeds 1 to 3 (MHz) | Matrix engine alone, seeds 1 to 3 (MHz) |
|---|---|---|
| run 14, before | 119.93, 118.22, 116.29 | 114.72, 114.46, 122.49 |
| run 15 | 127.44, 129.75, 120.77 | 114.98 (seed 1 only) |
| run 16 | 127.73, 123.21, 115.81 | 123.89, 128.88, 124.49 |
| run 17 | 135.83, 127.80, 121.34 | 137.04, 129.85, 133.00 |
| run 17, slot input stage registered (trial) | 137.91, 133.12, 132.28 | |

The copies cost area. Out of context the matrix engine alone grows from
838 to 1,016 flip-flops and from 2,335 to 2,394 TRELLIS_COMB between runs 14
and 17, which is 1,424 flip-flops and 472 TRELLIS_COMB over the eight slots.

The engine's worst path is now its compute step, from the held reach of
the next SP through a cell's adjacency test and the window's label OR into
`part_touched`, eight LUT levels (run 17, slot seed 1):

```
Info:   clk-to-q  0.40  0.40 Source engine.window[1].cells.left_reach_TRELLIS_FF_Q_3.Q
Info:      logic  0.18  3.94 Source engine.window[1].cells.site[2].position.touched_LUT4_Z.F
Info:      logic  0.18  6.30 Source engine.window[1].cells.touched_labels_LUT4_Z_2.F
Info:      setup  0.00  7.36 Source engine.part_touched[1]_TRELLIS_FF_Q_4.DI
Info: 1.84 ns logic, 5.53 ns routing
```

From run 16 on, the slot's core figure on most seeds is set outside the
engine, by its input stage. The event age compare (`too_old`, two carry
chains from `current.close_time`) passes through `skip` into the write
pointer of the isolated or matrix SP queue (run 17, seed 3, 8.24 ns). The
trial row took that compare from a register in a copy of `engine_slot.sv`
that is not committed, because it moves the age test by a cycle, and shows
the figures of the slot's own engine side.

What failed or was not checked:

* Seed 3 stays below 125 MHz, the margin aimed at for the full device,
  because of the input stage above.
* The tx side still misses 200 MHz (152.65 to 175.69 MHz in run 17). This
  work did not change it.
* The matrix engine alone was placed on seed 1 only in run 15.
* No full-device run was made with these changes in this record.

## tx side with credits and a faster FIFO read

The tx side of the slot is the read side of its two dual-clock FIFOs, the
pair unpacker and the link to the encoder. In the tenth and eleventh full
runs a tx path ran from the reorder's ready through the slot's FIFO pop
into `second_half`, 7.4 to 8.3 ns of routing, because the slot used the
encoder's ready in the same cycle. Two changes were kept and a third was
taken back:

* Credits (commit 56969d2). The slot sends a word or a summary from a
  register whenever it holds a credit, and takes each returned credit into a
  register before its counts, so nothing from the encoder reaches the FIFO
  pop through logic. The encoder grants eight word credits and one summary
  credit after the tx reset (`runs/link-ooc`).
* Output stage (commit 925ecbd). Both FIFOs pass the block RAM output through
  a plain register before their head register, and read the RAM at most
  every other cycle, which is enough for word pairs and summaries.
* Read enable from a flip-flop (commit 02147c3, taken back in dcbb989). The
  read side kept whether a written word was still to be fetched in a
  flip-flop, judged in Gray code, so neither the decode of the synchronized
  write pointer nor a pointer compare reached the fetch. Before, seed 1 ran
  from the pointer synchronizer through seven LUTs of that decode (5.64 ns)
  and seed 2 from `fetch_bin` through the decoded compare into the fetch
  (5.99 ns). Packed on the full image it cost 749 TRELLIS_COMB over the 24
  FIFOs, and out of context the tx side stayed at the block RAM floor, so it
  was not kept. A trial that only compared the Gray pointers left six LUT
  levels before the RAM's clock enable (5.47 ns on seed 1).

`make engine-ooc` (static placer, slot with four matrices and six labels),
in MHz against 115 (core) and 200 (tx), with the packer's area:

| State | tx, seeds 1 to 3 | core, seeds 1 to 3 | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|
| before, ef6c770 | 177.37, 167.00, 193.72 | 127.44, 129.75, 120.77 | 4,004 | 2,391 |
| credits, 56969d2 | 183.39, 180.80, 190.37 | 122.59, 122.68, 126.17 | 4,024 | 2,498 |
| output stage, 925ecbd | 194.93, 186.19, 189.14 | 121.74, 132.33, 125.93 | 4,068 | 2,658 |
| Gray compare trial | 182.98, 188.89, 182.95 | 125.13, 110.57, 125.96 | | |
| read enable from a flip-flop, 02147c3 (taken back) | 185.70, 191.98, 184.64 | 124.18, 119.37, 125.98 | 4,093 | 2,677 |

With the output stage every seed's tx figure is set by the block RAM
itself, its 4.26 ns clock-to-out and a route of 0.87 to 1.11 ns to the
register beside it (seed 1 of 925ecbd):

```
Info:   clk-to-q  4.26  4.26 Source cluster_fifo.storage.0.1.DOB10
Info:    routing  0.87  5.13 Net cluster_fifo.ram_data[64] (75,46) -> (75,47)
Info:      setup  0.00  5.13 Source cluster_fifo.ram_out_TRELLIS_FF_Q_46.M
```

That floor lies between 184 and 195 MHz with the placement, so the tx side
cannot reach 200 MHz out of context while the FIFOs read a DP16KD without its
output register. Synthesis does not infer that register (`REGMODE_B` stays
`NOREG`), and an instance of the cell would need a model with the output
register in every simulation of the image, the netlist run included.

What failed or was not checked:

* The tx side misses 200 MHz on every seed, by the block RAM floor above. It
  has 1.3 to 1.5 ns of slack at the 150 MHz tx clock.
* The core figures move with the placement of the tx changes, and seed 2 of
  the Gray trial missed 115 MHz in the slot's input stage. No core-side
  logic was changed by this work.
* Packed on the full image of 67724dd with the FIFO of 925ecbd, the tx
  register block, the credit link and the output stage together add 93
  TRELLIS_COMB, 2,422 flip-flops and 64 TRELLIS_RAMW to the 80,655 COMB
  (96%) that the image packs without them. Out of context the slot alone
  grows by 64 COMB and 267 flip-flops. No full run was made with these
  changes in this record.

## Registered event age test

In the twelfth full run the worst core path of three seeds was a slot's
event age test: the slot's copy of the sequence number, a subtraction from
the event's close time, a compare with `insert_limit`, then `skip` into the
write pointers of both SP queues. Out of context the same path set the
core figure of every seed at 02cb31f (seed 3):

```
Info:   clk-to-q  0.40  0.40 Source current_TRELLIS_FF_Q_8.Q
Info:    routing  1.63  6.53 Net sp_valid_LUT4_C_Z[3] (61,68) -> (58,45)
Info:    routing  0.85  7.56 Net engine_queue.write (58,45) -> (55,45)
Info:      setup  0.00  8.55 Source engine_queue.write_pointer_TRELLIS_FF_Q_9.DI
Info: 3.03 ns logic, 5.52 ns routing
```

The slot now computes the test a cycle ahead from the next values of its
inputs and keeps the result in the `skip` flip-flop. The top level loads
each slot's `now_seq` copy from the records that the aligner takes, so it
equals the local sequence number of the current cycle, which is the next
value of the copy that the test used before. The next close time is the
descriptor's when an event is taken and the current event's otherwise, and
both ages are compared in parallel so that the take only selects between
two finished results. The sticky skip of an event is folded into the same
register. Every SP is therefore tested against exactly the age it had
before, and only a write of `INSERT_LIMIT` reaches the test one core cycle
later, which no case can see because the registers are written before the
links start.

Seeds 1 to 3 in MHz against 115 (core) and 200 (tx), both states placed
with the synthesis and nextpnr commands of `make engine-ooc` (the matrix
engine alone was not placed again):

| State | core | tx | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|
| before, 02cb31f | 124.63, 129.79, 116.95 | 181.36, 187.48, 164.20 | 4,014 | 2,658 |
| after, f9dec02 | 136.54, 131.93, 125.87 | 170.36, 184.74, 144.61 | 4,044 | 2,659 |

The age test has left every seed's list. The core figure is now set by the
matrix engine's label-merge step, into its own registers on seeds 1 and 3
and into the slot's operation register on seed 2, with 5.5 to 6.1 ns of
routing.

The unit bench drives `now_seq` one cycle ahead of the SP that it applies
to, and the close times of neighbouring events are now 97 ticks apart, more
than the bench's limit of 50. A slot that registers the test from the
current event's close time alone fails 13 of 14 directed and 2,998 of 3,000
random events with this bench, and passes every event with close times 3
ticks apart, as the bench had them. `make engine-test` passes 34,324
checks, `make tb-test` passes with all 41 image cases at
5c192d1 with the change, `matrix_overflow`, `discarded_sps`,
`low_deadline`, `long_baseline` and `baseline` pass again at 02cb31f, and `make synth` finds every slot's
`now_seq` copy in its own 16 flip-flops.

What failed or was not checked:

* The tx side misses 200 MHz on every seed in both states. Seeds 1 and 3
  lost 11 and 20 MHz with the new placement, on the decode of the cluster
  FIFO's synchronized write pointer (seven LUT levels), which this change
  does not touch. Seed 3 at 144.61 MHz is below the 150 MHz tx clock.
* The before figures differ from those recorded for 925ecbd above (121.74,
  132.33 and 125.93 MHz core), so the table compares two runs of this
  round only.
* No image case skips an SP: every `SLOT_SKIPPED` the model expects is 0.
  The skip itself is checked only by the unit bench, whose aged events
  skip every SP, so the sticky skip within a partly aged event is not
  exercised.

## Accumulator without its zero entry

Commit 224f732 takes the "no label" total of the label accumulator from
logic and closes its root write during reset. `make engine-ooc
ENGINE_OOC_SEEDS="1 2"` on exports of 73997dd and of the change:

| Clock | 73997dd seed 1 | seed 2 | 224f732 seed 1 | seed 2 |
|---|---|---|---|---|
| core (115 target) | 136.54 | 131.93 | 136.20 | 126.28 |
| tx (200 target) | 170.36 | 184.74 | 186.43 | 186.36 |

The worst core path stays in the matrix engine's label merge on both seeds.
The accumulator alone, placed out of context at 115 MHz, grows from 94 to
133 LUT4 and runs at 206.7 and 202.5 MHz against 221.1 and 220.2.

## Open

* The tx side misses 200 MHz on every seed (186.19 to 194.93 MHz at
  925ecbd). Every seed is set by a DP16KD read without the output register,
  whose 4.26 ns clock-to-out leaves too little of the 5 ns period for even
  the register beside it. It meets the 150 MHz tx clock itself.
* Seed 3 misses the core clock inside the shared FIFO.
* Hold was not reported separately, and no routed-delay check of the clock
  crossings was made.
