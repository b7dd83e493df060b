Design review
=============

The plan was broken on concrete cases before design work began, and every
fault below was shown with its failing case and then fixed in the plan or in
the Interface document. No target was eased. Severity is High where the
requirements are missed or data is silently wrong, and Medium where a budget
was wrong but the design would still have worked with it corrected.

Entries after "planned:" in the "covered by" column name tests or runs that
have not been run yet. The Verification document gives the state of each
one.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A 4-pixel row cluster spans three SP columns. When an end SP arrives
       first, the far end falls outside a 3 x 3 window anchored on it and opens
       a second matrix, so the cluster splits. Over the generated size mix
       about 4.6% of clusters split, mostly the long tracks.
     - High
     - Labels and their sums belong to the engine, and matrices only hold
       pixels. An SP touching two matrices joins their labels, so a split
       happens only on eviction, which is counted. Matrix and label counts are
       chosen with the model.
     - ``make model-efficiency`` (``runs/model-efficiency``),
       ``tests/cases/top/track_window`` (``runs/tb-top``)
   * - 2
     - The left edge has only CLKDIV_L0 and CLKDIV_L1, so four IDDRX2F
       receivers that each need a divided 150 MHz clock cannot be placed.
     - High
     - Receivers 0 and 1 use ECLKSYNCB and CLKDIVF. Receivers 2 and 3 take
       their clocks through the ULC and LLC PLLs. The bunch clock feeds the LRC
       PLL, the oscillator the URC PLL, and Ethernet runs on the PHY clock.
     - ``runs/stub-pnr`` (stub image placed and routed with every port
       pinned), ``runs/full-pnr-2`` (every receiver clock placed in the whole
       image)
   * - 3
     - 3564 is not a multiple of 8 or 16, so at the orbit wrap the slot
       rotation jumps from 3 to 0 and BX 4 leaves before BX 0, and sort slots
       of BX 3552 and BX 0 collide. A 9-bit BXID difference across the wrap is
       20 BX off, so good SPs are dropped as late.
     - High
     - A free-running 16-bit sequence number, never cleared by a BX reset,
       drives every window, slot and age. The BXID is only a header label, and
       each link maps BXIDs through its own epoch.
     - ``make model`` (close protocol with a scaled orbit),
       ``tests/cases/top/orbit_wrap``, ``tests/cases/top/early_bx_reset``
       (``runs/tb-top``)
   * - 4
     - A stall limit of 256 BX drops healthy links. The slowest link lags
       96 + 15 + 32 BX before its EE, which leaves 109 BX for front-end
       queueing, and the generated traffic queued longer in about half of
       100,000-BX runs.
     - High
     - A link is stalled only after 4 µs (160 BX) without an EE while its clock
       and alignment hold. The age backstop is sized from the chip FIFO depth.
       The generator sends words at the link rate, so its delays include
       queueing.
     - ``make model-rate`` (zero stall drops, ``runs/model-rate``),
       ``tests/cases/top/stall`` (``runs/tb-top``)
   * - 5
     - At one cluster per SP an output link carries 400 M data symbols/s. A
       K-symbol per frame (12.5 M/s) and per event (20 M/s) make 432.5 M of
       420 M symbols/s, and the backlog then truncates every event.
     - High
     - Only frame starts carry a K-symbol, whose code gives the first header
       position. Events are delimited by FSIZE. A sync column comes every 512
       columns. The load is 98.4%.
     - ``make model-rate`` at one cluster per SP (``runs/model-rate``),
       testbench output receiver on ``tests/cases/top/one_cluster_per_sp``
       (``runs/tb-top``)
   * - 6
     - A header with FSIZE 24 leaves, the deadline passes after 10 clusters,
       and 14 are dropped. The receiver then reads the next header as a
       cluster and loses the event boundaries.
     - High
     - The encoder decides truncation once, before the header, from the age,
       the count and the link backlog. Each slot sends the count ahead through
       a side FIFO.
     - ``make model`` (``slots_broken3`` caught),
       ``tests/cases/top/low_deadline`` (FSIZE, flag and latency at the pins,
       ``runs/tb-top``)
   * - 7
     - A link with 2.4 µs of skew still sends the old epoch when the local BX
       reset comes. About half of one event's SPs are kept, depending on the
       CDC phase, and the event is not flagged.
     - High
     - After 64 good alignment columns the link rejoins at an epoch boundary
       of its own stream and counts from that epoch's first event (refined by
       finding c below).
     - ``make model`` (close protocol, see P1),
       ``tests/cases/top/drop_rejoin_skew`` (``runs/tb-top``)
   * - 8
     - With one alignment word every 256 slots the check comes every 5.7 µs,
       and a whole-word lane slip leaves valid codes, so about 228 BX of
       misordered SPs would enter events.
     - High
     - Every lane carries one K28.1 alignment symbol every 33 symbols
       (0.55 µs). The EE interval grew to 64 BX to pay for it, and the link
       load is 93.3%.
     - ``tests/cases/top/lane_slip`` (drop in 485 ns at the pins,
       ``runs/tb-top``), ``tb/unit/link`` word slip case
   * - 9
     - The alignment cost was taken as one slot instead of three, and busy
       events at five times the mean on 2% of events raised 4.0 to 4.32 SP per
       BX, which fills a link to 99.96%.
     - Medium
     - The 4.0 SP per BX includes the busy events, and the link load was
       recomputed (Design document, section Front-end link).
     - generator SP rate report of ``make model-efficiency`` (3.987 SP per BX,
       ``runs/model-efficiency``)
   * - 10
     - The aligner's RAM budget had no room for the event descriptors, about
       128 bits for every open event, four DP16KD or about 1,500 LUTs.
     - Medium
     - The aligner has 20 DP16KD, and the descriptor depth (512 entries for a
       272 BX span) is derived in the Design document.
     - resource report of the full-size run (``runs/full-pnr-2``), aligner
       RAMs in ``runs/core-ooc`` (25 DP16KD against 20)
   * - 11
     - With two cycles per SP and clusters emitted after the last SP, an event
       takes 13 to 14 cycles, about 80% of a slot's 17.1 cycles.
     - Medium
     - The model's rate layer must show every slot queue bounded at the full
       rate, and the engine is changed if it is not.
     - ``make model-rate`` (slot queues at most 14 events, ``runs/model-rate``)
   * - 12
     - With the bunch clock absent, a register access to the core, bx or tx
       domain never completes its handshake, and every later access waits
       behind it.
     - High
     - Every access ends with TIMEOUT after ``BUS_TIMEOUT``, or at once when
       the domain has no clock or is in reset, and clock status is read in the
       eth domain.
     - ``tests/cases/top/register_no_bunch_clock`` and the register accesses
       in ``reset_bx``, ``reset_core``, ``reset_tx``, ``reset_rx``,
       ``reset_sdram``, ``reset_rgmii_rx`` and ``reset_eth`` (``make
       tb-test``), and a read in the first sdram cycle after a PLL release in
       ``reset_sdram_first_cycle``.

