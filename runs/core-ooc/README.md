# Aligner and switch out of context

The event aligner and the eight-way switch (`aligner_switch`) were placed and
routed alone on the LFE5U-85F CABGA756, speed 8, at 115 MHz, a third above
the 85.71 MHz core clock. The target is not met. The best run, T, reaches
103.4 to 109.2 MHz when the design is synthesized as the image is, with
`-nowidelut`. With the close's flywheel rules added later (commit da27c21)
and the register stages that followed, the committed RTL reaches 101.4 to
108.6 MHz (run AF).

## Command

```
make core-ooc
```

The target runs `synth_ecp5 -nowidelut -top aligner_switch` on the sources
listed in `mk/core.mk`, then `nextpnr-ecp5 --85k --package CABGA756 --speed 8
--out-of-context --freq 115 --placer static --seed N` for seeds 1, 2 and 3 in
parallel, and `runs/core-ooc/ooc_summary.py` on the three reports. It fails
while any seed misses 115 MHz. Runs A to M were synthesized without
`-nowidelut`. `summary.txt` and `fmax.png` in this folder were written by that
script from the reports of run T.

## Results

| Run | Change before the run | Seed 1 | Seed 2 | Seed 3 | COMB | FF | DP16KD |
|---|---|---|---|---|---|---|---|
| A | first complete RTL | 41.3 | 42.0 | 42.9 | 18,193 | 6,914 | 24 |
| B | per-chip store queues, registered release limits, close judged a cycle ahead | 57.6 | 57.0 | 56.0 | 19,788 | 8,023 | 24 |
| C | closing-bit rules, 37 counters in flip-flops, slot clearing on a drop | 40.7 | 38.4 | 38.9 | 30,522 | 9,586 | 24 |
| D | counters moved to a swept RAM bank, release decided a cycle ahead, rotated clear mask, one priority chain in the switch arbiter | 60.0 | 62.7 | 65.0 | 28,348 | 9,676 | 25 |
| E | chip queues flushed a cycle after a drop, early EE judged a stage ahead | 81.4 | 84.1 | 86.8 | 29,489 | 9,684 | 25 |
| F | registered start and store-idle flags, last-SP test on prefetched flags | 82.4 | 68.4 | 73.8 | 29,602 | 9,773 | 25 |
| G | counts of the next two events prefetched side by side | 79.5 | 84.7 | 84.8 | 30,738 | 9,925 | 25 |
| H | EE wait judged from a registered flag, round-robin mask as a prefix OR | 78.9 | 83.1 | 84.9 | 30,202 | 9,933 | 25 |
| I | switch cursor kept in two copies with a registered grant | 80.4 | 81.0 | 82.2 | 30,155 | 10,157 | 25 |
| J | link tracker's epoch tests registered, an EE acted on from its second cycle | 81.1 | 82.1 | 78.4 | 30,256 | 10,165 | 25 |
| K | drop notice and causes, counter steps exported, area cuts of the sort buffers and switch (commit 1bdc2ba) | 90.5 | 98.7 | 92.6 | 21,452 | 7,863 | 24 |
| L | overflow flags registered ahead of their sum, cover queue judged a cycle late | 93.7 | 93.8 | 90.2 | 21,636 | 7,934 | 24 |
| M | dropped link's trailing flag registered from its next count (commit 39ffd94) | 96.4 | 95.8 | 96.5 | 21,826 | 7,938 | 24 |
| N | run M synthesized with `-nowidelut` (RTL of 42fc4fd) | 78.1 | 83.9 | 81.2 | 21,108 | 7,999 | 24 |
| O | switch slot's open flag and chip FIFO requests registered from its next state, first cursor step in the cycle after the load, chip FIFO room by equality | 95.4 | 89.5 | 92.9 | 21,114 | 8,138 | 24 |
| P | one-hot last grant, read enable from any request, store queue flags registered, second release pointer in a register | 104.2 | 102.2 | 97.7 | 21,192 | 8,287 | 24 |
| Q | a slot's next request and open flag formed for both outcomes of the arbitration | 106.0 | 103.2 | 94.7 | 21,327 | 8,237 | 24 |
| R | run Q with the record window fix, switch, sort buffers, link trackers and close kept as modules through synthesis | 98.7 | 106.6 | 108.5 | 22,676 | 8,337 | 24 |
| S | run Q with the record window fix, store queue push taken without its full test (commits f403f11, fa845d3) | 96.2 | 106.3 | 103.3 | 21,474 | 8,237 | 24 |
| T | lowest pending chip of each switch slot kept in a register | 104.1 | 109.2 | 103.4 | 21,720 | 8,311 | 24 |
| U | run T with the close's sixteen-entry descriptor queue (commit 0156c4c) | 100.8 | 105.1 | 94.0 | 22,271 | 8,195 | 24 |
| V | run U with the switch's oldest slot tested through a one-hot copy of its number (not kept) | 100.2 | 96.3 | 99.4 | 22,343 | 8,203 | 24 |
| W | link intake enable from the SP test alone, on the flywheel rules of da27c21 (not kept) | 97.8 | 74.7 | 95.5 | 22,551 | 8,271 | 24 |
| X | committed RTL of 67921cd | 99.3 | 77.9 | 97.9 | 22,317 | 8,271 | 24 |
| Y | committed RTL of b3f7a46 | 87.5 | 101.7 | 98.1 | 20,540 | 7,299 | 24 |
| Z | link tracker's port registered both ways, counter steps a stage later | 99.2 | 100.7 | 84.9 | 20,929 | 7,459 | 24 |
| AA | ring popped a cycle after its close, close tests combined a cycle ahead, store queue head in a register | 96.6 | 103.2 | 104.1 | 21,367 | 7,768 | 24 |
| AB | close forms the descriptor ready from the switch's registered open flags and a one-hot head slot | 103.3 | 105.8 | 105.6 | 21,244 | 7,777 | 24 |
| AC | run AB with each tracker state's updates gated by the drop causes that state can meet | 106.5 | 104.6 | 99.2 | 21,203 | 7,777 | 24 |
| AD | run AC with the tracker's epoch tests folded into two flags and the store push on the SP's own tests | 90.5 | 100.2 | | 21,319 | 7,773 | 24 |
| AE | run AD with the close's queue room registered for both outcomes of the close | 104.1 | 105.1 | | 21,336 | 7,775 | 24 |
| AF | run AE with the close's lead stepped for both outcomes of the close (commit d092248) | 108.6 | 106.1 | 101.4 | 21,157 | 7,775 | 24 |
| AG | committed RTL of 70a6245, before the EE rate change | 108.6 | 106.1 | 101.4 | 21,157 | 7,775 | 24 |
| AH | tracker takes an EE in two cycles, sort buffers hold the covered BX steps, EE time from the receiver (draft of 588686f) | 99.5 | 99.8 | 89.7 | 22,966 | 8,599 | 24 |
| AI | run AH with the flush and the step counts of the sort buffers registered, the epoch tests folded into one flag | 108.1 | 103.7 | 102.5 | 22,809 | 8,627 | 24 |
| AJ | every word in one cycle: mapped as it is read, an EE's tests registered as it enters the last stage (commit f6ad76c) | 107.7 | 103.9 | 104.2 | 23,042 | 8,559 | 24 |

