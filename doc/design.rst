Design
======

The readout image takes super-pixels (SPs) from eight pixel chips on four
front-end links and sends one event per bunch crossing (BX) on two output
links, in BX order. Every event is one header word followed by the cluster
centroids found in that BX. Events are assigned to eight engine slots by their
sequence number, so every slot sees all eight chips and a cluster never spans
two slots. A spy path copies one link's decoded words into SDRAM, and gigabit
Ethernet reads them back and carries the register bus.

Word formats, event rules and everything that is seen at the ports are given
in the Interface document. The matrix engine method is given in the Matrix
engine document. Pins, clocks and resets are placed in the Pins and clocks
document, and the external timing budgets are in the I/O timing document.

Data path
---------

.. code-block:: text

   fe_data, fe_clk -> 4 x link receiver (rx k) -> CDC FIFO
     -> decoder and event aligner (core) -> eight-way switch
     -> 8 x engine slot (isolated resolver, matrix engine)
     -> slot output FIFOs (core -> tx) -> encoder and reorder (tx)
     -> 2 x link transmitter -> out_data, out_clk

   bx_clk, fc_data -> timing unit (bx) -> BX records to core, sequence to tx
   spy tap (core) -> spy capture, SDRAM controller (sdram)
     <-> Ethernet, register bus (eth, rgmii rx)

Every BX has a 16-bit sequence number ``s`` that a BX reset never clears.
Event ``s`` is clustered in slot ``s mod 8`` and leaves on output link
``s mod 2``, so link 0 is fed by the even slots and link 1 by the odd ones.
Within an event the SPs reach the slot in a fixed order (chip 0 to chip 7,
and the chip FIFO order within a chip), and every slot starts each event
empty. The output of an event therefore depends on its SPs and their order
alone, which is what lets the C++ model reproduce the image bit for bit.

Units
-----

The internal interfaces are the structs of ``readout_pkg``. The RAM column
counts DP16KD blocks in the resource plan.

=====================  =====  ==========  ====  =====================================
Unit                   Count  Clock       RAMs  Interfaces (in, out)
=====================  =====  ==========  ====  =====================================
Link receiver          4      rx k        8     lanes in, ``rx_word_t`` out
Timing unit            1      bx          0     ``fc_data`` in, ``bx_record_t`` out
Decoder, aligner       1      core        20    ``rx_word_t``, ``bx_record_t`` in,
                                                ``descriptor_t`` out
Eight-way switch       1      core        0     chip FIFOs in, ``descriptor_t`` and
                                                ``sp_t`` out to each slot
Isolated resolver      8      core        8     ``sp_t`` in, cluster words out
Matrix engine          8      core        32    ``sp_t`` in, cluster words out
Encoder, reorder       1      tx          24    ``event_summary_t`` and
                                                ``cluster_word_t`` in,
                                                ``header_word_t`` and columns out
Link transmitter       2      tx          4     columns in, lanes out
Spy capture, SDRAM     1      sdram       8     spy tap in, SDRAM pins
Ethernet, registers    1      eth         8     RGMII pins, register bus out
Core registers         1      core, bx    16    counter steps and slot pulses in,
                                                register port out
=====================  =====  ==========  ====  =====================================

Link receiver
~~~~~~~~~~~~~

Each receiver runs on its own 150 MHz clock, derived from the forwarded
300 MHz link clock. It gears each lane down 4:1 with an IDDRX2F, tests every
bit offset of the lane at once and locks on the first comma it finds,
decodes 8b/10b, deskews the three lanes on their K28.1 alignment symbols and
assembles word slots ``3 n + i`` into one word stream. Idle words are
removed. SP and EE words enter the CDC FIFO to the core as ``rx_word_t``.

The CDC FIFO is one DP16KD of 512 entries. The aligner can stop taking a
link's words for tens of core cycles, and the 16-entry FIFO of the first image overflowed on healthy links in the
top-level cases (``runs/tb-top``, section How the cases came to pass).

On any loss condition the receiver writes a drop marker (``WORD_DROP``)
behind the last good word and writes nothing after it, then waits for the
core to reset it. A soft reset of a live link is applied the same way, as a
drop with cause reset, once the receive pipeline has drained into the FIFO,
so no EE already received is lost. The receive domain is reset inside the
receiver, and the edge clock keeps running. The core sees the receive clock
through an activity bit, the top bit of a count on the receive clock that
runs while the PLL is locked and ignores the receiver's resets, and
``aligned`` through a synchronizer. The bit that the core sees is held while
the receive domain reset holds a receiver that is not hunting, because after
a short PLL loss the clock runs on under that reset for about 2 µs
(Interface document, section Link loss and rejoin).

Timing unit
~~~~~~~~~~~

The timing unit runs on the 40 MHz bx clock. It decodes the fast commands,
counts BXID (0 to 3563) and ``s``, and passes one ``bx_record_t`` per BX to
the core through an async FIFO. The tx domain gets ``s`` as a Gray code
through a synchronizer, which it uses to age events. The spy trigger and
counter snapshot commands leave as pulses.

Decoder and event aligner
~~~~~~~~~~~~~~~~~~~~~~~~~

The aligner reads the four CDC FIFOs in the core domain. It decodes SPs,
discards those with an empty hitmap, applies the flip mirroring (see `Pattern
reversal`_), and maps each SP and EE to a sequence number through the link's
epoch. A per-chip store queue in LUT RAM sits between each link and the sort
buffers, so a link takes its next word without waiting for a sort buffer.

Each link's tracker takes a word every core cycle, SP or EE, so it reads a
link at its full word rate (43.6 M words/s) with half of its cycles to
spare, whatever the share of EEs. It maps every word to its sequence number
as it reads it, against a mapping copy of the covered BX that each EE moves
on as it is read, and registers an EE's tests as the EE enters its last
stage, so the EE acts in its first cycle there. An EE waits only for the
local sequence number to pass its BX and for room in the link's cover queue,
and the words behind it wait in the stages. Only a closing EE and a drop
marker hold the intake. An EE does not wait for the SPs ahead of
it to leave the store queues. Instead each sort buffer keeps two records of a
step of its link's covered BX with the number of SPs queued ahead of it, and
it releases up to a step only once those SPs are placed. A drop flushes the
store queue only after every held step is placed, at most 32 cycles later,
and the sort buffer counts the link as live until then. Each receiver writes
the sequence number at which it decoded an EE into the word's reserved bits
(bits 29:14 in the CDC FIFO), from the timing unit's Gray-coded count through
a synchronizer, and this number times the EE.

Each chip has two DP16KD: a 16-slot time-sort buffer of 32 SPs a slot and a
512-entry chip FIFO of SPs in sequence order. The region counts and lost
flags of the sort buffer are kept in LUT RAM behind one valid flag per
region, so a release or a drop empties a region in one cycle by clearing its
flag.

Each chip's release engine writes its part of the event records into a
DP16KD of its own, because the chips release at different times. The
records take eight DP16KD instead of the four of the plan, and the aligner
uses 25 DP16KD in all (``runs/core-ooc``, section Size).

The aligner closes events in sequence order, records the close time and the
missing mask, and runs the drop, stall and rejoin rules of the Interface
document (sections Event close and Link loss and rejoin). It finds the end of
an epoch by the closing bit of the EE (payload bit 13), not by its BXID,
because after a reset of the bx domain the local BXID is not the front end's
until the first BX reset command. Its close, drop, epoch and rejoin protocol
is checked in Murphi (Protocol checks document).