Second review
-------------

These faults were found when the Interface document was written, and each
fix is in that document.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - a
     - The core, bx and tx clocks come from one PLL, so their crossings were
       left without synchronizers. The divisors 7 and 15 are coprime, and a bx
       edge can come 1.67 ns before a core edge, which no path can meet.
     - High
     - The three domains are treated as asynchronous to each other, and every
       crossing between them uses a synchronizer, a toggle handshake or a
       Gray-pointer FIFO.
     - crossing table in the Pins and clocks document, ``make cdc`` (every
       crossing of the netlist through a synchronizer or a Gray-pointer
       FIFO), ``make common-test`` (``tb/unit/common``), routed crossing
       delays in ``runs/full-pnr-2`` (27 clock pairs within bound)
   * - b
     - The time-sort buffer released an event once its chip had moved 15 BX
       past it. An SP exactly 15 BX behind the newest SP of its chip is legal,
       so it arrived after its event had left and was lost.
     - High
     - An event is released only by an SP of event ``s + 16`` or later, or by
       an EE that covers it.
     - ``make model`` (``close_broken1``, release at ``s + 15``, caught),
       ``tb/unit/core`` case of an SP 15 BX behind
   * - c
     - A link that rejoined at the first epoch starting in its own stream could
       pick an epoch whose first events had already closed without it, so the
       events of that epoch disagreed on whether the link was present.
     - High
     - An aligned link becomes live at the local BX reset and discards words of
       the old epoch until its closing EE, which also gives its epoch parity.
     - ``make model`` (close protocol, see P1),
       ``tests/cases/top/drop_rejoin_skew`` (``runs/tb-top``)
   * - d
     - Dropping a link reset its receive domain and CDC FIFO at once, which
       could erase a correctly received EE still in the FIFO and mark its
       events missing.
     - High
     - The receiver writes a drop marker behind the last good word, and the
       domain is reset only after the aligner has read the marker.
     - ``make model`` (``close_broken3``, drop at once, caught),
       ``tb/unit/core`` case of a drop with an EE just ahead of the marker,
       ``tests/cases/top/reset_rx`` (``runs/tb-top``)
   * - e
     - A spy capture stored EEs in a form that a valid SP can also take, so a
       readback could not be split into events.
     - Medium
     - An EE is stored with a zero hitmap field, which no valid SP has.
     - ``tests/cases/top/spy_capture`` (readback split into events, ``make
       tb-test``)