Fmax is in MHz, from the routed design. COMB counts the logic halves of the
slices (LUT4 and carry), as nextpnr reports them.

![Fmax per seed of run T against the 115 MHz target](fmax.png)

Lines from the seed 2 report of run J:

```
Info: 	              DP16KD:      25/    208    12%
Info: 	          TRELLIS_FF:   10165/  83640    12%
Info: 	        TRELLIS_COMB:   30256/  83640    36%
ERROR: Max frequency for clock 'clk': 82.08 MHz (FAIL at 115.00 MHz)
```

The seeds of one run spread by up to 6 MHz, so runs G to J are one level.

## Cause and fix

Run A failed on paths that crossed three units in one cycle. An SP at the
link's last stage asked its sort buffer for room, the sort buffer compared the
SP's event with its release pointer and read a slot count, and the answer
decided whether the link took its next word. The close judged coverage, forced
the chips to release and waited for them in the same cycle. Per-chip store
queues cut the link from the sort buffers, and the close now works from flags
registered a cycle ahead for the oldest open event and the one after it, so
that one event can still close every cycle (run B).

Run C added the closing-bit rules and the register map's 37 counters of
32 bits in flip-flops, and the clearing of a dropped link's slots as 32
comparators feeding every slot count. Both cones were removed in run D: the
counters became a RAM bank swept one counter a cycle, and the slot clearing a
mask registered from a snapshot. The remaining worst paths ran from a drop
through the chip queue flush into the release engine (run D), and from the
release engine's choice of event into the prefetch of its slot count (runs E
and F). Registering the flush and prefetching both candidate counts took them
off.

