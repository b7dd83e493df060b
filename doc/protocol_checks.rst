Protocol checks
===============

Two Murphi models check the ordering protocols of the image before their RTL
is trusted. The close protocol model holds the messages of event close, link
drop, stall, epoch and rejoin across two links, and any word that a state does
not expect is an error. The slot pipeline model follows the events from the
aligner through the engine slots to the encoder, one core cycle per step.
Both run in the explicit-state checker rumur, at the smallest sizes at which
requests collide, and each run explores every reachable state.

Running the models
------------------

``make model`` generates each verifier with rumur, compiles it with
``cc -std=c11 -O2 -mcx16`` and runs it with three threads and a limit of 300 s.
It runs the models as the documents state them and then every planted fault,
and it compares each verdict with the expected one. It prints one line per
run, writes them to ``build/formal/summary.txt``, ends with ``N passed,
N failed`` and exits non-zero when any verdict differs. A missing tool, a
constant that cannot be set, a compile error, a time-out or a log without a
verdict counts as a failure, and the script was seen to fail both on a
time-out (``MODEL_SECONDS=3``) and with rumur missing from the path. The
run is not part of CI.

=====================  ===================================================
Target                 Runs
=====================  ===================================================
``make model``         every configuration below
``make model-close``   the close protocol configurations
``make model-slots``   the slot pipeline configurations
=====================  ===================================================

You can run one configuration by name with ``formal/run_models.sh NAME``.
The planted faults are constants at the top of each model (``BROKEN``,
``REJOIN_RULE`` in the close model and ``SLOT_FIFO`` in the slot model),
which the script sets in a copy under ``build/formal``. The counterexample of a failing run is in
``build/formal/NAME.log``.

Close protocol model
--------------------

The model (``formal/close_protocol.m``) has one front end, one receiver with
its CDC FIFO and one aligner link state for each of two links, the local
timing unit and the event close. Each link carries one chip. The front end
starts BX no earlier than the local counter, holds an SP for up to one BX,
sends it within the skew rule and sends EEs with BXID, epoch bit and closing
bit. It may also stall. The receiver writes the front end's words into its
FIFO while the link is aligned or live, keeps one entry for the drop marker,
and writes the marker on a fault or after the stall limit. The aligner reads
one word at a time and applies the rules of the Interface document (sections
Mapping a link to sequence numbers, Time sort and chip buffers, Event close
and Link loss and rejoin) with the BXID arithmetic modulo the scaled orbit.
The timing unit advances the local counter and may issue one BX reset.

Every SP and EE carries the true sequence number of its BX as a ghost field,
which the aligner never reads. The checks compare the aligner's results with
it.

=====================  ==========  ======  ============================================
Quantity               Image       Model   Reason for the model value
=====================  ==========  ======  ============================================
Links                  4           2       two links are enough for one to hold an
                                           event that the other has covered
Chips per link         2           1       the EE releases both chips alike
Events checked         65536       4       the orbit wrap and one epoch change fit
Sort slots             16          2       SP skew up to one BX, so a release one BX
                                           early collides
Late-hit distance      448         2       below the SP alias distance of 3
BXID modulo for SPs    512         4
Orbit                  3564        7       first BXID 4, so BXID wraps at event 3
EE interval            64          2
Stall limit            160         3       BX, only behind a stalled front end
Front-end lag          96          3       BX between the local counter and the
                                           front end's last EE
CDC FIFO               512         2       one word and the marker
SPs                    any         2       in all, on either link
BX resets              any         1       at any BX from 1 to 3
Faults or stalls       any         1       code error, clock loss or stall
=====================  ==========  ======  ============================================

The late-hit distance must stay below the shortest distance at which two
BXIDs of one epoch have equal low bits, which is ``min(512, 3564 mod 512) =
492`` in the image and ``min(4, 7 mod 4) = 3`` in the model.

Properties
~~~~~~~~~~

=============================  =================================================================
Check                          Failure message
=============================  =================================================================
Order                          ``event closed before its BX passed``. Events close one at a time
                               in sequence order, so each closes once.
Data                           ``SP mapped to another BX``, ``SP released into the wrong event``
                               and ``SP lost or duplicated``. Every SP that the front end sends
                               is in its own event exactly when its link is present, and is
                               otherwise discarded or counted late.
Missing mask                   ``missing mask differs from the EEs processed``. A link is present
                               exactly when it was live for the event and an EE whose true
                               coverage includes the event was processed before the drop.
Stream determinism             ``missing mask differs from the word stream``. A link is present
                               exactly when its receiver wrote such an EE into the FIFO ahead
                               of any drop marker, whatever the read timing and marker order.