Review of the interface changes
-------------------------------

The changes made to the plan while the Interface document was written (a
33-symbol lane period, a sync column every 512 columns, the release, rejoin,
drop-marker, spy and EE rules, the fast-command frame and the engine sizes)
were broken on concrete cases in the same way. Faults in rules that the
changes did not touch were also entered when the bit-exact model found them.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A link dropped with events 1000 to 1010 still in its chips' sort slots
       left them there. At its rejoin an SP of a new event released them into
       the chip FIFO 90 µs late, ahead of the new event's SPs, and after 32768
       BX down the slot arithmetic wrapped.
     - High
     - A drop empties the sort slots of both chips that hold events after the
       link's last covered event.
     - model unit test ``drop_keeps_sort_slots`` (planted fault caught),
       ``tests/cases/top/code_error``, ``drop_rejoin_skew``
       (``runs/tb-top``)
   * - R2
     - After a reset of the bx, core or tx domain the local BXID restarts at 0
       while the front ends keep counting, so a rejoining link waited for a
       closing EE with BXID ``bxid(S - 1)`` that never came. About 60% of core
       resets would have left every link live and covering nothing.
     - High
     - The closing EE carries its own bit (EE payload bit 13), and the link
       finds the end of the old epoch by that bit, not by its BXID.
     - model unit test ``closing_by_bxid`` (planted fault caught),
       ``tests/cases/top/reset_core_late`` (``runs/tb-top``)
   * - R3
     - A link 2 or 3 whose clock stops unlocks its PLL, and the domain reset
       emptied the CDC FIFO before the aligner could drain it. The EE for 4990
       and 30 SPs were lost, and events 4927 to 4990 were marked missing.
     - Medium
     - The write side of a receiver FIFO is frozen, not reset, while its
       clock is lost, and the FIFO is reset only after the aligner has drained
       it.
     - model unit test ``fifo_reset_on_clock_stop`` (planted fault caught),
       ``tb/unit/link`` unlocked-clock case, ``tests/cases/top/clock_loss``
       (``runs/tb-top``)
   * - R4
     - A single line-bit error turned the BXID byte of an EE into another valid
       symbol (BXID 1064 read as 1256). The disparity error came only at the
       next unbalanced symbol, so the EE held the link for 4.8 µs and the drop
       came far past 1 µs.
     - High
     - An EE is checked when it reaches the head of its queue, and one for an
       event two or more BX beyond the local sequence number is a protocol
       error. The receiver keeps a FIFO entry free for the drop marker.
     - model unit test ``no_ahead_check`` (planted fault caught),
       ``tb/unit/core`` case of an EE two BX ahead, planned: top-level case
       with a flipped EE bit
   * - R5
     - Had the BX tick and the BX-reset flag crossed into the core on separate
       synchronizers, a reset at an unlucky phase would have been seen one BX
       early or late, and every link would have taken a protocol error.
     - Medium
     - One record per BX carries the sequence number, the BXID and the reset
       flag through a single FIFO.
     - ``tb/unit/core`` timing unit cases
   * - R6
     - The fast-command rule said the line is sampled on the rising edge,
       while the clock plan samples it mid-bit, and it left the BX of the reset
       open by one.
     - Low
     - The Interface document states the launch window of the line, the
       sampling point and that the BX after the parity bit has BXID 0.
     - ``tb/unit/core`` fast-command cases
   * - R7
     - One bit error on the fast-command line loses a BX reset. The front ends
       toggle their epoch and the board does not, so every link takes a
       protocol error and stays out until the next BX reset.
     - Medium
     - The timing system sends a BX reset every orbit, and a flywheel starts
       the epoch at the wrap where one is lost. With codes 0x0 to 0x3 only,
       one inverted bit never creates or moves a command. The flywheel was
       reviewed in turn (findings F1 to F5 below).
     - model test ``test_timing`` (planted fault ``fc_parity_ignored``
       caught), ``tb/unit/core`` timing unit cases,
       ``tests/cases/top/fc_flip_start``, ``fc_flip_code3`` to
       ``fc_flip_code0``, ``fc_flip_parity``, ``fc_flip_idle``,
       ``fc_flywheel_off``
   * - R8
     - The extra window row of the later release grows the engine by about
       17% by the model's LUT formula, against the tenth allowed.
     - Medium
     - None yet. Sizes that fit (for example 3 matrices of 4 rows and 6
       labels) must be run through the model before the row is added.
     - open, ``runs/engine-area`` (the fourth row adds 17.3% LUT4 to the
       synthesized slot)
   * - R9
     - Two BX resets closer together than a link's lag let a rejoining link
       take the closing EE of the earlier epoch as its own, and an SP of BX
       3630 landed in event 3690 with the link counted present.
     - High
     - A link joins only at a BX reset whose preceding epoch lasted at least
       448 BX, more than any link's lag.
     - model unit test for the 448 BX guard (planted fault caught),
       ``tests/cases/top/short_epoch_rejoin`` (``runs/tb-top``)
   * - R10
     - A chip's SP that arrives after its event was released by the
       ``s + 16`` rule but before it was covered had no rule, and an SP far
       ahead of the bunch clock would release events early.
     - Medium
     - The first is a late hit that sets its event's lost flag. An SP 16 or
       more BX ahead of the local sequence number is a late hit.
     - model unit tests ``late_order_not_lost``, ``sp_beyond_reset_kept``
       (planted faults caught)
   * - R11
     - An event is cut at an age of 285 ticks, its last word enters a frame,
       and then no word follows because the bunch clock stops. The frame is
       completed by fill words only after 0.4 µs without a word, against the
       0.35 µs frame fill term of the ``DEADLINE`` budget, and takes 0.08 µs
       more to leave, so the truncated event leaves up to 0.13 µs after 8 µs.
     - Medium
     - The encoder cuts events 8 ticks short of ``DEADLINE``, which covers
       the worst fill wait of 0.547 µs (Design document, section Truncation
       thresholds). The default is 285 ticks.
     - model test ``test_encoder``, top-level case ``fill_after_cut``

