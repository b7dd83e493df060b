# Core registers and monitor out of context

The core register block with its counter bank and monitor (`core_registers`)
was placed and routed alone on the LFE5U-85F CABGA756, speed 8, at 115 MHz,
a third above the 85.71 MHz core clock. The committed RTL (commit d54f55c)
takes 4,275 COMB, 3,156 flip-flops, 55 LUT RAM write slices and 27 DP16KD,
and meets the target on all three seeds, at 123.5 to 128.0 MHz. Sections
Area and Area, second pass record how it came down from 7,420 COMB, and
section Timing closure the runs that first closed it.

## Command

```
make coreregs-ooc
```

The target runs `synth_ecp5 -nowidelut -top core_registers` on the sources
listed in `mk/coreregs.mk`, then `nextpnr-ecp5 --85k --package CABGA756
--speed 8 --out-of-context --freq 115 --placer heap --seed N` for seeds 1, 2
and 3 in parallel, prints the routed Fmax of both clocks of every seed, and
fails unless every seed reports both clocks at or above 115 MHz. A missing
report fails too. The target failed in runs 2 to 7 on the timing, and in
run 1 on the missing reports.

## Area

The block took 7,420 COMB against the 2,500 LUTs that the unit plan gives to
the timing unit and monitor counters. Each step below kept `make
coreregs-test` passing, and the COMB and flip-flop counts are those of
nextpnr's packer on the synthesized netlist (`nextpnr-ecp5 --pack-only`),
which match the placed runs. Fmax is the routed core clock of `make
coreregs-ooc` on seeds 1, 2 and 3, where the step was run.

| Step | Commit | Change | COMB | FF | DP16KD | Fmax (MHz) |
|---|---|---|---|---|---|---|
| 0 | a140775 | timing closure run 8 | 7,420 | 3,195 | 16 | 126.3, 124.5, 123.8 |
| 1 | e6524d8 | queue maxima: bits 4:0 in flip-flops, bits 31:5 in LUT RAM | 6,602 | 2,988 | 16 | not run |
| 2 | aba060f | bank sweep over the 118 used entries, each sum sized to its largest step | 6,173 | 2,762 | 16 | not run |
| 3 | 42fc4fd | up to eight bank sums in one adder with guard bits | 5,840 | 2,678 | 16 | 130.2, 128.2, 122.5 |
| 4 | 80a4442 | per-BX banks in 9-bit slices of 2048 x 9 blocks | 5,563 | 2,674 | 18 | 128.1, 121.6, 122.0 |
| 5 | 392901a | monitor queue positions in a 5-bit LFSR | 5,306 | 2,650 | 18 | not run |
| 6 | 287324b | bitwise depth compare, one adder for the slots' clusters | 5,245 | 2,650 | 18 | 122.6, 121.5, 120.8 |
| 7 | 679ed50 | first sweep after a reset instead of 118 written flags | 5,106 | 2,544 | 18 | not run |
| 8 | ccb6b24 | queue maximum written in the cycle of the access | 5,086 | 2,540 | 18 | 102.2, 101.3, 101.2 |
| 9 | 557e342 | held write matched a cycle ahead, one-hot base select | 5,013 | 2,543 | 18 | 119.4, 117.1, 127.6 |
| 10 | a70536a | written flags back in place of the first sweep | 5,201 | 2,642 | 18 | 128.2, 130.3, 127.6 |

The synthesis of step 10 gives 2,969 LUT4, 748 carry cells, 103
TRELLIS_DPR16X4 and 2,642 flip-flops. Synthesized with hierarchy, the counter
bank of step 9 took about 2,450 logic cells, the monitor about 1,970 and the
rest of the block about 450, before the packer's own additions, and the flags
of step 10 add about 190 to the bank.

