Verification
============

The image is checked against a bit-exact C++ model. The model takes the same
link word streams and fast-command stream as the RTL and gives the expected
output words, counters and flags, including link drops, rejoins and matrix
overflow. A separate full-frame labeller is the reference for clustering
efficiency, and a rate layer runs the generated events at the image's clock
rates. The top-level testbench drives the real pins, compares every output
word with the model and measures each event's latency at the pins.

Checks are split in two sets. CI runs on every landing and aims at twenty
minutes (``make ci``). The release checks run full-size jobs outside CI, and
a release needs all of them from a clean checkout. The figures of every
release run are kept in ``runs/``, failed runs included.

Rules for every check
---------------------

* A check that cannot run fails. A missing tool, file or report section, a
  line that is not parsed, a crash or a time-out is a failure, never a pass
  or a skip.
* Every check is seen to fail once on a bad input before it is trusted, and
  its run record says how.
* Tests and scripts print their progress, and a test ends with a line
  ``N passed, N failed`` and a non-zero exit status when anything failed.
* A failing test stays in and is listed as a known miss with its reason
  (``tests/known_misses.txt``). It is never replaced by one that passes, and
  no target is eased.

Checks
------

The State column gives the latest run of each check and where its figures
are kept. A run named by a commit and a command, with no folder, was made on
an export of that commit and has no record of its own in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 16 32 8 20 24

   * - Check
     - What it shows
     - Where
     - Command
     - State
   * - Lint
     - Every RTL file passes ``verilator --lint-only -Wall``, each waiver with
       its reason, and Yosys (``read_slang``) accepts it.
     - CI
     - ``make common-lint``, ``lint``, ``core-lint``, ``engine-lint``,
       ``link-lint``, ``coreregs-lint``, ``regs-lint``, ``eth-lint``,
       ``spy-lint``
     - passes at c4d8805, every target. The image with every unit passes
       ``make lint`` at 24b54e2.
   * - Model unit tests
     - Generator rate and size mix, labeller on hand-made frames, resolver
       table for all 256 hitmaps, engine against the labeller, centroid
       exactness, 8b/10b codec, fast-command decoder and flywheel, aligner,
       encoder and system rules.
     - CI
     - ``make model-test``, ``model-mutants``
     - passes at c4d8805: 299 checks in seven test programs. Each of the 15
       mutants of ``make model-mutants`` is caught by the test programs it
       names (at 155518a, the same model). At da130a2 ``test_timing`` passes 81
       checks: no single inverted bit creates or moves a command in 1390
       windows (49,395 inverted bits) or in the 196-state product of any
       stream with the decoder, and the product finds false commands once
       codes above 0x3 are allowed.
   * - Model efficiency run
     - At least 99% of full-frame clusters found at the full rate over at
       least 100,000 generated events, with split and lost clusters and their
       causes printed, for window heights 3 and 4.
     - release
     - ``make model-efficiency``
     - passes: 99.632% found with 4 matrices and 6 labels at 3 rows, 99.648%
       at 4 rows (``runs/model-efficiency``)
   * - Model rate run
     - Every slot queue and the output backlog stay bounded at the full rate,
       no healthy link is dropped as stalled, every event meets 8 µs, and the
       output load at the generated events and at one cluster per SP.
     - release
     - ``make model-rate``
     - passes: no stall drop, slot queues at most 15 events, no event later
       than 8 µs, 45 events truncated at one cluster per SP
       (``runs/model-rate``)
   * - Protocol models
     - The Murphi models of the close protocol and the slot pipeline keep
       order, data and ownership and never deadlock. Each property has been
       seen to fail on a broken variant.
     - release
     - ``make model``
     - passes: 14 of 14 verdicts as expected. The close protocol passes with
       the rejoin rule of the Interface document, and the two earlier rules
       fail as expected (Protocol checks document, section Results).
   * - Unit testbenches
     - Each unit against directed cases from the Interface and Matrix engine
       documents, and the engine slot against the model's vectors, including
       the cycle count of every event. The engine slot is also started from
       random values of every register and memory (the directed cases on
       1,000 seeds), and with its accumulator loaded with a finished insert
       of no label as a reset asserts, at power-up and in a two-cycle reset
       with an insert in flight.
     - CI
     - ``make common-test``, ``prims-test``, ``core-test``, ``engine-test``,
       ``link-test``, ``spy-test``, ``coreregs-test``, ``regs-test``,
       ``eth-test``
     - passes at c4d8805: crossing FIFO (no transfer offered in reset),
       6 cell model checks, timing unit 12 cases, aligner 19 and aligner
       rules 7, engine slot 34,323 checks, link units 704 checks. The spy
       unit passes 88 checks against the SDRAM model and 7 in a four-state
       Icarus run at d7b20eb. The timing unit passes 20 cases at da130a2,
       with the flywheel cases and every single-bit error of the 1390 windows
       on the line. The core register block passes 12 cases and the monitor
       10 at db9dee6. The register bus bench passes with ``FLYWHEEL`` at
       0x0104 and the flywheel epoch count at 0x0105 at ffb5424, and the
       output link units with the link statistics outputs at 24b54e2 (720
       checks).
   * - Testbench models
     - The SDRAM model accepts legal command sequences and stops the run on
       every illegal one, the RGMII host talks to a small responder and stops
       on every fault in a response, and the PLL model gives the SDRAM pin
       clock its 3.1875 ns lag.
     - CI
     - ``make models-lint``, ``models-test``, ``prims-test``
     - passes at bb59317: 44 of 44 model cases (SDRAM legal run with 18
       checks and 29 illegal cases in Verilator, the legal run and 2 illegal
       cases in Icarus, RGMII legal run with 29 checks and 11 faults), and at
       ddfc0ad 9 cell model checks with a lag of 3.188 ns
   * - Top-level testbench
     - Every output word equals the model's on each case below, every event
       leaves within 8 µs of its last EE at the pins, every drop is seen
       within 1 µs. Registers and domain resets go through RGMII only, and
       the counters read over RGMII equal the model's, or lie within its
       bounds where it gives a range (section Register access in the
       testbench).
     - CI
     - ``make model-cases``, ``make tb-test``
     - passes at 24b54e2: the image self-test and 29 image cases, two of
       them listed misses, with the registers, resets and counters over
       RGMII (``runs/integ-image``). The front-end harness and the replay
       self-test pass at the same commit. ``runs/tb-top-drop-notice`` has the
       last run with forced registers, at 1bdc2ba.
   * - Pin check
     - Every port has its pin, bank and I/O standard, and the LPF agrees with
       the top-level ports and the device database.
     - CI
     - ``make pins-check``, ``pins-selftest``
     - passes: 117 ports located, every broken plan of the self-test refused
       (``runs/stub-pnr``)
   * - Stub image
     - A stub top level with every port pinned and the real clocking module
       places, routes and packs, and every clock meets its constraint.
     - release
     - ``make stub-pnr``, ``make stub-bit``
     - passes: every clock met on seeds 1 to 4 (``runs/stub-pnr``)
   * - Synthesis and pack
     - The whole image synthesizes with ``synth_ecp5`` and packs for the
       LFE5U-85F CABGA756.
     - CI
     - ``make synth``, ``make pack``
     - passes at bf5a611 with every unit: 51,010 LUT4, 7,508 carry cells
       and 40,987 flip-flops, packed into 77,754 COMB cells (92%), 124
       DP16KD, 16 MULT18X18D and 117 I/O cells (``runs/integ-image``). At
       c4d8805, before the Ethernet, register and spy units, the image packed
       into 61,122 COMB cells (73%).
   * - Planted bugs
     - CI fails when any of at least three bugs planted in copies of the
       design is not caught, one of them in the constraints or flow settings.
     - CI
     - ``make planted``
     - passes at 9315876: the five active faults (1, 3, 4, 5 in the LPF, and
       6) are caught. Faults 3 and 4 follow their rewritten lines, and fault 2
       left the table because its logic was deleted, with fault 6 drawn in its
       place.
   * - Clock crossings in the netlist
     - Every register input is traced to its source clock, and every crossing
       passes through a synchronizer or a Gray-pointer FIFO memory.
     - CI
     - ``make cdc``, ``cdc-selftest``
     - passes at bf5a611 with every unit: 33 crossings through
       synchronizers, 9 through Gray-pointer FIFO memories and 8 register
       crossings with held fields, none unsynchronized
       (``runs/integ-image``). At c4d8805 it refused four legal FIFO reads
       whose register synthesis had named after the reader, and the check
       now judges such reads by the memory alone. ``make cdc-selftest``
       refuses a direct crossing.
   * - Unit timing
     - Each unit alone meets about a third more than its clock (115 MHz for
       core units, 200 MHz for rx and tx) out of context.
     - release
     - ``make core-ooc``, ``engine-ooc``, ``link-ooc``, ``coreregs-ooc``
     - fails: see `Unit timing`_ below
   * - Full place and route
     - Every clock meets setup and hold on the committed seed and on at least
       one of three others, all four reported, with no allow-fail or
       allow-unconstrained option. The bitstream packs.
     - release
     - ``make pnr-seeds``, ``make bit``
     - fails at 59f4391 (``runs/full-pnr-17``, 93% of the logic cells): the
       committed seed 4 meets every clock (core 93.76 MHz against 85.71, tx
       155.47 against 150, rx 169.72 at worst, sdram 153.35, eth 140.77, bx
       113.20), but each of seeds 2, 3 and 5, the other three of ``make
       release``, misses one: tx 149.75 and 149.68 MHz on seeds 2 and 5, core
       82.38 on seed 3. Seed 6 misses tx (146.48), and seed 1 stalled in
       routing. Every receive, sdram, eth and bx clock is met on every seed
       that routed. The bitstream packs from seed 4.
   * - Routed crossing delays
     - The worst routed path of every clock pair is shorter than the period
       of the faster clock.
     - release
     - ``make crossings``
     - passes at 59f4391: 53 crossings within bound on each of seeds 2 to 6;
       paths from input pins are left to the I/O budgets
       (``runs/full-pnr-17``)
   * - Hold
     - Every clock meets hold in the routed image.
     - release
     - ``make hold``
     - passes at 59f4391: 0.655 ns or more on every clock on seeds 2 to 6,
       against the 0.35 ns margin of the Pins and clocks document; the input
       pin path of ``eth_rx_ctl`` belongs to the RGMII budget of the I/O
       timing document (``runs/full-pnr-17``). ``make hold-selftest`` shows
       the summary refusing a late capture clock.
   * - Coverage
     - The top-level testbench covers at least 90% of the RTL's lines.
     - release
     - ``make coverage``
     - meets the target at 59f4391: 95.3% of 5,424 lines over the 53 image
       cases, 94.8% without the two generated tables, and every case passes
       (``runs/coverage``). It failed at c52ad74 with 87.6%.
   * - Gate-level smoke test
     - The baseline case passes on the synthesized netlist, simulated with
       the ECP5 cell models of the installed Yosys.
     - release
     - ``make gate-smoke``
     - passes at 59f4391: 2,385 checks on the RTL and on the netlist, the
       same figures line for line, with block RAM and multiplier models of the
       testbench's own (``runs/gate-smoke``)
   * - Four-state run
     - A short Icarus run shows no unknown value on any control output after
       reset.
     - release
     - ``make four-state``, ``four-state-selftest``
     - passes at 59f4391: 127,264 checks in 30 µs after reset, no unknown
       value (``runs/four-state``). It failed at c52ad74 with ``link_state``
       and one bit of ``out_data`` unknown, from registers without a reset,
       and at 1172a3c with the clock-alive bits of links 2 and 3 unknown
       (4,817 checks).
   * - Long rate runs
     - Full-length Verilator runs at the full rate show the stated rates and
       bounded queues in the RTL.
     - release
     - ``make rate-run``
     - passes at 59f4391: 4 of 4 cases. Over 98,448 BX the generated events
       come in at 159.64 M SP/s with 4.83 µs at most, and one cluster per SP
       gives 199.54 M words/s out of 210 with 3.97 µs at most. At e3c6a8f the
       generated events fell behind and every event went wrong 32,768 BX
       after the join (``runs/rate-run``).
   * - EE rate runs
     - The aligner keeps up with its links at every EE spacing from one EE
       every BX, with no drop and every event within 8 µs.
     - CI
     - the ten ``ee_*`` cases of ``tests/cases/top`` in ``make tb-test``
     - passes at a5d571a, every EE case with no link dropped and every event
       within 4.91 µs (``runs/ee-rate``). At 02cb31f one EE every 2.75 BX at
       60% and one every 1.37 BX at 5% failed with all four links dropped as
       stalled.