Review of the BX reset flywheel
-------------------------------

The flywheel and the single-bit claim of finding R7 were broken on concrete
cases before they were built, with a search over windows of frames and a
product automaton of any stream of frames, the decoder and one inverted bit.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The BX reset due at ``R``, one orbit after the last one, reaches
       neither the board nor the front ends (a bit error ahead of the fan-out,
       or a skipped command). Without the flywheel nothing happens. With it,
       the board starts an epoch at ``R``, and each link's first EE beyond
       ``R - 1`` is a protocol error, so every link is dropped within about
       64 BX and is out for an orbit.
     - Medium
     - Flywheel epoch starts are marked in the BX record. At such an ``R`` a
       live link either closes its epoch or goes on in it with ``E`` and its
       parity unchanged, and an aligned link joins only at a BX reset command
       (Interface document, section Mapping a link to sequence numbers). The
       model and the aligner follow the rule.
     - ``tests/cases/top/fc_reset_missed_everywhere``, which failed in the
       image before the aligner followed the rule (every link dropped)
   * - F2
     - ``FLYWHEEL`` returns to 1 at every reset of the bx, core or tx domain.
       With a timing system that sends BX resets only now and then, the links
       join at the next BX reset ``K`` and at ``K + 3564`` the flywheel starts
       an epoch that the front ends never see, so every link is dropped until
       the next command.
     - Medium
     - Only a BX reset command that lands on a BXID wrap, exactly one orbit
       after the previous epoch start, arms the flywheel, so such a timing
       system leaves it disarmed and the reset value can stay 1.
     - model test ``test_timing``, ``tb/unit/core`` case of a BX reset off
       the wrap, every earlier image case with unchanged model outputs
       (``orbit_wrap`` is the only one that crosses a wrap)
   * - F3
     - The claim holds only while no code above 0x3 is sent. A lone frame of
       code 0x8 whose idle bit four bits before the start is inverted decodes
       as ``1 0001 1``, a BX reset that was never sent.
     - Medium
     - The timing system must send only codes 0x0 to 0x3 on this line.
     - model test ``test_timing``: the product automaton finds false commands
       once codes above 0x3 are allowed and none with 0x0 to 0x3
   * - F4
     - One inverted bit can lose every command of a back-to-back burst, not
       one or two. A snapshot, a spy trigger and a BX reset back to back with
       the idle bit five before the burst inverted lose all three. A test
       window without idle bits before the first frame cannot find it.
     - Low
     - The claim says that commands of the burst can be lost but never
       created or moved. The test windows have 6 idle bits on each side, and
       the product automaton covers streams of any length.
     - model test ``test_timing``, ``tb/unit/core`` case of every single-bit
       error (49,395 inverted bits)
   * - F5
     - The armed flag had no rule at a bx reset or while ``FLYWHEEL`` is 0. A
       flag left standing from a command long before fires at a later wrap
       once ``FLYWHEEL`` is written 1, at a BX that no command announced.
     - Low
     - Every wrap and the bx domain reset clear the flag, and only a BX reset
       command on a wrap sets it.
     - ``tb/unit/core`` cases of ``FLYWHEEL`` written 0 to 1 mid-run, of a bx
       reset while armed and of a wrap after a flywheel epoch

