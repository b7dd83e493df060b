# Ninth full place and route

This run places the complete image with the receiver's re-encode taken from
the constant balance tables (commit a05ca91) and with registers for the
slots' summary heads and cluster words by the reorder (commits 45fbcf1 and
85f0b38). The image fills 93% of the logic cells, so it places without the
floorplan regions.

The netlist was synthesized with `flow/synth.ys` from an export of commit
85f0b38 (`git archive`), so no uncommitted edit entered it. `make release
FLOORPLAN=none` ran seeds 1 to 4 side by side at nice 0 from 21:52 UTC, with
the arguments of `flow/pnr.sh` (`--placer static`, no `--pre-place`, no
allow-fail or allow-unconstrained option). Every seed legalised at once and
ended after 26 to 30 minutes with status 1, because clocks were missed. The
post-route dump, the report and the routed configuration were written on
every seed, and `make -k` went on to the crossing bounds, the hold summary and
the bitstream. The load average was 6 to 21.

Utilization: 78,418 TRELLIS_COMB (93%), 41,902 TRELLIS_FF (50%), 988
TRELLIS_RAMW, 126 DP16KD (60%), 16 MULT18X18D. The copy check found all 12
copies with their own flip-flops.

## Clocks

Routed Fmax from `scripts/timing_summary.py`, in MHz.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core | 85.72 | 70.11 | 82.95 | 78.51 | 74.54 |
| tx | 150.01 | 107.10 | 99.37 | 103.77 | 107.05 |
| rx 0 | 150.01 | 149.66 | 163.53 | 137.01 | 159.39 |
| rx 1 | 150.01 | 156.99 | 145.79 | 154.66 | 151.86 |
| rx 2 | 150.01 | 154.54 | 146.74 | 160.59 | 153.40 |
| rx 3 | 150.01 | 162.95 | 148.70 | 157.38 | 145.82 |
| sdram | 133.33 | 155.76 | 165.67 | 161.42 | 153.44 |
| eth | 125.00 | 141.90 | 149.75 | 137.55 | 140.65 |
| rgmii rx | 125.00 | 242.84 | 231.11 | 238.89 | 232.56 |
| bx | 40.00 | 111.91 | 119.76 | 114.71 | 123.37 |
| sequencer | 38.75 | 331.56 | 165.02 | 181.79 | 193.20 |

No seed meets every clock. core and tx miss on every seed. Each seed misses
at least one receive clock: seed 1 rx 0 by 0.35 MHz, seed 2 rx 1 to rx 3,
seed 3 rx 0 and seed 4 rx 3. The sdram, eth, rgmii rx, bx and sequencer clocks
are met on every seed.

## Worst paths

| Clock | Path and cause |
|---|---|
| tx, every seed | inside the reorder of link 0: the summary register `near_summary` through the oldest-head search into `expected_seq` (seed 2: 3.15 ns logic, 6.91 ns routing). The search takes two 16-bit sequence compares in series, each a carry chain, and a multiplexer after each. It is used only while the rotation is out of step |
| core | seed 1: a matrix engine's label-merge loop (`used` into a window site, 1.94 ns logic, 12.32 ns routing); seed 2: slot 0's `open` at (41,83) into the core register block at (112,48); seed 3: a core reset copy into the aligner's `counter_step`; seed 4: the event close's `head` into `waiting_events` |
| rx | the receiver's own paths, 1.7 to 2.0 ns of logic and 4.3 to 5.6 ns of routing: `decoded_fault` from the assembly, the fan-out of `datapath_clear`, the FIFO write flag, and on receiver 2 still the re-encode from `candidate_symbol` into `same` and `other` |
| eth | the MAC's parser (`udp_length` into `room`) and sender, and the bus master's `run_buffer` |

The tx path of the eighth run, from a slot's summary FIFO in the middle of
the die to the reorder, is gone. Its register now sits by the encoder, and the
two ends of the worst tx path lie within 10 tiles. The receive clocks gained
16 to 22 MHz in the best seed, but the re-encode still shows on receiver 2 with about 2 ns
of logic, because the decode stage is spread over several tiles.

