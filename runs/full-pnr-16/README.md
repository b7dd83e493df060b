# Sixteenth full place and route

This run placed three netlists made during the recovery of the area and
timing that the three fault repairs of a5d571a had cost. Each was
synthesized with `flow/synth.ys` from an export of its commit and placed
with `make release FLOORPLAN=none -k`, seeds 1 to 4 side by side, with the
arguments of `flow/pnr.sh`.

| Netlist | Commit | Against a5d571a | TRELLIS_COMB | DP16KD |
|---|---|---|---|---|
| A | ae35e72 | split 8b/10b encoder, reorder search from registers, engine row masks and record queue in block RAM, smaller core register block, receiver without the alignment pulse at a domain reset | 79,513 (95%) | 151 |
| B | eb55a9e | A with the smaller sort buffers and trackers and the fast-command decoder that waits for an idle line after a reset | 77,849 (93%) | 151 |
| C | eb55a9e with the record queue back in LUT RAM, the RTL of 1172a3c | B without the 16 block RAMs of the record queues | 78,520 (93%) | 135 |

Netlist C synthesizes to 53,844 LUT4, 6,705 CCU2C, 49,878 flip-flops, 1,052
LUT RAM blocks, 135 DP16KD and 16 MULT18X18D, against 56,410 LUT4 and 7,183
CCU2C at a5d571a.

## Routing

A and B need 151 of the 208 block RAMs, and the static placer reports the
RAM group at 72.6% against its 70% target. Their routing often stalled:
seeds 1 and 2 of A were stopped after 47 minutes with 265,412 and 317,191
overused wires, seed 3 of A after 90 minutes with 61,611, seed 1 of B after
91 minutes with 54,237, and seed 3 of B after 101 minutes with 13,371 left.
Every seed of C finished in 45 to 79 minutes. The placements of C ended with
504,231 to 549,059 of wire against 535,321 to 585,256 for B, while the
rip-ups over the first 150,000 routing iterations were alike for all of
them (15,852 to 20,567, and 16,757 to 20,520 in the fifteenth run). The
commit message of 1172a3c quotes wire lengths from the middle of placement
and a rip-up ratio from the first minutes of routing; the figures above are
those at the end. The cause of the stalls is not proven, but C routes every
seed, so the record queues went back to LUT RAM (1172a3c).

## Clocks

Routed Fmax from `scripts/timing_summary.py`, in MHz. A dash marks a seed
that was stopped before routing ended.

| Clock | Target | A 4 | B 2 | B 4 | C 1 | C 2 | C 3 | C 4 |
|---|---|---|---|---|---|---|---|---|
| core | 85.72 | 95.28 | 83.82 | 92.42 | 81.06 | 88.81 | 89.66 | 82.25 |
| tx | 150.01 | 143.27 | 145.62 | 147.84 | 147.73 | 142.33 | 146.07 | 148.83 |
| rx, worst of 4 | 150.01 | 164.77 | 155.76 | 178.70 | 173.07 | 178.51 | 160.33 | 192.64 |
| sdram | 133.33 | 145.33 | 162.52 | 161.79 | 162.00 | 161.66 | 165.78 | 148.48 |
| eth | 125.00 | 143.35 | 132.07 | 130.38 | 124.91 | 131.82 | 120.29 | 151.40 |
| bx | 40.00 | 132.33 | 124.07 | 117.26 | 107.50 | 126.94 | 108.40 | 121.89 |

Every receive clock is met on every seed that routed, and the lane's
disparity stage is off the worst rx paths. No seed meets the tx clock.
Seed 1 of C, the committed seed, misses the core clock by 5.4%, tx by 1.5%
and eth by 0.1%.

```
ERROR: Max frequency for clock                    '$glbnet$tx_clk': 147.73 MHz (FAIL at 150.01 MHz)
ERROR: Max frequency for clock '$glbnet$eth_ref_clk$TRELLIS_IO_IN': 124.91 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock                  '$glbnet$core_clk': 81.06 MHz (FAIL at 85.72 MHz)
```

## Worst paths

| Clock | Seeds | Path |
|---|---|---|
| tx | C 1, 3, 4 | the reorder's `settled` through `head_match` and `take` into a LUT on the LSR of `settled`, 1.40 ns cells and 5.3 to 5.4 ns routing |
| tx | A 4, B 4 | an engine slot's FIFO read decision (`fetch`) into the block RAM's clock enable, with a route of 2.8 to 3.5 ns |
| tx | B 2 | the block RAM's clock-to-output of 4.10 ns and a 2.77 ns route into the FIFO's output register |
| core | C 1, C 4 | the switch's `slot_open` through the close's descriptor queue (`pop_desc`, the LUT RAM backlog read, `head_next`) into `head_slot`, 1.5 to 1.8 ns cells and 10.5 to 10.7 ns routing |
| core | B 2, C 3 | a core reset copy into the close's `tick` and through the carry chain of `lead` |
| eth | C 1, C 3 | the register runner's write decision into a LUT on the LSR of `run_write_data` |

## Hold and crossings

On every seed of C every clock keeps at least 0.655 ns of hold slack against
the 0.35 ns margin (`make hold`, 11 passed per seed; the input pin
`eth_rx_ctl` shows 0.342 ns and belongs to the RGMII budget), and
`scripts/crossing_delays.py` bounds 53 crossings, none over its bound.
`ecppack` packed seed 1 of C. The picture is seed 1 of C.

## What failed or was not run

* No seed of any netlist meets every clock. The paths of the table above
  were shortened in aff8713 (FIFO read enable), 98a58e8 (reorder `settled`,
  runner write data), and b696c12 (descriptor queue, lead), which the
  seventeenth run places.
* Hold and crossings were not run on A and B, whose seeds did not all
  route.
* `make release-checks` on an export of 1172a3c: coverage 95.3% of 5,394
  lines over 53 cases (met), the netlist smoke test passes with 2,385 checks
  on the RTL and the netlist, rate runs 4 of 4, and the four-state run failed
  with 4,817 of 127,264 checks on an unknown clock-alive flag of links 2 and
  3, mended in 9cabf3b.
