# Output encoder depth and reset fan-out

The output encoder (two reorders and two framers) was timed alone with its
tx clock at 200 MHz, the 150 MHz target plus a third. Before this change it
met 200 MHz on two of three seeds. Its worst paths were the backlog update
(seed 1) and the reorder's oldest-head search (seeds 2 and 3), which also
limits tx in the fourteenth full run on seeds 1, 2 and 4. The change also
covers the two other reorder paths of the full runs: the head registers into
`head_match` (run 14, seed 3) and a tx reset copy through `queue_pop` into
the LSR of `active_select` (run 15, seed 2). After the change the encoder
meets 200 MHz on every seed with at least 19 MHz to spare, and it uses 100
fewer logic cells.

You repeat the timing run in an export with:

    $ make link-ooc LINK_OOC_UNITS=output_encoder

The before figures come from an export of commit 961d5d8 and the after
figures from the same export with the files of this change. Both were run
with nextpnr-ecp5 0.11.1, seeds 1 to 3 side by side, one thread each.

## Results

Routed Fmax of `clk`, in MHz.

| Seed | Before (961d5d8) | After |
|---|---|---|
| 1 | 198.53 | 219.25 |
| 2 | 200.40 | 242.37 |
| 3 | 207.17 | 237.87 |

```
ERROR: Max frequency for clock 'clk': 198.53 MHz (FAIL at 200.00 MHz)
Info: Max frequency for clock 'clk': 219.25 MHz (PASS at 200.00 MHz)
Info: Max frequency for clock 'clk': 242.37 MHz (PASS at 200.00 MHz)
Info: Max frequency for clock 'clk': 237.87 MHz (PASS at 200.00 MHz)
```

Resources of the whole encoder. The nextpnr figures are those of the
out-of-context run. The out-of-context target synthesizes with wide LUTs,
but the image is synthesized with `synth_ecp5 -nowidelut`, so the yosys
figures were taken that way. They are closer to what the image gains.

| Figure | Before | After |
|---|---|---|
| TRELLIS_COMB (nextpnr) | 4,321 | 4,221 |
| TRELLIS_FF (nextpnr) | 3,054 | 3,098 |
| TRELLIS_RAMW (nextpnr) | 168 | 168 |
| LUT4 (`-nowidelut`) | 2,312 | 2,200 |
| CCU2C (`-nowidelut`) | 341 | 361 |
| LUT4 + 2 CCU2C + 4 DPR16X4 | 3,666 | 3,594 |

Worst paths after the change, all inside one link.

| Seed | Path | Delay |
|---|---|---|
| 1 | `queue_read` through the queue head's slot (LUT RAM read) into `blocked` | 1.12 ns cells, 3.45 ns routing |
| 2 | the framer's word FIFO read into `staged` | 1.12 ns cells, 3.01 ns routing |
| 3 | `queue_read` into `blocked`, as seed 1 | 1.24 ns cells, 2.96 ns routing |

## Causes and fixes

The search registered the indices of the two pair winners and then
selected their sequence numbers through those indices into the third
comparison. This put a multiplexer, a 16-bit carry chain and a select in
one cycle, and yosys turned the constant select into an LSR term of
`oldest`. The search now compares the four heads pairwise straight from
their registers (`low_winner`, `high_winner` and the four cross terms in
`high_first`), and the pick is one LUT. The tie order of the old tree is
kept, so the same head is chosen in every case. When the slot moves to the
oldest head, the expected sequence number is now taken from the head copy
two cycles later instead of through a second multiplexer. Note that a
restart of the rotation therefore takes two cycles more than before.

`head_match` compared the current slot's sequence number with the expected
one in the same cycle as the slot multiplexer. It is now compared from the
registered head copy a cycle later, and the presence flag goes through two
registers (`head_present`, `head_valid`) so that a head which arrives while
the rotation waits is never judged against an old number. The rotation
waits two cycles after a take (`settling`, `settled`) instead of one. This
costs nothing at the full event rate, because the pipeline already blocks
the two cycles after a take. A summary that arrives after its turn has come
is taken one cycle later than before.

The backlog update added `fsize + 1`, then subtracted the sent word, which
gave two carry chains in series from `fsize` (seed 1 before the change).
The header and the sent word now fold into one addend and its carry-in, so
the update is one chain. The accumulator (`committed`) holds the committed
words alone, and the header of the event being decided is taken off in the
free-space sum as a complement. The backlog report therefore needs no
subtractor of its own, and it shows the same value in the same cycle as
before.

The mover's event registers (`active`, `active_select`, `remaining`,
`last`, the four `discard` counts), the expected sequence number and the
framer's `event_left` no longer have a reset. Each is loaded before it is
read, and the state that gates it (`move`, `synced`, `discarding`,
`event_done`) is still reset. The reset then no longer reaches any clock
enable in the encoder. The table counts the flip-flop inputs in the
synthesized netlist that the reset drives directly or through logic (a
combinational path through LUT RAM is followed only from its read address).

| Flip-flop input | Before | After |
|---|---|---|
| LSR, reset directly | 710 | 632 |
| LSR, reset through logic | 38 | 34 |
| CE, reset directly or through logic | 200 | 0 |
| D, reset through logic | 92 | 12 |

Two small cuts remove logic from the decision pipeline. The remaining
time uses the borrow of `deadline - age` as the comparison of age and
deadline, and the free space is compared with the cluster count on its low
ten bits only, because a higher bit already exceeds any count.

## Tests

| Check | Result |
|---|---|
| `make link-lint` | passed |
| `make link-test` | 1,787 passed, 0 failed (output_tb 34 of 34) |
| `make tb-test TB_TOP_JOBS=3` | 3 of 3 steps, 51 of 51 image cases |
| `make four-state` | 127,264 passed, 0 failed |

The output testbench gains a case in which one sequence number is missing.
It expects exactly one order error and every event afterwards on both
links, with no truncation. Every earlier case of the testbench passes
unchanged, and it reports the same truncation counts as before (46 and
100). A copy of the reorder of 961d5d8 with the restart left at the current
slot (the line `slot <= oldest;` deleted) passes all 29 checks of the old
testbench, and it fails the new case with 263 order errors and 100 events
of link 0 lost. The same fault in the new reorder fails the case with 50
order errors.

## Not checked

The full image was not placed and routed with this change, so the gain at
98% of the logic cells is not known. The line coverage was not rerun. The
four-state run uses idle traffic only, so the registers that lost their
reset were checked there only up to their first load. The backlog is 12 bits wide, as
before, and it can wrap only if the deadline register is set far above its
default. The old and new free-space sums differ only at 4,095 committed
words, where the old sum wrapped.