Unexpected word                ``word from a link that is down``, ``word behind a drop marker``
                               and ``CDC FIFO overflow``.
Deadlock                       ``deadlock``. Every run ends with all four events closed, even
                               with a link dropped or stalled.
=============================  =================================================================

Decisions
~~~~~~~~~

The model had to fix the points below, which the Interface document left
open when the model was written. The first, third and fourth are now stated
there. The RTL should follow the others or state its own choice.

* The aligner reads and discards the words of an aligned link, because the
  CDC FIFO would otherwise fill while the link waits for a BX reset. It keeps
  whether it has read an EE and whether the last one had the closing bit.
* The front end learns of a BX reset before it sends the EE for the last BX
  of the epoch, because it must set the closing bit on that EE. It never
  sends an EE for a BX that has not started at the local timing unit.
* A repeated EE (``d = 0``) with the closing bit is the closing EE when ``C``
  is already ``R - 1``. The epoch bit is checked on every EE, repeated or not.
* An SP that maps to an event that its chip has already released is a late
  hit, as is an SP more than the late-hit distance beyond ``C``.
* The stall count only matters behind a front end that has stopped. A healthy
  front end trails the local counter by less than the stall limit, as the
  link skew is fixed, so it never meets the time-out.
* The aligner closes an event, and reads an SP at the head of a FIFO, as soon
  as it can. Neither step depends on the local counter or on the other link.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

The second chip of a link, sort slot and chip FIFO overflow, the descriptor
depth, the close time and the 8 µs deadline are not modelled. Neither is the
age backstop (Interface document, section Age backstop), so a link that never
covers an event shows as a deadlock, where the image would drop it after
384 BX and miss the deadline. The check of an EE for an event two or more BX
ahead never fires, because no modelled front end runs ahead of the bunch
clock. A
corrupted EE, a CDC FIFO overflow, the 16-bit sequence wrap, a second BX
reset and a second fault in one run are left out to keep the run within
300 s. With one BX reset the rejoin rule's condition that the previous epoch
lasted at least 448 BX always holds, so that condition is not exercised. A stalled front end sends nothing at all. One that keeps sending SPs
without EEs stays within 160 + 96 + 64 = 320 BX of its last EE before the
drop, which is below the late-hit distance of 448, so its SPs cannot alias.

Slot pipeline model
-------------------

The model (``formal/slot_pipeline.m``) has the aligner closing events in
order, the switch, four engine slots and the encoder with its two output
links. One rule is one core cycle, and every unit decides from the state at
the start of the cycle, so a FIFO entry or a freed slot is seen in the next
cycle. A first step of each cycle picks which busy slots work, and the cycle
rule picks the rest.

* The aligner may close the next event in any cycle. The closed event waits
  in one descriptor register until slot ``s mod 4`` is free, and the switch
  then hands it over together with its cluster count (0 to 2).
* A working slot emits one cluster into its output FIFO when there is room,
  and after its last cluster writes the summary (event and count) into its
  side FIFO and becomes free. Slots take any number of cycles per event.
* The encoder takes the summary of event ``s`` from slot ``s mod 4`` once
  output link ``s mod 2`` has finished its previous event. It decides
  truncation there, once, sets FSIZE and sends the header.
* Each output link reads the event's clusters from the slot FIFO, sends the
  first FSIZE of them when the link is ready and drops the rest.

=====================  ==========  ======
Quantity               Image       Model
=====================  ==========  ======
Engine slots           8           4
Output links           2           2
Events                 any         6
Clusters per event     0 to 512    0 to 2
Slot output FIFO       1024 words  2
Side FIFO              64          1
=====================  ==========  ======

With four slots and six events, slots 0 and 1 are reused while the encoder
may still be reading their previous event, and each output link reads two
slots in turn.

Properties
~~~~~~~~~~

==============================  =================================================================
Check                           Failure message
==============================  =================================================================
Order                           ``events leave out of sequence order``, ``events out of order on
                                one link`` and ``event on the wrong output link``
Data                            ``cluster of another event``, ``cluster lost or duplicated`` and
                                ``clusters left in the slot FIFO``
FSIZE                           ``FSIZE differs from the clusters that follow`` and ``more
                                clusters than FSIZE``
Ownership                       ``slot handed a new event before it finished the old one`` and
                                the invariant that a slot FIFO holds only its own slot's events
Deadlock                        ``pipeline deadlock``, an invariant that fails when, at the start
                                of a cycle, no unit could act whatever the choices
==============================  =================================================================