Review of the drop notice and join rules
----------------------------------------

The drop notice, the drop causes and the join rule for ``stale_closing_rejoin``
were broken on concrete cases before they were built. The first join rule
accepted an SP within 250 ns of a join either way, and finding D1 replaced it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - An SP of BX ``S - 1`` from a previous epoch of 520 BX, read just after
       its link joins at ``S``, maps to ``d = 8`` and is stored in event
       ``S + 7``. A window in which an SP may count either way hides this,
       because the events near the join are then not compared word for word.
     - High
     - The split between epochs follows the position in the link's stream. A
       joining link discards every word before its closing EE, and a closing
       EE read while the link is Aligned holds its FIFO until the BX reset
       record, for at most 16 BX (Interface document, Link loss and rejoin).
       Every event stays compared word for word.
     - ``stale_closing_rejoin`` passes exactly and left the list of misses,
       aligner rules case of a closing EE read 500 BX before the BX reset
   * - D2
     - A receive PLL unlocks with 60 words queued. If the count of EEs written
       is reset with the domain, the core may capture a mixed Gray value, and
       the drain either ends at once and loses the queued EEs, or waits for a
       count that never comes and holds every event until the backstop.
     - Medium
     - The count freezes with the FIFO write side, counts EE words read, and
       the drain ends at EE ``K``, at the marker, or when a frozen FIFO runs
       empty.
     - receiver case of a receive clock unlocked behind a backlog, aligner
       rules case of a clock notice whose frozen FIFO runs empty before its
       count
   * - D3
     - SPs written between EE ``K`` and the marker were read or not depending
       on the phase of the receive clock, which changes ``LATE_HITS``,
       ``SP_OVERFLOW`` or a lost flag from run to run.
     - Medium
     - Every word up to the marker is read, as before the notice, and the link
       stops counting for events after its last queued EE once that EE is
       processed.
     - aligner rules case of a drop notice ahead of a held link,
       ``held_fifo_drop`` (drop in 208 ns behind 134 queued words,
       ``runs/tb-top-drop-notice``)
   * - D4
     - The notice flag rose two receive cycles after its cause and count were
       loaded, leaving about 2.2 ns of the 11.7 ns core period for the skew
       between the bits of the crossing.
     - Medium
     - The receiver raises the flag five receive cycles after its marker, so
       the cause and the count are stable for more than two core cycles when
       the flag is seen.
     - receiver notice checks in ``make link-test``, ``make cdc``
   * - D5
     - A corrupted EE that is also seen as a disparity error is counted under
       ``DROPS_PROTOCOL`` or ``DROPS_CODE`` depending on the backlog.
     - Low
     - Either cause may be counted (Interface document, Collisions). The
       testbench compares each link's total of drop counters exactly and
       each cause where the model decides it.
     - every image case with a drop (per-link drop totals)
   * - D6
     - A receiver FIFO overflow was to be counted under ``DROPS_STALL``,
       though only a throughput hold, never a stall, can fill 511 words.
     - Low
     - ``DROPS_OVERFLOW`` at ``0x021D + 16 l``, and the 419-word bound of a
       backstop hold is derived in the Design document.
     - aligner rules case of drop notices by cause