Closed events wait for the switch in a queue of 16 descriptors, a head
register in front of a LUT RAM. The close counts the events in its own two
pipeline stages against the queue size, so it needs at least four entries to
close one event a cycle, while the generated events need 40 M / 85.7 M =
0.47 closes a cycle on average. With the two entries of the first image the
close managed at most one event in two cycles, and it fell 508 events behind
on the generated events (``runs/rate-run``). The deeper queue also lets the
close go on while the head descriptor waits for its slot.

The close keeps the order of its pointer against the start of each link's
range and against the covered end of a dropped link's range in flags, not by
16-bit differences, because a link stays live, and a dropped link stays
down, for far longer than the 32768 BX over which such a difference is
valid. For the same reason a chip's sort target follows its release pointer,
so that a chip without SPs never falls that far behind its limits.

The aligner passes the steps of its counters to the core register block
each cycle (see `Core registers and monitor`_). Its own 32-bit counters in
flip-flops had formed one of the two widest logic cones of the aligner and
lay on its worst paths (``runs/core-ooc``, runs C and D).

Eight-way switch
~~~~~~~~~~~~~~~~

The switch hands each closed event's ``descriptor_t`` to slot ``s mod 8`` and
then serves that slot exactly the event's SPs as ``sp_t``, read by address
from the eight chip FIFOs. Each chip FIFO gives one SP per core cycle, and
the slots that ask for the same chip FIFO are served round robin. If slot
``s mod 8`` is still busy with event ``s - 8``, event ``s`` waits, and the
chip FIFOs absorb the wait. The events behind it wait in the descriptor queue,
because the queue hands descriptors over in sequence order.

Engine slot
~~~~~~~~~~~

A slot is an isolated resolver and a matrix engine sharing one output. The
resolver turns each isolated SP into one or two clusters by a 256-entry
table (see `Isolated resolver table`_). The matrix engine inserts the other
SPs into four matrices with six labels (Matrix engine document, section
Chosen sizes), merges labels across matrices and emits a centroid
per label at the end of each chip or on eviction, as the Matrix engine
document fixes. The centroid uses a reciprocal table and one 18x18
multiplier per axis. The slot writes each event's ``event_summary_t`` (with
its final cluster count) into a 64-entry side FIFO and the cluster words, two
to an entry, into a 512-entry cluster FIFO, both crossing to the tx domain.
It stops inserting SPs into an event whose age passes the insert limit. A
slot uses nine DP16KD: the isolated and matrix SP queues, the matrix cluster
queue, the resolver and reciprocal tables, and two each for the cluster and
summary FIFOs, which are 65 and 63 bits wide (``runs/engine-ooc``). The
record queue stays in LUT RAM, because with two DP16KD a slot the image
needs 151 block RAMs and its routing stalled on five of eight seeds
(``runs/full-pnr-16``). The tx side of
both FIFOs takes the block RAM output into a plain register before any logic,
because the RAM's 4.3 ns clock-to-output leaves too little of the tx period,
and reads the RAM at most every other cycle.

Encoder and reorder
~~~~~~~~~~~~~~~~~~~

The encoder runs on the 150 MHz tx clock. Output link 0 reads slots 0, 2, 4
and 6 in turn and link 1 reads the odd slots, so each link takes its events
in sequence order. The slots and the encoder are placed apart on the die, so
every signal between them starts and ends in a flip-flop. A slot sends a
summary or a cluster word with a registered valid whenever it holds a credit,
and the encoder keeps a buffer per slot for one summary and eight words and
returns a credit, also from a flip-flop, for each one it takes. For every
event the encoder reads the summary first, decides once
from the age, the count and the link backlog how many clusters may leave
(see `Truncation thresholds`_), builds the header and then passes exactly
``FSIZE`` cluster words, discarding the rest of a truncated event. Words are
packed eight to a 256-bit frame across event boundaries, and the frame start
K-code gives the position of the first header in the frame.

A frame leaves only when eight words wait. When no word has reached the
frame packer for 16 ticks (0.4 µs) and the last event in the frame has
ended, the encoder completes the frame with fill words, header words with
FTYPE 2 and FSIZE 0 (Interface document, section Output links). Fill words
go in at event boundaries only and are not counted in the link backlog. The
framer takes its room away a cycle before a fill and keeps it away until the
fill ends, so the fill never waits on the word handshake. The quiet time is
counted from the last word into the packer, whatever is still queued, so at
one cluster per SP a fill word can take a slot of a link that has a backlog.

Link transmitter
~~~~~~~~~~~~~~~~

Each transmitter takes one column of seven symbols at a time, encodes each
lane with its own running disparity and serializes it through a 10:4 gearbox
and an ODDRX2F at 600 Mb/s. A forwarded clock lane is sent with a fixed
pattern. A K28.1 sync column is inserted once every 512 columns.

Spy capture and SDRAM
~~~~~~~~~~~~~~~~~~~~~

The spy unit (``spy_unit``) has a tap in the core domain and the capture
control, its registers and the SDRAM controller in the sdram domain.

The tap registers the read handshake of all four receiver FIFOs, so it adds
no load to the aligner's own read paths, and takes the words of the link
chosen at the arm. It keeps SPs with a non-zero hitmap and EEs in their spy
form (``readout_pkg::spy_ee``) and writes them into a 512-word Gray-pointer
FIFO, one DP16KD, only while the capture runs. The link and the running level
reach the core domain through one two-flop synchronizer. The link only
changes while no capture runs, and the tap starts one core cycle after it sees
the running level, by which time the link has settled. A word that finds the
FIFO full is lost. The tap counts it in a 16-bit Gray counter, which the sdram
domain decodes into steps of ``SPY_LOST``.

In the sdram domain two tap words wait in flip-flops in front of the
controller, and only ``SPY_LENGTH`` words are let in, so a capture ends a
cycle after its last word without writing more. The controller addresses the
memory with bank 23:22, row 21:9 and column 8:0 of the word address, and the
mode register sets full-page sequential bursts with CAS latency 3. A write
burst starts when 32 words wait in the tap FIFO, or after 64 cycles with
fewer, so the tail of a capture is not held back. It runs until the words run
out, the row ends or a refresh is due, and a BURST TERMINATE with the masks
set ends it. One row stays open until another row or a refresh needs the
bank. A refresh is due every 1000 cycles (7.5 µs), so 8192 of them take
61.4 ms even when each waits for a burst to end. The command timing of the
I/O timing document (section Device timing) is given to the controller as
parameters in cycles, and the start-up wait as ``INIT_CYCLES`` (13,334
cycles, 100 µs).

The controller plans each command one cycle before it issues it, from
registered row comparisons and one registered flag per timing rule, and a
take of a word only reaches the two staging registers. This keeps the
decision and the pin registers a few LUTs apart, and the unit reaches 191.4
to 194.0 MHz out of context against 177 MHz (``runs/spy-ooc``).

Command, address and masks leave from I/O-cell registers, one kept register
per pin, because synthesis would merge equal ones, such as the four masks,
into a register that no I/O cell can hold. Each DQ pin has its output and
input registers in its I/O cell. The DQ enable is a fabric register, because
synthesis places an inverter between any register and the tristate buffer.
DQ is therefore driven whenever no read data can be on the bus, and released
from the READ command until five cycles after the last read word. The first
write word comes two cycles later, which leaves the free cycle that the I/O
timing document (section Bus turnaround) asks for. ``sdram_cke`` is held
high, also through a reset, so a burst cut by an sdram reset runs on masked
and deselected until the start-up precharge. Read data is taken from the
input register five cycles after the READ decision: CAS latency 3, the output
register and the round trip of the I/O timing budget.

