# Fourteenth full place and route

This run places commit a3cd8bc. Against the thirteenth run it adds the
registered descriptor handshake between the close and the switch and the
shorter tracker verdict (2458944, 955f1d1, d092248), the slot's event age test
from next-cycle values (f9dec02), the core register block's area cuts (4c08860
to d54f55c), and the framer's claim without the tx reset (a3cd8bc). The later
commits 744832a (default `DEADLINE` 285 and `INSERT_LIMIT` 245, reset values
only) and 85fd4b0 (a constant written as `1'b1`) change no logic path.

The netlist was synthesized with `flow/synth.ys` from an export of commit
a3cd8bc. `make release FLOORPLAN=none` ran seeds 1 to 4 side by side from
03:55 UTC with the arguments of `flow/pnr.sh`. Seeds 3, 4, 1 and 2 ended
after 47, 55, 58 and 68 minutes with status 1, and `make -k` went on to the
crossing bounds, the hold summary and the bitstream.

Utilization: 80,391 TRELLIS_COMB (96%), 48,536 TRELLIS_FF (58%), 135 DP16KD
(64%), 16 MULT18X18D.

## Clocks

Routed Fmax from `scripts/timing_summary.py`, in MHz.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core | 85.72 | 85.36 | 86.20 | 80.67 | 88.68 |
| tx | 150.01 | 127.89 | 133.40 | 149.77 | 136.54 |
| rx 0 | 150.01 | 173.94 | 193.65 | 193.80 | 185.05 |
| rx 1 | 150.01 | 181.82 | 193.09 | 179.40 | 172.98 |
| rx 2 | 150.01 | 186.71 | 181.95 | 181.95 | 177.40 |
| rx 3 | 150.01 | 192.05 | 191.90 | 178.99 | 175.90 |
| sdram | 133.33 | 151.63 | 166.61 | 156.64 | 165.04 |
| eth | 125.00 | 124.08 | 124.05 | 133.19 | 129.12 |
| rgmii rx | 125.00 | 219.25 | 213.72 | 220.56 | 203.46 |
| bx | 40.00 | 106.45 | 109.37 | 107.75 | 117.12 |

No seed meets every clock. core is met on seeds 2 and 4 and misses by 0.4%
on the committed seed 1, tx comes within 0.24 MHz on seed 3, every receive
clock is met on every seed, and eth misses by 0.9 MHz on seeds 1 and 2.

```
ERROR: Max frequency for clock                    '$glbnet$tx_clk': 149.77 MHz (FAIL at 150.01 MHz)
Info: Max frequency for clock                  '$glbnet$core_clk': 88.68 MHz (PASS at 85.72 MHz)
```

## Worst paths

| Clock | Path and cause |
|---|---|
| tx | seeds 1, 2 and 4: the reorder's head registers (`near_summary`) into its oldest-head search (2.0 ns cells, 5.2 to 5.8 ns routing with single routes of up to 3.1 ns inside the reorder); seed 3: the same registers into `head_match` (1.66 ns cells, 5.02 ns routing) |
| core | seed 1: the switch's `event_desc` into a slot's `ev_valid` and input state (3.13 ns cells, 8.58 ns routing); seed 3: a core reset copy into a slot's accumulator `op_ready` and its operation queue's LUT RAM read (4.2 ns of one route); seed 4: a slot's drain state through `word_first` into its record queue's read (two routes of 3.2 and 3.3 ns); seed 2: the switch's `slot_open` through the close's queue room and backlog RAM into `head_slot` (1.66 ns cells, 9.95 ns routing) |
| eth, seeds 1 and 2 | the MAC parser's `udp_length` into `room` (2.70 ns cells, 5.36 ns routing) |

The framer, the close and the slots' age test are off the list. What is
left are paths of two to four LUTs whose cells the placer spreads over the
die at 96% of the logic cells.

## Hold and crossings

Every clock keeps at least 0.655 ns of hold slack against the 0.35 ns margin
on every seed (`make hold`, 11 passed per seed), `scripts/crossing_delays.py`
bounds 49 crossings on every seed, and `ecppack` packed seed 1. The picture
is of seed 3.

## Router trial

router2 was tried on the placement of the thirteenth run's seeds 1 and 2,
with and without `--tmg-ripup`. It did not converge: the overused wires fell
to about 9,900 and then rose to 19,000 to 27,000 by iteration 27, and the four
trials were stopped. The flow keeps router1.

## Against the thirteenth run

Best and worst seed, in MHz.

| Clock | Run 13 | Run 14 |
|---|---|---|
| core | 83.82-90.51 | 80.67-88.68 |
| tx | 117.63-134.59 | 127.89-149.77 |
| rx, worst of 4 clocks | 143.37-180.34 | 172.98-178.99 |

## What failed or was not run

* No seed meets every clock: tx misses on every seed, core on seeds 1 and 3,
  eth on seeds 1 and 2.
* The image cases passed on this commit's tree before the run (41 of 41 with
  the framer change); `make ci` passed 36 of 36 steps at 85fd4b0.
