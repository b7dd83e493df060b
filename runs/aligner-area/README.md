# Aligner area in the sort buffers and link trackers

The eight sort buffers and four link trackers of `aligner_switch` were cut
with every output kept the same in every cycle as at 4e56f30. Out of context
the aligner and switch go from 23,028 to 21,308 TRELLIS_COMB. Most of the cut
comes from compares with a constant, which yosys maps onto carry chains. The
logic depth of both units is unchanged. The 115 MHz target is still missed.
The placed aligner is 1.2 to 6.9 MHz slower on seeds 1 to 3 and 0.9 to 7.5 MHz
faster on seeds 4 to 6, and its mean over the six seeds is the same (103.14
against 103.09 MHz).

## Changes

| Unit | Change |
|---|---|
| both | Compares with a constant are written as an AND-OR of the value bits (`exceeds`), 5 in the sort buffer and 9 in the tracker |
| `sort_buffer` | The flush mask is the XOR of two thermometer masks, shifts of a constant, and a wrap flag, in place of 64 compares with region numbers |
| `sort_buffer` | The pointer 511 behind the chip FIFO's write pointer is the registered write pointer plus one (`write_next`) with its top bit inverted, so one incrementer serves both |
| `link_tracker` | The epoch-end test compares the EE target plus one (`a_ee_after`, `b_ee_after`) with `next_reset`, so `epoch_end` and its four ring decrements are gone and the increment is shared with the cover time |
| `link_tracker` | The stall limit is compared once (`quiet_full`) for the drop and for the count |

The flush mask is equal to the old one only for kept distances from 0 to 32,
which are the only values `flush_kept` can take. `epoch_end` was always
`next_reset - 1` while `next_reset_valid` was set, and it was read only then.

## Results

Each unit was synthesized alone with `synth_ecp5 -nowidelut`. The longest
path is the yosys `ltp` count of LUT4 and CCU2C cells after the flip-flops
and block RAMs are removed.

| Unit | RTL | LUT4 | CCU2C | LUT4 + 2 x CCU2C | Longest path |
|---|---|---|---|---|---|
| `sort_buffer` | 4e56f30 | 741 | 190 | 1,121 | 14 |
| `sort_buffer` | this change | 772 | 153 | 1,078 | 14 |
| `link_tracker` | 4e56f30 | 574 | 266 | 1,106 | 18 |
| `link_tracker` | this change | 528 | 204 | 936 | 18 |

The aligner and switch were placed with `make core-ooc` (115 MHz, seeds 1 to
3). Run AN is the record of 4e56f30 in `runs/aligner-depth`, and the run letters go on from it. Fmax is in MHz,
and COMB, FF and the synthesis counts are from the same runs.

| Run | RTL | Seed 1 | Seed 2 | Seed 3 | COMB | FF | LUT4 | CCU2C |
|---|---|---|---|---|---|---|---|---|
| AN | 4e56f30 | 106.25 | 109.96 | 106.28 | 23,028 | 8,559 | 12,964 | 2,867 |
| AP | both units changed (kept) | 102.97 | 103.07 | 105.04 | 21,308 | 8,551 | 12,814 | 2,387 |
| AQ | sort buffer changed alone | 98.76 | 103.90 | 104.42 | 21,961 | 8,551 | 13,031 | 2,546 |
| AR | tracker changed alone | 97.13 | 107.03 | 105.36 | 22,580 | 8,559 | 12,820 | 2,740 |

Because the seeds of one run spread by up to 10 MHz, both RTLs were also
placed on seeds 4 to 6 with `make core-ooc CORE_OOC_SEEDS="4 5 6"`.

| Run | RTL | Seed 4 | Seed 5 | Seed 6 | COMB |
|---|---|---|---|---|---|
| AS | 4e56f30 | 97.13 | 95.56 | 103.38 | 23,028 |
| AT | run AP | 100.34 | 103.09 | 104.31 | 21,308 |