Protocol model findings
-----------------------

Faults that the Murphi models of the close protocol and the slot pipeline
find are entered here, in the same form, with the counterexample kept as a
test in ``tests/cases/protocol``. The Protocol checks document describes the
models.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A link with little skew whose front end leads the bunch clock by a few
       ns sends its closing EE before the local counter reaches the BX reset.
       The aligner discards it with the other words of the aligned link, so
       the link goes live but discards every word until the next epoch. It
       keeps sending EEs, is never dropped as stalled, and every event from the
       reset waits for the age backstop, past the 8 µs deadline.
     - High
     - An aligned link becomes live at a BX reset only if it has read an EE
       since it became aligned, and feeds events at once when that EE had the
       closing bit. The Interface document (section Link loss and rejoin)
       carries the rule.
     - ``make model`` (``close_interface`` passes, ``close_rejoin_first`` and
       ``close_rejoin_seen`` fail as expected), ``tb/unit/core`` case of a
       closing EE ahead of the local BX reset,
       ``tests/cases/top/stale_closing_rejoin`` (fails on one counter, a
       listed miss, ``runs/tb-top``), planned:
       ``tests/cases/protocol/rejoin_closing_ee_read_while_aligned``,
       ``rejoin_closing_ee_before_alignment``
   * - P2
     - The encoder reads a summary before its clusters, and the slot writes
       the summary after the last cluster. A cluster FIFO smaller than the
       largest event deadlocks the slot and its output link.
     - Medium
     - The cluster FIFO holds 1024 words against at most 512 clusters in one
       event.
     - ``make model`` (``slots_small_fifo`` deadlocks as expected)
