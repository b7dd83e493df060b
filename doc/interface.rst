Interface
=========

This document gives everything that is seen at the ports and registers of the
readout image. You can verify the image from it without reading the RTL. The
formats and rules below are shared by the RTL (``rtl/common/readout_pkg.sv``)
and the bit-exact model (``model/include/formats.hpp``), and a change to one
must be made in all three places.

Time base and event numbering
-----------------------------

Every bunch crossing (BX) is one event. The timing unit counts BX on the
40 MHz bunch clock with two counters:

========================  ======  ==================================================
Counter                   Width   Rule
========================  ======  ==================================================
Sequence number ``s``     16 bit  Increments every BX, wraps at 65536, never cleared
                                  by a BX reset. Cleared only by the bx domain reset.
BXID                      12 bit  Increments every BX, wraps from 3563 to 0. The BX
                                  after a BX reset command has BXID 0.
========================  ======  ==================================================

All window, slot, age and buffer arithmetic uses ``s`` modulo 65536. Two
sequence numbers are compared by their 16-bit difference taken as a signed
number, so any two events less than 32768 BX apart compare correctly. The BXID
is only a label in the event header.

An epoch is the span of BX between two BX resets. It starts at the sequence
number ``S`` of the BX with BXID 0. A BX reset is a BX reset command or an
epoch start made by the flywheel (see `BX reset flywheel`_). The sequence
number also serves as the clock of every age and time-out: one tick is 25 ns.

The core learns of each BX from one record that carries its sequence number,
its BXID and whether a BX reset started it. The records cross from the bx
domain to the core in a single FIFO, so the core never sees a BX reset and the
BX that it started apart.

Fast commands
-------------

The fast-command pair carries one bit per BX. The line must change within 5 ns
after the rising edge of the bunch clock at the pins, and the image samples it
12.5 ns after that edge, in the middle of the bit. The line idles at 0. A
command is a frame of six bits: a start bit of 1, a 4-bit code sent MSB first,
and an even parity bit over the code. The command takes effect on the BX after
the one whose bit is the parity bit. Frames may follow each other back to back.

========  ==================  ==========================================================
Code      Command             Effect
========  ==================  ==========================================================
0x0       none                Ignored and counted in ``FC_UNKNOWN``.
0x1       BX reset            The BX after the parity bit has BXID 0 and starts a new
                              epoch.
0x2       Spy trigger         Starts an armed spy capture.
0x3       Counter snapshot    Copies the monitor counters to their snapshot registers.
0x4-0xF   none                Ignored and counted in ``FC_UNKNOWN``. Never sent.
========  ==================  ==========================================================

A frame with a parity error is ignored and counted in ``FC_PARITY``. The
timing system must send only codes 0x0 to 0x3 on this line. Commands meant
only for the front ends must not share it.

Line errors
~~~~~~~~~~~

The decoder looks for a start bit, takes the next five bits as code and parity
whatever they hold, and looks for the next start bit from the bit after the
parity bit. With codes 0x0 to 0x3 only, one inverted bit anywhere on the line
(an idle bit, or the start, a code or the parity bit of a frame) never makes a
command that was not sent and never moves a command to another BX. It can lose
commands. The frame that holds the inverted bit fails its parity, and an
inverted start bit, or an idle bit that reads as a start bit, frames the
following bits wrongly. In a burst of back-to-back frames the wrong framing
keeps its offset to the end of the burst, so one inverted bit can lose every
command of the burst and the frame after it. Each lost frame is counted in
``FC_PARITY`` or ``FC_UNKNOWN``, so a count in either register means errors on
the line. A lost spy trigger or counter snapshot is not replaced.

The claim does not hold once a code above 0x3 is sent. For example, an idle
bit inverted four bits before a frame of code 0x8 makes a BX reset that was
never sent.

After a reset of the bx domain or of the core, the decoder takes a start bit
only once it has seen five 0 bits in a row, not counting the first bit, which
the line register holds at 0. A release inside a frame therefore counts
nothing and makes no command, and a frame that starts before the line has been
quiet that long is lost without a count.

BX reset flywheel
~~~~~~~~~~~~~~~~~

The timing system must send a BX reset every orbit, 3564 BX apart, so that
each command lands on a BXID wrap, in the BX that has BXID 0 anyway. The
flywheel replaces one such command when it is lost:

* A BX reset command that lands on a wrap arms the flywheel. Any other BX
  reset command disarms it.
* Every wrap disarms it, and so does the reset of the bx domain.
* At a wrap where the flywheel is armed, ``FLYWHEEL`` bit 0 is set and no BX
  reset command takes effect, the timing unit starts an epoch exactly as the
  command would have. The BX record marks the epoch start, the event header
  has its epoch bit set, and ``BX_FLYWHEEL`` counts it. ``BX_RESETS`` counts
  commands only.

A lost orbit BX reset is therefore replaced in the same BX, and the board stays
in step with the front ends, which receive the command on their own lines. Two
BX resets lost in a row are not replaced, because the flywheel's own epoch
start does not arm it, so the second costs every link an epoch as without the
flywheel. After a release of the bx domain only the second BX reset command
lands on a wrap and arms the flywheel, so a loss of either of the first two is
not replaced.

A timing system that sends BX resets only now and then lands one on a wrap
only when it comes exactly one orbit after the previous one, so it leaves the
flywheel disarmed, and ``FLYWHEEL`` can keep its reset value of 1. You must
clear ``FLYWHEEL`` for a timing system that sends the BX reset at a fixed
orbit phase but not every orbit. A write of ``FLYWHEEL`` takes effect at the
next wrap. Setting it with no BX reset due starts no epoch, because only a
command on the last wrap can have armed the flywheel.

Front-end links
---------------

Symbols and lanes
~~~~~~~~~~~~~~~~~

Each of the four front-end links carries two chips on three LVDS data lanes
and a forwarded 300 MHz clock. A lane runs at 600 Mb/s and carries 8b/10b
symbols, sent bit ``a`` first. A lane repeats a period of 33 symbols: one
alignment symbol (K28.1) followed by 32 data symbols, which are eight words of
four symbols. The three lanes of a link send their alignment symbols in the
same symbol time, within the lane-to-lane skew given in the I/O timing budget.

Words are numbered in word slots. In period ``p`` lane ``i`` word ``k``
(0 to 7) is word slot ``24 p + 3 k + i``, so the link is one ordered word
stream. The four symbols of a word are sent most significant byte first.

=============  =================================================================
Word           Symbols
=============  =================================================================
Idle           K28.5, K28.5, K28.5, K28.5
Super-pixel    four data symbols, bits 31 to 0
End event      K28.2, then three data symbols that hold bits 23 to 0 of the
               EE payload
=============  =================================================================

Any other word is a code error. A code error, a running-disparity error, or an
alignment symbol that is missing or out of place drops the link (see `Link
loss and rejoin`_). The alignment symbol is never a word symbol. K28.1 inside
a word, K28.5 outside an idle word and K28.2 outside the first symbol of a
word are code errors.

Super-pixel word
~~~~~~~~~~~~~~~~

=======  =========  ===============================================================
Bits     Field      Meaning
=======  =========  ===============================================================
31       chip       Chip on this link (0 or 1). Board chip number is
                    ``2 * link + chip``.
30:22    bxid_low   BXID modulo 512 of the SP's BX
21:15    column     SP column, 0 to 127. Pixel column is ``2 * column + c``.
14:9     row        SP row, 0 to 63. Pixel row is ``4 * row + r``.
8:1      hitmap     Bit ``4 c + r`` is pixel (column ``c`` of 2, row ``r`` of 4)
0        isolated   Set by the front end when no neighbouring SP has a hit
=======  =========  ===============================================================