Over the six seeds the worst Fmax rises from 95.56 to 100.34 MHz.

Every run used 24 DP16KD and 329 TRELLIS_RAMW. Lines from the reports of run
AP:

```
ERROR: Max frequency for clock 'clk': 102.97 MHz (FAIL at 115.00 MHz)
ERROR: Max frequency for clock 'clk': 103.07 MHz (FAIL at 115.00 MHz)
ERROR: Max frequency for clock 'clk': 105.04 MHz (FAIL at 115.00 MHz)
Info:           TRELLIS_COMB:   21308/  83640    25%
ooc: synthesis CCU2C 2387, DP16KD 24, LUT4 12814, TRELLIS_DPR16X4 329, TRELLIS_FF 8535, LUT4 + 2 x CCU2C = 17588
```

## Cause and fix

A compare of a 16-bit value with a constant costs eight CCU2C and a few
LUT4s in yosys, because `alumacc` turns it into a subtraction. Written as an
AND-OR of the value bits it costs about five LUT4s, and the longest paths of
both units stay at the same number of cells. The old flush mask
compared both bounds with each of the 32 region numbers, which gave 64 short
carry chains. The new mask is formed from `first_cleared` and `flush_low` as
two thermometer masks. Their XOR is the range between the bounds, and it is
inverted when the range wraps past region 31 or keeps nothing.

The worst paths moved with the placement, not with the changed logic. In run
AP all three seeds fail in the switch, from `request` or an arbiter's `last`
through `choice` and `granted` into a slot's cursor enable, nine LUTs with
7.4 to 7.7 ns of routing. In run AR all three fail in the close (`idle_next`,
`ready_next` or `close_seq` into `front_match` or `present_next`), and in run
AQ seed 1 fails in an unchanged tracker's `skipping`. On seeds 4 to 6 the
worst paths of run AS are in the close and in a tracker's `b_valid` into the
intake enable, and those of run AT are in the close, in a tracker's
`skipping` into `map_bxid` and in the switch's `request` into a chip FIFO
read address. None of them passes through logic changed here.

## Checks

| Check | Result |
|---|---|
| `make core-lint` | passed |
| `make core-test` | 3 passed (timing unit 20, aligner 21, aligner rules 14) |
| `scripts/lockstep.sh 4e56f30 <tree>` | aligner bench 12,422 cycles, rules bench 302,815 cycles and the switch bench, every output matched |
| `make core-tracker-pair CORE_PAIR_REFERENCE=4e56f30`, 6,000,000 cycles | 1 passed, 0 mismatches |
| SAT proof of the flush mask, old against new, for kept distances 0 to 32 | proved |
| SAT proof of the 14 constant compares, old against new | proved |
| `make tb-test TB_TOP_JOBS=3` on b07c2a7 with these files | self-test 5, front end 7 and 52 image cases passed |

Each equivalence check failed on a broken copy:

| Broken copy | Check | Result |
|---|---|---|
| flush mask with the wrap flag inverted | lockstep | aligner bench differs at cycle 1,474, rules bench at cycle 78,199 |
| tracker epoch-end test on `a_ee_target` without the increment | tracker pair | first mismatch at cycle 7,555 |
| flush mask with the wrap flag inverted | SAT proof of the mask | model found |
| `exceeds` without the `ones` term | SAT proof of the compares | model found |

The SAT proofs read the old and new forms into one yosys session and prove
the miter:

```
read_slang --top gold --top gate gold.sv gate.sv
proc; opt
miter -equiv -make_outputs gold gate miter
hierarchy -top miter; flatten; opt
sat -verify -prove trigger 0 -show-inputs miter
```

## Not checked

The gold and gate modules of the SAT proofs are not in the repository, so CI
does not repeat them. No full place and route was made, so the effect on the
image's core clock is not known. Hold time was not examined out of context.
The 115 MHz target is missed, and run AP is slower than run AN on each of
seeds 1 to 3.