Each check below was seen to fail on a bad input:

==========================  ==================================================================
Check                       Bad input that it refused
==========================  ==================================================================
Pin check                   an output moved off an A pin, a port without a pin, a 3.3 V port
                            in a 2.5 V bank, and five illegal placements (``runs/stub-pnr``)
Top-level testbench         a changed cluster word, a wrong frame K-code, an EE moved 9 µs
                            early, an unlisted code error, a drop listed 2 µs early and a
                            changed counter, each with its own message (``runs/tb-top``), and
                            a ``SOFT_RESET`` write sent without its lead (967 ns late), a
                            counter read one above the core's count, a register write to an
                            address with no register and a missing list of known counter
                            misses (``runs/integ-image``)
Register and spy cases      a word of the model's link 1 stream changed (``spy_capture``),
                            ``SLOT_SPLITS`` of slot 3 set to 99 (``matrix_overflow``), the
                            ``TRUNCATED_EVENTS`` range cut to 300 (``low_deadline``), and the
                            image before ``RESET_SEEN`` followed a receiver's soft reset
                            (``reset_rx``). The first three are ``make tb-bus-selftest``.
                            ``SP_EMPTY`` set to 3 and ``LATE_HITS[2]`` to 0
                            (``discarded_sps``), and ``FLIP`` left at 0 in the stimulus of
                            ``band_and_hitmaps`` (``runs/coverage``).
