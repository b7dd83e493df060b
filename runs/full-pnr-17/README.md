# Seventeenth full place and route

This run places commit 59f4391: the netlist of the sixteenth run's C with
the FIFO read enable tied high (aff8713), the reorder's take and the
runner's write decision off set, reset and enable pins (98a58e8), the
close's head loaded from a second register (b696c12), and the receiver's
held activity bit (59f4391). It was synthesized with `flow/synth.ys` and
placed with `make release FLOORPLAN=none -k` from 08:20 UTC, seeds 1 to 4
side by side, and seeds 5 and 6 with `flow/pnr.sh` from 08:47.

Utilization: 78,557 TRELLIS_COMB (93%), 49,978 TRELLIS_FF, 135 DP16KD, 1,052
TRELLIS_RAMW, 16 MULT18X18D. Synthesis gives 53,893 LUT4 and 6,699 CCU2C.

## Clocks

Routed Fmax from `scripts/timing_summary.py`, in MHz.

| Clock | Target | Seed 4 | Seed 2 | Seed 3 | Seed 5 | Seed 6 |
|---|---|---|---|---|---|---|
| core | 85.72 | 93.76 | 86.10 | 82.38 | 89.07 | 102.28 |
| tx | 150.01 | 155.47 | 149.75 | 152.30 | 149.68 | 146.48 |
| rx, worst of 4 | 150.01 | 169.72 | 184.67 | 154.01 | 172.71 | 164.74 |
| sdram | 133.33 | 153.35 | 151.33 | 157.65 | 152.63 | 148.99 |
| eth | 125.00 | 140.77 | 137.38 | 139.70 | 130.26 | 134.73 |
| bx | 40.00 | 113.20 | 114.46 | 118.34 | 116.33 | 131.42 |

Seed 4 meets every clock and is now the committed seed (`flow/seed`), with
seeds 2, 3 and 5 as the other three of `make release`. Each of them misses
one clock: tx by 0.26 MHz on seed 2 and 0.33 MHz on seed 5, core by 3.9% on
seed 3. Seed 6 misses tx. Seed 1 did not route: it was stopped after 37
minutes of routing with 264,528 overused wires, as seed 1 of two netlists
of the sixteenth run stalled.

```
Info: Max frequency for clock                    '$glbnet$tx_clk': 155.47 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock                  '$glbnet$core_clk': 93.76 MHz (PASS at 85.72 MHz)
```

## Worst paths of the misses

| Seed | Clock | Path |
|---|---|---|
| 2 | tx | a reorder cluster store's read pointer through the LUT RAM read into the framer's word data, 0.94 ns cells and 5.74 ns routing |
| 5, 6 | tx | the block RAM clock-to-output of a slot FIFO (4.10 to 4.26 ns) and a 2.6 ns route into `ram_out` |
| 3 | core | the close's registered `tick` through the lead's add and the `passed_next` compare (two carry chains in series) into `ready_next`, 3.00 ns cells, 9.14 ns routing |

## Hold, crossings and bitstream

On seeds 2 to 6 every clock keeps at least 0.655 ns of hold slack against
the 0.35 ns margin (`scripts/hold_summary.py`, 11 passed per seed; the input
pin `eth_rx_ctl` belongs to the RGMII budget), and
`scripts/crossing_delays.py` bounds 53 crossings on each, none over its
bound. `ecppack` packed seed 4. The picture is seed 4.

## What failed or was not run

* Only the committed seed meets every clock; the requirement asks for one of
  the three others as well.
* Seed 1 did not finish routing. Hold, crossings and the bitstream were run
  by hand with the commands of `make hold crossings bit` on the seeds that
  routed, because the release target had been started with seed 1.
* `.ci/run` passed 36 of 36 steps at 59f4391 in a clean clone with an empty
  HOME (547 s); `make release-checks` passed 5 of 5 at 59f4391 (coverage
  95.3%, netlist smoke test, four-state, its self-test, rate runs 4 of 4).
