# Thirteenth full place and route

This run places commit 2660727 with the tx register block of commit c4efb0b
(a copy of the deadline for reads and a registered read stage per link). Against
the twelfth run it adds the counter bank's de Bruijn counters (7b5e699), the
close's first change (9a00b80), the slot FIFOs' block RAM output register
(925ecbd), the receiver's later decode trims (a5d454a, d9fa4bf), the UDP
checksum check and the MAC's drop count (47503aa, 20b585b).

The netlist was synthesized with `flow/synth.ys` from an export of commit
2660727 with the changed `rtl/regs/tx_registers.sv`. `make release
FLOORPLAN=none` ran seeds 1 to 4 side by side from 02:49 UTC with the
arguments of `flow/pnr.sh`. The seeds ended after 37 to 54 minutes with
status 1, and `make -k` went on to the crossing bounds, the hold summary and
the bitstream.

Utilization: 80,070 TRELLIS_COMB (95%), 48,505 TRELLIS_FF (57%), 1,100
TRELLIS_RAMW, 127 DP16KD.

## Clocks

Routed Fmax from `scripts/timing_summary.py`, in MHz.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core | 85.72 | 83.82 | 90.51 | 87.24 | 84.47 |
| tx | 150.01 | 117.63 | 134.59 | 132.42 | 128.29 |
| rx 0 | 150.01 | 183.49 | 167.39 | 143.37 | 169.41 |
| rx 1 | 150.01 | 187.23 | 166.36 | 166.86 | 181.06 |
| rx 2 | 150.01 | 189.57 | 194.48 | 178.60 | 177.56 |
| rx 3 | 150.01 | 183.32 | 180.34 | 156.18 | 171.97 |
| sdram | 133.33 | 158.30 | 166.94 | 154.77 | 162.81 |
| eth | 125.00 | 137.65 | 133.01 | 130.55 | 129.87 |
| rgmii rx | 125.00 | 244.20 | 229.36 | 258.60 | 212.86 |
| bx | 40.00 | 98.18 | 98.01 | 104.35 | 116.63 |

core is met on seeds 2 and 3, not on the committed seed 1. Every receive
clock is met on seeds 1, 2 and 4; seed 3 misses rx 0 at 143.37 MHz. tx
misses on every seed.

## Worst paths

| Clock | Path and cause |
|---|---|
| tx | seed 1: the reorder's head registers (`near_summary`) into the oldest-head search, with two routes of 2.2 and 3.0 ns inside the reorder; seeds 2 and 3: the tx reset copy through the framer's `space`, `start_pop` and group size into `claimed` (3.9 to 4.2 ns of one route); seed 4: a transmitter's column register into its lane disparity |
| core | seed 1: a slot's result queue through its output pairing (`word_first`, `pair_write`), two routes of 3.9 and 3.7 ns inside one slot; seeds 2 to 4: the close's `read_valid` through `idle_next` and `close` into `lead` or a sort buffer's record RAM (2.9 to 3.9 ns cells) |
| rx 0, seed 3 | a lane's staged symbol into its running disparity (1.84 ns cells, 5.14 ns routing) |

The tx register block and the slots' age test are off the list. The close's
`lead` step and queue room, the framer's reset and the slot's age test were
changed after this export (commits d092248, a3cd8bc, f9dec02).

## Hold and crossings

Every clock keeps at least 0.655 ns of hold slack against the 0.35 ns margin
on every seed (`make hold`, 11 passed per seed), `scripts/crossing_delays.py`
bounds 49 crossings on every seed, and `ecppack` packed seed 1. The picture
is of seed 2.

## Against the twelfth run

Best and worst seed, in MHz.

| Clock | Run 12 | Run 13 |
|---|---|---|
| core | 84.25-86.81 | 83.82-90.51 |
| tx | 127.53-136.04 | 117.63-134.59 |
| rx, worst of 4 clocks | 156.94-173.28 | 143.37-180.34 |

## What failed or was not run

* tx misses on every seed, core on seeds 1 and 4, rx 0 on seed 3.
* The image cases ran on the same export with the changed register block:
  40 of 41 passed, and `register_no_bunch_clock` missed its tx probe, which
  the search of commit 02cb31f then reached.