The largest single cause was the cost of short carry chains. nextpnr packs
every chain with about four COMB besides its carry cells: sixteen separate
8-bit counters take 128 carry LUTs and pack into 194 COMB, and the same
counters summed in four adders with guard bits pack into 162. The block had
179 chains, most of them short, and now has 29. The queue maxima compared a
5-bit depth with a 32-bit maximum twice per slot (step 1). The bank's sums now
share adders, each sum with a guard bit above it that adds `rst`, so no carry
crosses it while counting and synthesis cannot split the adder (step 3), and
the slots' cluster counts do the same (step 6). The monitor's queue pointers
step through an LFSR, a LUT a bit, and the depth compare is written bit by bit
(steps 5 and 6).

The bank swept all 256 indices of the map for 118 counters, so every sum was
sized for a 320-cycle sweep. A dense numbering visits only the used counters,
in at most 149 cycles with one access in five, and each sum now takes the
width of its own largest step, 8 bits for single steps (step 2). Bank writes
are answered five cycles after they arrive, as reads are, so that bound
holds for writes too.

A 3564-entry bank of 33-bit entries mapped to seven 512 x 36 blocks with a
seven-way select on every output bit. Slices of up to 9 bits map to two
2048 x 9 blocks each, so the select is two-way, for two more DP16KD (step 4).
A 4096 x 4 layout would save a further 72 COMB for another two DP16KD (20),
and was left out to stay near the 16 of the plan.

The bank keeps a flag per counter to start its entry from zero after a
reset. In step 7 the first sweep after a reset did that instead: an access
ahead of it read from zero without writing back, and a write ahead of it was
held until the sweep reached its entry. The compare with the held write's
entry sat in front of the add, and the core clock fell to 101.2 to 102.2 MHz
(step 8, the critical path started at `counters.holder_entry`). Matching the
held write a cycle ahead brought 117.8 to 122.6 MHz, and choosing the base
entry by one-hot selects resolved a cycle ahead took a LUT level off the add
(step 9, worst paths from `counters.from_stored` through the difference and
the 33-bit add). The held write was then dropped, because it could wait up to
about 125 core cycles for its answer, longer than the smallest `BUS_TIMEOUT`
of 64 eth cycles, so a counter write just after a reset of the core domain
could end with TIMEOUT where it had not before. Step 10 restores the flags
and keeps the one-hot select, at 190 COMB more than step 9. Its worst path on
seed 3 runs from the monitor's access decode into the snapshot logic.

Two changes were measured and dropped: one adder for the monitor's queue
pointers saved 3 COMB, and numbering the bank's entries by step width cost
47. Removing the monitor's running counts, intervals and snapshot counter
altogether saves 430 COMB, which bounds what one time-multiplexed 32-bit
adder could gain once its narrow sums and storage are paid for, so it was not
built. Partial sums in LUT RAM behind small local counts were estimated at
about 14 COMB a counter against 16 now, before the logic that keeps a read
exact, and were not built either.

Lines from the seed 2 report of step 10:

```
Info: 	              DP16KD:      18/    208     8%
Info: 	          TRELLIS_FF:    2642/  83640     3%
Info: 	        TRELLIS_COMB:    5201/  83640     6%
Info: 	        TRELLIS_RAMW:     103/  10455     0%
Info: Max frequency for clock    'clk': 130.34 MHz (PASS at 115.00 MHz)
```

## Input stage

On the full device the block is placed at the right edge of the die, and the
slot pulses and the aligner's counter steps reached its own logic over single
routes of 4.5 to 5.1 ns (runs/full-pnr-10, seeds 2 and 3, an engine slot's
evict pulse into `own_step`). Every input from another unit now passes one
register at the block's ports before any logic: the counter steps, the
receiver and slot pulses, `link_state`, `slot_queue_depth`, the monitor's
inputs and the register access itself. The delay is the same for every
input, so the collision rules of the Interface document hold at the block's
ports as before and an answer comes one core cycle later. `bank_step` keeps
the timing of the ports, so a read still returns the sum of `bank_step` up to
the cycle in which it arrived, and the bank takes it a cycle later from
`staged_step`. The pulses of a reset's last cycle are kept, as their
counters always took them.