A write of ``SPY_READ_ADDR`` loads the read address and resets both sides of
the readback FIFO (512 words, one DP16KD) for eight cycles, so the eth side
never takes a word fetched from the previous address. The controller then
reads in full-page bursts while the FIFO has 16 free entries, which covers the
words still on their way from the memory. ``SPY_READ_ADDR`` reads the fetch
address less those words and the words in the FIFO, all taken in one cycle.

Tap FIFO depth
^^^^^^^^^^^^^^

The aligner can read a link's receiver FIFO at the core clock, 85.71 M
words/s, in bursts of up to 512 words, although a link delivers at most
43.64 M words/s on average. The controller writes at 133.33 M words/s, less
these stops:

==================================================  ======  ================
Stop                                                Cycles  Once every
==================================================  ======  ================
Burst end, plan and WRITE                           3       burst, at least
                                                            32 words
Row change (tWR, tRP, tRCD, plans)                  about   512 words
                                                    14
Refresh (tWR, tRP, tRFC, tRCD, plans)               about   1000 cycles
                                                    28
==================================================  ======  ================

It therefore drains at least 133.33 x 32/35 x (1 - 14/526) x (1 - 28/1000)
= 115 M words/s, more than the 85.71 M words/s of a burst. The most the FIFO
holds is the 32 words of a burst start, plus the words of the longest stop
(28 x 85.71 / 133.33 = 18), plus about 3 words of pointer synchronization,
that is about 53 words. One DP16KD holds 512, almost ten times as many, and
the full-rate capture of the unit test peaks at 51 words (``make
spy-test``).

Crossings
^^^^^^^^^

==========  ==========  ======================================  ==============================
From        To          What crosses                            Method
==========  ==========  ======================================  ==============================
core        sdram       tap words                               Gray-coded FIFO
core        sdram       count of words lost at the tap          16-bit Gray code through a
                                                                two-flop synchronizer
sdram       core        capture link and running level          two-flop synchronizer, changed
                                                                only while no capture runs
bx          sdram       spy trigger                             handshake (pulse)
sdram       eth         readback words                          Gray-coded FIFO
sdram       eth         readback flush                          reset synchronizer
==========  ==========  ======================================  ==============================

Each FIFO and the trigger crossing are reset on both sides while either of
their domains is in reset, because a pointer or toggle cleared on one side
alone would be read as data or a trigger on the other.

Ethernet and registers
~~~~~~~~~~~~~~~~~~~~~~

The unit contains an RGMII interface, a MAC with frame check, ARP replies and
IPv4/UDP for one port, and the register bus master. The MAC is described
below and the register bus in its own section. The board takes its IP and
MAC addresses from ``board_addr``.
Every register access crosses to its domain by a request and acknowledge
handshake, and an access that does not finish within the time-out ends with
an error, so the bus never hangs. Clock status of every domain is measured
in the eth domain and can be read without the bunch clock.

Ethernet MAC
^^^^^^^^^^^^

``eth_mac`` (``rtl/eth``) receives in the rgmii rx domain and does
everything else on ``eth_clk``. Each RGMII input passes a DELAYG into an
IDDRX1F. The rising-edge sample gives the low nibble and RX_DV, the
falling-edge sample the high nibble and RX_DV xor RX_ER. Each byte is held
for one cycle so that it can be marked as the last one when RX_DV falls, and
it enters a 32-entry Gray-pointer FIFO with a first, last and error flag. An
RX_ER anywhere in the frame, or a byte that finds the FIFO full, sets the
error flag of the last byte. The eth side reads a byte every cycle, so the
FIFO only absorbs the pointer latency and the drift between the two 125 MHz
clocks. Both sides of it are reset while either domain is in reset, and a
frame cut by the reset is dropped without a count.

The eth side strips any number of preamble bytes up to the SFD and checks the
frame while it passes: the CRC-32 by its residue, the destination, the ARP
request fields and the IPv4 and UDP headers. The IPv4 header must have
version 4 and five words, no fragment offset and no MF bit, and its checksum
must add to 0xFFFF. A non-zero UDP checksum of a request for port 50000 is
checked over the pseudo header, the UDP header and the payload, as RFC 768
defines it, and a zero one is accepted. The payload of a datagram for port
50000 is written into a 4096-byte buffer (two DP16KD) from the first free
byte while the frame is still arriving. The datagram is committed only when
the frame check, the frame length and the IPv4 and UDP lengths are good, so
the bus never sees a byte of a frame that fails. A commit places its source
addresses, start and length in a queue of four, and the request stream sends
one committed datagram at a time. Every frame is judged two cycles after its
last byte:

==============================================  ==================  ==================
Frame (frame check and length good)             Action              Pulse
==============================================  ==================  ==================
ARP request for the board's IP, to the board's  ARP reply           ``rx_frame_pulse``
MAC or broadcast
UDP to the board's IP and port 50000, payload   Request delivered   ``rx_frame_pulse``
1 to 1472 bytes, IPv4 and UDP lengths agree
The same, with too little buffer space or a     Dropped             ``rx_frame_pulse``,
full queue                                                          ``rx_dropped_pulse``
IPv4 to the board's IP with a bad header        Dropped             ``rx_error_pulse``
checksum or lengths that do not fit the frame,
or UDP to port 50000 with a non-zero checksum
that does not add up
Any other frame to the board's MAC (other IP,   Ignored             ``rx_frame_pulse``
port or protocol, fragment, IPv4 options)
Broadcast not for the board's IP, or another    Ignored             none
destination MAC
==============================================  ==================  ==================

A frame to the board's MAC or to broadcast whose frame check fails, that
carried RX_ER, or that is shorter than 64 or longer than 1518 bytes with its
frame check is dropped and raises ``rx_error_pulse``. Frames with a VLAN tag
are ignored.

The buffer holds two requests of the largest size, 1448 bytes, while the bus
is busy. A datagram is admitted only if its whole payload fits at the moment
its UDP length arrives, so a third large request that arrives while two wait
is dropped rather than overwriting them. Delivery starts a few cycles after
the last byte of the frame and runs at one byte per cycle while
``request_ready`` is high.

The transmitter takes each response into one of two 2048-byte buffers (two
DP16KD), so the next response can be taken while one is sent. It counts the
bytes up to ``response_last`` and uses that count as the length. Bytes past
1472 are dropped. An ARP reply is held in registers, and a second request
replaces the first one while it waits. An ARP reply goes out before a waiting
response. Each frame is built from a 42-byte header, the payload and zero
padding to 60 bytes, followed by the FCS:

==========================  =========================================================
Field                       Value
==========================  =========================================================
Ethernet destination        ``response_mac`` (ARP reply: the requester's MAC)
IPv4 flags                  DF set, fragment offset 0. Responses are never
                            fragmented and fit the 1500-byte MTU.
IPv4 identification         Counts the UDP frames sent since the eth reset
IPv4 TTL, protocol          64, UDP
IPv4 header checksum        Added over the header words while the preamble is sent
UDP source port, checksum   50000, 0
Gap after a frame           13 idle bytes, then the next preamble
==========================  =========================================================

The output bytes leave through ODDRX1F cells on ``eth_clk``, low nibble on
the rising edge, TX_EN on both edges of ``eth_tx_ctl``. ``eth_txc`` comes from
an ODDRX1F with D0 = 1 and D1 = 0, so it is edge-aligned with the data, as
the I/O timing document (section RGMII) requires. It keeps running through an
eth reset, while TX_EN is held low, so a PHY sees a frame cut by the reset end.
``frame_seen`` stays high for 2^23 cycles (67 ms) after any frame seen on the
wire, whatever its destination and check, and drives LED 2.

Out of context the unit uses 2,171 TRELLIS_COMB, 1,678 TRELLIS_FF, 36
TRELLIS_RAMW and 4 DP16KD, and ``eth_clk`` reaches 181.7 to 185.9 MHz on
three seeds against the 166 MHz target (``runs/eth-ooc``). ``make eth-test``
runs the unit testbench, 27 cases of frames built in the bench, and a second
bench in which the RGMII host model sends ARP and register requests that are
looped back as responses. ``make eth-mutants`` plants nine faults in copies
of the unit and passes only when the first bench refuses each of them.

Register bus
~~~~~~~~~~~~

The register bus (``register_bus``) runs in the eth domain between the MAC's
request and response streams and the register blocks of the domains. It
contains the request runner (``reg_request``), the eth registers
(``eth_registers``), one crossing (``reg_crossing``) for each of the bx,
core, tx and sdram domains, and a clock watch for the four receive domains
and the rgmii rx domain. The bx and tx register blocks (``bx_registers``,
``tx_registers``) and the core and spy blocks sit in their own domains at the
top level, on the domain register ports that the bus brings out.

The runner keeps two request buffers of 512 words, one DP16KD each. A request
holds at most 2 + 2 x 180 = 362 words and a response at most 368 words
(1472 bytes), so one buffer holds either. The stream fills a free buffer as it
arrives, and a datagram that finds both buffers taken is dropped at its first
byte. The runner takes the buffers in the order they were filled, checks the
header and the length, and then runs the records one at a time. Every status
and value is written back into the record it belongs to, and the words of a
block read go behind the last record, so the response is sent from the same
buffer with no copy. The other buffer meanwhile takes the next request.

Each access is dispatched by the upper byte of its address:

==============================  ======================================
Addresses                       Target
==============================  ======================================
0x0000 to 0x00FF                eth registers, answered without a
                                crossing
0x0100 to 0x01FF                bx crossing
0x0200 to 0x02FF, 0x0600 to     core crossing
0x06FF
0x0400 to 0x04FF                tx crossing
0x050A                          spy readback FIFO, read by the runner
0x0500 to 0x05FF otherwise      sdram crossing
anything else                   NO_REGISTER from the runner
==============================  ======================================

A crossing holds the access fields in eth registers and flips a request
toggle. The domain side sees the toggle through a two-flop synchronizer,
captures the fields, which have been stable for at least a domain cycle, and
sends one ``reg_valid`` pulse. When the block answers, the domain side holds
the status and value and flips the acknowledge toggle, and the eth side
captures them the same way. The only flip-flops that take a held field from
the other domain are in ``reg_crossing.sv``, and the netlist crossing check
accepts them by that file (``make cdc-selftest`` shows that a direct crossing
in any other file is still refused).

The domain side of a crossing is reset by the eth reset brought into the
domain, never by the domain's own reset, so it can still answer while its
domain is in reset. It answers TIMEOUT itself when a request arrives while
the domain reset is asserted, or when the reset asserts while the block
works on the access. An access that arrives in the first domain cycle after
the release goes to the block normally. The eth side answers TIMEOUT at once
while the domain clock is not alive. The runner cancels an access when
``BUS_TIMEOUT`` runs out. The crossing then keeps the access until its late
answer comes, and sends the next access only after that, because a block
takes no access before it has answered the previous one. For the same reason
an access that crossed before an eth reset keeps the domain side busy until
the block answers it, and its answer is dropped.

A clock is watched by a three-bit counter in its own domain, whose top bit
toggles every four cycles. That bit and the domain reset cross into eth
through a two-flop synchronizer. A 150 MHz clock therefore holds each level
for 26.7 ns, over three eth cycles, so no toggle is missed, and the slowest
clock (bx, 40 MHz) toggles every 100 ns, well inside the 64-cycle window of
``CLOCK_STATUS``. The PLL locks cross through a synchronizer as well.

You run the unit's checks with these targets:

=====================  ===========================================================
Target                 Content
=====================  ===========================================================
``make regs-lint``     ``verilator -Wall`` and a yosys elaboration of every module
``make regs-test``     Testbench with the eth clock at 125 MHz, core 85.7, bx 40,
                       tx 150 and sdram 133 MHz, the request stream driven
                       directly and the response taken with random stalls
``make regs-ooc``      Out-of-context place and route at 166 MHz, seeds 1 to 3
``make cdc-selftest``  Crossing check on a register crossing and on a direct
                       crossing beside one
=====================  ===========================================================

The testbench covers every status code, every header and length error, the
largest request, block reads of a port and of the readback FIFO, a block read
ending early, the time-out, a dropped third request, a domain in reset, a
reset during an access, a stopped clock before and during an access, an eth
reset during an access, and an access in the first cycle after the release
of each domain. Monitors on the four domain ports check that no access is
sent to a domain in reset or before the previous one was answered.

Out of context the eth side uses 2,633 TRELLIS_COMB, 1,784 TRELLIS_FF and 2
DP16KD, and ``eth_clk`` reaches 175.4 to 185.7 MHz on three seeds against the
166 MHz target (``runs/regs-ooc``). The bx and tx register blocks take 407
and 827 LUT4 in synthesis (``make regs-synth``), most of them in the
saturating adders of their 32-bit counters. With the MAC, the Ethernet and
register unit therefore takes about 4,800 COMB, nearly twice the 2,500 of the
plan.

Core registers and monitor
~~~~~~~~~~~~~~~~~~~~~~~~~~

The core register block answers the register port of the core domain for
addresses 0x0200 to 0x02FF and 0x0600 to 0x06FF. It keeps ``FLIP``,
``STALL_LIMIT``, ``INSERT_LIMIT`` and the queue maxima in flip-flops and the
other counters of the map in a counter bank. The aligner passes the steps of
its counters, and the block forms the rest from the receivers' error pulses
and the slots' pulses. Every input from another unit passes two registers,
one by the top level and one at the block's input, so each long route across
the die ends in a flip-flop. The steps of every counter are delayed alike, so
no count changes.

The counter bank holds the 118 counters of the 256-index map, numbered densely
as entries, in one RAM. Each counter adds its steps into a free-running sum in
flip-flops. The RAM keeps, for each entry, the 32-bit saturating total and the
sum at which the total was last brought up to date, and a sweep adds the
difference to the total, one entry a cycle. A register access takes the
sweep's cycle and brings its own entry up to date through the same stages
(issue, fetch, convert, add, and the write a cycle after the add), so a read
includes every step before it. The running sums are selected in two steps,
one of 16 by a one-hot lane at issue and one of eight at fetch, where the RAM
is read too. The three results still on their way into the RAM are forwarded
to the add stage, so the RAM needs no collision logic, and the entry to add
to is chosen by one-hot selects resolved a stage earlier.

A sweep lasts 118 cycles, or at most 149 while register accesses come. Every
counter access is answered seven cycles after it reaches the block, so the
next one comes at least seven cycles later and accesses take at most 21 of the
sweep's cycles, within the 30 that the sums allow. Each sum is as wide as 149
cycles of its largest step need:

=================================================  ============  =========  ====
Counters                                           Largest step  Sum        Bits
=================================================  ============  =========  ====
Every other counter                                1             149        8
``SLOT_CLUSTERS``, ``SLOT_LOST``                   2             298        9
``EVICTIONS``                                      8             1,192      11
``SP_EMPTY``, ``SP_OVERFLOW``, ``LATE_HITS``       31            4,619      13
=================================================  ============  =========  ====

The aligner must keep to these steps, and the counter bank stops simulation
on a larger one. An entry is 45 bits, two DP16KD.

The 95 counters of single steps keep their sums as the states of 8-bit de
Bruijn sequences instead of binary counts. Each is a shift register, enabled
by the step, whose feedback is the XOR of bits 7, 5, 4 and 3 with the
all-zero state inserted, so it passes through all 256 states and its
position wraps at 8 bits as a binary sum does. It takes three LUTs for the
feedback, where a binary sum takes about nine logic cells of an adder. A
256-entry table in one DP16KD gives the position of the selected state in
the convert stage, and the add takes the difference of positions. The table
is read from the selected sum without a register in between, and the RAM
read sits in the same stage, so the three forwarded results still cover
every write on its way into the RAM. The table holds four positions to a
word, so it takes the 36-bit form of the block, whose initial contents the
netlist testbench's DP16KD model loads.

The RAM holds stale entries after a reset, so each entry has a flag in
flip-flops, cleared by the reset and set when the entry is first written
back, and an entry without it starts from zero. A first sweep after the
reset that starts every entry from zero would save about 190 cells, but a
write ahead of it would have to wait for it, up to about 125 core cycles,
which is longer than the smallest ``BUS_TIMEOUT`` of 64 eth cycles.

The other 23 running sums share three adders, up to eight to one, each with
a guard bit above it that adds ``rst``, because every carry chain costs about
four logic cells besides its carry cells. No carry crosses a guard while the
sums count, and synthesis cannot split the adder at a guard bit. The queue
maxima keep bits 4:0 in flip-flops, compared with the 5-bit depth, and bits
31:5, which only a write changes, in LUT RAM.

The monitor counts SPs, clusters and events over snapshot intervals and
keeps clusters per BXID in two 3564-entry RAM banks, swapped at each
snapshot, as "Real-time luminosity and detector monitoring using FPGAs at
LHCb experiment", section 4.1.3 (RAM counters), describes. The snapshot
command arrives from the bx domain through a pulse synchronizer. Each bank
entry is 32 bits of count and a tag bit. At a snapshot the tag of the new
counting bank flips, so its entries of two intervals ago count as zero, and
a sweep rewrites them during the interval. The next snapshot waits for that
sweep, so a bank is whole when it is read. A bank is built from four slices
of up to nine bits, each of two 2048 x 9 blocks, eight DP16KD a bank. A
single memory of 33-bit entries would take seven blocks of 512 x 36 with a
seven-way select on every bit.

A slot finishes its events in the order in which it takes them, and it
writes an event's summary, which gives the event pulse, after the event's
last cluster. The monitor therefore keeps, for each slot, a queue of the
BXIDs of the events the slot has taken, and counts the cluster pulses
between two event pulses as the clusters of the event at the head. It visits
one slot a cycle, takes the oldest finished event of that slot, and adds its
count to the BXID's entry through the same stages and forwarding as the
counter bank. A slot holds at most 17 events between taking and finishing
them (16 records and the event at its input). A visit that finds no finished
event leaves only those in the queue, and between two such visits the
monitor takes one event every eight cycles while the switch hands the slot
at most one event in eight cycles, plus one held in its buffer. The queue
therefore needs at most about 19 entries. It has 31, because its positions
step through the 31 states of a 5-bit LFSR, which takes a LUT a bit where a
binary count takes a carry chain. This bound is argued, not proved. The
testbench holds 24 events in one slot, and simulation stops on an overflow.

Each slot keeps its BXIDs in a DP16KD, because a 32-entry queue in LUT RAM
takes two TRELLIS_DPR16X4 for every four bits, each four logic cells and a
write slice. The head's BXID is read a cycle before it is needed, which is
exact because a head moves only in its own slot's visit, once in eight
cycles, and because a slot finishes an event at least a cycle after it takes
it, so the entry is never read in the cycle it is written. Simulation stops
on an event finished no later than its take. The cluster counts stay in LUT
RAM, because a block RAM output on the way into the visit's select left the
block below 115 MHz out of context.

The block uses 27 DP16KD: 16 for the banks, eight for the BXID queues, two
for the counter bank's entries and one for its position table.

Resources
---------

The LUT figures of the unit plan are estimates. The table below gives what
each built unit takes, from out-of-context runs. COMB counts the logic
halves of the slices (LUT4, carry and LUT RAM) as nextpnr reports them after
placement, and LUT4 counts the LUTs of synthesis alone.

======================  =======  ===========================================  =======================
Unit                    Plan     Measured                                     Run
======================  =======  ===========================================  =======================
Link receiver, one      1,200    1,876 COMB, 1 DP16KD                         ``runs/line-code-depth``
Aligner and switch      4,000    12,814 LUT4 and 2,387 carry cells            ``runs/aligner-area``
                                 (21,308 COMB), 24 DP16KD
Engine slot, one        4,100    3,876 COMB, 9 DP16KD, 2 MULT18X18D           ``runs/engine-area``
Output encoder          3,000    4,221 COMB                                   ``runs/output-depth``
Link transmitter, one   900      713 COMB                                     ``runs/line-code-depth``
Timing unit                      134 LUT4, 62 carry cells                     ``runs/core-ooc``
Spy capture, SDRAM      2,800    1,669 COMB, 1,362 flip-flops, 2 DP16KD       ``runs/spy-ooc``
Register bus                     2,633 COMB, 1,784 flip-flops, 2 DP16KD       ``runs/regs-ooc``
Ethernet MAC                     2,171 COMB, 1,678 flip-flops, 4 DP16KD       ``runs/eth-ooc``
Core registers          2,500    4,088 COMB, 3,168 flip-flops, 27 DP16KD,     ``runs/coreregs-ooc``
                                 with the monitor
======================  =======  ===========================================  =======================

The plan figures are the architecture's unit totals divided by the unit
count, and the engine slot's is one resolver and one matrix engine. Eight
slots take about 31,000 COMB against 32,800. The aligner and switch take
more than four times their share, mostly in the eight sort buffers and the
switch (``runs/core-area``). The core register block takes about 1.7 times
the plan's figure for the timing unit and monitor, about 2,100 COMB of it in
the counter bank that the plan counted in the aligner's share, and about
1,650 in the monitor (``runs/coreregs-ooc``, section Area, second pass).

The whole image at commit 59f4391 takes the resources below, and its
clocks in the seventeenth full place and route are given for the committed
seed 4 and the next best, seed 2 (``runs/full-pnr-17``).

=====================  ========  ======
Resource               Used      Device
=====================  ========  ======
LUT4 from synthesis    53,893
Carry cells (CCU2C)    6,699
TRELLIS_COMB           78,557    83,640
TRELLIS_FF             49,978    83,640
DP16KD                 135       208
MULT18X18D             16        156
=====================  ========  ======

===================  ===========  ======  ======
Clock                Target       Seed 4  Seed 2
===================  ===========  ======  ======
core                 85.72        93.76   86.10
tx                   150.01       155.47  149.75
rx 0                 150.01       169.72  196.77
rx 1                 150.01       197.98  197.43
rx 2                 150.01       183.96  199.12
rx 3                 150.01       177.94  184.67
sdram                133.33       153.35  151.33
eth                  125.00       140.77  137.38
bx                   40.00        113.20  114.46
===================  ===========  ======  ======

Frequencies are in MHz. The image fills 93% of the logic cells. Seed 4
meets every clock, and each of the other three seeds misses one by a short
logic path whose cells the placer spreads.

Rates and loads
---------------

Front-end link
~~~~~~~~~~~~~~

A lane carries 600 Mb/s / 10 = 60 M symbols/s, so a link carries
3 x 60 M = 180 M symbols/s. Each lane repeats a 33-symbol period of one
alignment symbol and 32 data symbols, which is eight whole words. The
architecture plan first had a 32-symbol period, but 31 data symbols are
7.75 words, so a word would straddle the alignment symbol. The 33-symbol
period costs 180 M / 33 = 5.45 M alignment symbols/s and leaves
174.5 M data symbols/s, or 43.64 M word slots/s, per link.

At the full rate a link carries 1.0 SP per BX, that is 40 M SP/s, and at
least one EE every 64 BX, that is 0.625 M EE/s.

==================  ==================  ==================
Symbols per second  32-symbol period    33-symbol period
==================  ==================  ==================
SP (40 M x 4)       160.0 M             160.0 M
EE (0.625 M x 4)    2.5 M               2.5 M
Alignment           5.63 M              5.45 M
Total               168.1 M (93.4%)     168.0 M (93.3%)
==================  ==================  ==================

The 40.63 M words/s use 93.1% of the 43.64 M word slots. The rest,
3.0 M word slots/s, go out as idle words. The alignment symbol comes every
33 / 60 M = 0.55 µs on every lane.

Chip buffer read
~~~~~~~~~~~~~~~~

A chip FIFO gives one SP per core cycle, 85.71 M SP/s. The busier chip of a
link has 0.6 x 40 M = 24 M SP/s, which is 28% of that. The 4.0 SP per BX of
the generated events include the busy events (2% of events with five times
the cluster count), so a normal event has 4.0 / (0.98 + 0.02 x 5) = 3.70 SP
and a busy event 18.5 SP on the board.

Engine slot
~~~~~~~~~~~

A slot receives every eighth event, 40 M / 8 = 5 M events/s, and has
85.714 M / 5 M = 17.1 core cycles for each. The Matrix engine document
(section Cycle budget) charges ``2 + max(N, 2 M + V + K)`` cycles for an
event of ``N`` SPs, ``M`` of them not isolated, with ``V`` evictions and
``K`` matrix clusters. Without evictions the charge lies between ``2 + N``
(all SPs isolated) and ``2 + 3 N`` (no SP isolated and one cluster per SP).

=================  =====  ===============  ===============
Event              N      Cycles           Share of 17.1
=================  =====  ===============  ===============
Mean               4.0    6.0 to 14.0      35% to 82%
Normal             3.70   5.7 to 13.1      33% to 76%
Busy               18.5   20.5 to 57.5     120% to 335%
=================  =====  ===============  ===============

A busy event overruns its slot by at most 57.5 - 17.1 = 40 cycles
(0.47 µs), which the descriptor queue and the chip FIFOs absorb. On the
generated events the model rate run (``runs/model-rate``) found every slot
busy 52.2% to 53.4% of the time, about 9 cycles per event, with at most 13 to
15 events waiting for a slot. The queue follows the EE interval more than the
slot load. An EE of the most skewed link covers up to 64 BX at once, so each
slot receives eight events together and works through them in about
1.2 µs.

Output link
~~~~~~~~~~~

An output link carries 7 x 60 M = 420 M symbols/s. It sends one K-code per
frame of eight words and one sync column of seven symbols every 512 columns,
so a word costs 33 / 8 = 4.125 symbols and the sync columns take
420 M / 512 = 0.82 M symbols/s. A link can therefore carry
(420 M - 0.82 M) x 8 / 33 = 101.6 M words/s, 203.2 M words/s for the board.
The requirements quote 210 M words/s, which is the raw 2 x 420 M / 4 before
framing and sync.

Each link takes every second event, 20 M events/s. At one cluster per SP,
the customer's worst case, a link has 80 M clusters and 20 M headers per
second.

==================  ==================
Symbols per second  One cluster per SP
==================  ==================
Words (100 M x 4)   400.0 M
Frame K-codes       12.5 M
Sync columns        0.82 M
Total               413.3 M (98.4%)
==================  ==================

At the generated events a link carries 20 M x (1 + c) words/s, where ``c`` is
the mean number of clusters per event. The rate run found 229,196 clusters in
99,984 events (``c`` = 2.29), so a link carries 65.8 M words/s, a load of
64.8%, fill words included. With every event's clusters replaced by one per
SP the same run measured 98.1% (``runs/model-rate``), against the 98.4%
derived above,
because the generated events carry 3.987 SP per BX instead of 4.0
(``runs/model-efficiency``).

SDRAM spy
~~~~~~~~~

The SDRAM moves 133.33 MHz x 32 bit = 4.27 Gb/s, and 70% of that is
2.99 Gb/s. The requirements ask for 1.44 Gb/s of capture, which is the raw
180 M symbols/s / 4 = 45 M words/s of one link at 32 bits. The capture uses
1.44 / 2.99 = 48% of the memory. With the 33-symbol period a link has at
most 43.64 M word slots/s (1.40 Gb/s), and at the full rate it carries
40.63 M SP and EE words/s (1.30 Gb/s), since idle words are not stored.

The memory holds 64 MB = 2^26 bytes = 536.9 Mbit, which lasts
536.9 / 1440 = 0.37 s at 1.44 Gb/s and 0.41 s at 1.30 Gb/s. The requirements
say roughly 0.36 s, which is 512 Mbit / 1.44 Gb/s for a megabyte of 10^6
bytes. Reading a full capture back takes at least 536.9 Mbit / 0.95 Gb/s
= 0.57 s on gigabit Ethernet.

Buffer depths
-------------

Time-sort buffer
~~~~~~~~~~~~~~~~

An SP is never more than 15 BX behind the newest BX of its chip, so 16 events
per chip can be open in the sort buffer at once. Sixteen slots of 32 SPs are
512 entries, one DP16KD at 512 x 36. The busier chip averages 0.56 SP per
normal event and 2.8 per busy one, so 32 is over ten times a busy event's
mean. A 33rd SP is discarded and counted in ``SP_OVERFLOW``.

Chip FIFO and descriptors
~~~~~~~~~~~~~~~~~~~~~~~~~

An event stays open until the slowest live link covers it with an EE or is
dropped. The longest legal span from the oldest open event to the newest is
the sum of:

* the link skew, 2.4 µs = 96 BX,
* the hold of an SP at the front end before the EE can cover it, 16 BX,
* the stall limit after the last EE, 4 µs = 160 BX.

That is 96 + 16 + 160 = 272 BX for a front end that covers each BX as soon
as it can. A front end whose EE covers only the BX of its previous EE adds
the 64 BX EE interval, 336 BX in all. The aligner's age backstop closes the
oldest open event at 384 BX, which bounds the span whatever the front end
does. The descriptors must hold every event in this span, which is more
than 256, so the descriptor RAM has 512 entries addressed by ``s mod 512``.
An entry needs 121 bits (eight 6-bit chip counts, eight 9-bit chip start
addresses and the lost flag), because ``s`` follows from the address and the
close pointer, and the BXID, close time and missing mask are fixed at close.
The plan gave four DP16KD, 512 x 144 bits, for them. The RTL keeps each
chip's part in a DP16KD of its own, eight in all, as `Decoder and event
aligner`_ explains.

The busier chip fills its chip FIFO with 0.6 x 272 = 163 SPs on average over
that span, and with 0.6 x 384 = 230 SPs at the backstop. The 512 entries
(511 usable) take 511 / 0.6 = 852 BX (21 µs) of mean traffic to fill, so the
backstop fires well before a chip FIFO overflows at the mean rate and leaves
room for busy events.

Slot output FIFOs
~~~~~~~~~~~~~~~~~

The encoder reads no cluster of an event before its summary, and the slot
writes the summary after the last cluster, so a cluster FIFO must hold the
largest event or the slot and its output link deadlock (Protocol checks
document, section Slot output FIFO size). An event has at most
8 x 32 x 2 = 512 clusters, and the cluster FIFO holds 1024 words (512
entries of two words).

The encoder drains a link at 101.6 M words/s, and truncation keeps every
event within 8 µs, so at most 8 µs x 101.6 M = 813 words wait for one link.
Spread over its four slots that is about 203 words per slot, well inside the
cluster FIFO. The rate run saw at most 552 words waiting for one link at one
cluster per SP (``runs/model-rate``). A slot finishes one event every 200 ns
on average, so 8 µs holds 40 events per slot, and the side FIFO of summaries
has 64 entries.

Latency
-------

The deadline runs from the arrival of an event's last EE word at the pins to
the departure of its last word at the output pins, and it is 8 µs. The
stages below are budgets. The cycle counts are the design's targets, and the
top-level testbench measures the latency at the pins of every event.

==============================================  ==========================  ========
Stage                                           Budget                      Time
==============================================  ==========================  ========
Receiver, deskew and CDC FIFO                   27 rx + 5 core cycles       0.24 µs
Aligner (EE processing, release, close)         40 core cycles              0.47 µs
Switch and slot queue                           eight events after one EE   1.20 µs
Engine (busy event)                             57.5 core cycles            0.67 µs
Slot FIFO crossing and credit link              9 tx cycles                 0.06 µs
Encoder decision and header                     8 tx cycles                 0.05 µs
Output backlog                                  the remainder               4.80 µs
Frame fill (seven one-word events, 50 ns each)  7 x 50 ns                   0.35 µs
Link transmit (frame, sync column, gearing)     78.6 + 16.7 ns + 10 tx      0.16 µs
Total                                                                       8.00 µs
==============================================  ==========================  ========

The slot queue term is the burst seen in the rate run, where one EE closes
up to 64 events and each slot receives eight of them at once. The frame fill
term arises because a frame leaves only when eight words are waiting. A link
gets an event every 50 ns and each event has at least its header, so the last
word of an event waits at most seven events.

In the model the slowest of 99,984 events took 3.83 µs from its last EE to
its last word on the generated events and 7.63 µs at one cluster per SP, and
45 events were truncated at one cluster per SP (``runs/model-rate``). The
model starts from word arrival times and does not run the receivers. In the
top-level testbench no event of the 20 image cases took longer than 5.26 µs
at the pins (``runs/tb-top``). Those cases are a few thousand BX long, so
they do not reach the backlog of a long run at one cluster per SP.

Truncation thresholds
~~~~~~~~~~~~~~~~~~~~~

Both thresholds are ages in 25 ns ticks, measured from the event's close time
(Interface document, section Event close). The close time is taken when the
receiver decodes the EE, so it lags the EE at the pins by at most the
receiver stage and one tick of rounding, however long the EE then waits in
the FIFO or the tracker.

The deadline is used by the encoder. With age ``a``, cluster count ``n`` and
``B`` words already waiting for the link, it sets

``FSIZE = min(n, max(0, floor(5 (D - a) / 2) - B - 1))``, with
``D = max(0, DEADLINE - 8)``,

because a link sends at least 2.54 words per tick (101.6 M words/s x 25 ns),
and 2.5 is the nearest cheap multiplier below it. The truncated flag is set
when ``FSIZE < n``. The 8 ticks taken off ``DEADLINE`` leave room for the
fill words that complete the event's last frame when no other word follows.
The default leaves room for what follows the encoder and what precedes the
close time:

====================================================  ========
Term                                                  Time
====================================================  ========
Limit                                                 8.00 µs
Receiver stage before the close time                  0.24 µs
Rounding of the close time                            0.025 µs
Sequence number synchronized into tx                  0.05 µs
Encoder to frame packer                               0.05 µs
Frame fill                                            0.35 µs
Link transmit                                         0.16 µs
Left for the encoder decision                         7.125 µs
====================================================  ========

The default ``DEADLINE`` is floor(7.125 µs / 25 ns) = 285 ticks.

The frame fill term assumes a link that receives an event every 50 ns. Before
a pause, the frame that holds an event's last word is completed by fill words
instead. The framer waits 62 tx cycles without a word, writes up to seven
fill words one per cycle and needs about 12 cycles more to send the frame, so
the frame leaves up to 82 cycles (0.547 µs) after the last event word. That is
0.197 µs more than the frame fill term, which the cut covers by stopping
8 ticks (0.2 µs) short of ``DEADLINE`` (Design review document, finding R11).
The case ``fill_after_cut`` cuts events and then ends the traffic, so the last
cut events leave in frames completed by fill words.

The insert limit is used by each slot, which stops inserting SPs into an
event once its age exceeds it. It must leave time for the slot to finish a
busy event (0.67 µs), to cross to the encoder (0.09 µs) and to send about 50
words (0.2 µs), about 1 µs = 40 ticks in all. The default
``INSERT_LIMIT`` is 285 - 40 = 245 ticks (6.125 µs).

Link drop detection
-------------------

A dropped link must be seen by the core within 1 µs of its cause at the
pins. The receiver writes the drop marker behind the last good word, so the
core sees the drop after the words ahead of it. The CDC FIFO is normally
almost empty because the aligner reads 85.7 M words/s against at most
43.6 M words/s written, and the budget allows 16 words ahead (0.19 µs). The
words ahead of a marker are set by how long the aligner has held the link,
not by the depth, so the receiver also sends a drop notice that overtakes
them (Interface document, section Link loss and rejoin). The notice is raised
five receive cycles after the marker is written and crosses in two core
cycles, about 0.06 µs, so a held FIFO no longer adds to the times below. The
receiver's output and the tracker's intake are registered at both ends, which
adds about 25 ns to every time below.

The longest hold that a stalled link can cause is the age backstop, 384 BX or
9.6 µs, in which a link at its full rate of 43.6 M words/s writes 419 words.
The 511 usable entries of the FIFO are therefore not filled by a stall. A
FIFO that does fill (``DROPS_OVERFLOW``) means that the aligner held a link
for more than 11.7 µs with every link sending EEs, for example behind a full
chip queue.

=====================================  =============================================  ========
Cause                                  Worst path                                     Time
=====================================  =============================================  ========
Code or running-disparity error        symbol 17 ns, decode 67 ns, CDC 50 ns, 16      0.33 µs
                                       words ahead 0.19 µs
Alignment symbol missing or misplaced  one period 0.55 µs, decode 67 ns, CDC 50 ns,   0.86 µs
                                       16 words ahead 0.19 µs
Bit error giving a valid symbol        disparity error by the next alignment          0.86 µs
                                       symbol, then as above
Forwarded clock stops (links 0, 1)     last toggle 107 ns, 32 idle core cycles        0.69 µs
                                       0.37 µs, synchronizer 23 ns, drain 0.19 µs
PLL loses lock (links 2, 3)            lock detect (assumed 0.1 µs), then as a        0.79 µs
                                       stopped clock
Protocol error in an EE                EE at the pins to EE processing                0.28 µs
Stall                                  no EE for 160 BX, then processing              4.2 µs
=====================================  =============================================  ========

The activity bit changes every 16 receive clock cycles (107 ns) while the
clock runs and the PLL is locked, and it is held while the receive domain
reset holds a receiver that is not hunting. The core calls the clock dead
after 32 core cycles without a change. A stall is not a loss of clock or
alignment, so its 4 µs limit is separate from the 1 µs rule. The
alignment case has the least margin (0.14 µs), because a fault just after an
alignment symbol is only seen at the next one.

The measured drop times, from the cause at the pins to the aligner, are
below. The image cases run the whole image, and the front-end harness runs
the clocking and the four receivers alone.

=======================  ====================  ================  ===============
Cause                    Case                  Drop              Run
=======================  ====================  ================  ===============
Code error               ``code_error``        222 ns            ``runs/tb-top``
Disparity error          ``disparity_error``   227 ns            ``runs/tb-top``
Alignment (lane slip)    ``lane_slip``         485 ns            ``runs/tb-top``
Clock stops (link 3)     ``clock_loss``        448 ns            ``runs/tb-top``
Soft reset               ``reset_rx``          215 ns            ``runs/tb-top``
Stall                    ``stall``             203 ns after the  ``runs/tb-top``
                                               time-out
Receivers alone          seven link cases      123 to 410 ns     ``runs/tb-top``
=======================  ====================  ================  ===============

No case stops the clock of link 0 or 1, and none times a bit error that
gives a valid symbol.

Pattern reversal
----------------

Chips mounted the other way round send their SP columns and hitmaps
mirrored. The 8-bit ``FLIP`` register has one bit per board chip, and the
decoder mirrors every SP of a flipped chip before it is stored:

* the SP column becomes ``127 - column``,
* the two nibbles of the hitmap are swapped, because bit ``4 c + r`` must
  become bit ``4 (1 - c) + r``,
* row, BXID and the isolated flag are kept.

A pixel in column ``x`` of the chip then sits in column ``255 - x``, and
every engine sees one orientation. Clusters are reported in the unflipped
frame of the chip, and no stage after the decoder knows about the flip.
For example, SP column 5 with hitmap ``0x01`` holds pixel column 10, and
after mirroring it is SP column 122 with hitmap ``0x10``, which holds pixel
column 2 x 122 + 1 = 245 = 255 - 10. The reference thesis handles the same
problem in "A 2D FPGA-based clustering algorithm for the LHCb silicon pixel
detector running at 30 MHz", section 4.12 (Pattern reversal), and
"Real-time luminosity and detector monitoring using FPGAs at LHCb
experiment", section 3.1.3, reverses the matching pattern instead. The spy
capture stores words as received, before the mirroring.

Isolated resolver table
-----------------------

An isolated SP has no hit in a neighbouring SP, so its pixels form complete
clusters. With two pixel columns and four rows, two pixels are 8-connected
when their rows differ by at most one, so the groups of an SP are the runs in
its occupied-row mask (the OR of the two nibbles). Four rows hold at most
two runs, so an SP holds one or two clusters, never three. Of the 255
non-empty hitmaps, 174 give one cluster and 81 give two. The 81 are the row
masks with a gap (rows 0 and 2, 1 and 3, 0 and 3, 0, 1 and 3, 0, 2 and 3),
each row of which can hold either pixel or both.

For each hitmap the table gives one or two entries of pixel count and
quarter-pixel offsets ``dx``, ``dy`` from the SP's first pixel, rounded as
the Interface document requires (``floor((8 S + n) / (2 n))`` on the sums
inside the SP). The first entry is the group that holds the lowest set
hitmap bit, and both clusters of a double SP carry the double flag.

=======  ===================  =====  ====  ====  ======
Hitmap   Pixels (c, r)        Group  n     dx    dy
=======  ===================  =====  ====  ====  ======
0x01     (0,0)                1      1     0     0
0x11     (0,0) (1,0)          1      2     2     0
0x21     (0,0) (1,1)          1      2     2     2
0x0F     column 0             1      4     0     6
0xFF     all                  1      8     2     6
0x09     (0,0) (0,3)          1      1     0     0
                              2      1     0     12
0x41     (0,0) (1,2)          1      1     0     0
                              2      1     4     8
0x99     (0,0) (1,0) (0,3)    1      2     2     0
         (1,3)                2      2     2     12
=======  ===================  =====  ====  ====  ======

The cluster coordinates are ``x = 4 (2 column) + dx`` and
``y = 4 (4 row) + dy``, which equal the centroid formula exactly because the
SP origin is a whole pixel. The reference treats two clusters in one SP in
"A 2D FPGA-based clustering algorithm for the LHCb silicon pixel detector
running at 30 MHz", section 4.4 (Double cluster in isolated SPs).

Packet framing
--------------

The references frame an event with start and end of packet markers, a size
(FSIZE), a type (FTYPE), end-event words and error flags, and carry eight
32-bit words in a 256-bit frame ("Real-time luminosity and detector
monitoring using FPGAs at LHCb experiment", sections 3.1.1 to 3.1.3, and "A
2D FPGA-based clustering algorithm for the LHCb silicon pixel detector
running at 30 MHz", sections 4.7 FSIZE management implementation, 4.9 FTYPE
management system and 4.11 Error managing). On a serial link a marker per
event would cost a K-symbol per event and overload the output at one cluster
per SP, so this design moves each element into the header word or the frame
K-code.

=====================  =========================================================
Reference element      This design
=====================  =========================================================
Start of packet        The header word. The frame start K-code gives the position
                       of the first header in the frame, or K30.7 when no
                       header starts in it (Interface document, section
                       Output links).
End of packet          No marker. The event ends after ``FSIZE`` cluster words,
                       and the next word is the next event's header.
FSIZE                  Header bits 19:10, the number of cluster words that
                       follow. The encoder fixes it once, before the header, so
                       it stays true for a truncated event.
FTYPE                  Header bits 9:8. 0 is cluster data, 1 an event closed on
                       the local counter with no link counted, and 2 a fill
                       word, which carries no event and completes a frame
                       before a pause.
End-event word         Input only. The front-end EE (K28.2 and a 24-bit payload)
                       tells the aligner that a link has sent every SP up to a
                       BXID, and its closing bit marks the last EE of an
                       epoch. No EE is sent on the output links.
Error flags            Header bits 7:1 (truncated, missing-link mask, lost SP,
                       evicted cluster) and the cluster flags (isolated, double,
                       window edge, evicted). Counters give the causes.
BXID                   Header bits 31:20, from the local timing unit.
256-bit frame          Eight words after one frame start K-code, packed across
                       event boundaries with no padding.
=====================  =========================================================

Events on the two output links interleave by ``s mod 2``, so a receiver that
merges both links in BX order gets every BX exactly once.