In runs G and H the worst path of every seed lay in the switch, from a slot's
cursor through the chip FIFO's round-robin arbiter to the grant and back into
the cursor. Run I registers the grant and keeps each slot's cursor in two
copies, the SP asked for now and the one after it, and run J registers the
link tracker's epoch tests. The worst paths of run J are 12.2 to 12.8 ns with
about 2.5 ns in cells, in two places:

* in a link tracker, from the cover queue's fill (`cover_write`) through the
  EE's wait test and verdict into the covered BX and the epoch start,
* in the switch, from a slot's cursor (`then_valid`) through the arbiter into
  the round-robin mask.

Routing takes about three quarters of the delay on every path. Each unit
alone places at 100 to 127 MHz (sort buffer 121, link tracker 127, switch 107,
close 100, runs of `nextpnr-ecp5 --out-of-context` on each module), but the
eight sort buffers and the switch's crossbar spread the design over the die,
so paths of ten LUT levels cross several millimetres. Reaching 115 MHz needs
at least one more register stage in each of these decisions: the link
tracker's EE verdict (drop, epoch move, cover) and the switch's arbitration,
for example by granting a chip FIFO two SPs at a time.

## Size

The architecture gives the aligner 4,000 LUTs and 20 DP16KD. The aligner and
switch use 30,256 logic halves in run J (21,440 LUT4 and 2,875 carry cells
after synthesis, 27,190 LUTs counting a carry cell as two) and 25 DP16KD. Unit runs put
about 2,450 COMB in each of the eight sort buffers, 4,900 in the switch,
1,040 in each link tracker and 2,000 in the close. The sort buffer carries
32 slot counts with five read paths and three write paths, for the SP rule,
the two-ended slots and the release engine. The RAMs are two DP16KD per chip
(sort slots and chip FIFO), one per chip for the event records (written by
each chip's release engine at its own time, so they cannot share the four
descriptor RAMs of the plan) and one for the counters.

## Not checked

Hold time was not examined separately. The timing unit was synthesized
(`make core-synth`: 134 LUT4, 62 CCU2C, 262 FF, 8 LUT RAMs) but not placed
out of context. No run places the aligner with the rest of the image.

## Runs K to M

Run K is the first run after the drop notice (Interface document, section
Link loss and rejoin). Two of its seeds had their worst path from the switch's
chip FIFO free space through the sort buffers' overflow flags into the 16-input
sum that feeds the `SP_OVERFLOW` counter step, and one from a link's cover
queue pointer into a chip queue's write enable. Run L registers the overflow
flags ahead of the sum and judges the cover queue from the previous cycle,
which is safe because an EE acts at least three cycles after the push of the
EE before it. Its worst paths then ran from the notice's EE count through the
trailing test into the link's intake. Run M registers the trailing flag from
the next count, and its three seeds lie within 0.7 MHz:

```
ERROR: Max frequency for clock 'clk': 95.82 MHz (FAIL at 115.00 MHz)
Info: 	          TRELLIS_FF:    7938/  83640     9%
```

The worst paths of run M are the known ones: a switch slot's cursor (seed 2),
a chip queue's read pointer into a link's intake through the store-full test
(seed 3), and a slot's fresh flag into a chip FIFO read address (seed 1), each
about 2 ns in cells and 8 ns in routing. Runs K to M were made on exports of
the committed tree in the build folder, run M with the two changed files on
top of 0cb61b0.

## Runs N to T

The image is synthesized with `-nowidelut`, and `make core-ooc` now is too.
Without the wide multiplexers the RTL of run M loses 12 to 18 MHz (run N).
The same happened to the aligner of run K (with a later counter bank) on the
tree of 290af8b, which gave 94.6, 94.5 and 90.1 MHz as run K was made and
85.0, 81.4 and 86.1 MHz with `-nowidelut`.

