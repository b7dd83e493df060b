# Aligner logic depth after the EE rate repair

The aligner and switch (`aligner_switch`) are placed out of context at
115 MHz with `make core-ooc`, synthesized as the image is (`-nowidelut`), on
seeds 1 to 3. Before this change the committed RTL of 961d5d8 reached 99.77
to 109.35 MHz. With the three changes below it reaches 106.25 to 109.96 MHz.
The 115 MHz target is still missed on every seed.

## Results

Fmax is in MHz from the routed design, and COMB is the logic halves of the
slices as nextpnr reports them. LUT4 and CCU2C are the synthesis counts. The
run letters go on from those in `runs/core-ooc`.

| Run | RTL | Seed 1 | Seed 2 | Seed 3 | COMB | FF | LUT4 | CCU2C |
|---|---|---|---|---|---|---|---|---|
| AK | committed RTL of 961d5d8 | 99.77 | 109.35 | 101.55 | 22,928 | 8,559 | 13,006 | 2,817 |
| AL | close's queue room and head slot selected by the pop, tracker's drain count formed for both outcomes of the last stage | 107.76 | 102.19 | 100.77 | 22,967 | 8,559 | 12,947 | 2,850 |
| AM | run AL with the sort buffer's held-step tests made on the registered counts | 94.98 | 100.27 | 104.17 | 23,314 | 8,559 | 13,050 | 2,924 |
| AN | run AM with the tracker's last-stage hold as two flat terms (kept) | 106.25 | 109.96 | 106.28 | 23,028 | 8,559 | 12,964 | 2,867 |
| AO | run AN with the stage tests folded into registered flags (not kept) | 99.57 | 103.91 | 106.04 | 23,186 | 8,575 | 13,010 | 2,890 |

Every run used 24 DP16KD and 329 TRELLIS_RAMW. Seeds of one run spread by up
to 10 MHz, so only the worst seed of each run is a fair comparison. That rises
from 99.77 MHz in run AK to 106.25 MHz in run AN.

Lines from the reports of run AN:

```
ERROR: Max frequency for clock 'clk': 106.25 MHz (FAIL at 115.00 MHz)
ERROR: Max frequency for clock 'clk': 109.96 MHz (FAIL at 115.00 MHz)
ERROR: Max frequency for clock 'clk': 106.28 MHz (FAIL at 115.00 MHz)
ooc: synthesis CCU2C 2867, DP16KD 24, LUT4 12964, TRELLIS_DPR16X4 329, TRELLIS_FF 8543, LUT4 + 2 x CCU2C = 18698
```

## Cause and fix

The committed seed of the fifteenth full run failed from the switch's
`slot_open` through the close's queue room. The close summed the queue, its
two pipeline stages and the pop, then compared the sum twice, so the open
flags ran through two carry chains. The sum before the pop now comes from
flip-flops alone and is compared with 15, 16 and 17, and the pop only selects
two of the three results. The head's one-hot slot is decoded for both the
built descriptor and the backlog entry, so the pop selects it the same way.

Seed 3 of that run failed from a tracker's `trailing` through the EE verdict
into the drain count and back. The next count and its zero test are now
formed for an EE that leaves the last stage and for one that stays, and
`ee_leaving` only selects. The last stage's hold (`b_done`) is now one flat
expression of a stored SP that meets a full chip queue and an EE that waits,
in place of a priority chain, and the mapping registers take their enable
from the intake's own EE flag. Synthesis still maps the tracker's intake
enable ten LUT levels deep, but run AN gained on every seed.

The sort buffers' held-step logic was the worst path on seeds 1 and 2 of run
AK and on seed 2 of run AL, from `pop_last` through the count decrement into `held_seq`. The first
count and the queue are now tested for zero on the registered values for
both values of `pop_last`.

Run AO registered the stage tests (`b_stores`, the hold flags and the EE
checks) as the word enters the last stage. It added 158 COMB and lost on
every seed, so it was not kept.

## Remaining paths

The worst paths of run AN are each about 9.1 to 9.4 ns, with 1.7 to 3.3 ns
in cells.

| Seed | Path |
|---|---|
| 1 | a tracker's intake head through the LUT RAM read, the EE step (two carry chains) and the EE target into `a_ee_target` |
| 2 | the close pointer through the chips' release tests into `ready_next` |
| 3 | a tracker's `skipping` through the last stage's hold, a chip queue's full flag and the intake into `map_seq` |

In runs AL, AM and AO the switch's round robin (`last`, `request`) through
`granted` into a slot's cursor enable or a chip FIFO read address is the worst
path on five of the nine seeds. The arbiter, the OR of the grants and the
cursor enable take nine to ten LUT levels. ABC maps most cones of the flat
design to the depth of the deepest one, so each of these paths must be cut
before the target can be met.

## Checks

The changes keep every output of the aligner and switch in every cycle. You
can repeat each check with the targets below.

| Check | Result |
|---|---|
| `make core-lint` | passed |
| `make core-test` | 3 passed (timing unit 20, aligner 21, aligner rules 14) |
| `make core-tracker-pair` against the committed tracker, 6,000,000 cycles | 1 passed, 0 mismatches |
| `scripts/lockstep.sh HEAD <tree>` | aligner bench 12,422 cycles, rules bench 302,815 cycles and the switch bench, every output matched |
| `make core-backpressure` | 1 passed, with the bench line "13 passed, 8 failed" as on the committed RTL |
| `make tb-test TB_TOP_JOBS=3` on 43eafdd with these files | self-test 5, front end 7 and 51 image cases passed, the ten `ee_*` cases included |

The tracker pair bench did not build against the committed tracker, which has
a `cover_step` port and names its mapping BX `map_bxid`. The bench now
connects and compares `cover_step` and aims its EEs at `map_bxid`. It failed
on two planted faults: a tracker whose `cover_step` missed the join (first
mismatch at cycle 459) and one whose drain zero test missed an empty count
(cycle 32,866).

## Not checked

No full place and route was made with these changes, so their effect on the
image's core clock is not known. Hold time was not examined out of context.
The area goal was not met, because the logic added for both outcomes of each
late select costs about 100 COMB against run AK.
