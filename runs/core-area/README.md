# Aligner and switch area

The time-sort buffers, chip FIFOs and eight-way switch were made smaller
without changing what they do at their ports, cycle by cycle. The aligner
with the switch (`aligner_switch`) went from 20,337 to 11,263 LUT4 in
hierarchical synthesis, and from 30,075 to 20,507 logic halves after
placement. It is still more than four times the architecture's 4,000 LUTs.
It now places at 90.8 to 97.7 MHz out of context, above the 85.71 MHz core
clock on every seed but still short of the 115 MHz target.

## Commands

Per-module figures come from hierarchical synthesis of the sources listed in
`mk/core.mk`:

```
yosys -p "read_slang --keep-hierarchy --top aligner_switch <sources>; \
  synth_ecp5 -nowidelut -noflatten -top aligner_switch; stat"
```

Timing comes from `make core-ooc`, which runs flat `synth_ecp5` and
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 115
--placer static` for seeds 1, 2 and 3. Both were run on the committed RTL
before the change (the units as of commit c79de68 with the rest of the
aligner as of 6580636) and after it (commit 5a4d9d8, whose RTL is the same as
dc105ef).

## Results

Sums over all instances of a module. The aligner's own close, link
trackers and counter bank were not changed and are left out of the rows, but
not out of the total.

| Module | Count | LUT4 | CCU2C | FF | DPR16X4 | DP16KD |
|---|---|---|---|---|---|---|
| sort buffer logic, before | 8 | 12,176 | 1,395 | 3,952 | 0 | 0 |
| sort buffer logic, after | 8 | 4,280 | 1,457 | 2,424 | 64 | 0 |
| sort RAM, before | 8 | 256 | 0 | 440 | 0 | 8 |
| sort RAM, after | 8 | 0 | 0 | 0 | 0 | 8 |
| store queue (unchanged) | 8 | 104 | 72 | 112 | 80 | 0 |
| chip FIFO and records, before | 8 | 392 | 0 | 640 | 0 | 16 |
| chip FIFO and records, after | 8 | 0 | 0 | 0 | 0 | 16 |
| switch, before | 1 | 3,866 | 220 | 2,311 | 74 | 0 |
| switch, after | 1 | 3,334 | 172 | 2,223 | 74 | 0 |
| aligner and switch, before | 1 | 20,337 | 3,094 | 10,204 | 186 | 25 |
| aligner and switch, after | 1 | 11,263 | 3,108 | 7,508 | 250 | 25 |

Counting a carry cell as two LUTs, the total falls from 26,525 to 17,479
LUT equivalents. The largest parts left are the switch (3,678), the eight
sort buffers (7,194), the close (1,888), the link trackers (3,152) and the
counter bank (1,172).

| Run | RTL | Seed 1 | Seed 2 | Seed 3 | COMB | FF | RAMW |
|---|---|---|---|---|---|---|---|
| before | c79de68 units | 74.49 | 81.34 | 85.98 | 30,075 | 10,176 | 186 |
| 1 | region state in LUT RAM, RAM collision logic removed | 83.13 | 88.50 | 83.49 | 23,406 | 7,560 | 250 |
| 2 | all cuts (5a4d9d8) | 97.70 | 90.83 | 95.57 | 20,507 | 7,412 | 250 |
| 3 | run 2 with registered store queue flags | 88.02 | 87.27 | 91.15 | 20,361 | 7,396 | 250 |

Fmax is in MHz from the routed design. Lines from the seed 2 report of
run 2:

```
Info: 	              DP16KD:      25/    208    12%
Info: 	          TRELLIS_FF:    7412/  83640     8%
Info: 	        TRELLIS_COMB:   20507/  83640    24%
ERROR: Max frequency for clock 'clk': 90.83 MHz (FAIL at 115.00 MHz)
```

## Cause and fix

Each sort buffer held 32 region counts of 6 bits and 32 lost flags in
flip-flops, read at four places (both ends of the incoming SP's slot and the
next two events of the release engine) and written from three. The word of
each region is now kept in LUT RAM that only the store writes, and one
flip-flop per region says whether the word is current. A release or a drop
empties a region by clearing that flag, so the clear on a drop still takes
one cycle. The words are kept twice, split by slot end for the store and by
parity for the release engine, because the two events that the engine reads
ahead always differ in parity. Every bank then needs a single read port.

The drop clear built its region mask by rotating a thermometer code, a
barrel shifter of 160 multiplexers. It now compares every region number with
the first and last region to clear. A SAT proof in yosys (`miter -equiv`,
`sat -prove`) showed the two masks equal for every input, and failed on a
copy with one boundary changed. The record window and the two release tests
now share one difference each, and a flag stands in for the target as the
second release limit.

Every block RAM carried 32 LUT4 and 55 flip-flops of logic that synthesis
adds to return old data when a read and a write meet on one address. The
sort RAM, chip FIFO and record RAMs never do, so they set the new
`DISJOINT` parameter of `block_ram`, which marks the memory `no_rw_check`.
Simulation stops if such a meeting happens. The counter bank's RAM keeps the
logic.

In the switch, each slot picks its returning SP with the chip FIFO's own
grant, delayed two cycles, instead of decoding its chip number, and each free
pointer moves by a comparison in place of a subtract and an add. The slot
cursor is kept in one copy again. Its step is formed from the cursor alone
and a grant only loads it, so the arbiter still feeds no cursor arithmetic,
and the slot still waits one cycle after a load.

Run 3 registered the store queue's full and valid flags to take the queue's
pointer arithmetic out of the link handshake. It cost 72 LUT4 and all three
seeds came out slower, so it was taken back.

The worst paths of run 2 are 10.2 to 11.0 ns with three quarters in routing.
Two seeds fail on the store queue's full flag through the link tracker's
push decision into the queue write, and one on the descriptor handshake from
the close through the switch's free-slot test into a slot's cursor load.

## Checks

`make core-lint core-test` passed after every step (timing unit 12 cases,
aligner 19, aligner rules 7). Two lockstep runs compared every output in
every cycle against the RTL before the change. They were first run with a
wrapper kept outside the repository. The wrapper and the switch bench are now
in `tb/lockstep/`, and `make lockstep-recorded`
(`scripts/lockstep_recorded.sh`) rebuilds both runs from the two revisions,
the buffers and switch of `8ca3b35` against the aligner of `55d05cd`. That rerun gave the same figures as the first one:

* the aligner and switch, with the old sort buffer, chip FIFO, block RAM,
  queue and switch beside the new ones, under the stimulus of both aligner
  testbenches (89,943 cycles, 27,252 SPs delivered). It failed on a copy
  whose lost flag ignored the region flag, a fault the aligner testbench
  alone passes.
* the switch alone under random descriptors, FIFO data and back-pressure
  (400,000 cycles, 982,550 SPs). It failed on a copy without the wait after
  a load.

The two faulty copies were not kept, so that part of the check cannot be
rerun. The rerun wrapper was seen to stop on a difference: with the link
tracker of `8ca3b35` in the reference as well, it stops in cycle 0 on the
reset requests, which that revision raised during reset.

The top-level testbench does not build at the committed revision, because
its hooks read nine counters that `readout_top` no longer has. With those
nine comparisons taken out of a copy of the hooks, all 20 cases of `make
tb-all` fail on the committed image with or without this change, and in 16
of them links that the model brings live never become live in the image.
The 20 case logs before and after the change are identical line for line,
including every output word checked at the pins.

## Not checked

Hold time was not examined. No run places the aligner with the rest of the
image, so the effect on the full place and route is not measured. The
aligner still uses 25 DP16KD against the architecture's 20, because the
eight record RAMs, written by each chip's release engine, were left as they
were. The 115 MHz target is not met.
