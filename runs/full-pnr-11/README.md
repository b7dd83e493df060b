# Eleventh full place and route

This run places commit 34926c2, whose RTL differs from the tenth run only by
the Gray pointer decode of the dual-clock FIFO (one parity reduction per bit,
commit 56c779f). It is the starting point for the fixes that follow, and the
first run whose hold is summarized with the lower bound of the data arrival
that includes the driving cell (commit e4ab7cc).

The netlist was synthesized with `flow/synth.ys` from an export of commit
34926c2 (`git archive`). `make release FLOORPLAN=none` ran seeds 1 to 4 side
by side from 23:55 UTC with the arguments of `flow/pnr.sh` (`--placer
static`, no `--pre-place`, no allow-fail or allow-unconstrained option). The
seeds ended after 23 to 29 minutes with status 1, and `make -k` went on to the
crossing bounds, the hold summary and the bitstream.

Utilization: 78,446 TRELLIS_COMB (93%), 41,914 TRELLIS_FF (50%), the same as
the tenth run.

## Clocks

Routed Fmax from `scripts/timing_summary.py`, in MHz.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core | 85.72 | 77.73 | 76.94 | 79.56 | 73.65 |
| tx | 150.01 | 107.19 | 100.09 | 103.98 | 109.28 |
| rx 0 | 150.01 | 161.08 | 159.34 | 149.68 | 152.16 |
| rx 1 | 150.01 | 156.59 | 131.48 | 148.72 | 141.46 |
| rx 2 | 150.01 | 151.15 | 152.18 | 152.30 | 158.20 |
| rx 3 | 150.01 | 166.06 | 147.12 | 158.48 | 166.39 |
| sdram | 133.33 | 168.89 | 161.58 | 150.08 | 158.93 |
| eth | 125.00 | 145.56 | 146.37 | 139.92 | 132.31 |
| rgmii rx | 125.00 | 252.78 | 232.40 | 235.07 | 228.57 |
| bx | 40.00 | 126.20 | 129.00 | 117.90 | 111.45 |

Seed 1 meets all four receive clocks. core and tx miss on every seed, within
the spread of the tenth run.

## Worst paths

| Clock | Path |
|---|---|
| core | seed 1: the link tracker's `hold` through the receiver's `core_reset_request`, `draining` and the tracker's `word_valid` into the drop causes and `counter_step` (2.74 ns cells, 10.13 ns routing); seed 3: a matrix engine's `matrix_touched` through the window clear, `op_queue.space` and `evict_pulse` into the cells of another window (10.63 ns routing); seed 4: the close's `read_valid` through `passed_next` and `close` into `lead` (4.05 ns cells, 9.53 ns routing) |
| tx | seed 1: the tx register crossing's `reg_address` into `out_frames` (3.12 ns cells, 6.21 ns routing); seeds 3 and 4: the tx reset copy through the reorder's `near_open` into a slot's `pair_held`, cluster FIFO pop and `second_half` (7.57 to 8.32 ns routing) |
| rx | the lanes' running disparity from `code`, the fan-out of `datapath_clear` and the comma search |

## Hold and crossings

With the bound of commit e4ab7cc every clock keeps at least 0.643 ns against
the 0.35 ns margin on every seed (core 0.643 to 0.683, tx 0.655 to 0.683).
The input pin path of `eth_rx_ctl` (0.342 ns from its input delay to the
IDDRX1F) is listed apart and belongs to the RGMII receive budget of the I/O
timing document. The release run itself still used the summary of commit
34926c2, which took the last net alone and failed core, tx and rgmii rx by 8
to 35 ps, as in the tenth run. `scripts/crossing_delays.py` bounds 49
crossings on every seed, and `ecppack` packed seed 1.

## What failed or was not run

* core and tx miss on every seed, and rx 0, 1 or 3 on seeds 2 to 4.
* The image cases were not rerun on this export. Its RTL is that of commit
  56c779f, whose clean-clone CI run passed all 39 image cases.