| Revision | Seed 1 | Seed 2 | Seed 3 | COMB | FF | DP16KD |
|---|---|---|---|---|---|---|
| step 10 (a70536a) | 128.2 | 130.3 | 127.6 | 5,201 | 2,642 | 18 |
| input stage | 128.4 | 128.2 | 127.7 | 5,243 | 3,110 | 18 |

The worst path of every seed stays inside the counter bank, from the
forwarded result's select into the add (seed 3: `counters.from_last` into
`counters.result`). `make coreregs-test` passes 14 and 10 cases with the
benches unchanged. Made with `make coreregs-ooc` on seeds 1 and 2, then 3.

## Area, second pass

With every unit in place the image filled 96% of the logic cells, and this
block took 5,243 COMB after the input stage. Synthesized with its hierarchy
kept, as the image flow does, the counter bank took 1,450 LUT4, 580 carry
cells and 2 DP16KD, the monitor 1,256 LUT4, 168 carry cells, 96
TRELLIS_DPR16X4 and 16 DP16KD, and the rest of the block 428 LUT4 and 7
TRELLIS_DPR16X4. Following each LUT4 of that netlist to the first flip-flop
it feeds put 747 LUT4 of the bank into the selection of its running sums, and
260 of the monitor into taking the visited slot's head out of its 32-entry
LUT RAM queues. Every TRELLIS_DPR16X4 packs into four COMB and a write slice.

| Step | Commit | Change | COMB | FF | RAMW | DP16KD | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|---|---|
| 0 | 7161872 | input stage | 5,243 | 3,110 | 103 | 18 | 128.4 | 128.2 | 127.7 |
| 11 | 7b5e699 | single-step sums as de Bruijn sequences, position table | 4,774 | 3,140 | 103 | 19 | 128.6 | 125.1 | 124.7 |
| 12 | 4c08860 | one-hot lane and turn selects | 4,612 | 3,156 | 103 | 19 | 129.0 | 124.9 | 129.4 |
| 13 | 58f7bb3 | BXID queues in block RAM | 4,267 | 3,156 | 55 | 27 | 126.1 | 125.6 | 119.6 |
| trial | none | cluster count queues in block RAM too | 3,913 | 3,204 | 7 | 35 | 109.6 | 116.9 | 105.8 |
| 14 | 98f236d | bank address without the snapshot take | 4,262 | 3,156 | 55 | 27 | 127.3 | 128.4 | 128.2 |
| 15 | d54f55c | position table four to a word | 4,275 | 3,156 | 55 | 27 | 128.0 | 125.0 | 123.5 |

COMB, FF, RAMW and DP16KD are nextpnr's figures after placement, and the
seeds give the routed core clock in MHz of `make coreregs-ooc`, run on seeds
1 and 2, then 3. Synthesized with hierarchy, the counter bank of step 15
takes 1,783 LUT4, 156 carry cells and 3 DP16KD, and the monitor 1,133 LUT4,
168 carry cells, 48 TRELLIS_DPR16X4 and 24 DP16KD.

Of the bank's 118 counters, 95 take single steps, and each took a 9-bit slice
of a shared adder, eight bits and a guard bit. Such a counter now keeps its
sum as the state of an 8-bit de Bruijn sequence: a shift register enabled by
the step, with the XOR of bits 7, 5, 4 and 3 as feedback and the all-zero
state inserted, so it passes through all 256 states. Only the feedback bit
takes logic, three LUTs. Because the sequence has 256 states, a position
wraps at 8 bits as the binary sum did, and the bank's difference and mask are
unchanged. A 256-entry table in one DP16KD gives the position of the selected
state. It is read from the selected sum in the fetch stage and registered in
a new convert stage, and the RAM read moved to the fetch stage, so it stays
two stages ahead of the add and the three forwarded results still cover every
write on its way into the RAM. The written flags, sampled at issue, see
exactly the writes that this RAM read sees. A counter access is now answered
seven cycles after it reaches the block, one more than before, so a sweep
takes at most 21 accesses against the 30 that the sums allow. The bank's
carry cells fell from 580 to 156 (step 11).