ABC maps every cone to the depth of the deepest one in the flattened design,
so a path that is not the worst is often mapped as a chain of LUTs up to that
depth. Cutting one unit's paths therefore gains little until the others
follow.

In run N two seeds failed in the switch, from a slot's fresh flag and cursor
chip through the arbiter and the chip FIFO read address (seed 2, 11.9 ns) or
the cursor load (seed 3, 12.3 ns), and one in a link tracker (seed 1). Run O
registers each slot's request to its chip FIFO and its open flag for the
close, both formed from the slot's next state, so the arbiter and the
descriptor handshake start from flip-flops. A load now only sets the pending
chips with one SP left, and the slot's cycle after the load, in which it asks
for nothing, takes the first step from its own copy of the descriptor, which
takes the descriptor's first-chip search off the load. A sort buffer tests
chip FIFO room by equality of the free pointer with a register kept 511
entries behind the write pointer, because the free pointer never passes the
write pointer. Simulation stops if it does.

Run P grants from a one-hot last grant, which needs no prefix OR before or
after the register, and enables a chip FIFO read whenever any slot asks for
it, because the round robin always grants one of them. The store queue keeps
its full and valid flags in registers, and the release engine keeps the
second of its two read-ahead pointers in a register. Every worst path was
then the switch's own loop, from a request through the arbiter and the
grant into the next request (9.6 to 10.2 ns). Run Q forms the next request
and open flag for a granted and a waiting slot and lets the grant pick one.
Run T keeps each slot's lowest pending chip in a register.

Run R kept the switch, the sort buffers, the link trackers and the close as
modules of their own through synthesis (`setattr -mod -set keep_hierarchy`,
flattened after mapping), so that ABC maps each to its own depth. The switch
left the worst paths, but paths between the link trackers and the sort
buffers grew, the area rose by 1,350 COMB and the seeds spread from 98.7 to
108.5 MHz. The image synthesis would need the same attributes, so the flow
was left as it is.

Lines from the seed 3 report of run T:

```
Info: 	              DP16KD:      24/    208    11%
Info: 	          TRELLIS_FF:    8311/  83640     9%
Info: 	        TRELLIS_COMB:   21720/  83640    25%
ERROR: Max frequency for clock 'clk': 103.41 MHz (FAIL at 115.00 MHz)
```

The worst paths of run T are 9.2 to 9.7 ns with 1.7 to 2.0 ns in cells:

| Seed | From | To |
|---|---|---|
| 1 | close, last-cycle close flag | close, BX reset ring |
| 2 | switch, slot request | chip FIFO read address |
| 3 | link tracker, cover queue flag | counter step |

The sort buffers, chip FIFOs and store queues no longer appear among them.
The link tracker's last stage (EE verdict, drop causes, push decision and the
intake enable that follows them) and the close's BX reset ring still carry
seven to nine LUT levels across the die. They need a register stage of their
own to reach 115 MHz.

## Runs U to X

Run U is the committed RTL after the close's descriptor queue grew from two
to sixteen entries (commit 0273bae). Its worst paths run from a sort buffer's
store-idle flag through a link tracker's EE verdict into the close (seed 1,
9.9 ns) or through its push decision (seed 3, 10.6 ns), and from a switch
request through the arbiter into a chip FIFO read address (seed 2, 9.5 ns).

Runs V and W test the two cuts left in reach without a new register stage,
and neither is kept. Run V replaces the four slot multiplexers of the
switch's free test by a one-hot slot number. It takes the switch off the
worst paths, but the three seeds, 96.3 to 100.2 MHz, lie within the spread of
run U. Run W takes a link's intake enable from the last stage's SP test
alone, which is the same while the intake is not held, so that the EE verdict
no longer feeds the 40 flip-flops of the first stage. It was made on the
flywheel rules of da27c21, whose close now leads seed 2 at 13.4 ns, from its
last-cycle close flag through the close decision into the BX reset ring:

```
ERROR: Max frequency for clock 'clk': 74.65 MHz (FAIL at 115.00 MHz)
```

