# Out-of-context timing of the link units

The link receiver (`link_rx`), the link transmitter (`link_tx`) and the output
encoder (`output_encoder`, both output links) were placed and routed alone on
the LFE5U-85F CABGA756, speed 8, with their fabric clocks at 200 MHz. The core
side of the receiver was held at 115 MHz. Seeds 1, 2 and 3 ran side by side,
one thread each. You repeat the run with:

    $ make link-ooc

The target runs yosys (`read_slang`, `synth_ecp5`) and then, for each unit and
seed:

    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --threads 1 \
      --json build/link/ooc/<unit>.json --pre-pack runs/link-ooc/<unit>.py --seed <seed>

An out-of-context placement cannot hold an IO cell, so `gearing_stub.sv`
replaces IDDRX2F and ODDRX2F by fabric registers. The timing of the gearing
cells themselves is therefore not part of this run. The clock scripts
(`link_rx.py`, `link_tx.py`, `output_encoder.py`) only add the clock
constraints.

## Results

Final run, nextpnr-ecp5 0.11.1, at revision a4794b6 (receiver with the
512-entry CDC FIFO, encoder with fill words). Figures are the routed Fmax of
each clock.

| Unit | Clock | Target | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|
| link_rx | rx_sclk | 200 MHz | 188.22 | 191.13 | 198.33 |
| link_rx | core_clk | 115 MHz | 184.09 | 180.60 | 166.67 |
| link_tx | clk | 200 MHz | 289.35 | 279.25 | 298.51 |
| output_encoder | clk | 200 MHz | 196.50 | 184.77 | 208.86 |

| Unit | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD |
|---|---|---|---|---|
| link_rx (one link) | 1,393 | 1,056 | 9 | 1 |
| link_tx (one link) | 752 | 286 | 0 | 0 |
| output_encoder (two links) | 3,855 | 1,592 | 104 | 0 |

The encoder was placed and routed again by hand after its last change, with
the same command as the target, so its figures come from a run of
`output_encoder` alone. The routed delays of the receiver's crossings were
not extracted in this run.

## What was changed

The first run missed every 200 MHz target.

| Unit | First run (seeds 1 to 3) | Previous run | Final run |
|---|---|---|---|
| link_rx, rx_sclk | 138.9, 141.9, 136.7 MHz | 186.7, 191.1, 190.2 MHz | 188.2, 191.1, 198.3 MHz |
| link_tx, clk | 149.4, 152.6, 138.2 MHz | 289.4, 279.3, 298.5 MHz | 289.4, 279.3, 298.5 MHz |
| output_encoder, clk | 92.5, 92.8, 93.4 MHz | 207.4, 203.8, 196.9 MHz | 196.5, 184.8, 208.9 MHz |

In the transmitter the running disparity fed back through the whole 8b/10b
encoder (11 LUT levels). Both disparity forms of a column are now encoded a
cycle ahead and the lane's disparity only selects one, so the column request
moved one cycle earlier.

In the encoder the worst path of the first run ran from the backlog through
the free space and the FSIZE minimum back into the backlog. The truncation
decision is now a pipeline that takes an event at most every third cycle.
The mover holds its event in registers, the framer input, space flags and
frame flag are registered, the lane position of each symbol is kept per lane,
and the sequence number is converted from Gray code a nibble per cycle.

The fill words first put the framer's fill request behind the word
handshake, and the encoder fell to 174.6 to 199.9 MHz. The framer now takes
its room away a cycle before a fill and keeps it away until the fill ends, and
its wait flags are registered, so the fill no longer waits on the handshake.
The mover selects its slot's cluster FIFO through a one-hot register, which
took the seed 3 path of the previous run (cluster valid select to the mover
state) below 5 ns.

In the receiver the gearbox shift, the deskew FIFO status, the 8b/10b check,
the word classification, the datapath clear and the write into the CDC FIFO
were pipelined or registered. The CDC FIFO is now one DP16KD, and the worst
path of the previous run, inside that FIFO's full test, is gone.

## Receiver timing pass

The tenth full run (`runs/full-pnr-10`) missed the receive clocks at
133 to 170 MHz against 150 MHz. Its worst receive paths had 6 to 9 LUT
levels inside the receiver and 4.6 to 5.3 ns of routing: the word decode
from the assembly register through the group flags into `decoded_fault`, the
running disparity fed back through the count of ones of `code`, the comma
search from `pin_bits` into `comma_offset`, and the single `datapath_clear`
register that reached all three lanes. Out of context the same register set
the limit on two seeds:

    Info:   clk-to-q  0.40  0.40 Source datapath_clear_TRELLIS_FF_Q.Q
    Info:      setup  0.00  5.15 Source g_lane[2].u_lane.candidate_symbol_TRELLIS_FF_Q_4_DI_TRELLIS_FF_Q_2.DI
    Info: 1.29 ns logic, 3.86 ns routing