A valid SP never has a zero hitmap. An SP with a zero hitmap is discarded and
counted in ``SP_EMPTY``.

End-event word
~~~~~~~~~~~~~~

=======  ========  ================================================================
Bits     Field     Meaning
=======  ========  ================================================================
23:14    reserved  Sent as 0, ignored
13       closing   Set on the closing EE of an epoch, and on no other EE
12       epoch     Epoch parity bit, toggled by the front end at each BX reset
11:0     bxid      The link has sent every SP of both chips up to and including
                   this BXID of the current epoch
=======  ========  ================================================================

The front end sends an EE at least every 64 BX, and always one for the last BX
before a BX reset, with the closing bit set (the closing EE of the epoch).
After the closing EE it sends only SPs of the new epoch.

Spy form of an end-event word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spy capture stores decoded 32-bit words. An SP is stored as it is. An EE is
stored as ``0xFFC00000 | epoch << 21 | bxid << 9 | closing``. Its hitmap field
(bits 8:1) is zero, which no valid SP has, so a capture can be split into events
on readback, and bit 0 shows the closing EE of an epoch. Idle words are not
stored.

Mapping a link to sequence numbers
----------------------------------

The aligner keeps for each live link the sequence number ``E`` at which its
current epoch started and ``C``, the last sequence number covered by an EE.
Both are set when the link becomes live (``C = E - 1``). The BXID of sequence
number ``x`` in this epoch is ``(x - E) mod 3564``.

An EE with BXID ``B`` gives ``d = (B - bxid(C)) mod 3564``. A ``d`` of 0 is a
repeated EE and changes nothing. A ``d`` from 1 to 448 sets ``C = C + d``. A
larger ``d``, or an EE whose epoch bit differs from the link's current parity,
is a protocol error and drops the link. These checks are made when the EE
reaches the head of its link's queue. An EE is processed only once the local sequence number has passed
``C + d``, so an EE that arrives just before the timing unit has reached its BX
waits in the link's queue. No front end runs ahead of the bunch clock, so an
EE for an event two or more BX beyond the local sequence number when it reaches
the head of the queue is a protocol error, which keeps a corrupted BXID from holding the link.

An EE with the closing bit is the closing EE of the epoch. It must cover
``R - 1``, where ``R`` is the sequence number of the next local BX reset after
``E``, and is a protocol error otherwise. A closing EE that repeats the
previous EE (``d = 0``) still closes the epoch. The link moves to the next epoch:
``E = R``, ``C = R - 1``, and its expected epoch parity toggles. An EE that
would move ``C`` to ``R`` or beyond is a protocol error.

An epoch start ``R`` made by the flywheel is marked in the BX record, because
the front ends may have missed the BX reset as well (a bit error ahead of the
fan-out, or a timing system that skipped one). At such an ``R`` a live link
either closes its epoch as above, or goes on in it. Its first EE beyond
``R - 1`` that has no closing bit and carries the link's current parity shows
that its front end saw no BX reset. The link then stays in its epoch with
``E`` and its parity unchanged, and its next local BX reset becomes the next
epoch start after ``R``. Until the link has decided, an SP that maps to ``R``
or beyond is kept and not counted as a late hit, because only a front end
that saw no BX reset sends one before a closing EE. The flywheel starts epochs
only at a wrap, so the BXID of every sequence number is the same either way.
An aligned link joins only at a BX reset command, never at a flywheel epoch
start.

An SP with ``bxid_low = b`` maps to the first BX after ``C`` whose BXID modulo
512 equals ``b``. Its distance ``d`` (1 to 3564) is counted in BXID steps
across the orbit wrap, and the SP's sequence number is ``C + d``. An SP with
``d`` above 448 belongs to an event at or before ``C``. It is a late hit, which
is discarded and counted in ``LATE_HITS`` for its link. An SP of an event that
its chip has already released to the chip FIFO (by the rule below), and an SP
that maps to ``R`` or beyond, are late hits too, and the first also sets the
lost flag of its event. An SP that maps 16 or more BX beyond the local
sequence number is discarded and counted as a late hit, because no front end
runs ahead of the bunch clock and its slot in the time-sort buffer would
release events early.

Time sort and chip buffers
--------------------------

Each chip has a 16-slot time-sort buffer indexed by ``s mod 16`` that holds up
to 32 SPs a slot, followed by a 512-entry chip FIFO of SPs in sequence order.
An SP of event ``s`` releases every event of its chip up to ``s - 16`` into
the chip FIFO before it is stored. An EE that covers ``s`` releases every event
of both chips up to ``s``. Events are released in sequence order, and within
an event SPs keep their link order. A 33rd SP of one chip for one event, and an
SP that finds the chip FIFO full, is discarded, counted in ``SP_OVERFLOW`` and
sets the lost-SP flag of its event. When a link is dropped, the sort-buffer
slots of both its chips that hold events after the link's last covered event
are emptied and their SPs discarded, so nothing of the dropped stream reaches
a chip FIFO later.

Event close
-----------

Events close in sequence order. Event ``s`` closes when the local sequence
number has passed ``s`` and every live link that counts for ``s`` has covered
``s``. A live link counts for ``s`` when ``s`` is at or after the sequence
number at which the link last became live. If no link counts, the event closes
as soon as the local sequence number has passed ``s``. This rule and the
presence rule below hold however long a link stays live or a dropped link
stays down, also beyond 32768 BX, because the aligner does not compare the
start or the covered end of a link's range with ``s`` by their 16-bit
difference.

Each EE is timed by the sequence number at which its receiver decoded it, or
by ``C + d + 1`` if it came before the local sequence number had passed its
BX. The close time of the event is the latest such time of the EEs that it
waited for, or the local sequence number at close if it waited for none. The
8 µs deadline runs from this time, so it holds however long an EE waited in
the receiver FIFO or the aligner.

At close, link ``l`` is present in event ``s`` exactly when link ``l`` was live
for ``s`` and an EE from link ``l`` covering ``s`` was processed before link
``l`` was dropped. Every other link is set in the event's missing mask and
contributes no SP to the event. The event has FTYPE 1 when no link is present
in it, and FTYPE 0 otherwise, also when every link that covered it was
dropped before the event left the close.

Link loss and rejoin
--------------------

A link is in one of four states. ``LINK_STATE`` shows each by its code.

====  ============  =====================================================================
Code  State         Meaning
====  ============  =====================================================================
0     Down          Receive domain in reset or not yet aligned
1     Aligned       64 consecutive good alignment columns seen, waiting for a BX reset
2     Live          Counts for events from the sequence number at which it became live
3     Dropped       Drop counted, the words it received before the fault still being
                    read (see below)
====  ============  =====================================================================

An aligned link becomes live at the next local BX reset, for events from that
reset's sequence number ``S`` onward, when two conditions hold. It must have
read at least one EE since it became aligned, so that its position in its own
stream is known. The epoch that ends at ``S - 1`` must have lasted at least
448 BX, so that the link, which lags the bunch clock by less than that, cannot
still be in an earlier epoch. Otherwise it stays aligned until the next BX
reset. Its stream may still hold words of the previous epoch. These are
discarded until the link's closing EE, the first EE with the closing bit, which
also sets the link's epoch parity. Only then does the link's stream feed
events. If the last EE that the link read while it was aligned had the closing
bit, its stream already belongs to the new epoch, and it feeds events at once. The closing bit, not the BXID, marks the end of
the epoch, because after a reset of the bx domain the local BXID is not the
front end's until the first BX reset command.