The first select of the sums, one of 16 in each part, takes a one-hot lane
registered at issue, and the monitor takes the visited slot's head with its
one-hot turn, both as AND-OR terms where priority multiplexers stood (step
12). A one-hot decode for setting the written flags saved a further 7 LUT4
for 56 flip-flops, and AND-OR selects of the monitor's forwarded result and
of the plain register answers each cost 16 to 22 LUT4 more, so none of the
three was kept.

Each slot's BXIDs now sit in a DP16KD instead of six TRELLIS_DPR16X4, read at
the head a cycle ahead of the visit (step 13). A head moves only in its own
slot's visit, once in eight cycles, so the early read is never stale, and a
slot finishes an event at least a cycle after it takes it, so the entry is
never read in the cycle it is written and the RAM needs no collision logic.
The cluster counts were moved the same way in a trial, with a forward for a
count written at the head in the cycle of the read. It saved a further 354
COMB for eight more DP16KD, but the block RAM output then crossed the die
into the visit's select (seed 2: 4.26 ns clock to output, 2.40 ns of
routing, three LUTs, 8.55 ns), and seeds 1 and 3 failed at 109.6 and 105.8
MHz, so the counts stay in LUT RAM.

The trial's seed 1, and seed 3 of step 13, were set by a path that the
placement of the new block RAMs had stretched: the snapshot take, formed from
the access decode, chose between the update's BXID and the sweep's address
on its way into the counting bank (9.13 ns in the trial, 1.65 ns of logic).
A take issues nothing in its cycle, because it needs the sweep to be over, so
the bank is now addressed from the held update without the take, and the RAM
read of a take's cycle is never used (step 14). Every seed was then set by
the bank's forwarded select and add into `read_data` (7.79 to 7.85 ns).

The position table first synthesized to a 9-bit read on port A with port B
unused at 18 bits. The netlist model of the DP16KD used by `make gate-smoke`
covers equal port widths only and loads initial contents only in the 36-bit
form, so it stopped on that table. The table now holds four positions to a
word, 64 words of 32 bits, which synthesis maps to the 36-bit form, and the
word's quarter is chosen after the block by the state's two low bits, for 15
LUT4 more (step 15). Seed 1 is set by the bank's add as before (7.81 ns),
seed 2 by the monitor's SP step sum into `running_sps` (8.00 ns), and seed 3
by the table's output through the quarter select into `update_pending`
(8.10 ns).

Lines from the seed 2 report of step 15:

```
Info: 	              DP16KD:      27/    208    12%
Info: 	          TRELLIS_FF:    3156/  83640     3%
Info: 	        TRELLIS_COMB:    4275/  83640     5%
Info: 	        TRELLIS_RAMW:      55/  10455     0%
Info: Max frequency for clock    'clk': 124.98 MHz (PASS at 115.00 MHz)
```

`make coreregs-test` passes 14 cases of the register block's bench and 11 of
the monitor's at every step. The monitor bench's new case finishes events in
the cycle after their take, eight in each slot spaced 41 cycles apart so they
meet every phase of the visits, and checks each BXID's count. Faults planted
in copies of the block, each failing at least one bench: the sequence
without its inserted zero state, one wrong position in the table, the RAM
read left in the issue stage, the lane decoded from the wrong address bits,
a slot's head taken on its neighbour's turn, the BXID read one entry past
the head, the count forward left out, and the table word's quarter taken
from the wrong bits. A BXID written a cycle late passed
every case until the new case was added, which then fails. The monitor bench
with its rule against finishing an event in the cycle of its take removed
stops on the new simulation check. The new case passes on the LUT RAM
monitor of step 12. `make tb-test` passed 3 of 3 steps with all 41 image
cases on clean builds of 4c08860, 58f7bb3, 98f236d and d54f55c
(`TB_TOP_BUILD=tb-build-committed`, two jobs), and `spy_capture`,
`matrix_overflow`, `held_fifo_drop` and `baseline` passed on 7b5e699.