On the core side the receiver formed `word_valid` in the same cycle from the
aligner's reset request and the FIFO head, and the aligner's drain and drop
decisions used `word_valid` in that cycle. One core path of the full run
therefore ran from the link tracker through the receiver and back, with
10 ns of routing.

### Fix

Each lane carries its bits through a third register and matches the six-bit
head and four-bit tail of every comma form two cycles ahead, so the search
and the offset pick fall in separate stages. The gearbox code is cut with a
registered select and load. The ones of each code half are counted into
one-hot flags from a table, the disparity class is registered in the next
stage, and the running disparity is then a plain load. The candidate symbol
is decoded in the same stage as the class. Each lane has its own copy of the
datapath clear, kept apart in synthesis with `keep`
(`receiver[k].rx.lane_clear` and `receiver[k].rx.datapath_clear` in the
image netlist).

The deskew marks EE and idle symbols as they enter its lane FIFOs, registers
its column flags and decides each pop a cycle before it makes it. The group
stage registers each lane's classification flags, and the decode stage only
selects the word. The EE count, the FIFO room, the last alignment column and
the end of a soft reset come from registers.

On the core side the reset request is registered on entry, and `word_valid`,
`word`, `aligned`, `clock_alive` and the drop cause pulses come from
flip-flops. A queue of three registers follows the FIFO. The FIFO is read
while at most one word waits, so the read does not depend on `word_ready`,
and the drop notice enters at the front. After a drop word is taken the
queue offers nothing for two cycles, so no word follows a marker or notice
before the reset request can block the port. The aligner holds its intake
for those cycles anyway, and the notice of a stopped clock is raised two
cycles late for the same reason.

The receive pipeline is three receive cycles and one core cycle longer than
before (the third bit register, the count stage, the deskew decision and the
queue), and the notice is raised six receive cycles after the marker
instead of five. Every image case still matches the model, and the drops
of the image cases are seen 238 to 508 ns after their cause at the pins,
within the 1 µs of the Interface document.

### Results

`link_rx` was placed and routed with the command of `make link-ooc`,
seeds 1 to 3, with rx_sclk at 200 MHz and core_clk at 115 MHz. The before
state is commit 34926c2, the after state commit d9fa4bf.

| State | rx_sclk (MHz) | core_clk (MHz) | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW |
|---|---|---|---|---|---|
| before | 194.17, 197.82, 187.62 | 173.16, 174.28, 172.77 | 1,536 | 1,168 | 9 |
| after | 213.77, 215.52, 209.42 | 172.77, 168.27, 172.50 | 1,948 | 1,496 | 12 |

The worst receive path after the change lies inside the shared CDC FIFO,
where the free-space flag is formed by a subtraction and a compare in series:

    Info:   clk-to-q  0.40  0.40 Source u_fifo.wr_bin_TRELLIS_FF_Q_9.Q
    Info:      setup  0.00  4.68 Source u_fifo.wr_fire_LUT4_Z_C_TRELLIS_FF_Q.DI
    Info: 2.11 ns logic, 2.57 ns routing

The same path limits seeds 2 and 3 (4.64 and 4.78 ns). A trial build with
that difference registered ahead of the compare, in a scratch copy of the
FIFO that is not part of this revision, reached 237.14 MHz on seed 1, where
the FIFO's write into its Gray pointer became the limit (1.63 ns logic,
2.59 ns routing).

`make link-ooc` synthesizes without `-nowidelut` and places with the heap
placer, while the image flow uses `-nowidelut` and the static placer. The
same states were therefore placed again with those two settings and the
otherwise unchanged command:

| State | rx_sclk (MHz) | core_clk (MHz) | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|
| before | 176.37, 170.13, 186.01 | 175.90, 195.01, 181.65 | 1,616 | 1,168 |
| after | 224.77, 211.28, 207.25 | 182.25, 187.44, 179.69 | 1,853 | 1,496 |

With these settings the before state is limited on every seed by the fan-out
of `datapath_clear` into the lanes (5.38 to 5.88 ns). After the change seed 3
is limited by the FIFO's free-space flag (4.82 ns), seed 1 by the link
state's pending flags and seed 2 by the lane's re-encode stage:

    Info:   clk-to-q  0.40  0.40 Source pending_TRELLIS_FF_Q_1.Q
    Info:      setup  0.00  4.45 Source pending_TRELLIS_FF_Q_2.DI
    Info: 1.29 ns logic, 3.15 ns routing
    Info:   clk-to-q  0.40  0.40 Source g_lane[1].u_lane.stage_symbol_TRELLIS_FF_Q_1.Q
    Info:      setup  0.00  4.73 Source g_lane[1].u_lane.same_TRELLIS_FF_Q.DI
    Info: 1.29 ns logic, 3.44 ns routing