The split between the epochs follows the link's stream, not the time at which
its words arrive. An aligned link discards every word before its closing EE
uncounted, whether it reads the word before or after it joins. When it reads a
closing EE while aligned, it reads nothing more until it joins, so no word of
the new epoch is read before the join. The closing EE counts for the join only
at a BX reset that the core takes within 16 BX of reading it. After 16 BX, or
after a BX reset at which the link does not join, the closing EE is stale, and
the link goes on discarding words up to its next closing EE.

A live link is dropped for one of the causes below. Each drop is counted once,
in the register of the cause that the aligner sees first.

==================  ========  =====================================================
Counter             Seen by   Cause
==================  ========  =====================================================
``DROPS_CLOCK``     core      Forwarded clock stops or PLL loses lock, seen as a
                              stopped activity bit, the top bit of a count on the
                              receive clock that runs while the PLL is locked and
                              ignores the receiver's resets. The bit that the core
                              sees is also held while the receive domain reset
                              holds a receiver that is not hunting, because after a
                              short PLL loss the clock runs on under that reset for
                              about 2 µs.
``DROPS_CODE``      receiver  Code or running-disparity error on any lane
``DROPS_ALIGN``     receiver  Alignment symbol missing or out of place on any lane
``DROPS_RESET``     receiver  Soft reset of the receive domain
``DROPS_PROTOCOL``  aligner   Protocol error in an EE
``DROPS_STALL``     aligner   No EE for ``STALL_LIMIT`` BX (160, 4 µs) while clock
                              and alignment hold, or the age backstop
``DROPS_OVERFLOW``  receiver  Receiver FIFO full, because the aligner held the link
                              longer than the FIFO covers
==================  ========  =====================================================

The receiver passes a link's words on in word groups, the three words of one
word time in word slots ``24 p + 3 k`` to ``24 p + 3 k + 2``. A group that
holds a code or running-disparity error on any lane is discarded whole, also
on the lanes below the faulty one, so the last words used are those of the
group before it.

Every drop takes effect within 1 µs of its cause at the pins, however many
words the receiver FIFO holds. The receiver writes a drop marker behind the
last good word and sends the aligner a drop notice, which overtakes the words
queued in the FIFO. The notice carries the cause and the number of EEs queued
ahead of the marker. From the notice on, the link is Dropped: its drop is
counted and it has no stall time-out. The aligner goes on reading the queued
words, so every SP and EE received before the fault is used, and each queued
EE covers its events as usual. Once the last of the counted EEs has been
processed, the link counts for no later event. The words after that EE are
still read up to the marker. Each of them counts as a late hit or an empty SP
where the rules above say so, and is otherwise discarded. The link goes Down
at the marker, or at the end of a frozen FIFO, or earlier at a protocol error
or the backstop on its queued words. For a stopped clock or an unlocked PLL
the write side of the FIFO is frozen, not reset, and the core raises the
notice itself when it sees the clock stop, with the number of EEs frozen in
the FIFO. The word groups still in the receive pipeline when the clock stops
never reach the FIFO and are lost. Only after the link is Down are the receive domain and its FIFO
reset. The receiver keeps one FIFO entry free for the marker.

The link is present in exactly the events covered by EEs that it received
before the fault, and every later event carries it in its missing mask. A
held FIFO delays only the events that its queued EEs cover, which could not
close before those EEs are read, because events close in sequence order.
Note that an SP that the aligner reads before the notice arrives is used as
usual, and an SP of a later event that it stores is emptied from the sort
buffer by the drop.

A bit error that turns a symbol into another valid symbol is seen as a
disparity error at the next unbalanced symbol of that lane, at the latest at
the next alignment symbol, 0.55 µs later. The words before it are used as
received. The EE checks above keep such a word from holding the link. Events after the
link's last covered event carry the link in their missing mask, and its SPs
for those events are discarded. The other links go on without a pause.

Word counts next to a join or drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``SP_WORDS`` and ``EE_WORDS`` count the words that the aligner reads from a
link while it is Live or Dropped. Where counting starts or stops at a word of
the stream, the count is exact. That is the case at the closing EE behind
which an aligned link holds, at a drop marker, and at a word group with a
code, disparity or alignment error. Where counting starts or stops at a time,
the word at which it does so depends on the delays of the receive pipeline
and on synchronizer phases, so a word close to that time can be counted
either way.

The table gives these words for each such point. A BX in which a word is
read means the BX given by the word's last symbol at the pins plus the
receiver's latency budget of 0.21 µs (Design document, section Latency),
against a sequence number that reaches the core 0.05 µs after its bunch
clock edge. The aligner reads each word between 11 BX earlier and 4 BX later
than that, against its local count.

====================================  ==============================================================
Point                                 Words that can be counted either way
====================================  ==============================================================
Join at the BX reset ``S``            Words read from BX ``S - 4`` to ``S + 10``, unless the link
                                      holds behind a closing EE that it read at ``S - 11`` or earlier
Stall or backstop drop in BX ``n``    Words read from BX ``n - 3`` to ``n + 11``
Stopped clock or unlocked PLL         Words whose last symbol reaches the pins in the last 25 receive
                                      cycles (167 ns) before the clock stops
Soft reset of ``rx l``                Words whose last symbol reaches the pins within 4 receive
                                      cycles (27 ns) before or after the reset
====================================  ==============================================================

The windows follow from the receiver's pipeline and its synchronizers, each
with a margin of one register stage, because the receive pipeline may gain a
stage without a change of these rules. The BX figures are rounded up:

* 11 BX early. The budget of 24 receive and 4 core cycles is an upper
  bound, and a faster receiver can save all of it. The local count can also
  lag by up to its own 0.05 µs. Together that is 0.26 µs, or 10.4 BX.
* 4 BX late. A word is later than the budget only by a register stage added
  on each side of the FIFO (one receive and one core cycle, 18 ns), one core
  cycle of synchronizer phase (12 ns), and a local count that leads by up to
  0.05 µs. Together that is 80 ns, or 3.2 BX.
* 25 receive cycles at a clock stop. A word takes at most the 24 receive
  cycles of the budget from the pins into the FIFO, and one added stage makes
  25.
* 4 receive cycles at a soft reset. The receiver ends its stream 12 receive
  cycles after the reset has passed its two-flop synchronizer, which covers
  its pipeline up to the word decode. The synchronizer phase, the gearing
  phase and one added stage put the last word kept within 4 receive cycles
  of the reset at the pins.

A link with none of these points in a run therefore has exact counts. The
model gives a lower and an upper bound for each count, and they differ only
by the words in these windows.

Age backstop
------------

The backstop bounds how long an event can stay open when a link keeps its
clock and alignment but stops covering events, for example by repeating one
EE. When the local sequence number reaches ``s + 384`` and event ``s`` is
still the oldest open event, every live link that counts for ``s`` and has
not covered it is dropped with cause stall (``DROPS_STALL``). The event then
closes without those links, which are set in its missing mask, and the close
is counted in ``BACKSTOP_CLOSES``. The dropped links rejoin as after any other
drop. The limit of 384 BX is derived in the Design document (section Chip
FIFO and descriptors).

Event header and cluster words
------------------------------

Each event leaves as one header word followed by ``FSIZE`` cluster words.

Header word:

=======  ==========  ================================================================
Bits     Field       Meaning
=======  ==========  ================================================================
31:20    bxid        BXID of the event from the local timing unit
19:10    fsize       Number of cluster words that follow, 0 to 1023
9:8      ftype       0 cluster data, 1 no link present (closed on the local
                     counter), 2 fill word (no event), 3 reserved
