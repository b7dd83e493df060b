# Cuts on the worst paths of the sixteenth run

Three changes shorten the worst tx, core and eth paths of the sixteenth full
run (`runs/full-pnr-16`). Each keeps the behaviour of its unit at the ports
cycle for cycle, and each was timed out of context on the unit alone before
the seventeenth run placed all three together.

## Engine FIFO read side (aff8713)

The read side of the dual-clock FIFO in its `OUTPUT_STAGE` form (the engine
slots' cluster and summary FIFOs, read in the tx domain) drove the block
RAM's clock enable from the fetch decision through a LUT, with a route of
2.8 to 3.5 ns to the RAM row. The RAM read is now always enabled at the
`fetch_bin` address, and the output register `ram_out` loads only in the
cycle after a fetch, from the `fetched` flip-flop. The RAM output of a slot
that the write port is filling is never loaded, because a fetch needs the
slot behind the synchronized write pointer. The FIFO bench gains a slow-write
phase and a collision model that inverts any read of a slot being written;
7,169 such reads were made and none reached `rd_data`. A copy that loads
`ram_out` every cycle fails the bench with 2,415 errors.

| Engine slot, tx side (200 MHz) | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| 1172a3c | 188.61 | 186.36 | 180.73 |
| aff8713 | 192.01 | 186.36 | 187.27 |

The worst tx path of the slot is still the RAM's clock-to-output of 4.26 ns
into `ram_out`, which only the RAM's own output register would remove.

## Reorder and register runner (98a58e8)

The reorder's take decision reached the LSR of `settled` and the clock
enables of `near_valid` and `slot` through a LUT. `settling` and `settled`
now only delay `synced`, and take and the order check test `stage_valid[1:0]`
beside them, which gives the old `settled` exactly. In the synthesized
reorder the take reaches 15 clock enables (`expected_seq`) against 23 set,
reset and enable pins before. A 20-cycle bounded equivalence proof of the
reorder against 1172a3c found no difference; a 36-cycle proof timed out.
The register runner's `run_write_data` is now loaded every cycle without a
clear, and two registered flags zero the word or its five spare status bits
at the buffer write port. The register bus bench checks that the spare bits
read 0 and fails on a copy that clears them with the word flag only.

| Output encoder, tx (200 MHz) | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| 974a561 | 219.25 | 242.37 | 237.87 |
| 98a58e8 | 225.38 | 226.30 | 205.51 |

## Close descriptor queue and lead (b696c12)

The switch's `slot_open` reached the close's head registers through the
LUT RAM backlog read and the mux that chose between a new descriptor and the
backlog. A second register now holds the next descriptor and its one-hot
slot, both outcomes of a pop are formed from flip-flops, and `slot_open`
only drives the last select. The lead's carry chain took the core reset
through `tick`; the close now registers `tick`, `close` and `init` and forms
the lead from them, and the lead needs no reset because it is read only
while `started` is set. The lockstep benches (`scripts/lockstep.sh`) match
every output of the aligner against 1172a3c over 12,422 and 302,815 cycles
and fail on two broken copies (at cycles 255 and 3,748).

| Aligner with switch (115 MHz) | Seed 1 | Seed 2 | Seed 3 | LUT4 |
|---|---|---|---|---|
| eb55a9e | 102.97 | 103.07 | 105.04 | 12,814 |
| b696c12 | 109.48 | 99.00 | 109.19 | 13,050 |

The worst out-of-context paths after the change are in the switch arbiter
and a tracker's `skipping`, not in the close.

## What failed or was not checked

* The 115 MHz aligner target and the 200 MHz tx target of the slot are
  still missed out of context.
* The FIFO lockstep against 1172a3c and the reorder and register-runner
  proofs were run outside the repository and are not repeated in CI.
* Every change passed `make tb-test` (53 image cases) in its own export;
  the three together pass it at 59f4391.