The receiver grows by 412 TRELLIS_COMB (237 with `-nowidelut`) and 328
flip-flops, 1,648 (948) and 1,312 for the four links. A form of the output queue that computed its next state
for both outcomes of the handshake took `word_ready` from five LUT levels to
two, but it cost 419 TRELLIS_COMB more per receiver and was not kept.

## Encoder with credit links to the slots

The tenth and eleventh full runs (`runs/full-pnr-10`, `runs/full-pnr-11`)
missed the tx clock on a route from the reorder into a slot: the reorder's
cluster and summary readies were formed from its state and its reset delay
(`near_open`), and the slot used them in the same cycle to pop its
dual-clock FIFO. At 93% the slot can sit anywhere, so that route alone took
7.4 to 8.3 ns.

Each slot now sends its words and summaries against credits, and every
signal between a slot and the reorder starts and ends in a flip-flop. The
reorder takes an arriving word into a register and then into a buffer of
eight words in LUT RAM, which covers the six-cycle round trip of a credit at
one word a cycle. A summary goes from its arrival register into the head
register of its slot, which the single summary credit keeps free. Each
`clu_ready` or `sum_ready` pulse returns one credit from a register, and the
reorder grants the buffer depths from the fourth cycle after the tx reset,
which replaces `near_open`. Every image case matches the model with the
credits, and the latency at the pins grows by 17 to 33 ns.

The encoder was placed and routed alone with the command of `make link-ooc`
at commit ef6c770 (before) and with the credit link of commit 56969d2
(after). Figures are the routed Fmax of `clk`, target 200 MHz.

| State | Seed 1 | Seed 2 | Seed 3 | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW |
|---|---|---|---|---|---|---|
| before, ef6c770 | 187.34 | 202.31 | 207.21 | 4,164 | 2,696 | 104 |
| credit link, 56969d2 | 203.00 | 200.08 | 202.96 | 4,310 | 3,054 | 168 |

Seed 1 of the before state was set by the reorder's head compare, from
`slot` into `head_match` (1.61 ns logic, 3.72 ns routing). The worst path
after the change lies in the same rotation, from `head_match` through
`take` into the enable of `expected_seq` (seed 2, 1.12 ns logic, 3.88 ns
routing):

    Info:   clk-to-q  0.40  0.40 Source g_link[0].u_reorder.head_match_TRELLIS_FF_Q.Q
    Info:      setup  0.00  5.00 Source g_link[0].u_reorder.expected_seq_TRELLIS_FF_Q_12.CE
    Info: 1.12 ns logic, 3.88 ns routing

Out of context the ports of the encoder are not timed, so the gain on the
route to the slots shows only in a full run, which was not made for this
record. The area figures are from the packer and cover both output links.

## Arrival sequence number

From 588686f each receiver brings the timing unit's Gray-coded sequence
number into its receive domain through a two-flop synchronizer, decodes it
a byte per stage and writes it into the reserved bits of every EE. `make
link-ooc LINK_OOC_UNITS=link_rx` on an export of a5d571a:

| Seed | rx_sclk (MHz, 200 target) | core_clk (MHz, 115 target) |
|---|---|---|
| 1 | 220.60 | 172.83 |
| 2 | 211.33 | 175.75 |
| 3 | 218.91 | 168.04 |

The transmitter and the encoder were not rerun, because the change does not
touch them.

## Open

The receiver meets 200 MHz on every seed, but not 225 MHz, the target of
its timing pass. With the settings of `make link-ooc` every seed is limited
by the shared CDC FIFO, which forms its free-space flag from a subtraction
and a compare in series (see above). With the image flow's settings two
seeds are limited by the receiver's own logic, the link state's pending
flags and the lane's re-encode stage, which still have four to five LUT
levels.

The encoder meets 200 MHz on all three seeds with the credit link, seed 2
by 0.08 MHz (see above). Its worst path is routing-bound.

The receive and transmit clocks run at 150 MHz, so every unit works at its
own clock. The run does not time the IDDRX2F and ODDRX2F
cells, the edge clocks or the pins. Those belong to the full-image place and
route.

## Placement

`link_rx_placement.png` shows the placed cells of the receiver, seed 1. It was
drawn from nextpnr's `--placed-svg` output by `placement_png.py`.