The table's contents were read back from the synthesized netlist
(`counters.positions.0.0`, `INITVAL_00` to `INITVAL_3F`). In the 9-bit form
of step 14, taking each 18-bit line from its 20-bit slot and two 9-bit words
to a line, low word first, with the state on `ADA10` to `ADA3`, all 256 words
equal the sequence's positions, and an expectation built from taps 7, 6, 5
and 4 instead mismatches all 256. In the 36-bit form of step 15, read as the
netlist model loads it (two 18-bit lines to a word, port A's outputs low)
through the block's output pins into `convert_word`, with the word address on
`ADB10` to `ADB5`, all 256 positions match. A replica of the table,
synthesized alone, reads all 256 positions correctly in Verilator with that
model in the 36-bit form and stops it in the 9-bit form. `make gate-smoke`
itself was not run.

## Checks

At step 10, `make coreregs-test` passes 14 cases of the register block's
bench and 10 of the monitor's. Three cases are new: every counter stepped by
its largest step with each access issued in the cycle of the previous answer,
eight resets each followed by about 60 accesses in the first 400 cycles, and
large writes to `SLOT_QUEUE_MAX` with a reset. The fifteen faults planted in
copies of the earlier block were carried to the lines they now sit on, and
eight more were planted in the new logic: sums one bit too narrow, a guard
bit that passes the carry, the queue maximum's upper bits read without their
mask, an OR for an AND in the depth compare, a queue ready flag against the
wrong pointer, a bank slice never written, the second cluster pulse dropped,
and the written flag ignored. Each of the 23 fails at least one of the two
benches. `make core-test`, whose aligner bench reads the aligner's own
counter bank, passes 3 of 3. `make tb-test` passed 3 of 3 steps, with 29
image cases, on a clean checkout of ccb6b24. On a clean checkout of 8577fde,
which holds step 10 and the newer image cases, 33 image cases pass, four
listed misses still fail, and `reset_core` and `short_epoch_rejoin` fail on
`SLOT_SPLITS`, where the slots' split pulses differ from the model's count.
The same two cases fail the same way with the register block of step 0 in
that checkout, and every read in them equals the steps that entered the
block up to its arrival.

## Timing closure

| Run | Change before the run | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| 1 | first complete RTL, static placer | none | none | none |
| 2 | heap placer, single-step counters summed in 9 bits (ba87ff5) | 83.7 | 83.4 | 84.5 |
| 3 | bank issue registered, running sums selected in two steps of 16 | 84.7 | 82.9 | 85.1 |
| 4 | forwarded results matched a cycle ahead (1eb252c) | 95.9 | 96.3 | 98.8 |
| 5 | monitor visits one slot a cycle (dfd8f0e) | 99.0 | 97.9 | 99.5 |
| 6 | per-BX count registered before the answer (7a20fa2) | 107.3 | 105.1 | 103.7 |
| 7 | RAMs written a cycle after the add (51fe589) | 114.1 | 115.2 | 115.4 |
| 8 | both bank outputs registered before the bank is chosen (a140775) | 126.3 | 124.5 | 123.8 |

Fmax is that of the core clock `clk` in MHz, from the routed design. The
`bx_clk` side holds only the toggle flip-flop of the snapshot synchronizer
and reaches 969 MHz or more in every run.

Lines from the seed 2 report of run 8:

```
Info: 	              DP16KD:      16/    208     7%
Info: 	          TRELLIS_FF:    3195/  83640     3%
Info: 	        TRELLIS_COMB:    7420/  83640     8%
Info: Max frequency for clock    'clk': 124.55 MHz (PASS at 115.00 MHz)
```

Synthesis gives 3,814 LUT4, 1,156 carry cells, 96 TRELLIS_DPR16X4 and 3,195
flip-flops. The counter bank alone, synthesized with the block's parameters,
takes 1,535 LUT4 and 664 carry cells, and the monitor alone 1,542 LUT4, 236
carry cells and the 96 LUT RAMs of its event queues.

## Cause and fix

Run 1 used the static placer of the other units. Its RAM overlap stayed at
25% for more than nine minutes on all three seeds, and the runs were stopped,
so the block uses the heap placer.

Runs 2 and 3 failed on the counter bank's select of one running sum out of
114, whose address came from the access decode in the same cycle and fanned
out across the block (9.5 ns of routing in run 2). The issue was registered
and the select split over two stages, and then the monitor's add stage led:
three address compares for the forwarded results in front of the 32-bit add.
The compares were moved a cycle ahead in both RAM pipelines (run 4). The
monitor's round-robin pick over eight slots came next, and a visit of one
slot a cycle replaced it (run 5). The last three runs took the slow RAM
output (4.26 ns clock to output) and the RAM inputs off logic: the per-BX
count read is registered once, the RAMs are written from the registered
result with a third forwarded result, and both bank outputs are registered
before the bank is chosen. The worst paths of run 8 are the counter bank's
forward select and add into the read data register (7.9 ns, seeds 1 and 3)
and the RAM output through the seven-block depth select of a bank (8.0 ns,
seed 2).

## Not checked

Hold time is not reported by these runs. The block of step 14 has not been
placed in the full image. It still takes 4,262 COMB against the 2,500 LUTs of
the unit plan, and 27 DP16KD against the plan's 16. The 149-cycle sweep bound
rests on the register port rule that a new access waits for the answer to
the previous one, and the monitor's queue bound of about 19 of its 31 entries
is argued, not proved. The rule that a slot finishes an event at least a
cycle after its take is checked in simulation only once the slot has taken
an event, because the register block's bench pulses event ends alone.

## Area, third pass

With the image at 98% of the logic cells, the block was searched again for
cells that can go without a change at its ports. Following each LUT4 of the
flat netlist of 961d5d8 to the first flip-flop it feeds put 688 LUT4 into the
counter bank's first select of its running sums, 380 into the sums themselves,
181 into the bank's add and 139 into its written flags. The monitor's interval
counts took 171 LUT4, its register answers 121 and the block's final answer
select 129. The bank's share is close to what its structure needs, so this
pass changed the monitor and the answer path only.

| Revision | Seed 1 | Seed 2 | Seed 3 | COMB | FF | RAMW | DP16KD |
|---|---|---|---|---|---|---|---|
| 961d5d8 | 121.0 | 124.0 | 125.9 | 4,279 | 3,160 | 55 | 27 |
| third pass | 123.3 | 125.6 | 125.2 | 4,088 | 3,168 | 55 | 27 |

The seeds give the routed core clock in MHz of `make coreregs-ooc`, and COMB,
FF, RAMW and DP16KD are nextpnr's figures after placement. The first row was
made on an export of 961d5d8, the second on the RTL of this section.
Synthesized with its hierarchy kept, the monitor falls from 1,133 to 954 LUT4
and the rest of the block from 428 to 384, with the carry cells, LUT RAMs and
block RAMs unchanged. The counter bank's RTL is unchanged, and it synthesizes
to 1,793 LUT4 against 1,783 before.

The interval counts had a saturating select on every bit, merged with the
choice of the snapshot's new start value. `MON_INTERVAL` and `MON_SNAPSHOTS`
step by one at most, so the carry out of bit 31 now disables their register,
which then holds at all ones. `MON_SPS`, `MON_CLUSTERS` and `MON_EVENTS` take
larger steps, and each sets a full flag at a carry out of bit 31. The flag is
copied with the count at a snapshot, and a read of a flagged count sets the
monitor's result register to all ones through its set input. The bits above
the largest step of each count are cleared at a snapshot through the reset
input of their flip-flops (`restart`), so only the low bits keep a select. The
counts and the result register fell from about 290 to 190 LUT4.

The block's answer was chosen by priority from three sources, with the write
flag applied to two of them. Each source is now zero unless it answers a read.
The plain answers are cleared through the reset input of `direct_data` in
reset and in every cycle without an access or with a write, the bank's answer
is gated by the write flag, and the monitor gates its own two sources. The
three are then ORed into `reg_rdata`. Because the register port takes one
access at a time, at most one source answers in a cycle, and `reg_rdata` is
the same in every cycle as before. The per-BX bank's write data lost its
select for the clear, because the add stage's result register is now held at
zero in reset and while the banks clear, when no update can be on its way.
Together these saved about 60 LUT4.

The first `make coreregs-ooc` of these changes, with the bank's answer zeroed
inside the bank, gave 119.7, 120.2 and 115.1 MHz, seed 3 set by the bank's add
into its result. With the gate moved into the register block, the next run
gave 126.5, 128.8 and 116.2 MHz, and seeds 1 and 3 were set by the
`MON_SNAPSHOT` write's decode in the monitor, through the snapshot take into
the visit's hold and `update_bxid` (8.61 ns on seed 3, 6.77 ns of it routing).
The write is now decoded in the register block's access stage and passed to
the monitor as `snapshot_write`, one register from the take (120.6, 123.1 and
123.2 MHz). Adding `rst` to the clear of `direct_data` keeps `reg_rdata` at
zero after a reset as before, and that revision gave the figures of the table.
Seeds 1 and 3 are set by the bank's forwarded select and add into `read_data`
(8.12 and 7.99 ns), and seed 2 by the BXID block RAM output into
`update_bxid`.

Lines from the seed 2 report:

```
Info: 	              DP16KD:      27/    208    12%
Info: 	          TRELLIS_FF:    3168/  83640     3%
Info: 	        TRELLIS_COMB:    4088/  83640     4%
Info: 	        TRELLIS_RAMW:      55/  10455     0%
Info: Max frequency for clock    'clk': 125.64 MHz (PASS at 115.00 MHz)
```

Two more changes were measured and dropped. Zeroing the bank's `read_data`
outside a read answer cost 3 COMB and 32 flip-flops more than the gate in the
register block, because the register could no longer share the add's result
register, and it added a load to the bank's critical add. One-hot selects for
the monitor's forwarded results cost 11 COMB more than the priority select.

The bank keeps its totals in block RAM already, and its running sums cannot
move there. Every one of the 118 counters can step in every cycle, and several
links and slots often step their counters in the same cycle. A
read-modify-write pipeline can take one counter a cycle per RAM port, so each
counter needs a sum of its own between two visits of the sweep.

`make coreregs-test` passes 15 cases of the register block's bench and 13 of
the monitor's. Two cases are new. In the monitor's bench, the interval counts
and `MON_SNAPSHOTS` are loaded just below the top, traffic carries them past
it, and every interval count must read 0xFFFFFFFF, with the next interval
counting from zero again and `MON_SNAPSHOTS` held at all ones. In the register
block's bench, every counter, every queue maximum and three plain registers
are read with the address lines held on another register and `reg_write` low
while the access waits, and a check on every answer requires zero data for a
write. Both new cases pass on the RTL of 961d5d8. Faults planted in copies of
the block, each failing its bench: no full flag set (three counts read as
wrapped values), the full flag kept across a snapshot, the snapshot count not
held at the top, the old saturating add of `running_sps` replaced by a
wrapping one, `direct_data` not cleared between accesses, the bank's answer
not gated by the write flag, and the monitor's result not gated by the write
flag. The last three passed every earlier case and failed only on the new
checks. `make coreregs-lint` is clean and `make core-test` passes 3 of 3.
`make tb-test TB_TOP_JOBS=3` passed 3 of 3 steps with all 51 image cases on an
export of the final RTL.

The block has not been placed in the full image with these changes, and the
cells saved there are expected to be about the 190 COMB found here. A count
cannot reach the top in simulation, so the new monitor case loads the counts
through hierarchical names of the monitor's registers. The OR of the answers
relies on the register port rule that a new access waits for the answer to the
previous one, as the bank's sweep bound does.