Its other seeds fail in the link tracker's EE verdict (10.2 ns) and in the
descriptor handshake from the close's head through a slot's open flag into
the close's queue (10.5 ns). Both runs matched their reference in every
cycle of the lockstep runs.

Run X places the committed RTL of 67921cd. Two seeds fail in the close, from
its last-cycle close flag through the close decision and the BX reset ring's
shift into the ring (12.8 and 10.2 ns, with 3.1 and 2.4 ns of routing
between the close decision and the ring, which sits beside the link
trackers), and one in a link tracker, from the last stage's late flag
through the store-full test into the first stage's valid flag (10.1 ns).

The 115 MHz target is not met. The best run, T, reaches 103.4 to 109.2 MHz. What limits it is the depth of three decisions that each act in the
cycle of their inputs: the link tracker's EE verdict with its drop causes and
intake enable, the close's decision with the BX reset ring behind it, and the
switch's arbitration loop from a request through the grant into the next
request. Each is seven to nine LUT levels spread across the die, and each
needs a register stage that moves some outputs by a cycle. Every change
recorded here was held to the same outputs in every cycle, so none of those
stages was tried.

## Runs Y and Z

On the full device (runs/full-pnr-10, seed 1) the worst core path ran from a
link tracker's hold count through the receiver's read logic and back into
the tracker's drop causes and the aligner's counter steps, with about 10 ns
of routing between the receiver at its pins and the tracker in the middle
of the die. Run Z takes every path between the two units through a
flip-flop at each end. The tracker registers its receiver reset request
from the next state and hold count, so the request is the same in every
cycle. Its port ready comes from a flip-flop, and the words enter a queue of
two in front of the first stage, from which a word is taken exactly when the
port would have been read before, a cycle later. The drop notice and the
port's valid flag, which the drop causes test without a handshake, are
registered too, and the notice's drain count takes the EEs in the queue as
well. Every counter step passes one more register in the aligner, so no
drop cause or close strobe feeds a route to the core register block.

Run Y is the committed RTL before these changes, placed again for
reference. Both runs fail on the close decision, from the last-cycle close
flag through the choice of flags into `close`, and from there into the BX
reset ring (run Y seed 1 and run Z seed 3, 11.4 and 11.8 ns, with 3.3 and 3.5 ns of
routing on the `record_read` net) or into the close pointer's enable (run Z
seed 2). The link tracker does not appear among the worst paths.

The aligner rules bench gains a case with EEs waiting in the queue when a
notice comes, which fails when the queue's EEs are left out of the drain
count (events 529 and 530 then miss link 1). The held-link case now expects
one word fewer in the receiver, because the queue holds it.

## Run AA

Run AA takes the close decision off the BX reset ring and shortens the
decision itself, with the same outputs in every cycle. A closed reset now
leaves the ring in the cycle after its close, and in that cycle the epoch
test looks at the second entry. The link trackers see the closed reset for
one cycle more, but every link that counts for the event has its epoch at or
past it and skips it. The ring's first two entries are compared with both
pointers that the close may leave, a cycle ahead, so the epoch test and the
BXID start from flip-flops. The close's own tests are combined ahead of
their registers into a time-and-chips flag and a links flag for each of the
two events, and the close selects one pair. Each store queue keeps its head
SP in a register, loaded from the entry behind it or from the push, so a
sort buffer's placement starts from flip-flops.

Run AA was placed with the commands of `make core-ooc` on a netlist of the
same tree. The close and the ring left the worst paths. Seeds 1 and 3 now
fail on the descriptor handshake, from the close's head through a switch
slot's open flag and `desc_ready` into the close's queue and the slot
cursors (10.4 and 9.6 ns), and seed 2 in a link tracker's EE verdict, from
the registered target test through the drop decision into the link state
(9.7 ns). Counting the waiting events for both outcomes of the handshake
and selecting with it (not kept) gave 93.2 and 91.1 MHz on seeds 1 and 2,
with the same handshake and verdict paths leading.

`make lockstep` against the committed RTL matched every output of the
aligner bench (12,422 cycles), the rules bench (302,815 cycles) and the
switch bench. The rules bench gains a case with BX resets in two
consecutive BXs, whose events close back to back while the engines hold
the descriptor queue full. It reaches the epoch test's second entry and
fails when that entry is ignored (event 301 then starts no epoch).