Cause and snapshot counts   the RTL of 73997dd, whose pulse crossings were reset on one side
                            alone: ``CODE_ERRORS[2]`` read 2 on ``code_error`` and
                            ``DISPARITY_ERRORS[0]`` 2 on ``disparity_error``, 14 checks of
                            ``link_rx_tb`` failed on a cause counted again by the receiver
                            reset, and ``monitor_tb`` took a snapshot at a reset of the bx
                            or core domain alone
Unit testbenches            a wrong cluster word, a wrong cycle charge, a cut case file and a
                            plain reciprocal table (``make engine-test-bad``,
                            ``runs/engine-area``), the planted bugs below, and four faults
                            in copies of the spy unit: tRFC of 9 cycles, read data taken a
                            cycle early, zero-hitmap SPs stored and too little readback room
                            (``runs/spy-test``), a bx register block whose ``FLYWHEEL``
                            resets to 0 (``runs/integ-image``), and the label accumulator of
                            73997dd, whose root write stays open in reset (``make engine-test``,
                            random start of seeds 169, 318 and 883, and every upset run)
Planted bugs                a fault that no check catches fails the run, which happened once
                            (fault 1, see `Known misses`_)
Clock crossings             a register fed straight from another clock
                            (``make cdc-selftest``, ``tests/cases/cdc``), and in the image
                            the SDRAM DQ input registers behind their tristate and a register
                            that synthesis fed from the eth-side address outside its crossing
                            (``runs/integ-image``)
Protocol models             one planted fault for each property (Protocol checks document)
Model unit tests            15 link and encoder rules planted back into copies of the model
                            (``make model-mutants`` at 155518a)
Model rate run              links joined at BX 200, before any epoch of 448 BX, so no link
                            joins (``runs/model-rate``)
Testbench models            an illegal SDRAM case that goes through, a stop under the wrong
                            rule, a passing case that stops, a CRC-32 with a wrong polynomial
                            (the check value fails), a stop case with no fault, unknown write
                            data in Verilator (goes through, two-state), and the previous PLL
                            model, whose pin clock lagged 3.0 ns
Gate-level smoke test       the netlist simulated without a block RAM model, in which every
                            DP16KD reads 0 and no frame leaves (``runs/gate-smoke``)
Coverage                    the image cases before the two coverage cases (87.7%), a case
                            that wrote no coverage data, an unparsed line in the merged file
                            and a listed RTL file that does not exist (``runs/coverage``)
Four-state run              a copy of the RTL without the reset of the request stream's
                            output count, reported on ``request_valid`` alone, and the RTL
                            before 6aa99c7 (``runs/four-state``)
Long rate runs              a case that ended 768 BX after its last BX reset, whose flywheel
                            epoch start fell into the counter read (``runs/rate-run``)
EE rate runs                the two release cases above the limit, which fail with four
                            stall drops that the model does not have (``runs/ee-rate``)
==========================  ==================================================================

No failing input is recorded for lint, synthesis, the model efficiency run or
the routed crossing delays.

Testbench models
----------------

The top-level testbench reaches the SDRAM and the register bus through two
models in ``tb/models``. Each stops the run with ``$fatal`` and a message that
names the broken rule in brackets (``[tRCD]``, ``[crc]``), which is what
``make models-test`` looks for when it runs every illegal case in a
simulation of its own.