7        truncated   Clusters were cut to meet the 8 µs deadline
6:3      missing     Bit ``l`` set when link ``l`` is not present in the event
2        lost        An SP of this event was discarded (overflow, age, late order)
1        evicted     A cluster of this event carries the evicted flag, also when
                     truncation cut it
0        epoch       First event of an epoch (BXID 0 after a BX reset)
=======  ==========  ================================================================

Cluster word:

=======  ==========  ================================================================
Bits     Field       Meaning
=======  ==========  ================================================================
31:29    chip        Board chip number, 0 to 7
28:19    x           Centroid column in quarter pixels
18:9     y           Centroid row in quarter pixels
8:4      size        Pixel count, saturated at 31
3        isolated    From the isolated resolver
2        double      One of two clusters in one isolated SP
1        edge        The cluster's SPs were stored in more than one matrix
0        evicted     Its cluster lost stored SPs to a matrix eviction (emitted at
                     the eviction or later)
=======  ==========  ================================================================

Coordinates are in the unflipped frame of the chip. The centroid of a cluster
of ``n`` pixels whose pixel columns add up to ``Sx`` is
``x = floor((8 Sx + n) / (2 n))``, that is ``4 Sx / n`` rounded half up, and
``y`` likewise from the rows.

Cluster order within an event is fixed: first every cluster of the isolated
resolver in SP order, then every cluster of the matrix engine in emission
order.

Output links
------------

Each output link has seven data lanes and a forwarded 300 MHz clock. Event
``s`` goes to link ``s mod 2``. Each link sends its events in sequence order,
so the two links together send every BX in order.

A link's words are packed eight to a 256-bit frame across event boundaries,
with no padding between events. The link sends a stream of 8b/10b symbols,
striped across the lanes so that stream symbol ``k`` goes to lane ``k mod 7``.
Seven consecutive stream symbols starting at a multiple of seven form one
column.

===================  ==============================================================
Symbols              Meaning
===================  ==============================================================
K28.5                Idle, sent between frames when fewer than eight words wait
K28.1 on all lanes   Sync column, one column in every 512
Frame start K-code   One symbol, then 32 data symbols (eight words, most
                     significant byte first)
===================  ==============================================================

The frame start K-code gives the position of the first header word in the
frame:

========  ======  ======  ======  ======  ======  ======  ======  ======  ======
Position  0       1       2       3       4       5       6       7       none
K-code    K28.0   K28.2   K28.3   K28.4   K28.6   K23.7   K27.7   K29.7   K30.7
========  ======  ======  ======  ======  ======  ======  ======  ======  ======

A sync column may fall inside a frame, and the receiver removes it. A receiver
finds event boundaries by reading the header at the position the K-code gives
and then counting ``FSIZE`` cluster words to the next header.

A frame leaves only when eight words wait. When words of an event have waited
for 16 ticks (0.4 µs) and no further word has come, the encoder completes the
frame with fill words, so the last event before a pause, such as a stopped
bunch clock, still leaves within its deadline. A fill word is a header word
with FTYPE 2, FSIZE 0 and every other field 0. It carries no event, counts as
a header for the frame-start K-code, and the receiver discards it.

Top-level ports
---------------

Every port has a pin of its own, given with its pair in the Pins and clocks
document. LVDS ports are one port on the true pin of a pair, and the
complement pin is implied. All LVDS pins sit in banks at 2.5 V, and all
LVCMOS33 pins in banks at 3.3 V.

==================  =====  ========  =====  ==========  ==========================================
Port                Dir    Standard  Bank   Domain      Function
==================  =====  ========  =====  ==========  ==========================================
fe_clk[3:0]         in     LVDS      6, 7   rx k        Forwarded 300 MHz clock of front-end link
                                                        ``k``. Links 0 and 3 in bank 6, 1 and 2 in
                                                        bank 7.
fe_data[11:0]       in     LVDS      6, 7   rx k        Data lane ``i`` of link ``k`` at index
                                                        ``3 k + i``, 600 Mb/s 8b/10b
bx_clk              in     LVDS      6      bx          40 MHz bunch clock, source of the core, bx
                                                        and tx clocks
fc_data             in     LVDS      6      bx          Fast commands, one bit per BX
out_clk[1:0]        out    LVDS      2, 3   tx          Forwarded 300 MHz clock of output link
                                                        ``m``, link 0 in bank 2, link 1 in bank 3
out_data[13:0]      out    LVDS      2, 3   tx          Data lane ``i`` of output link ``m`` at
                                                        index ``7 m + i``, 600 Mb/s 8b/10b
sdram_clk           out    LVCMOS33  0      sdram       133.33 MHz SDRAM clock, a phase-shifted
                                                        copy of the sdram clock
sdram_cke           out    LVCMOS33  0      sdram       Clock enable
sdram_cs_n          out    LVCMOS33  0      sdram       Chip select, active low
sdram_ras_n         out    LVCMOS33  0      sdram       Row address strobe, active low
sdram_cas_n         out    LVCMOS33  0      sdram       Column address strobe, active low
sdram_we_n          out    LVCMOS33  0      sdram       Write enable, active low
sdram_ba[1:0]       out    LVCMOS33  0      sdram       Bank address
sdram_a[12:0]       out    LVCMOS33  0      sdram       Row and column address
sdram_dqm[3:0]      out    LVCMOS33  0      sdram       Byte masks
sdram_dq[31:0]      inout  LVCMOS33  0, 1   sdram       Data
eth_ref_clk         in     LVCMOS33  0      eth         125 MHz reference clock from the PHY
eth_rxc             in     LVCMOS33  1      rgmii rx    RGMII receive clock
eth_rx_ctl          in     LVCMOS33  1      rgmii rx    RGMII receive control, both edges
eth_rxd[3:0]        in     LVCMOS33  1      rgmii rx    RGMII receive data, both edges
eth_txc             out    LVCMOS33  1      eth         RGMII transmit clock
eth_tx_ctl          out    LVCMOS33  1      eth         RGMII transmit control, both edges
eth_txd[3:0]        out    LVCMOS33  1      eth         RGMII transmit data, both edges
eth_mdc             out    LVCMOS33  1      eth         PHY management clock
eth_mdio            inout  LVCMOS33  1      eth         PHY management data
eth_rst_n           out    LVCMOS33  1      eth         PHY reset, low while the eth domain is in
                                                        reset
osc_clk             in     LVCMOS33  1      sdram       25 MHz oscillator, source of the sdram clock
rst_n               in     LVCMOS33  4      none        Board reset, active low, resets every
                                                        domain
led[3:0]            out    LVCMOS33  4      eth         Status: 0 bunch clock locked, 1 any link
                                                        live, 2 Ethernet frame seen, 3 capture
                                                        running
board_addr[3:0]     in     LVCMOS33  4      eth         Address switches, sampled when the eth
                                                        reset ends
==================  =====  ========  =====  ==========  ==========================================

Register bus
------------

You reach the registers with UDP datagrams to port 50000 of the board. The
board answers ARP requests for its IP address and ignores every other frame.
Its addresses follow ``board_addr`` (``b`` below):

==========  ===================================
Address     Value
==========  ===================================
MAC         ``02:50:43:46:00:00`` plus ``b`` in the last byte
IPv4        ``192.168.77.(16 + b)``
==========  ===================================

