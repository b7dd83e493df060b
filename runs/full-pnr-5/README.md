# Fifth full place and route

This run tests the three fixes that the fourth run asked for: copies of the
resets and of the sequence number that survive synthesis, a register stage
and a local reset synchronizer in each transmitter, and a floorplan that
keeps the receivers by banks 6 and 7 and the transmitters, the encoder and
the slots' tx read sides by banks 2 and 3.

The netlist was synthesized with `flow/synth.ys` from the shared working tree
at 18:39 UTC, which held commit 67aab2a, the copies, the transmitter stage and
the floorplan of commits 90b9578 to 04b6fbf before they were committed, and
other units' edits of the afternoon that were not yet committed (counter bank,
timing unit). It is therefore not exactly any commit. Seeds 1 to 4 ran side by
side with `flow/pnr.sh` (`--placer static`, `--pre-place flow/floorplan.py`,
no allow-fail or allow-unconstrained option). All four ended after 21 to 23
minutes with status 1 because clocks were missed. `pnr.sh` was edited while
the seeds ran, so the shell printed a syntax error after nextpnr had written
its results, and the post-route dump of clock delays and cell locations did
not exist yet. This run therefore has no hold summary. The placement picture
(`placement.png`, from `scripts/placement_picture.sh`) comes from placing seed
2 again with the same netlist, floorplan script and seed and `--no-route
--write`; the placer's log lines (`HPWL after legalise: 361273`, `iteration
#20: timing cost = 928, wirelen = 311648`) match the original run, so the
placement is the same.

## Copies

`scripts/copy_check.py` finds every copy in the netlist with a flip-flop of
its own: 13 core reset copies, 10 tx reset copies, one local reset in each
transmitter and 128 sequence number bits. The same check on the fourth run's
netlist fails on all of them. Reading the image with `--keep-hierarchy` also
kept each `matrix_cell` a module of its own, as its `keep_hierarchy` attribute
asks and as the engine's out-of-context runs already did.

## Clocks

| Clock | Target (MHz) | Run 4, best | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| core | 85.71 | 81.81 | 80.66 | 77.17 | 77.30 | 81.99 |
| tx | 150.01 | 97.76 | 88.60 | 85.77 | 94.50 | 94.29 |
| rx 0 | 150.01 | 129.35 | 127.10 | 120.69 | 126.41 | 110.40 |
| rx 1 | 150.01 | 117.92 | 132.64 | 129.67 | 126.65 | 127.06 |
| rx 2 | 150.01 | 106.76 | 121.01 | 123.76 | 128.06 | 132.07 |
| rx 3 | 150.01 | 120.35 | 124.98 | 124.84 | 128.62 | 124.53 |
| bx | 40.00 | 280.19 | 233.59 | 224.32 | 234.41 | 220.17 |

Utilization of seed 2: 62,574 TRELLIS_COMB (74%), 32,056 TRELLIS_FF,
782 TRELLIS_RAMW, 100 DP16KD. nextpnr printed no hold violation on any seed.
Every internal crossing of seed 2 is within its bound
(`scripts/crossing_delays.py`, 22 pairs).

## Cause

The floorplan did what it was meant to do: every worst rx and tx path now
starts and ends within a few tiles of its pins. What remains is logic depth
that the long routes of the earlier runs had hidden.

* rx, every seed: the comma search of a lane, from the shift register through
  16 compares, the offset priority and the gearbox select into the code
  register, 12 LUT levels (seed 4, rx 0: 2.38 ns of logic and 6.68 ns of
  routing between (3,50) and (4,50)).
* tx, every seed: the 8b/10b encoding of a column inside the transmitter.
  `encode()` counts ones with `$countones`, which synthesis builds as carry
  chains, 16 levels from `column_near` to the `negative` register (seed 2:
  3.31 ns of logic and 8.35 ns of routing, all inside X 112 to 124). The out
  of context runs never timed it, because there the column was a port.
* core: the aligner's own nets. The aligner was spread over half the die, and
  its link tracker 2 ended up at X 85 to 110 next to the tx region (seed 1:
  `cover_write` at (102,43) to `covered_bxid` at (22,35), 10.09 ns of
  routing). On seed 4 the switch's slot cursors again top the list.

## Fix

* The receiver searches the commas of the next cycle from the shift and pin
  registers and registers the result, which is exactly the search of the
  current windows, tells balanced codes apart with gates, and counts each
  deskew FIFO's symbols in a register (commit 26acf9b). Out of context:
  207.7, 206.2 and 195.2 MHz against 200, where the same run with only the
  deskew count gave 164.1, 150.6 and 153.4 MHz. Both runs read `link_rx.sv`
  from the shared working tree, which held uncommitted edits of that unit.
  The seed 3 path that remains lies in `link_rx.sv` (`assembly` through
  `restart` into `decoded_fault`).
* The transmitter encodes from constant balance tables built at elaboration
  (commit 7d6ec32), checked equal to `encode()` for all 512 symbols at both
  disparities. Out of context, with `column_near` now timed: 241.8 and
  243.7 MHz against 200.
* The reorder judges each slot's blocked flag from registers (commit
  856d677). The encoder reaches 206.5, 214.4 and 201.0 MHz out of context
  against 200.
* The floorplan gets a region for the aligner and switch, X 22 to 70
  (commit be9a768).

## Not checked

No hold summary (see above). The bitstream was not packed.