The SDRAM model is a 512 Mbit x32 part with CAS latency 3 and the figures of
the I/O timing document (section SDRAM). Its memory is sparse, and a word
never written reads as unknown. It stops the run on:

====================  ==========================================================
Rule                  Stops on
====================  ==========================================================
init                  A command before the power-up wait (``INIT_WAIT``, 100 µs),
                      or ACTIVE, READ or WRITE before LOAD MODE REGISTER
init_order            A first command other than PRECHARGE ALL, or LOAD MODE
                      REGISTER after fewer than two AUTO REFRESH
mode                  CAS latency other than 3, interleaved burst, a reserved
                      burst length or reserved bits. Bursts of 1, 2, 4, 8 and
                      full page and single-word writes are supported.
state                 ACTIVE to an open bank, REFRESH or LOAD MODE REGISTER with
                      a bank open, any command to a bank during its auto precharge
closed_row            READ or WRITE to a bank with no open row
column                READ or WRITE with A9, A11 or A12 set, a column beyond 511
tRCD ... tMRD         Each minimum of the Device timing table, and tRAS at the
                      start of an auto precharge
tRAS_max              A row open for more than 100 µs
refresh               More than eight refreshes owed, counting one every
                      7.8125 µs from the end of start-up, with up to eight
                      refreshes credited in advance
contention            A read word on the bus in the cycle before a WRITE, an
                      unmasked read word at the WRITE or the cycle after it, or
                      the bus reading other than the model's word while it drives
auto_precharge        Auto precharge with a full-page burst, or BURST TERMINATE
                      of a burst with auto precharge
setup, hold, clock    An input closer than tIS or tIH to the clock, or a clock
                      period below 7.5 ns
unknown, write_data   An unknown command input after start-up, or an unknown
                      unmasked write byte (a four-state simulator only)
suspend               CKE low during a burst, or self refresh, neither modelled
====================  ==========================================================

The read data appears ``READ_DELAY`` (4.1 ns) later than the SDRAM pins would
give it, for the reason given in the I/O timing document (section Bus
turnaround). Between tOH and tAC the model drives an unknown value, or in a
two-state simulator such as Verilator the complement of the coming word, so a
capture outside the window reads wrong data. Verilator resolves two drivers by
OR and reads an undriven bus as 0, so there the contention rule rests on the
command timing, and the bus comparison sees only bits that another driver
pulls to 1. ``make models-test`` therefore also runs the SDRAM self-test
under Icarus, where the legal run passes with unknown values in the output
windows and the ``write_data`` and ``unknown`` cases stop the model. Under
Icarus the memory is a hash table of 2^20 entries, which stops the run if a
test writes more than 2^19 words. The RGMII host runs in Verilator only,
because Icarus 13 cannot pass queues by reference.

With the assumed figures tRC equals tRAS plus tRP at 7.5 ns, so the tRC
check can never fire alone. Its case runs on a build with tRC raised
to 75 ns. A domain reset of the SDRAM controller stops refresh, so a
testbench that resets it sets ``tolerate_lapse``, after which a refresh or
tRAS lapse, or unknown write data, prints a note and empties the memory
instead of stopping the run.

You instantiate it on the SDRAM pins, with ``sdram_clk`` as its clock, and
shorten the start-up wait to what the controller is built with:

.. code-block:: systemverilog

   sdram_model #(.INIT_WAIT(2000.0)) sdram (
     .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
     .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a),
     .dqm(sdram_dqm), .dq(sdram_dq));

``backdoor_read`` and ``backdoor_write`` reach a word by bank, row and column,
and ``report`` prints the command counts.

The RGMII host stands in for the PHY and the computer behind it. It drives
``eth_rxc`` with the data held from 1.0 ns before to 1.0 ns after each edge,
as a PHY with internal receive delay does, and samples ``eth_txd`` and
``eth_tx_ctl`` 2.0 ns after each ``eth_txc`` edge. Every frame from the board
is checked for preamble and start of frame, length, frame check, addresses,
Ethernet type, ARP fields, IPv4 version, length and header checksum, no
fragment, UDP ports, length and checksum (zero or correct), the response
marker, version, count and tag, the echo of every record and the length of
the block-read words, a gap of at least 12 bytes and data changing within
0.5 ns of a ``eth_txc`` edge. A fault stops the run, or, with
``stop_on_error`` cleared, is counted in ``error_count`` and named in
``last_fault``.