A request may carry a UDP checksum, or zero in its checksum field when none
was computed. The board checks a non-zero checksum over the pseudo header,
the UDP header and the payload as RFC 768 defines it, and a request whose
checksum does not add up gets no response and is counted in
``ETH_RX_ERRORS``. Responses are sent with a zero checksum field, which RFC
768 allows over IPv4, so they are protected by the Ethernet frame check
alone.

A request is a list of access records, and the board answers each request
with one datagram to the source address and port of the request. Every field
is a 32-bit word sent most significant byte first.

=========  ============  ==========================================================
Word       Bits          Field
=========  ============  ==========================================================
0          31:16         Marker, ``0x5243``
0          15:8          Format version, 1
0          7:0           Number of records ``N``, 1 to 180
1          31:0          Tag, returned unchanged in the response
record     31:24         Operation: 1 read, 2 write, 3 block read
record     23:16         Status (0 in a request)
record     15:0          Register address
record+1   31:0          Write data, word count of a block read (1 to 360), or 0
=========  ============  ==========================================================

The response repeats words 0 and 1 and every record with its status. For a
read the second word holds the value read, or 0 when the read failed, and for
a write the value written. A block read refused with BAD_REQUEST adds no
words to the response.
A block read reads the same address as many times as its count, which suits
the port registers (``SPY_READ_DATA``, ``MON_BX_DATA``), and its record is
followed by the words read. The response must fit in 1472 bytes, so a
request may hold at most one block read, which must be its last record.

The records run in order and one at a time. Each access crosses to the
register's clock domain by a handshake and ends with one of these statuses:

======  ===========  =================================================================
Code    Name         Meaning
======  ===========  =================================================================
0       OK           Done
1       TIMEOUT      The domain has no clock or is in reset, or the access did not
                     finish within ``BUS_TIMEOUT`` eth cycles
2       NO_REGISTER  Nothing at this address
3       READ_ONLY    Write to a read-only register, nothing changed
4       BAD_REQUEST  Unknown operation or a record that does not fit the response
5       BUSY         Spy arm or readback refused (see `Spy capture`_)
======  ===========  =================================================================

An access to a domain whose clock is stopped or which is in reset ends at once
with TIMEOUT. An access that is stuck for another reason ends after
``BUS_TIMEOUT`` (default 1024 eth cycles, 8.2 µs) with TIMEOUT, and the next
record runs normally. A domain takes one access at a time, so a later access
to the same domain waits, within its own ``BUS_TIMEOUT``, until the domain
has answered the one that timed out. A block read that ends early returns zero for the words
it did not read. Every time-out is counted in ``BUS_TIMEOUTS``. A request that
is sent twice runs twice. A datagram whose marker, version or length does not
match its record count gets no response and is counted in ``ETH_RX_ERRORS``.

A request for which the board has no room is dropped without a response and
counted in ``ETH_DROPPED``. Requests wait in two places:

* The MAC keeps the payloads of received requests in a 4096-byte buffer until
  the bus master takes them, and holds at most five requests, one of them
  being passed to the bus master. It takes a request only if its payload fits
  in the free part of the buffer and fewer than five are held, both judged
  when the UDP length field arrives. Two requests of the largest size (1448
  bytes) fit, so a third that arrives while both still wait whole is
  dropped. Note that the bus master takes a byte in every cycle in which the
  MAC offers one, so the MAC passes requests on as fast as the line brings
  them and, in this image, never drops one.
* The bus master holds one request while it runs another, from the first byte
  of the running one until its response has been sent, and drops a third.

The board ignores fragments and datagrams with IPv4 options. Every other
request to port 50000 of the board that gets no response is counted once,
either in ``ETH_RX_ERRORS`` (frame check, length, IPv4 header checksum, UDP
checksum or request format) or in ``ETH_DROPPED``, except a request lost to a
reset of the eth or rgmii rx domain (see `Resets`_). A request that fails a
check is counted as an error even when it would also have found no room.

Registers
---------

Registers are 32 bits wide. Each lives in the clock domain that the
``Domain`` column gives. Counters are 32 bits, saturate at
``0xFFFFFFFF``, and take the value written (write 0 to clear one). Access
codes are ``R`` read only, ``RW`` read and write, ``W1C`` write 1 to clear a
bit, ``W`` write only (reads return 0) and ``P`` a port, where each read
returns the next word. Writes to configuration registers take effect from
the next cycle of their domain.

Clock domains are numbered for the status and reset bits:

======  ========  ======  ========  ======  ========
Bit     Domain    Bit     Domain    Bit     Domain
======  ========  ======  ========  ======  ========
0       bx        3       rx 0      6       rx 3
1       core      4       rx 1      7       sdram
2       tx        5       rx 2      8       rgmii rx
======  ========  ======  ========  ======  ========

General and Ethernet (eth domain):

=======  ================  ======  ============  ========  ===============================================
Address  Name              Access  Reset         Domain    Meaning
=======  ================  ======  ============  ========  ===============================================
0x0000   ID                R       0x50434631    eth       Image identifier (ASCII ``PCF1``)
0x0001   VERSION           R       0x00010000    eth       Bits 31:16 interface version, 15:0 image
                                                           revision
0x0002   BOARD             R       pins          eth       ``board_addr`` in bits 3:0
0x0003   SCRATCH           RW      0             eth       Free for tests of the bus
0x0004   CLOCK_STATUS      R       none          eth       Bits 8:0 clock alive per domain, 24:16 domain
                                                           in reset, 31:28 PLL locked (bit 28 LRC, 29
                                                           ULC, 30 LLC, 31 URC)
0x0005   RESET_SEEN        W1C     0x000001FF    eth       Bit set when its domain has been in reset
0x0006   SOFT_RESET        RW      0             eth       Bits 7:0 hold their domain in reset while set.
                                                           Bit 8 resets the rgmii rx domain for 16
                                                           cycles and clears itself.
0x0007   BUS_TIMEOUT       RW      1024          eth       Access time-out in eth cycles, at least 64.
                                                           A smaller value written is stored as 64.
0x0008   BUS_TIMEOUTS      RW      0             eth       Accesses ended with TIMEOUT
0x0009   ETH_RX_FRAMES     RW      0             eth       Frames received for this board
0x000A   ETH_RX_ERRORS     RW      0             eth       Frames dropped for a bad frame check, length,
                                                           IPv4 header, UDP checksum or request format
0x000B   ETH_TX_FRAMES     RW      0             eth       Frames sent
0x000C   ETH_DROPPED       RW      0             eth       Requests dropped for lack of room in the MAC
                                                           or the bus master
=======  ================  ======  ============  ========  ===============================================

A clock is alive when the eth domain has seen its divided copy toggle within
the last 64 eth cycles (0.5 µs).

Timing (bx domain):

=======  ================  ======  ============  ========  ===============================================
Address  Name              Access  Reset         Domain    Meaning
=======  ================  ======  ============  ========  ===============================================
0x0100   BX_NOW            R       0             bx        Bits 31:16 ``s``, 11:0 BXID, sampled at the read
0x0101   FC_UNKNOWN        RW      0             bx        Fast-command frames with an unknown code
0x0102   FC_PARITY         RW      0             bx        Fast-command frames with a parity error
0x0103   BX_RESETS         RW      0             bx        BX reset commands
0x0104   FLYWHEEL          RW      1             bx        Bit 0 enables the BX reset flywheel
0x0105   BX_FLYWHEEL       RW      0             bx        Epochs started by the flywheel
=======  ================  ======  ============  ========  ===============================================

Links, aligner and slots (core domain). Link ``l`` is 0 to 3, slot ``k`` 0 to
7:

===================  ================  ======  ============  ========  ======================================
Address              Name              Access  Reset         Domain    Meaning
===================  ================  ======  ============  ========  ======================================
0x0200               LINK_STATE        R       0             core      Bits ``2l+1:2l`` state of link ``l``
                                                                       (0 Down, 1 Aligned, 2 Live, 3
                                                                       Dropped), 11:8
                                                                       clock alive, 15:12 aligned
0x0201               FLIP              RW      0             core      Bit ``c`` mirrors board chip ``c``
0x0202               STALL_LIMIT       RW      160           core      BX without an EE before a live link
                                                                       is dropped as stalled
0x0203               INSERT_LIMIT      RW      245           core      Event age in 25 ns ticks after which
                                                                       a slot inserts no more SPs
0x0204               SP_EMPTY          RW      0             core      SPs with a zero hitmap
0x0205               SP_OVERFLOW       RW      0             core      SPs lost to a full sort slot or chip
                                                                       FIFO
0x0206               EVICTIONS         RW      0             core      Matrix evictions in all slots
0x0207               EVENTS_CLOSED     RW      0             core      Events closed
0x0208               EVENTS_NO_LINK    RW      0             core      Events closed with no link present
0x0209               BACKSTOP_CLOSES   RW      0             core      Events closed by the age backstop
0x0210 + 16 l        CODE_ERRORS       RW      0             core      Word groups with a code error, in
                                                                       every link state, except from a drop
                                                                       of the link until the core has reset
                                                                       its receiver (about 1.4 µs, below)
0x0211 + 16 l        DISPARITY_ERRORS  RW      0             core      Word groups with a running-disparity
                                                                       error, in every link state, except
                                                                       from a drop of the link until the core
                                                                       has reset its receiver (about 1.4 µs,
                                                                       below)
0x0212 + 16 l        ALIGN_ERRORS      RW      0             core      Word groups with an alignment symbol
                                                                       missing or misplaced, in every link
                                                                       state, except from a drop of the link
                                                                       until the core has reset its receiver
                                                                       (about 1.4 µs, below)
0x0213 + 16 l        LATE_HITS         RW      0             core      SPs for an event already covered
0x0214 + 16 l        DROPS_CLOCK       RW      0             core      Drops for a stopped clock or PLL lock
0x0215 + 16 l        DROPS_CODE        RW      0             core      Drops for a code or disparity error
0x0216 + 16 l        DROPS_ALIGN       RW      0             core      Drops for an alignment error
0x0217 + 16 l        DROPS_PROTOCOL    RW      0             core      Drops for an EE protocol error
0x0218 + 16 l        DROPS_STALL       RW      0             core      Drops as stalled or by the backstop
0x0219 + 16 l        DROPS_RESET       RW      0             core      Drops for a soft reset of ``rx l``
0x021A + 16 l        SP_WORDS          RW      0             core      SP words read while Live or Dropped
0x021B + 16 l        EE_WORDS          RW      0             core      EE words read while Live or Dropped
0x021C + 16 l        REJOINS           RW      0             core      Times the link became live
0x021D + 16 l        DROPS_OVERFLOW    RW      0             core      Drops for a full receiver FIFO
0x0280 + 8 k         SLOT_EVENTS       RW      0             core      Events handed to slot ``k``, FTYPE 1
                                                                       events included
0x0281 + 8 k         SLOT_CLUSTERS     RW      0             core      Clusters found by slot ``k``
0x0282 + 8 k         SLOT_EVICTIONS    RW      0             core      Evictions in slot ``k``
0x0283 + 8 k         SLOT_SKIPPED      RW      0             core      SPs skipped by the insert limit
0x0284 + 8 k         SLOT_BUSY         RW      0             core      Core cycles with an event in the slot
0x0285 + 8 k         SLOT_QUEUE_MAX    RW      0             core      Most events waiting for the slot
0x0286 + 8 k         SLOT_SPLITS       RW      0             core      Clusters emitted with the evicted
                                                                       flag, each a possible part of a
                                                                       split cluster
0x0287 + 8 k         SLOT_LOST         RW      0             core      Clusters lost with the SPs skipped
                                                                       by the insert limit
===================  ================  ======  ============  ========  ======================================

``FLIP`` holds bits 7:0, ``STALL_LIMIT`` and ``INSERT_LIMIT`` hold bits 15:0,
and the other bits read 0. A read of a counter returns every count up to and
including the core cycle in which the access arrives in the core domain. A
write takes effect in the next core cycle, and the counts of that cycle are
added to the written value. ``SLOT_QUEUE_MAX`` is a maximum, not a counter,
and a write sets it to the larger of the written value and the queue depth
of that cycle.

A receiver raises its error pulses only while it hunts for alignment or the
link is live. From a drop of its link it counts no error until the core has
reset it and its lanes have bonded again on an alignment symbol. After a
code error at the pins this takes the drop (0.33 µs at most, Design
document, section Link drop detection), the link tracker's reset request of
31 core cycles (0.36 µs), the synchronized release and the receiver's write
reset of 16 receive clock cycles (about 0.13 µs) and up to one alignment
period (0.55 µs), about 1.4 µs in all. These times are read from the RTL and
from that table, not measured. The drop itself is counted in the ``DROPS_``
register of its cause.

A matrix eviction splits a cluster when SPs of the cluster that were removed
from a matrix would have joined SPs that arrive later. Every cluster part
that the eviction leaves behind is emitted with the evicted flag (bit 0 of
the cluster word), and ``SLOT_SPLITS`` counts those words. It is an upper
bound on the split parts, because an evicted cluster that no later SP would
have touched is whole. ``SLOT_LOST`` counts, for every SP that a slot skips
because of the insert limit, the clusters that the SP holds on its own,
which is one or two, as in the isolated resolver table (Design document,
section Isolated resolver table). For an isolated SP these are exactly the
clusters lost. For other SPs the count is an upper bound, because one
cluster can span several skipped SPs.

Encoder and output links (tx domain). Output link ``m`` is 0 or 1:

===================  ================  ======  ============  ========  ======================================
Address              Name              Access  Reset         Domain    Meaning
===================  ================  ======  ============  ========  ======================================
0x0400               DEADLINE          RW      285           tx        Event age in 25 ns ticks by which the
                                                                       encoder must have passed the last word,
                                                                       8 ticks of which are kept for fill words
0x0401               TRUNCATED_EVENTS  RW      0             tx        Events sent with the truncated flag
0x0410 + 8 m         OUT_EVENTS        RW      0             tx        Events sent on link ``m``
0x0411 + 8 m         OUT_WORDS         RW      0             tx        Header and cluster words sent
0x0412 + 8 m         OUT_FRAMES        RW      0             tx        Frames sent
0x0413 + 8 m         OUT_BACKLOG_MAX   RW      0             tx        Most words waiting for the link
===================  ================  ======  ============  ========  ======================================

Spy capture (sdram domain):

=======  ================  ======  ============  ========  ===============================================
Address  Name              Access  Reset         Domain    Meaning
=======  ================  ======  ============  ========  ===============================================
0x0500   SPY_CONTROL       RW      0             sdram     Bits 1:0 link, 5:4 trigger source (0 register,
                                                           1 fast command, 2 at once)
0x0501   SPY_ARM           W       0             sdram     Write 1 to arm, 0 to stop
0x0502   SPY_TRIGGER       W       0             sdram     Write 1 to trigger (source 0)
0x0503   SPY_START         RW      0             sdram     First word address
0x0504   SPY_LENGTH        RW      0x01000000    sdram     Words to capture, 1 to 2^24
0x0505   SPY_STATUS        R       5             sdram     Bits 2:0 state (0 idle, 1 armed, 2 capturing,
                                                           3 done, 5 memory initializing), bit 8 words
                                                           lost, bit 9 readback active