`make tb-test TB_TOP_JOBS=2` on an export of 9a00b80 passed its three steps
with all 41 image cases. On the trees of runs Z and AA on top of the
committed image of their time, 40 of 41 image cases passed and
`register_no_bunch_clock` missed its tx release probe ("no read reached the
tx block in cycle 2 after a release in 10 attempts"). That probe searches
the PLL restart for a read in cycle 2 and lands there or not depending on
the earlier traffic. The committed image of e4ab7cc, without these changes,
misses it the same way when the case is moved by 1, 2, 3 or 5 BX (`--shift`
of `scripts/run_top_cases.sh`), and passes unmoved.

## Runs AB to AF

Run AA left two kinds of worst path. The descriptor handshake ran from the
close's head through the switch's choice of the target slot's open flag,
back to the close as `desc_ready` and from there into the close's queue, its
waiting-event counts and the slot cursors, crossing between the two units
twice in one cycle. A link tracker's EE verdict ran from the registered
target test through the verdict and the drop decision into the enables of
the link's ranges.

In run AB the switch hands its eight registered open flags to the close,
and the close keeps the head's slot one-hot beside the head, so the ready is
an AND-OR of flip-flops and crosses between the units once. The head leaves
for slot k exactly when the head is valid and bit k of both vectors is set,
which is all that a waiting-event count needs, and the head's valid flag is
registered from the queue's next count. The switch keeps its own
`desc_ready` for the switch bench, and the image leaves it unconnected.

In run AC the tracker's ranges, epoch and parity take their updates from the
drop causes that each state can meet. While aligned only a marker, a drained
clock or a notice drops the link. A live link with an EE verdict in its last
stage can only drop at the stall limit or the backstop, because a marker, a
drained clock or a protocol fault excludes the verdict. The whole drop,
which contains the verdict's own protocol fault, no longer feeds those
enables. The count of BX without an EE is read only while the link is live
and is cleared at the join, so a drop no longer holds it.

Run AD folds the EE's closing flag into the registered epoch tests, which
leaves two flags (pass through a flywheel reset, at odds with the next
reset), and pushes an SP on its own tests and the chip queue's full flag,
which are exactly what `b_done` gives for an SP, so the EE verdict no longer
reaches the store queues. Its seeds fell to 90.5 and 100.2 MHz, both on the
close, from its queue room through the close decision into the BX reset ring
and the BXID (11.05 ns with 9.50 ns of routing). Runs AE and AF take the two
carry chains off the close decision. The queue room, a sum of the queue
count and the two pipeline stages, is registered for both outcomes of this
cycle's close and picked with `read_valid` in the next, and the lead over the
local counter is stepped for both outcomes and picked with the close.

Lines from the seed 1 report of run AF:

```
Info: 	          TRELLIS_FF:    7775/  83640     9%
Info: 	        TRELLIS_COMB:   21157/  83640    25%
ERROR: Max frequency for clock 'clk': 108.60 MHz (FAIL at 115.00 MHz)
```

The worst paths of run AF are the switch's arbitration loop, from a slot's
request through the round robin and the grant into a cursor's enable (seed
1, 9.21 ns), the tracker's EE verdict into the covered BX's enable (seed 2,
9.43 ns, 7.8 ns of it routing), and the record handshake's `tick` through a
tracker's join into its epoch enable (seed 3, 9.86 ns). Neither the
descriptor handshake nor the close's sums appear among them. The join acts
in the cycle of the record that carries the BX reset, so taking it off that
path needs a register on the record's way into the trackers, which moves
the join by a cycle and was not tried.

Every step keeps every output of the aligner and switch in every cycle.
`scripts/lockstep.sh` compared the tree of each run with the committed RTL:
the aligner bench (12,422 cycles, 27,235 SPs), the rules bench (302,815
cycles) and the switch bench matched. It failed at cycle 16 of the aligner
bench on a copy whose waiting-event count ignored the head's slot.
`make core-tracker-pair CORE_PAIR_REFERENCE=2458944` runs the new tracker
against the one before these changes under random traffic (6,000,000 cycles, 10,986 EEs accepted, 263 of them in
a cycle with a backstop drop, 144 cycles with an EE passing a flywheel
reset) and compares every output in every cycle. It failed on three
faulty copies: the backstop left out of the live drop causes (66,133 cycles
differ), the closing flag left out of the pass-through flag (170) and the
chip queues' full flags swapped in the store push (418). The lockstep
benches pass the first of them, because no backstop drop meets an EE
verdict there.

