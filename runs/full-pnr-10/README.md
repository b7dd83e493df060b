# Tenth full place and route

This run places the complete image with the fix of the ninth run's tx path,
the reorder's oldest-head search over two registered stages (commit
d55f8a7). It also holds the other units' commits since the ninth run. The
image fills 93% of the logic cells and places without the floorplan regions.

The netlist was synthesized with `flow/synth.ys` from an export of commit
d55f8a7 (`git archive`). `make release FLOORPLAN=none` ran seeds 1 to 4 side
by side at nice 0 from 22:42 UTC with the arguments of `flow/pnr.sh`
(`--placer static`, no `--pre-place`, no allow-fail or allow-unconstrained
option). The seeds ended after 25 to 30 minutes with status 1, because
clocks were missed, and `make -k` went on to the crossing bounds, the hold
summary (with the 0.35 ns margin of commit 939ade8) and the bitstream.

Utilization: 78,232 TRELLIS_COMB (93%), 41,914 TRELLIS_FF (50%), 988
TRELLIS_RAMW, 126 DP16KD (60%), 16 MULT18X18D. The copy check found all 12
copies.

## Clocks

Routed Fmax from `scripts/timing_summary.py`, in MHz.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core | 85.72 | 78.76 | 80.15 | 78.30 | 78.03 |
| tx | 150.01 | 113.60 | 106.66 | 109.10 | 111.48 |
| rx 0 | 150.01 | 137.63 | 168.61 | 161.11 | 163.67 |
| rx 1 | 150.01 | 153.73 | 149.99 | 170.53 | 139.76 |
| rx 2 | 150.01 | 154.46 | 157.63 | 155.09 | 133.37 |
| rx 3 | 150.01 | 153.44 | 151.45 | 153.44 | 154.56 |
| sdram | 133.33 | 165.98 | 154.27 | 144.63 | 143.31 |
| eth | 125.00 | 133.51 | 141.84 | 135.63 | 147.21 |
| rgmii rx | 125.00 | 229.67 | 240.73 | 230.41 | 241.31 |
| bx | 40.00 | 120.44 | 122.10 | 113.86 | 128.49 |
| sequencer | 38.75 | 273.60 | 163.51 | 222.22 | 154.39 |

core and tx miss on every seed. Seed 3 meets all four receive clocks, and
seed 2 misses rx 1 by 0.02 MHz.

## Worst paths

| Clock | Path and cause |
|---|---|
| tx | seeds 1, 2 and 4: the tx register crossing's `reg_address` into the tx register block's `out_frames` counter (seed 1: 3.01 ns logic, 5.79 ns routing); seed 3: the reorder's `near_open` at (104,74) through a cluster ready into slot 6's `second_half` at (104,19), 7.40 ns of routing |
| core | the aligner's link tracker into `counter_step` at the right edge (seed 1, 10.14 ns routing), slot outputs into the core register block's `own_step` at (117,45) (seeds 2 and 3), and a matrix engine's label-merge loop (seed 4) |
| rx | `decoded_fault` and `decoded_code` from the assembly, the disparity register from `code`, and on seeds 2 and 4 the fan-out of `datapath_clear` across a receiver's lanes (seed 4: (56,14) to (10,2), 5.84 ns routing) |
| eth | the MAC sender's `index` and `body_end` |

The reorder's oldest-head search is off the list. The tx clock is now set
by the tx register block on three seeds, and on seed 3 by a cluster ready,
which still reaches a slot through the tx reset and the reset delay of the
buffers rather than from a single flip-flop.

## Hold and crossings

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core | 0.327 | 0.407 | 0.327 | 0.327 |
| tx | 0.327 | 0.327 | 0.327 | 0.407 |
| rgmii rx | 0.342 | 0.342 | 0.342 | 0.342 |
| every other clock | 0.407 or more | 0.407 or more | 0.407 or more | 0.407 or more |

The core and tx misses lie at block RAM read addresses (centroid tables and
cluster FIFOs), and the rgmii rx miss at the input register of `eth_rx_ctl`,
as in the ninth run. nextpnr printed no hold violation and no clock-to-clock
delay. `scripts/crossing_delays.py` bounds 49 crossings on every seed, each
within its bound. `ecppack` packed seed 1 (2,219,793 bytes). The placement
picture (`placement.png`) is of seed 3.

## Against the ninth run

Best and worst seed, in MHz.

| Clock | Run 8 (2 seeds) | Run 9 | Run 10 |
|---|---|---|---|
| core | 75.00-80.35 | 70.11-82.95 | 78.03-80.15 |
| tx | 96.92-105.49 | 99.37-107.10 | 106.66-113.60 |
| rx, worst of 4 clocks | 130.67-141.40 | 137.01-148.70 | 133.37-153.44 |
| eth | 119.12-121.11 | 137.55-149.75 | 133.51-147.21 |

## What failed or was not run

* core and tx miss on every seed, and hold misses its margin on tx, core and
  rgmii rx.
* The image testbench ran on the same export before the run: 37 cases
  passed, the listed miss `reset_sdram_first_cycle` still fails, and
  `long_baseline` was not run.
