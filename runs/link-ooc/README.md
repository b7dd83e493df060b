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

## Open

The receiver misses 200 MHz by 1 to 6 percent. Its worst path now runs
inside the deskew FIFO of one lane, from the read pointer through the crowded
test to the enable of the held symbol:

    Info:   clk-to-q  0.40  0.40 Source u_deskew.g_fifo[2].read_pointer_TRELLIS_FF_Q_4.Q
    Info:      setup  0.00  5.31 Source u_deskew.g_fifo[2].held_align_TRELLIS_FF_Q.CE
    Info: 1.71 ns logic, 3.60 ns routing

The encoder meets 200 MHz on all three seeds with the credit link, seed 2
by 0.08 MHz (see above). Its worst path is routing-bound.

The receive and transmit clocks run at 150 MHz, so every unit works at its
own clock, but the receiver lacks part of the third of margin that the
architecture asks for. The run does not time the IDDRX2F and ODDRX2F
cells, the edge clocks or the pins. Those belong to the full-image place and
route.

## Placement

`link_rx_placement.png` shows the placed cells of the receiver, seed 1. It was
drawn from nextpnr's `--placed-svg` output by `placement_png.py`.