0x0506   SPY_WRITTEN       R       0             sdram     Words written by the current or last capture
0x0507   SPY_IGNORED       RW      0             sdram     Triggers that found no armed capture
0x0508   SPY_LOST          RW      0             sdram     Words lost to a full tap FIFO
0x0509   SPY_READ_ADDR     RW      0             sdram     Next readback word address. A write starts the
                                                           readback there.
0x050A   SPY_READ_DATA     P       none          sdram     Next readback word
=======  ================  ======  ============  ========  ===============================================

Monitor (core domain):

=======  ================  ======  ============  ========  ===============================================
Address  Name              Access  Reset         Domain    Meaning
=======  ================  ======  ============  ========  ===============================================
0x0600   MON_SNAPSHOT      W       0             core      Write 1 (bit 0) to take a snapshot, as the
                                                           fast command
0x0601   MON_SNAPSHOTS     R       0             core      Snapshots taken
0x0602   MON_INTERVAL      R       0             core      BX in the last complete interval
0x0603   MON_SPS           R       0             core      SPs received in that interval, all links
0x0604   MON_CLUSTERS      R       0             core      Clusters found in that interval
0x0605   MON_EVENTS        R       0             core      Events closed in that interval
0x0608   MON_BX_ADDR       RW      0             core      BXID of the next per-BX counter to read. A
                                                           write above 3563 sets 0.
0x0609   MON_BX_DATA       P       none          core      Clusters of BXID ``MON_BX_ADDR`` in that
                                                           interval. Each read advances the BXID, and
                                                           3563 wraps to 0.
=======  ================  ======  ============  ========  ===============================================

The receivers have no registers of their own, because their error pulses
are counted in the core, so the link counters can be read while a receiver is
in reset.

Monitor
-------

The monitor counts over intervals, and a snapshot ends each interval. You
take a snapshot with the counter snapshot fast command or by writing 1 to
``MON_SNAPSHOT``. The snapshot copies the counts of the interval that it ends
into ``MON_INTERVAL``, ``MON_SPS``, ``MON_CLUSTERS`` and ``MON_EVENTS``, and
keeps the clusters of that interval per BXID in a RAM bank that you read
through ``MON_BX_ADDR`` and ``MON_BX_DATA``. The next interval is counted in
the other bank, and the two banks are swapped at every snapshot.

``MON_INTERVAL`` counts the BX records that the core takes from the timing
unit, ``MON_SPS`` the SP words of all links as ``SP_WORDS`` counts them, and
``MON_EVENTS`` the events closed as ``EVENTS_CLOSED`` counts them. The
clusters of an event are counted against the BXID of the event once its
slot has emitted the last of them, at most 3 µs later. The per-BX counts of
an interval therefore add up to its ``MON_CLUSTERS``. Every count saturates
at 0xFFFFFFFF.

To read the per-BX counts you write the first BXID to ``MON_BX_ADDR`` and read
``MON_BX_DATA``, for example with block reads of up to 360 words, ten of which
cover the 3564 BXIDs. The BXID wraps from 3563 to 0.

A bank is cleared before it counts. After a reset of the core domain both
banks are cleared in 3564 core cycles (42 µs). During that time nothing is
counted and ``MON_BX_DATA`` reads 0, and the first interval starts when the
banks are clear. After a snapshot the new counting bank is cleared while it
counts. The clear gives up a cycle to every event that the slots finish, one
a BX even with no SP, so it takes about 6,680 core cycles (78 µs) whenever the
bunch clock runs. A snapshot that you ask for before the clear is done is held
and taken when it ends, and every request held in that time gives the same
single snapshot, so snapshots are at least 78 µs apart.

Spy capture
-----------

The spy capture copies the decoded word stream of one front-end link into the
64 MB SDRAM, 32 bits a word at word addresses 0 to 2^24 - 1. It stores every
SP and EE word that the aligner reads from the selected link, in order, before
any event rule is applied. EEs are stored in their spy form (see `Spy form of
an end-event word`_). Idle words and drop markers are not stored. SPs with a
zero hitmap are not stored either, because on readback they would look like
EEs.

To take a capture you:

1. set the link and the trigger source in ``SPY_CONTROL`` and the first
   address and word count in ``SPY_START`` and ``SPY_LENGTH``,
2. write 1 to ``SPY_ARM``, after which ``SPY_STATUS`` shows armed,
3. trigger it by writing ``SPY_TRIGGER`` (source 0), by the spy trigger fast
   command (source 1), or let it start at once when armed (source 2).

The capture writes from ``SPY_START`` upward, wraps at the end of the memory,
and stops after ``SPY_LENGTH`` words. ``SPY_WRITTEN`` counts the words
written. The capture never holds up the data path. A word that finds the tap
FIFO full is lost, counted in ``SPY_LOST``, and sets the lost bit of
``SPY_STATUS``. If the selected link is dropped during a capture, the capture
stores nothing while the link is down and goes on when it comes back.

The write of 1 to ``SPY_ARM`` takes the link, trigger source, start and length
as they are at that moment, clears ``SPY_WRITTEN`` and the lost bit, and arms
the capture. Writes to ``SPY_CONTROL``, ``SPY_START`` and ``SPY_LENGTH`` made
later apply to the next arm, and a second write of 1 while armed arms again
with them. While the memory initializes or a capture runs, the write of 1
ends with BUSY. ``SPY_LENGTH`` takes 0 as 1 and any value above 2^24 as 2^24.

The tap starts copying about five core cycles after the trigger reaches the
sdram domain, so the first word stored is one that the aligner reads after
that. A trigger that starts no capture is counted in ``SPY_IGNORED``: one with
no capture armed, one during a readback, and one of the other source while a
capture is armed. Trigger source 3 is reserved, and a capture armed with it
waits until you stop it.

Writing 0 to ``SPY_ARM`` disarms an armed capture, stops a running one, which
then shows done and keeps its ``SPY_WRITTEN``, and ends a readback.

To read a capture back you write the first word address into
``SPY_READ_ADDR`` and then read ``SPY_READ_DATA`` with block reads (see
`Register bus`_). Each word read advances the address by one, wrapping at the
end of the memory. A readback can only start while no capture is armed or
running, and a capture can only be armed while no readback is active.

A readback is active from the write of ``SPY_READ_ADDR`` until you write 0 to
``SPY_ARM`` or the sdram domain is reset. The write empties the readback FIFO,
so the next read of ``SPY_READ_DATA`` returns the word at the new address
even when words of an earlier address were waiting. A read of
``SPY_READ_ADDR`` returns the address of the next word that ``SPY_READ_DATA``
will return, a few cycles late while words are being read. A reset of the
core domain empties the tap FIFO, and the words in it are lost without being
counted.

Resets
------

Every clock domain has its own reset, asserted asynchronously and released
synchronously. These rules hold for every domain:

* ``rst_n`` resets every domain.
* A domain is held in reset while the PLL that clocks it is unlocked.
* Every register of a domain, configuration included, returns to its reset
  value. ``RESET_SEEN`` shows which domains you must configure again.
* An async FIFO between two domains is reset on both sides while either
  domain is in reset. Its writer then sees it full and its reader sees it
  empty. The receivers' CDC FIFOs are the exception: a receive domain held
  in reset by its PLL freezes the write side, and the FIFO is reset only
  after the aligner has drained it (see `Link loss and rejoin`_).
