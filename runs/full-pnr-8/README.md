# Eighth full place and route

This run places the complete image of the seventh run (RTL of commit
79e92a2, 92% of the logic cells) without floorplan regions, to see where the
clocks stand after the receiver, transmitter and reorder fixes, and tries the
regions once more with the heap placer.

Every seed ran nextpnr-ecp5 0.11.1 from an export of commit 701d121 with the
arguments of `flow/pnr.sh`. Seeds 1 to 4 used `--placer static` without
`--pre-place`, which is what `flow/pnr.sh DIR SEED none` now runs. Seeds 3
and 4 also ran with `--placer heap` and the regions. No allow-fail or
allow-unconstrained option was given. The machine carried a load average of
20 to 30 from other jobs.

## Heap placer with the regions

Both heap seeds stopped in the analytic placer after about 10 minutes:

```
ERROR: Unable to find legal placement for cell 'output_registers.reg_status_LUT4_C' of type
'TRELLIS_COMB' after 187317860 attempts, check constraints and utilisation.
```

The tx regions were full of cells that no region holds, so the constrained
cells found no room. The regions cannot be used at this utilization with
either placer.

## Clocks

Seeds 1 and 2 legalised at once and routed in about 38 minutes. Seeds 3 and
4 (static) were stopped in placement at 20:38 UTC to give the first two more
of the loaded machine, so only two seeds are reported. The figures are the
routed Fmax from the log.

| Clock | Target (MHz) | Run 5 (74%, regions), best | Seed 1 | Seed 2 |
|---|---|---|---|---|
| core | 85.71 | 81.99 | 80.35 | 75.00 |
| tx | 150.01 | 94.50 | 96.92 | 105.49 |
| rx 0 | 150.01 | 127.10 | 147.51 | 143.47 |
| rx 1 | 150.01 | 132.64 | 141.06 | 130.67 |
| rx 2 | 150.01 | 132.07 | 141.84 | 143.37 |
| rx 3 | 150.01 | 128.62 | 137.49 | 141.40 |
| sdram | 133.33 | | 154.18 | 137.17 |
| eth | 125.00 | | 119.12 | 121.11 |
| rgmii rx | 125.00 | | 250.56 | 247.52 |
| bx | 40.00 | 234.41 | 109.85 | 103.93 |

Utilization: 77,676 TRELLIS_COMB (92%), 40,928 TRELLIS_FF (48%), 124
DP16KD (59%). nextpnr printed no hold violation and no clock-to-clock delay.

## Worst paths

| Clock | Seed 1 | Seed 2 |
|---|---|---|
| rx | the receiver's second decode stage, `candidate_symbol` into `same`, which calls `encode()` and its carry-chain count of ones (2.19 ns logic, 5.08 ns routing) | `code` into the running disparity's clock enable (1.84 ns, 5.22 ns) |
| tx | a slot's summary FIFO head into the reorder's `expected_seq`, from the slots in the middle of the die to the encoder (3.56 ns, 6.76 ns) | the same kind of path |
| core | the aligner's link tracker `cover_write` into its neighbours (3.80 ns, 8.64 ns) | the aligner and the switch |
| eth | the MAC's request buffer space into its parser (2.56 ns, 5.84 ns) | the MAC |

The receivers gained 10 to 20 MHz from the comma search and the gate-level
balance test, and the encoding fix took the transmitters' own logic off the
list. Without the regions the slots' tx read sides again sit far from the
encoder, so the tx clock is set by the summary path across the die, as in
the fourth run.

## What is open

* Area: at 92% the floorplan regions cannot be used, and the image has to
  shrink to about the 74% of the fifth run before they can.
* rx: the second decode stage still calls `encode()`; the balance tables of
  the transmitter (commit 7d6ec32) apply to it unchanged.
* tx: without the regions, a register slice per slot in front of the reorder
  would split the summary and cluster paths from the slots. Out of context
  (`make engine-ooc`, working tree at 21:00 UTC) the slot's tx side reaches
  174.3, 166.7 and 175.4 MHz against 200. Its worst path is the summary
  FIFO's block RAM read into `rd_data` (4.26 ns clock-to-out and 1.74 ns of
  routing), inside the shared `async_fifo`, whose 64-entry summary FIFO would
  fit in LUT RAM.
* core and eth: the aligner, the switch and the MAC set these clocks with
  paths inside their own units.

## Not checked

The hold summary, the crossing bounds and the placement picture need the
report and the post-route dump. The post-route script of this run walked its
clock net's users for every cell, which takes quadratic time (fixed in commit
36d9b5c), and it had not finished 23 minutes after routing, when both seeds
were stopped. nextpnr writes its report after that script, so this run has
neither a JSON report nor a routed configuration, and no bitstream was
packed. The figures above come from the log.
