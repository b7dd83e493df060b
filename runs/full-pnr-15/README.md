# Fifteenth full place and route

This run places commit a5d571a. Against the fourteenth run (a3cd8bc) it adds
the three fault repairs and nothing else: both sides of every pulse crossing
reset together (3245b70), the label accumulator without its never-written
zero entry and with its root write closed in reset (224f732), and the link
trackers that take every word in one core cycle, with the sort buffers
holding the covered BX steps and every EE timed from its arrival at the
receiver (588686f, f6ad76c, a5d571a). The commits between them change only
documents, tests and run records.

The netlist was synthesized with `flow/synth.ys` from an export of commit
a5d571a. `make release FLOORPLAN=none -k` ran seeds 1 to 4 side by side with
the arguments of `flow/pnr.sh`, from 00:52 UTC. Synthesis and packing took
8 minutes. Seeds 1, 3, 2 and 4 ended after 40, 40, 49 and 56 minutes with
status 1, and `make -k` went on to the crossing bounds, the hold summary and
the bitstream.

Utilization: 82,622 TRELLIS_COMB (98%), 49,636 TRELLIS_FF (59%), 135 DP16KD
(64%), 1,052 TRELLIS_RAMW, 16 MULT18X18D. Synthesis gives 56,410 LUT4 and
7,183 CCU2C, against 54,771 and 6,956 at 85fd4b0.

## Clocks

Routed Fmax from `scripts/timing_summary.py`, in MHz.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core | 85.72 | 77.35 | 87.56 | 86.17 | 90.35 |
| tx | 150.01 | 144.26 | 138.66 | 131.94 | 147.56 |
| rx 0 | 150.01 | 148.21 | 171.12 | 158.05 | 169.58 |
| rx 1 | 150.01 | 172.65 | 162.13 | 169.49 | 165.51 |
| rx 2 | 150.01 | 171.61 | 164.47 | 134.77 | 159.57 |
| rx 3 | 150.01 | 184.98 | 171.26 | 166.69 | 179.60 |
| sdram | 133.33 | 151.95 | 164.31 | 153.30 | 147.69 |
| eth | 125.00 | 135.69 | 134.39 | 140.79 | 133.10 |
| rgmii rx | 125.00 | 228.15 | 238.32 | 252.02 | 239.01 |
| bx | 40.00 | 106.73 | 111.77 | 103.79 | 103.42 |

No seed meets every clock. tx misses on every seed, by 2.45 MHz on seed 4.
Seeds 2 and 4 meet every other clock. The committed seed 1 misses core by
9.8% and rx 0 by 1.2%, and seed 3 misses rx 2 by 10%.

```
ERROR: Max frequency for clock                    '$glbnet$tx_clk': 147.56 MHz (FAIL at 150.01 MHz)
Info: Max frequency for clock                  '$glbnet$core_clk': 90.35 MHz (PASS at 85.72 MHz)
ERROR: Max frequency for clock                  '$glbnet$core_clk': 77.35 MHz (FAIL at 85.72 MHz)
```

## Worst paths

| Clock | Path and cause |
|---|---|
| core, seed 1 | the switch's `slot_open` into the close's queue room (`room_without_close`, `room_after_close`), 3.70 ns cells and 9.23 ns routing with one route of 3.62 ns, the path of seed 2 in the fourteenth run |
| core, seeds 2 to 4 | a core reset copy into a slot's accumulator `op_ready` and its operation queue (seed 2); a tracker's `trailing` through its pass-through flag into the drain count (seed 3, 2.02 ns cells, 9.59 ns routing); the switch's `event_desc` into a slot (seed 4) |
| tx | a transmitter's `column_near` into a lane register (seeds 1, 3 and 4, 2.02 ns cells, 4.8 to 5.6 ns routing); a tx reset copy into the reorder's `queue_pop` (seed 2, 6.17 ns routing) |
| rx 0, seed 1; rx 2, seed 3 | a lane's `stage_symbol` into its running disparity (`stage_rd`, `same`), 1.66 to 1.84 ns cells and 4.9 to 5.8 ns routing inside one receiver |

None of the failing paths runs through the logic that the repairs added.
On seed 2 the receiver's new sequence synchronizer into its Gray decode is
the worst rx 1 path (1.66 ns cells, 4.51 ns routing, 162.13 MHz, met). The
repairs add about 2,200 logic cells, and at 98% of the logic cells the
placer spreads the units further: the picture (seed 4) shows the aligner
and switch over the middle of the die.

## Hold and crossings

Every clock keeps at least 0.655 ns of hold slack against the 0.35 ns margin
on every seed (`make hold`, 11 passed per seed). The input pin `eth_rx_ctl`
shows 0.342 ns and belongs to the RGMII budget of the I/O timing document.
`scripts/crossing_delays.py` bounds 53 crossings on every seed, none over
its bound. The four new ones are the timing unit's Gray-coded sequence
number into the receivers (2.5 to 2.7 ns against 6.67 ns). `ecppack` packed
seed 1.

## Against the fourteenth run

Best and worst seed, in MHz.

| Clock | Run 14 | Run 15 |
|---|---|---|
| core | 80.67-88.68 | 77.35-90.35 |
| tx | 127.89-149.77 | 131.94-147.56 |
| rx, worst of 4 clocks | 172.98-178.99 | 134.77-162.13 |
| eth | 124.05-133.19 | 133.10-140.79 |

## What failed or was not run

* No seed meets every clock: tx misses on every seed, core and rx 0 on the
  committed seed 1, rx 2 on seed 3.
* `make ci` passed 36 of 36 steps at cee0ee2 in a clean clone with an empty
  HOME (541 s), whose RTL is that of a5d571a. `make tb-test` passed all 51
  image cases, `make rate-run` 4 of 4, `make four-state` and `make
  gate-smoke` on exports of a5d571a (`runs/rate-run`, `runs/four-state`,
  `runs/gate-smoke`). Coverage was not rerun.
* No floorplan regions were used, and router2 was not tried again.