Seed 3 of run AF was placed on an export of 02cb31f, whose aligner sources
are those of d092248, and gave the same 21,157 COMB. Seed 3 of runs AD and AE
was not placed.

`make tb-test TB_TOP_JOBS=2` on an export of 58f7bb3 with the RTL of run AF
passed its three steps, with all 41 image cases and
`register_no_bunch_clock` among them. `make core-test` (timing unit 20,
aligner 21, aligner rules 14) and `make core-backpressure` pass on the same
RTL.

## Runs AG to AJ

These runs follow the change that lets each link tracker take every word,
EE included, in one core cycle (Design document, section Decoder and event
aligner). Run AG is `make core-ooc` on an export of 70a6245, and it
gives the cell counts and figures of run AF. In run AH the sort buffer's flush and its step
records hung on the store queue's late pop and on the tracker's flush flag
(seed 1: `store_flush` through `flush_now` and `releasing` into the record
RAM, 10.05 ns; seed 2: `store_count` through `store_room` and the pop into
the step records, 10.02 ns). Run AI takes the pushes and pops a cycle late
in the step counts and registers the flush decision, and its worst paths are
the tracker's verdict (seeds 1 and 3) and the close. In run AJ the worst
paths are the close's ready flag into its ring (seed 1, 9.29 ns), the close's
head slot into its queue room (seed 2, 9.63 ns) and the switch's arbiter
(seed 3, 9.60 ns), as before the change. The change adds 1,885 COMB and 784
flip-flops here. Commit a5d571a after it changes only the enable of the
stall count and was not placed alone.

## Record window

A back-pressure run found a fault that the image cases do not reach. With the
engines ready about one cycle in sixteen, the slots fill, the close stalls,
and every sort buffer releases up to its record window. The window test
allowed a lead of 509 events over the close, but the release engine writes
the record of the event after its pointer and acts on a test two registers
old, so a chip wrote the record of event close + 512 into the record that
the close was reading:

```
%Fatal: block_ram.sv:38: ... chip[2].buffer.records.unchecked: read and write meet at address 122
```

The window now allows a lead of -2 to 508 (commit fa845d3). `make
core-backpressure` builds the aligner bench with that ready rate and passes
when the bench reaches its result line with no assertion of a RAM, queue or
sort buffer. The bench's own checks assume engines at full rate and fail in
this run, and the target does not judge them. It stops on the collision above
with the RTL of f403f11.

## Checks

Every change of runs O to T keeps every output of the aligner and switch in
every cycle. After each step `make core-lint core-test` passed (timing unit
20 cases, aligner 20, aligner rules 10), and `scripts/lockstep.sh` compared
the candidate with the RTL of d94d5a7 in every cycle: the aligner bench
(13,178 cycles, 27,251 SPs delivered), the rules bench (82,838 cycles) and
the switch alone under random traffic (400,000 cycles, 982,550 SPs). Run T
was compared again on top of the close's new queue, 0273bae against
0156c4c, with the same result. The
runner now takes every aligner module of the reference revision and compares
the counter steps and slot queue depths as well, and it can take a checked-out
tree as the candidate. It failed on a copy whose granted slot counted room
for five SPs. A copy that started the round robin at slot 1 instead of 0
passed, because in these benches no two slots meet on one chip FIFO before
the first grant, so that fault is not caught.

On top of c27fd66, `make tb-test` passed with the RTL of run R (self-test,
front end and 29 image cases, the two listed misses failing as listed), and
`make tb-image-test` passed with that of run T. For both, the 63 logs of the
image cases and their case generator are the same line for line as those of
c27fd66 alone, apart from paths and wall times. `make model-cases` passed 31
cases.

Hold time was not examined. No run places the aligner with the rest of the
image.