.. code-block:: systemverilog

   rgmii_host host (
     .rxc(eth_rxc), .rx_ctl(eth_rx_ctl), .rxd(eth_rxd),
     .txc(eth_txc), .tx_ctl(eth_tx_ctl), .txd(eth_txd));

   host.arp(board, ok);
   host.reg_write(16'h0003, 32'h12345678, status);
   host.reg_read(16'h0003, value, status);
   host.reg_block_read(16'h050A, 360, words, status);
   host.request(records, results, words, ok);

The record type and its helpers (``make_record``, ``record_status``) and the
CRC-32 and checksum functions are in ``rgmii_host_pkg``. ``send_frame`` and
``send_wire`` send any frame, with a bad frame check or an RX_ER byte if
asked, ``send_unanswered`` sends a datagram that must get no response, and
``gap_bytes``, ``rx_clock_enable``, ``host_port`` and ``response_timeout``
change the traffic. The self-test checks the CRC-32 of ``123456789``
(``CBF43926``) and the checksum of a known IPv4 header (``B861``), because the
host and its responder share these functions and an error in them would not
show in the loop.

Top-level cases
---------------

Each case is a short text file in ``tests/cases/top``, a few thousand BX long.
The model writes its stimulus and expected outputs, and the testbench drives
the pins through behavioural models of the ECP5 I/O and clock cells with
drifting receive clocks. An event the model marks as possibly truncated is
checked by its header, its flag and its latency at the pins instead of its
cluster list, because truncation depends on timing.

The results are those of ``make tb-test`` in ``runs/tb-top``, and those of
the register, reset and spy cases of ``make tb-image-test`` at c0a731e. The
whole ``make tb-test`` took 6.6 minutes at 0fe4c7e with ``TB_TOP_JOBS=8``, on
a machine shared with other runs. Latency is the
longest of any event in the case, from its last EE at the pins to its last
word at the pins, against 8 µs.

.. list-table::
   :header-rows: 1
   :widths: 20 44 10 26

   * - Case
     - What it shows
     - Review finding
     - Result
   * - ``baseline``
     - Generated traffic at the full rate, every word equal to the model
     -
     - passes, 2,419 checks, 3.15 µs
   * - ``track_window``
     - A 32-pixel track and a cluster across two windows leave as one cluster
     - 1
     - passes, 2,503 checks, 4.48 µs
   * - ``orbit_wrap``
     - Events in order and no late hits across the wrap from 3563 to 0, with
       ``FLYWHEEL`` 0 because the case sends one BX reset only
     - 3
     - passes, 8,918 checks, 3.40 µs
   * - ``fc_flip_start``, ``fc_flip_code3``, ``fc_flip_code2``,
       ``fc_flip_code1``, ``fc_flip_code0``, ``fc_flip_parity``
     - One inverted bit in each field of the BX reset at BX 7128, with the
       flywheel armed by the BX reset one orbit before. The flywheel starts the
       epoch in the same BX, ``BX_FLYWHEEL`` is 1 and no link is dropped.
     - R7, F2
     - pass at da130a2, 11,122 to 11,178 checks each, 2.83 to 3.61 µs, 12 to
       16 s each
   * - ``fc_flip_idle``
     - The idle bit before that BX reset inverted. Two frames of unknown code
       are counted and the flywheel replaces the BX reset.
     - R7, F4
     - passes at da130a2, 11,157 checks, 2.98 µs
   * - ``fc_flywheel_off``
     - ``FLYWHEEL`` 0 and a lost BX reset. Every link is dropped with a
       protocol error, as before the flywheel.
     - R7
     - passes with the FTYPE rule of the Interface document (section Event
       close), 11,132 checks. The four drops come 255 to 265 ns after their
       causes. Every event after them closes with no link, and the image
       closes the last 6 of them after the end of the stimulus, so
       ``EVENTS_NO_LINK`` is judged over the same span after the end as
       ``EVENTS_CLOSED``. Before the rule, 43 events that every link covered
       left with FTYPE 1 where the model gave 0, because the image closed
       them after the last drop.
   * - ``fc_reset_mid_frame``
     - A reset of the bx domain released inside a BX-reset frame. The decoder
       takes no start bit until the line has been 0 for five bits, so neither
       ``FC_PARITY`` nor ``FC_UNKNOWN`` counts the cut frame.
     -
     - passes at 4299625, 4,118 checks. It failed at 961d5d8, where the image
       read ``FC_UNKNOWN`` 1 and the model ``FC_PARITY`` 1.
   * - ``fc_reset_missed_everywhere``
     - The BX reset left out on the board's line and every front-end line.
       Every link goes on in its epoch through the flywheel epoch start.
     - F1
     - passes at d7833b8, 11,230 checks, 3.69 µs. It failed at da130a2,
       where the aligner did not yet follow the rule and dropped every link.
   * - ``early_bx_reset``
     - A BX reset in mid-orbit starts a new epoch on every link
     - 3
     - passes, 3,209 checks, 4.73 µs
   * - ``stall``
     - A link that stops sending EEs is dropped after 160 BX
     - 4
     - passes, 2,564 checks, drop 203 ns after the time-out
   * - ``one_cluster_per_sp``
     - Output framing and latency at one cluster per SP
     - 5
     - passes, 2,970 checks, 2.73 µs
   * - ``low_deadline``
     - A low ``DEADLINE`` truncates events with a true FSIZE and the flag set
     - 6
     - passes, 2,628 checks at c0a731e. The encoder flagged 384 events by the
       end of the stimulus, inside the model's 0 to 436, and
       ``TRUNCATED_EVENTS`` holds every flag (533 after the drain).
   * - ``drop_rejoin_skew``
     - A link with 2.4 µs skew is dropped and rejoins at the next BX reset
     - 7, c
     - passes, 6,327 checks, drop in 220 ns
   * - ``lane_slip``
     - A whole-word lane slip is dropped within 1 µs
     - 8
     - passes, 2,581 checks, drop in 485 ns
   * - ``code_error``, ``disparity_error``, ``clock_loss``
     - Each loss cause drops the link within 1 µs and marks its events missing
     - d, R3
     - pass, drops in 222, 227 and 448 ns
   * - ``pll_loss_resume``
     - The forwarded clock of link 2 stops for 200 ns and its receive PLL
       loses lock. The link is dropped with cause clock within 1 µs and
       rejoins, and ``CODE_ERRORS``, ``DISPARITY_ERRORS`` and
       ``ALIGN_ERRORS`` of link 2 stay at 0.
     - d
     - passes at adea140, 6,773 checks, drop in 408 ns. It failed at 961d5d8
       with ``ALIGN_ERRORS[2]`` 1 and the drop 2,053 ns after the stop.
   * - ``drift``
     - Receive clocks off by up to 100 ppm give the same words as the model
     -
     - passes, 2,551 checks
   * - ``reset_bx``, ``reset_core``, ``reset_tx``, ``reset_rx``
     - A reset of each domain alone in mid-traffic does what the Interface
       document (section Resets) says. The release write carries ten reads
       of the domain's register behind it, and every domain is read after
       the release. ``reset_rx`` reads every domain during the receiver's
       reset and checks that ``RESET_SEEN`` shows the receive domain.
     - 12
     - pass at c0a731e, 4,196 to 6,502 checks, ``reset_rx`` drop in 215 ns.
       The first read reaches the bx, core and tx block 27, 53 and 94
       cycles after the release, because the bus spends about 0.6 µs on the
       record after the write.
   * - ``reset_core_late``
     - After a core reset with no BX reset for 43 µs, every link becomes live
       at the next BX reset and finds the end of the old epoch by its
       closing bit
     - R2
     - passes, 3,980 checks
   * - ``short_epoch_rejoin``
     - A link aligned during an epoch of 300 BX does not join at its end and
       joins at the next BX reset
     - R9
     - passes, 7,348 checks, 5.26 µs
   * - ``stale_closing_rejoin``
     - A link whose last EE before a BX reset is a closing EE read 500 BX
       earlier joins discarding its old epoch, so none of its SPs counts as a
       late hit
     - P1
     - passes, 6,910 checks, drop in 203 ns (``runs/tb-top-drop-notice``)
   * - ``held_fifo_drop``
     - A link held by the aligner, with 134 words in its receiver FIFO, is
       dropped within 1 µs by its drop notice, and its queued EEs still
       complete their events
     -
     - passes, 3,384 checks, drop in 208 ns, 5.89 µs
       (``runs/tb-top-drop-notice``). The image before the notice took
       4.8 µs.
   * - ``reset_sdram``
     - ``SOFT_RESET`` bit 7 in mid-traffic while a capture runs. Spy register
       reads end with TIMEOUT, the other domains answer, the events are
       unchanged, ``SPY_STATUS`` reads 5 and then 0, and ``RESET_SEEN`` shows
       the domain.
     -
     - passes at c0a731e, 3,511 checks. The first read after a release by
       the bus arrives in cycle 16.
   * - ``reset_sdram_first_cycle``
     - The sdram domain is held by its PLL with the oscillator stopped, and
       four reads are sent around the restart. Each attempt moves them by
       the distance between the release and the nearest read taken by the
       crossing, and the oscillator restarts half a host clock later when
       single 8 ns steps go back and forth.
     - 12
     - passes in ``make tb-image-test``, 7,991 checks. In the sixth attempt
       the first read ends with TIMEOUT and the second reaches the block in
       cycle 2 and ends with OK.
   * - ``reset_rgmii_rx``
     - ``SOFT_RESET`` bit 8 in mid-traffic. The frame on the wire gets no
       response, and a request whose preamble starts in the first rgmii rx
       cycle after the release is answered.
     -
     - passes at c0a731e, 3,474 checks. The reset lasts 18 cycles of
       ``eth_rxc``, 16 and the synchronizer.
   * - ``reset_eth``
     - ``rst_n`` is the only reset of the eth domain and resets every
       domain, which the model does not follow in mid-traffic. A request
       whose preamble starts in the first rgmii rx cycle after the board
       reset is answered instead.
     -
     - passes at c0a731e, 2,609 checks
   * - ``register_no_bunch_clock``
     - After the drain the bunch clock stops. ``CLOCK_STATUS`` shows the bx,
       core and tx clocks dead and the LRC PLL unlocked, reads of the three
       domains end with TIMEOUT no later than a normal request, and
       ``BUS_TIMEOUTS`` counts them. Eth and sdram reads answer, and the next
       access runs. Once the clock returns the three domains answer with
       their reset values. The clock is then stopped once more for each
       domain, with reads sent ahead of the restart until one reaches the
       block in the first cycle after the release.
     - 12
     - passes at c0a731e, 2,637 checks. The first cycle was reached for bx,
       core and tx in the second, tenth and seventh attempt.
   * - ``spy_capture``
     - 200 words of link 1 at the full rate, triggered by ``SPY_TRIGGER``,
       across a 2 µs clock stop of the link, and 100 words of link 0
       triggered by the fast command. Both are read back by block reads and
       compared word for word with the model's stream of the link, and split
       into events at the EE spy form. A readback and an arm during the
       capture end with BUSY, a trigger command and a ``SPY_TRIGGER`` write
       during the readback count in ``SPY_IGNORED``, and ``SPY_WRITTEN``,
       ``SPY_LOST`` and ``SPY_STATUS`` are checked. Every register of the
       table is then read in one request after a monitor snapshot, and
       ``MON_INTERVAL``, ``MON_SPS`` and ``MON_EVENTS`` must equal the steps
       that entered the monitor over the interval.
     - e, 12
     - passes at c0a731e, 8,506 checks. 435 words of link 1 are missing
       across the drop, from BX 2026 to BX 3506. 177 registers read OK, and
       118 core counters equal the steps counted up to their read. The
       interval held 5,807 BX, 4,165 SPs and 5,785 events. The readback
       takes 110 ns a word. ``MON_CLUSTERS`` and the per-BX counts are not
       compared.
   * - ``matrix_overflow``
     - Traffic at 1.1 times the generated rate with 64 tracks, eight in
       every slot, evicts and splits clusters in every slot.
       ``SLOT_SPLITS``, ``SLOT_LOST`` and ``SLOT_SKIPPED`` are read over
       RGMII and compared with the model, with ``EVICTIONS`` and
       ``SLOT_EVICTIONS``.
     - 1
     - passes at c0a731e, 2,510 checks, 259 evictions and 19 to 33 split
       cluster words a slot. No SP is skipped, so ``SLOT_LOST`` is only
       seen at 0.
   * - ``band_and_hitmaps``
     - One band of 32 full SPs in each chip, whose label passes every count
       from 1 to 256 through the centroid table, and every hitmap as an
       isolated SP, with chips 0, 2, 5 and 7 flipped
     -
     - passes at a3c9398, 2,629 checks, 4.66 µs. It fails in 81 words when
       the stimulus leaves ``FLIP`` at 0 (``runs/coverage``).
   * - ``discarded_sps``
     - Six SPs sent after the EE that covers their BX and four with a zero
       hitmap are discarded and counted in ``LATE_HITS`` and ``SP_EMPTY``,
       with ``STALL_LIMIT`` and ``INSERT_LIMIT`` written
     -
     - passes at a3c9398, 2,681 checks, 2.73 µs, ``LATE_HITS`` 2, 2, 1, 1
       and ``SP_EMPTY`` 4 as in the model (``runs/coverage``)
   * - ``long_baseline``
     - Baseline traffic over 2,680 BX, longer than the 1,500 BX after which
       the image fell behind before the close's descriptor queue was
       deepened
     -
     - passes at 0fe4c7e, 6,597 checks. It failed at c0a731e with 1,572
       failed checks from event 3,265 on.
   * - ``ee_every_3bx_rate30``
     - One EE every 2.75 BX on every link at 30% of the SP rate, the densest
       EEs with which the receiver FIFOs stay level
     -
     - passes at 02cb31f, 7,436 checks, 2.16 µs, at most 49 words in a
       receiver FIFO (``runs/ee-rate``), and at f6ad76c with 1.96 µs
   * - ``ee_every_6bx_rate60``
     - One EE every 5.5 BX on every link at 60% of the SP rate
     -
     - passes at 02cb31f, 7,436 checks, 2.19 µs (``runs/ee-rate``)
   * - ``ee_every_12bx_full_rate``
     - One EE every 11 BX on every link at the full SP rate, about as many as
       the link has word slots for
     -
     - passes at 02cb31f, 7,289 checks, 2.39 µs (``runs/ee-rate``)
   * - ``ee_every_2bx_rate50``
     - One EE every 2 BX exactly on every link (``ee_every 2``) at half the
       SP rate for 2,000 BX, which fills about 1.0 of a link's 1.09 word
       slots per BX, with no link dropped
     -
     - passes at f6ad76c, 5,439 checks, 1.99 µs, at most 51 words in a
       receiver FIFO. It runs in about 15 s.
   * - ``ee_every_bx_link_full``
     - One EE every BX on every link (``ee_every 1``) at 7.5% of the SP rate,
       which fills the busiest link to 99.6% of its 43.6 M words/s, with no
       link dropped
     -
     - passes at f6ad76c, 5,293 checks, 4.14 µs, with up to 271 words in a
       receiver FIFO. It runs in about 15 s.
   * - ``ee_held_in_receiver``
     - One EE every 2 BX on every link at 25% of the SP rate, with a gap of
       63 BX in the EEs of link 3, so that the receiver FIFOs of the links
       ahead of it hold their words. Every event must still leave within
       8 µs of its last EE at the pins.
     -
     - passes at f6ad76c, 5,435 checks, 2.44 µs. The receiver FIFOs of
       links 0 to 2 hold up to 87, 41 and 51 words, against 51, 30 and 3 in
       ``ee_every_2bx_rate50`` (probe of ``runs/ee-rate``). It runs in about
       15 s.
   * - ``ee_every_bx_rate6_long``
     - One EE every BX on every link at 6% of the SP rate over 13,000 BX,
       with no link dropped
     -
     - passes at a5d571a, 27,390 checks, 4.91 µs. At f6ad76c it failed
       11,649 checks: links 0 and 1 were dropped as stalled at 101.3 and
       289.4 µs while their EEs waited for the cover queue behind a slower
       link. It runs in about 40 s.

Register access in the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench reaches the image through its pins alone: the SDRAM model on
the SDRAM pins and the RGMII host on the Ethernet pins
(``tb/top/tb_hooks.svh``). It forces no net. Hierarchical reads are used only
to observe, for the drop times, the reset timing and the counter steps.

After the origin it asks for the board's MAC address by ARP, reads ``ID``,
and times one write of ``SCRATCH`` from the start of its request to the cycle
it takes effect (958 ns). The registers that a case sets (``FLIP``,
``STALL_LIMIT``, ``INSERT_LIMIT``, ``DEADLINE``, ``FLYWHEEL``) are written in
one request and read back, and the run fails if the request ends after the
first fast command. A case that sets registers and also resets the bx, core
or tx domain fails, because the reset returns them to their reset values and
the model keeps them.

Each domain reset of a case is a ``SOFT_RESET`` write, sent early by the
measured latency and at the same phase of the host's 8 ns clock, so it takes
effect at the case's time. The testbench times the change of the request
where the model takes it, at the clocking for bx, core, tx and sdram and at
the receiver for rx k. A write takes effect on an eth clock edge, so the
bound is 4 ns. A receiver's request then passes a two-stage synchronizer into
the core clock, which adds one to two core cycles, and it is sent early by
one and a half, so its bound is 4 ns plus half a core cycle (9.8 ns).

When the stimulus has drained, the testbench reads every counter of the
model's counter file over RGMII in one request. The forwarded clocks run on
after the stimulus, so the words still in the receivers come through. A read
of a core counter must equal the sum of the steps that entered the core
register block up to the cycle in which the read arrived, and the model is
compared with the read less the steps counted after the stimulus ended. The
model counts the words and events up to its last BX with its own receiver
latency, so for ``EVENTS_CLOSED``, ``EVENTS_NO_LINK``, ``EVICTIONS``, ``SP_WORDS``,
``EE_WORDS``, ``SLOT_EVENTS``, ``SLOT_CLUSTERS`` and ``SLOT_EVICTIONS`` the
image must hold the model's value at some time from 1 µs before the
end of the stimulus (the longest way from the pins to the aligner) to 9.6 µs
after it (the age backstop). For ``SP_WORDS`` and ``EE_WORDS`` that value is
a range. The model counts every word that the Interface document (section
Word counts next to a join or drop) lets a join, stall drop, clock stop or
soft reset count either way, writes ``SP_WORDS[l] value range low high``
when the bounds differ, and the testbench prints both bounds and accepts any
value between them. Away from these points the bounds are equal. The
ranges are wide where a link joins or drops under traffic, up to 24 SPs on
link 3 of ``clock_loss`` (733 to 757), so these counts are checked loosely
there. In the image cases (``make tb-image-test``) the image reads 146 SPs
and 119 EEs on link 0 of ``held_fifo_drop`` against the model's 140 to 148
and 116 to 122, 575 SPs on link 1 of ``spy_capture`` against 574 to 578, and
9 EEs on link 2 of ``reset_bx`` against 9 to 10. The comparison fails on
``held_fifo_drop`` when the range of ``SP_WORDS[0]`` is cut to the nominal
144, and on ``code_error`` when ``SP_WORDS[2]`` is raised by one word. The model gives no figure for ``CODE_ERRORS``,
``DISPARITY_ERRORS``, ``ALIGN_ERRORS``, ``SLOT_BUSY`` and the monitor
registers, and marks the output link counters and ``SLOT_QUEUE_MAX`` as
depending on the clock phases, so these are not compared. A case can still
state a value of one of the first three that is exact for its stimulus, with
a line such as ``counter CODE_ERRORS[2] 1`` that ``casegen`` adds to the
counter file. ``code_error`` and ``disparity_error`` require one count for
their one faulty symbol, so the receiver reset after the drop must not count
it again. ``SLOT_SPLITS``, ``SLOT_LOST``, ``SLOT_SKIPPED`` and
``TRUNCATED_EVENTS`` are compared as the next section describes. A counter listed in
``tests/known_counter_misses.txt`` that differs is reported as a listed miss
with its cause.

Every drop reached the aligner 203 to 485 ns after its cause at the pins, and
no event took longer than 5.26 µs. With the drop notice
(``runs/tb-top-drop-notice``) the drops took 203 to 473 ns, 208 ns behind 134
queued words in ``held_fifo_drop``. The stall drop is timed from the 160 BX
time-out, not from the last EE. The counterexamples of the protocol models
are kept as written descriptions in ``tests/cases/protocol``. They are not
yet run as top-level cases.

Register, reset and spy cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register scenarios live in ``tb/top/tb_bus_cases.svh`` and are chosen by
the case name. They use the same bus layer and observe the crossings' domain
sides to time each access. Cycle 1 after a release is the first edge at which
a register block sees its reset low. The crossing takes no request while its
copy of the reset is asserted, so an access that it takes in that cycle shows
``reg_valid`` at the edge of cycle 2, and that is the arrival the cases look
for.

An access to a domain whose clock has just stopped holds the bus for up to
1 µs, until the clock watch calls the domain dead. The mid-traffic resets of
the bx, core and tx domains last 1 µs, so no access is made during them, and
``register_no_bunch_clock`` checks the accesses in reset instead. For the
same reason the bunch clock and oscillator are restarted on their own grid,
and each attempt moves the reads by the distance that the last one missed.

A spy readback passes when its words are one run of the model's stream of
the link (``spy_link<l>.txt``, written by ``casegen``), or two runs where the
link was dropped, with the missing words around the fault. Every SP after an
EE of the same epoch must carry a BXID that the EE has not covered.

``SLOT_SPLITS``, ``SLOT_LOST`` and ``SLOT_SKIPPED`` are given by the model
exactly when no event is cut by a truncation or the insert limit. Like the
other tail counters, the image must hold the model's value at some time near
the end of the stimulus. They are read over RGMII in ``matrix_overflow``,
where each read must also equal the core's count when it arrived, and
followed through the core's counter steps in the other cases, which saves
about 0.5 µs of bus time a counter. ``TRUNCATED_EVENTS`` must hold every truncated
flag that the encoder raised, and the flags raised by the end of the
stimulus must lie in the model's range, whose lower bound leaves out events
decided within 2 µs of the end or open to the clock phases.

Results
-------

Unit timing
~~~~~~~~~~~

Every unit meets its own clock alone, and every unit but the aligner with
the switch and the tx side of the engine slot meets its target a third above
it on every seed.

==================  ======  ===================  =====  =======================
Unit                Target  Fmax, seeds 1 to 3   COMB   Run
==================  ======  ===================  =====  =======================
Aligner, switch     115     109.5, 99.0, 109.2          ``runs/path-cuts-16``
Engine slot, core   115     129.4, 133.7, 133.2  3876   ``runs/engine-area``
Engine slot, tx     200     192.0, 186.4, 187.3         ``runs/path-cuts-16``
Link receiver       200     212.3, 210.9, 216.4  1876   ``runs/line-code-depth``
Link transmitter    200     301.9, 297.6, 268.0  655    ``runs/line-code-depth``
Output encoder      200     225.4, 226.3, 205.5         ``runs/path-cuts-16``
Core registers      115     123.3, 125.6, 125.2  4088   ``runs/coreregs-ooc``
==================  ======  ===================  =====  =======================

Fmax is in MHz. A blank COMB is given in the named record with the previous
revision of the unit. The aligner with the switch is above the 85.71 MHz
core clock on every seed but short of 115 MHz, on the switch arbiter and a
tracker's intake. The tx side of the engine slot misses on the block RAM's
clock-to-output into the FIFO's output register. The receiver count is for
one link and the encoder count for both output links.

Known misses
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Miss
     - Cause
   * - Unit timing
     - As in the table above.
   * - Full place and route
     - The clocks that the latest full run misses, with their figures, are
       in the README's list of what is not met.

Not run
~~~~~~~

The unit benches are not run with coverage. The full place and route of the
complete image was run on seeds 1 to 6 at 59f4391 (``runs/full-pnr-17``);
seed 1 did not finish routing, so it has no clock, hold or crossing figure.
The release checks (``make release``, ``make release-checks``) do not run in
CI.