The model leaves out the descriptor queues of the image (one register stands
for them and gives the same orders), the cycle counts of the engine, the
reasons for truncation (the encoder may truncate any event with clusters),
the frames, K-codes and sync columns of the output links, and the CDC
crossing of the slot FIFOs.

Results
-------

The figures below come from one ``make model`` run on the development
machine with three threads, which ended with 14 passed and 0 failed. A
passing run explores every reachable state, so its state count is exact. A
failing run stops at its first error, and the count of states explored up to
then varies a little with thread timing.

=====================  ==============================  ===========  =======  ============
Run                    Expected                        States       Time     Result
=====================  ==============================  ===========  =======  ============
close_interface        pass                            12,267,221   167 s    passes
close_broken1          SP lost or duplicated           150,114      1 s      as expected
close_broken2          mask differs from stream        5,551        0 s      as expected
close_broken3          mask differs from stream        3,440        0 s      as expected
close_broken4          mask differs from EEs           181,752      2 s      as expected
close_broken5          closed before its BX passed     8            0 s      as expected
close_broken6          deadlock                        720,605      7 s      as expected
close_rejoin_first     mask differs from stream        2,537,083    26 s     as expected
close_rejoin_seen      deadlock                        6,535,632    77 s     as expected
slots_as_planned       pass                            2,077,651    45 s     passes
slots_broken1          out of sequence order           1,683        0 s      as expected
slots_broken2          slot handed a new event         30,198       0 s      as expected
slots_broken3          FSIZE differs                   308          0 s      as expected
slots_small_fifo       pipeline deadlock               69,251       1 s      as expected
=====================  ==============================  ===========  =======  ============

Each planted fault is one value of ``BROKEN``, ``REJOIN_RULE`` or
``SLOT_FIFO``:

============  ===========================================================
Run           Planted change
============  ===========================================================
close 1       A sort slot is released on an SP of ``s + 15``.
close 2       An EE is processed before the local counter has passed it.
close 3       A fault drops the link at once instead of through the
              marker.
close 4       The missing mask is built from the link registers at close.
close 5       An event with no counting link closes during its own BX.
close 6       No stall time-out.
slots 1       The encoder takes another slot when the one in rotation is
              not ready.
slots 2       The switch does not wait for the slot to finish.
slots 3       Clusters are cut after the header has gone out.
small FIFO    The slot FIFO holds one cluster and an event has two.
rejoin first  Every aligned link joins at a BX reset and skips to its next
              closing EE.
rejoin seen   As rejoin first, but a link whose last EE read while aligned
              had the closing bit feeds at once.
============  ===========================================================

Findings
--------

Rejoin at a BX reset missed an early closing EE
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first rejoin rule made an aligned link live at the next local BX reset
and had it discard its words until the first EE with the closing bit. When
the closing EE reaches the aligner before the local counter reaches the
reset, it was discarded with the other words of the aligned link. This
happens on a link with little skew whose front end leads the bunch clock by
a few ns, which the Interface document allows. The link was then live and
counted for the new epoch's events but discarded every word until the
closing EE of the next epoch. It kept sending EEs, so it was never dropped as
stalled, and every event from the reset waited for the age backstop, past
the 8 µs deadline. The model found this in 18 steps (run
close_rejoin_first, case ``rejoin_closing_ee_read_while_aligned``).

Remembering the last EE read while aligned, and feeding at once if it was a
closing EE, is not enough. If the closing EE passes while the receiver is
still aligning and the 64th good column comes just before the reset, the
link joins without having seen it and waits an epoch in the same way. The
run close_rejoin_seen ends in this deadlock (case
``rejoin_closing_ee_before_alignment``).

The rule that passes the model is now the rule of the Interface document
(section Link loss and rejoin). An aligned link joins at a BX reset only if
it has read an EE since it became aligned, and it feeds at once when that EE
had the closing bit. The rule is safe because every EE that an aligned link
reads before the local reset belongs to the old epoch. If the last one was
not the closing EE, the closing EE is still to come.

Note that a link that becomes aligned less than one EE interval (64 BX plus
its skew) before a BX reset may read no EE in time and then joins at the
following BX reset. The requirement that a link rejoins at the next BX reset
is then met only from the reset after its first EE.

The models take the BX reset and the words of a link as ordered messages,
but in the image the join happens on the BX record in the core, while the
words come through the receiver. A link that read its closing EE just before
the reset could therefore read words of the new epoch before or after its
join, depending on the clock phases. An aligned link now reads nothing after
a closing EE until it joins, and the closing EE counts only at a BX reset
within 16 BX of it (Interface document, section Link loss and rejoin), so the
split between the epochs follows the stream as in the models (case
``stale_closing_rejoin``).