## Fix

The oldest-head search is only needed while the rotation is out of step,
and then nothing pops the slots, so it can take several cycles. It now runs
over two registered stages, and the rotation takes its result once every
head has stayed for two cycles (commit d55f8a7). Out of context the encoder
reaches 187.3, 202.3 and 207.2 MHz against 200, where the summary registers
alone gave 135.0, 140.0 and 141.2 MHz. The out-of-context runs before the
summary registers did not time this path, because the summaries were ports.

## Hold

Worst hold slack per clock in ns, from `scripts/hold_summary.py` as
committed with this record, which requires 0.35 ns and takes the hold times
of block RAM and I/O logic pin by pin. During the run, `make hold` used the
earlier script, which accepted any slack of 0 or more and charged every block
RAM pin its cell's largest hold time (0.32 ns), and it passed on every seed
with 0.090 ns at block RAM address inputs. Both scripts read the same reports.

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core | 0.407 | 0.407 | 0.327 | 0.407 |
| tx | 0.327 | 0.327 | 0.327 | 0.327 |
| rx 0 to rx 3 | 0.407 | 0.407 | 0.407 | 0.407 |
| sdram | 0.407 | 0.407 | 0.407 | 0.407 |
| eth | 0.407 | 0.407 | 0.407 | 0.407 |
| rgmii rx | 0.342 | 0.342 | 0.342 | 0.342 |
| bx | 0.408 | 0.410 | 0.408 | 0.407 |
| sequencer | 0.407 | 0.407 | 0.407 | 0.407 |

```
hold_summary: FAIL $glbnet$tx_clk    worst  0.327 ns over  15130 endpoints at engine[4].slot_engine.cluster_fifo.storage.0.1.ADB6
hold_summary: FAIL $glbnet$eth_rxc$TRELLIS_IO_IN  worst  0.342 ns over  248 endpoints at eth_rx_ctl$tr_io$IOL.DI
```

The tx clock misses the margin by 23 ps on every seed and the core clock on
seed 3, both at the read address of a block RAM (port B hold time 0.086 ns)
fed from a flip-flop next to it. The rgmii rx clock misses it by 8 ps at the
input register of `eth_rx_ctl`. nextpnr printed no hold violation and no
clock-to-clock delay on any seed.

## Crossings and bitstream

`scripts/crossing_delays.py` bounds 49 crossings on every seed, each within
the shorter period of its two clocks. Paths from input pins (5.9 to 9.1 ns)
belong to the I/O timing budgets and are not bounded there. `ecppack` packed
the routed configuration of seed 1 (2,219,793 bytes), although its clocks are
not met.

The placement picture (`placement.png`, `scripts/placement_picture.sh` on the
seed 1 dump) shows the aligner and switch across the middle, the slots
around it, the receivers on the left, and the encoder and transmitters on
the right, with cells of several slots mixed into the encoder's area.

## Against the eighth run

Best and worst seed, in MHz. The eighth run had two seeds, at 92%.

| Clock | Run 8 | Run 9 |
|---|---|---|
| core | 75.00-80.35 | 70.11-82.95 |
| tx | 96.92-105.49 | 99.37-107.10 |
| rx, worst of 4 clocks | 130.67-141.40 | 137.01-148.70 |
| rx, best of 4 clocks | 143.47-147.51 | 160.59-163.53 |
| sdram | 137.17-154.18 | 153.44-165.67 |
| eth | 119.12-121.11 | 137.55-149.75 |
| bx | 103.93-109.85 | 111.91-123.37 |

## What failed or was not run

* core and tx miss on every seed, and no seed meets all four receive clocks.
* Hold misses the 0.35 ns margin on tx (every seed), core (seed 3) and
  rgmii rx (every seed).
* The image testbench ran on the same export before the run: 36 cases
  passed, the listed misses `fc_flywheel_off` and `reset_sdram_first_cycle`
  still fail, and `long_baseline` was not run.
* The slot's summary FIFO in LUT RAM (`LUT_STORAGE`, commit a757219) is not
  in this image. It would add about 577 TRELLIS_COMB per slot.