* No port accepts a transfer while the logic behind it is in reset. A
  register access to a domain in reset ends with TIMEOUT.
* From the first cycle after the release, the domain accepts transfers, and
  a register access that arrives in that cycle completes normally.

bx, core and tx
~~~~~~~~~~~~~~~

The bx, core and tx domains share the LRC PLL and the sequence number, and
the FIFOs between them must be reset on both sides. A reset of any one of
them, by its ``SOFT_RESET`` bit or by the PLL, therefore holds all three in
reset together, and they are released together.

* Cleared: ``s`` and the BXID, the fast-command decoder, the aligner (every
  link goes Down), the sort buffers, chip FIFOs and descriptors, the slots,
  the encoder, and the registers of the three domains.
* After the release: the first BX has ``s = 0`` and BXID 0. Its header has
  the epoch bit set, because the BXID count starts again there, although no
  BX reset command started it and no link joins at it. No link is live, so
  events close on the local counter with FTYPE 1 and every link missing until
  links rejoin at a BX reset command.
* Events in flight: every event not completely sent is lost. The output
  lanes and clocks are held low during the reset, so a frame being sent is
  cut. After the release each output link sends a sync column first, then
  idles, and the first frame holds the event with ``s = 0`` at position 0.
* Other domains: each receiver is held in reset by the core's reset request,
  and it rejoins at the first BX reset after it is aligned again. The spy tap
  sends nothing, so a running capture waits. Register accesses to the three
  domains end with TIMEOUT.

The front ends do not see the BXID count start again, so until the first BX
reset command the BXID in the headers is not the front ends' BXID. Links that
are aligned again (after at least 64 x 0.55 µs = 35 µs) become live at the
first BX reset command. They find the end of the previous epoch by the closing
bit of its last EE, not by its BXID, so no command timing is required.

rx k
~~~~

A receiver is reset by its ``SOFT_RESET`` bit, by the core after a drop, or,
for links 2 and 3, by its PLL.

* Cleared: gearing, bit and word alignment, deskew and the CDC FIFO. A link
  that is not live is simply reset.
* Live link: a soft reset is applied as a drop with cause reset
  (``DROPS_RESET``). The receiver writes a drop marker behind its last good
  word and sends its drop notice, and the aligner reads the queued words up
  to the last EE ahead of the marker as for any other drop. Only then is the
  domain reset, so no received EE is lost.
* Events in flight: events up to the link's last covered event keep its SPs.
  Later events carry the link in their missing mask. The other links and the
  events of the other chips go on without a pause.
* After the release: the link is Down until it shows 64 good alignment
  columns, is then Aligned, and becomes live at the next BX reset.

sdram
~~~~~

The sdram domain is reset by its ``SOFT_RESET`` bit or by the URC PLL.

* Cleared: the SDRAM controller, the capture state and the spy registers.
  The tap FIFO and the readback FIFO are reset on both sides, so the core
  drops tap words and the eth side sees the readback FIFO empty.
* After the release: the controller runs the SDRAM start-up sequence, and
  ``SPY_STATUS`` reads 5 until it is done. The memory contents are undefined,
  because refresh stopped during the reset.
* Events in flight: none are affected. A block read of ``SPY_READ_DATA`` in
  progress ends with TIMEOUT.

eth
~~~

The eth domain is reset only by ``rst_n``, because a reset over the bus
would cut off the bus that wrote it.

* Cleared: the MAC, ARP and UDP state, the register bus master and the eth
  registers. ``SOFT_RESET`` returns to 0, which releases every domain held by
  it. ``eth_rst_n`` is low during the reset, and ``board_addr`` is sampled
  again at the release.
* Requests in flight get no response. An access that had crossed to its
  domain may or may not take effect there.
* Other domains and events in flight are not affected.

rgmii rx
~~~~~~~~

The rgmii rx domain is reset by bit 8 of ``SOFT_RESET`` for 16 cycles, by the
eth reset, or by ``rst_n``.

* Cleared: the RGMII input registers and the receive FIFO into the eth
  domain. A frame being received is dropped.
* The eth domain receives no frames, so no request arrives and none is
  answered during the reset. Other domains are not affected.

Collisions
----------

Where two requests meet on one register, buffer or link in the same cycle,
the outcome is as below. Where the table says the order is free, you must
not depend on it, because every order gives the same outputs.

=================================================  ==========================================================
Case                                               Outcome
=================================================  ==========================================================
Register write and hardware update of one          The write takes effect in the core cycle after the access
counter                                            arrives, and an update in that cycle is added to the
                                                   written value, so no count is lost. Writing 0 during an
                                                   increment reads 1.
Register read and hardware update of one counter   The read includes every update up to and including the
                                                   core cycle in which the access arrives. Later updates
                                                   count after it.
Snapshot and counter update                        An update in the core cycle of the snapshot counts in
                                                   the new interval.
Snapshot fast command and ``MON_SNAPSHOT`` write   One snapshot is taken when both come in one core cycle,
                                                   or while the counting bank is still being cleared.
Reset of a domain while an access to it is         The access ends at once with TIMEOUT. A write may or may
pending                                            not have taken effect, and the register holds its reset
                                                   value after the reset in either case.
Two slots ask for one chip FIFO                    The chip FIFO serves the slots that ask in round robin.
                                                   The order is free, because each slot still receives its
                                                   own event's SPs in chip and FIFO order.
Spy trigger during readback, or with no armed      The trigger is ignored and counted in ``SPY_IGNORED``.
capture
``SPY_ARM`` write during readback, or              The write ends with BUSY and changes nothing.
``SPY_READ_ADDR`` write during a capture
BX reset command on a wrap while the flywheel is   One epoch start, from the command, which arms the
armed                                              flywheel again.
BX reset while a link is rejoining                 A link that becomes Aligned in the core cycle in which
                                                   the aligner takes the BX reset waits for the next BX
                                                   reset. A live link that is still discarding words of
                                                   the previous epoch stays live through a further BX reset
                                                   and follows the epoch rules from its closing EE.
Drop notice and stall time-out of one link         One drop, counted under the notice's cause. Every word
                                                   up to the last EE ahead of the marker is used.
Drop notice and a protocol error or the backstop   One drop, counted under the notice's cause. A protocol
on the queued words of one link                    error or the backstop ends the reading of the queued
                                                   words there.
Protocol error and receiver fault of one link      When the fault reaches the pins less than 1 µs after
                                                   the EE with the protocol error, either cause may be
                                                   counted, because a held FIFO lets the notice overtake
                                                   the EE. The link's total of drops is one.
Drop marker and stopped clock of one link          One drop, counted under the marker's cause when the
                                                   receiver raised its notice before the clock stopped,
                                                   and as a clock drop otherwise.
Closing EE read while aligned and the BX reset     The closing EE counts for the join when the core takes
16 BX later                                        the reset within 16 BX of reading it, so a reset at
                                                   16 or 17 BX can go either way. The model flags it as a
                                                   timing edge, and no case places one there.
EEs of two links closing one event                 The order is free. The close time is the time of the
                                                   later EE.
Drops of two links in one cycle                    The order is free. Each link is judged alone.
``FLIP`` write during traffic                      The new value applies from the next SP decoded, so an
                                                   event can hold SPs mirrored both ways. Write ``FLIP``
                                                   while the links are down to avoid it.
Register requests from two hosts                   They run in arrival order, one at a time. One request
                                                   waits, and a third is dropped.
Drop in the MAC and in the bus master in one       Both are counted in ``ETH_DROPPED``.
eth cycle
=================================================  ==========================================================
