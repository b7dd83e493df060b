I/O timing
==========

Every external interface of the image has a timing budget here. nextpnr does
not time paths to and from the pins, so these budgets are worked by hand from
the clock plan in the Pins and clocks document and the figures below. A figure
marked *assumed* is not taken from a document available to the project and
must be confirmed against the board, the part data sheets or the ECP5 family
data sheet before the board is released. The ECP5 high-speed I/O figures come
from the worked examples in the Lattice technical note *ECP5 and ECP5-5G
High-Speed I/O Interface* (section on timing analysis of high-speed
interfaces), which quotes them at the maximum interface speed of 400 MHz
(800 Mb/s). They are used here at 600 Mb/s without scaling.

All windows are in picoseconds or nanoseconds at the FPGA pins unless a row
says otherwise.

Front-end links
---------------

Each lane runs at 600 Mb/s, so one unit interval (UI) is 1667 ps. The lane is
captured by an IDDRX2F on the 300 MHz edge clock of its receiver, four bits
per 150 MHz receive clock cycle. A DELAYF sits in front of every IDDRX2F.

Sampling point
~~~~~~~~~~~~~~

The static phase between the forwarded clock and the data at the pins is not
fixed by the Interface document, and the clock reaches the capture cells by
two different paths (ECLKSYNCB for receivers 0 and 1, a PLL with internal
feedback for receivers 2 and 3). Each receiver therefore trains its sampling
point on the alignment symbols after every reset:

* receivers 0 and 1 move each lane's DELAYF, whose range of 128 taps (about
  25 ps each, *assumed*) covers about 3.2 ns, more than one UI,
* receivers 2 and 3 first step the PLL phase (``PHASESEL``, ``PHASESTEP``)
  in 1/8 VCO steps of 208 ps, where eight steps are exactly one UI, and then
  trim each lane with its DELAYF.

After training only the dynamic terms and the capture window remain.

============================================================  ==========  ============
Term                                                          Value (ps)  Source
============================================================  ==========  ============
Unit interval                                                 1667        600 Mb/s
IDDRX2F capture window, setup 320 plus hold 320               640         technical
                                                                          note example
Front-end data jitter, peak to peak                           300         *assumed*
Forwarded clock jitter not shared with the data               100         *assumed*
Drift of clock against data after training (temperature,      200         *assumed*
voltage)
DELAYF step, half a step each side                            25          *assumed*
PLL output jitter (receivers 2 and 3 only)                    100         *assumed*
============================================================  ==========  ============

Receivers 0 and 1 keep 1667 - 640 - 300 - 100 - 200 - 25 = 402 ps, that is
±201 ps around the trained point. Receivers 2 and 3 keep 302 ps (±151 ps).
The clock of a lane must be trained again when the margin is used up, which
the link receiver sees as code errors and handles as a drop.

Receivers 2 and 3 also depend on the alignment of the PLL's 300 MHz and
150 MHz outputs inside the IDDRX2F gearbox. Both come from one VCO and leave
the PLL in phase, but nextpnr does not time the transfer from the edge clock
to the receive clock inside the I/O cell, so this path is unchecked.

Lane-to-lane skew
~~~~~~~~~~~~~~~~~

The three lanes of a link send their alignment symbols in the same symbol
time. The word deskew in the receiver lines them up again and must absorb
every skew between them, given here in symbols of 16.67 ns:

=======================================================  ==========  ==========
Term                                                     Value       Source
=======================================================  ==========  ==========
Front-end serializer lane-to-lane skew                   1.7 ns      *assumed*
Cable and board skew between pairs of one link           1.0 ns      *assumed*
DELAYF setting difference between lanes                  3.2 ns      DELAYF range
Bit and symbol alignment, 4:1 gearing quantization       1 symbol    design
=======================================================  ==========  ==========

The physical terms add to 5.9 ns (0.35 symbol), and with the alignment
quantization the lanes can be up to 1.35 symbols apart. The word deskew must
therefore absorb a skew of at least ±2 symbols between the alignment symbols
of the three lanes. A larger skew leaves the alignment column out of place,
and the link is dropped.

Bunch clock and fast commands
-----------------------------

``fc_data`` carries one bit per BX and is captured in an I/O register on
``bx_clk_pll``. The LRC PLL has internal feedback, and its input comes from
``PCLKT6_1`` over general routing, so its output has an offset from the
``bx_clk`` pin that is not compensated. ``bx_clk_pll`` is therefore shifted
by 180 degrees (12.5 ns), which puts the sampling edge in the middle of the
25 ns bit.

=======================================================  ==========  ==========
Term                                                     Value       Source
=======================================================  ==========  ==========
Bit period                                               25 ns       40 MHz
Front end, ``fc_data`` change after the ``bx_clk``       0 to 5 ns   *assumed*
rising edge
Pin to ``bx_clk_pll`` edge at the I/O register, before   2 to 10 ns  *assumed*
the 180 degree shift
I/O register setup and hold                              1 ns each   *assumed*
=======================================================  ==========  ==========

The bit is stable from 5 ns to 25 ns after the ``bx_clk`` edge. The sample is
taken 14.5 to 22.5 ns after it, which leaves 8.5 ns of setup margin and
1.5 ns of hold margin against the next change. Without the shift the sample
would fall 2 to 10 ns after the edge, inside the change of the bit.

Output links
------------

Each output lane and its forwarded clock leave through ODDRX2F cells on the
same edge clock and receive clock, so the clock is edge-aligned with the data
at 600 Mb/s. The clock lane sends the fixed pattern 1, 0, 1, 0.

=======================================================  ==========  ============
Term                                                     Value (ps)  Source
=======================================================  ==========  ============
Unit interval                                            1667        600 Mb/s
Data edge against clock edge at the pins, ±160           320         technical
(transmit aligned)                                                   note example
Board skew between clock and data pairs, ±50             100         *assumed*
LRC PLL output jitter, its input taken over general      150         *assumed*
routing
=======================================================  ==========  ============

The window left to the receiver of the event builder is
1667 - 320 - 100 - 150 = 1097 ps, centred 417 ps (a quarter of the clock
period) after each clock edge. The receiver must delay its clock by that
quarter period or train its sampling point. The edge clock of bank 3 is taken
from the bank 2 ECLKSYNCB over the neighbour path, so the two links are a few
tens of picoseconds apart (unchecked). That only matters if a receiver
combines the two links, which the Interface document does not require.

SDRAM
-----

The controller runs on ``sdram_core_clk`` at 133.33 MHz (7.5 ns). Command,
address, DQM and write data leave from I/O registers on that clock, read data
is captured in I/O registers on that clock, and ``sdram_clk`` is driven by an
ODDRX1F from ``sdram_pin_clk``, which lags ``sdram_core_clk`` by φ. The
memory is a typical 64 MB, 32-bit SDR part at 133 MHz with CAS latency 3.

=======================================================  =============  ==========
Term                                                     Value          Source
=======================================================  =============  ==========
SDRAM input setup tIS, hold tIH                          1.5, 0.8 ns    *assumed*
SDRAM access time tAC (CL 3), output hold tOH            5.4, 2.5 ns    *assumed*
FPGA clock to pad, I/O register, LVCMOS33, 8 mA, fast    1.5 to 3.0 ns  *assumed*
FPGA pad to input register                               0.5 to 1.2 ns  *assumed*
FPGA input register setup, hold                          0.2, 0.3 ns    *assumed*
Skew between any two outputs of banks 0 and 1 with the   ±0.3 ns        *assumed*
same settings, including the two clock trees
Board flight time, clock and data, each                  0.5 ±0.1 ns    *assumed*
=======================================================  =============  ==========

Device timing
~~~~~~~~~~~~~

No part has been chosen yet, so the command timing below takes, for each
figure, the worse of two 512 Mbit data sheets of the 133 MHz class: the ISSI
IS42/45VM32160D data sheet (AC Characteristic table, -75 column, a x32 part)
and the Alliance Memory AS4C32M16SB data sheet (Electrical Characteristics
and Recommended A.C. Operating Conditions table, -7 column). The access and
input figures are those of the table above. Every figure is *assumed*. The
SDRAM model of the testbench checks exactly these figures.

======================================  ================  ======  ==================
Figure                                  Value             Cycles  Source
======================================  ================  ======  ==================
ACTIVE to READ or WRITE, tRCD           22.5 ns           3       ISSI -75
PRECHARGE to ACTIVE or REFRESH, tRP     22.5 ns           3       ISSI -75
ACTIVE to PRECHARGE, tRAS               45 ns to 100 µs   6       ISSI -75
ACTIVE to ACTIVE of one bank, tRC       67.5 ns           9       ISSI -75
AUTO REFRESH period, tRFC               110 ns            15      ISSI -75
ACTIVE to ACTIVE of two banks, tRRD     15 ns             2       ISSI -75
Last write word to PRECHARGE, tWR       15 ns             2       ISSI -75
LOAD MODE REGISTER to command, tMRD     2 cycles          2       both
Refresh                                 8192 in 64 ms             both
Power-up wait before the first command  100 µs                    both
Output high impedance, tHZ              5.4 ns                    Alliance -7
======================================  ================  ======  ==================

Cycles are at 7.5 ns. The start-up sequence is the wait, PRECHARGE ALL, at
least two AUTO REFRESH and LOAD MODE REGISTER with CAS latency 3 and a
sequential burst. Refresh averages one command every 7.8125 µs, and the model
allows at most eight to be postponed.

Write and command
~~~~~~~~~~~~~~~~~

Data and clock leave through the same kind of output path, so only their
skew ``s`` counts: ±0.3 ns in the FPGA plus ±0.2 ns of flight difference,
``s`` = 0.5 ns. The data launched on a ``sdram_core_clk`` edge is taken by the
SDRAM on the ``sdram_clk`` edge φ later:

* setup needs φ - s ≥ tIS, so φ ≥ 2.0 ns,
* hold needs 7.5 - φ - s ≥ tIH, so φ ≤ 6.2 ns.

Read
~~~~

Read data returns on a round trip that starts at the ``sdram_pin_clk`` edge
φ. The data of that SDRAM clock edge is valid at the input register from no
later than φ + 3.0 + 0.6 + 5.4 + 0.6 + 1.2 = φ + 10.8 ns (tAC) until at least
φ + 7.5 + 1.5 + 0.4 + 2.5 + 0.4 + 0.5 = φ + 12.8 ns (tOH after the next
edge). The controller captures it on the ``sdram_core_clk`` edge two cycles
after the launch, at 15.0 ns:

* setup needs φ + 10.8 + 0.2 ≤ 15.0, so φ ≤ 4.0 ns,
* hold needs φ + 12.8 - 0.3 ≥ 15.0, so φ ≥ 2.5 ns.

Phase of the clock copy
~~~~~~~~~~~~~~~~~~~~~~~

Both budgets hold for φ from 2.5 to 4.0 ns, centred at 3.25 ns. The URC PLL
moves CLKOS in steps of 1/8 VCO period (0.1875 ns), and the nearest step is
φ = 3.1875 ns (153 degrees, ``CLKOS_CPHASE = 6``, ``CLKOS_FPHASE = 1``).

==========================  ========  ========
Check                       Limit     Margin
==========================  ========  ========
Write setup                 φ ≥ 2.0   1.19 ns
Write hold                  φ ≤ 6.2   3.01 ns
Read setup                  φ ≤ 4.0   0.81 ns
Read hold                   φ ≥ 2.5   0.69 ns
==========================  ========  ========

The read margins are the smallest and depend almost entirely on the assumed
FPGA output and input delays. If the data sheet figures move the window, you
change the two phase parameters of the URC PLL in ``readout_clocking``, or
trim the phase on the board with the PLL's dynamic phase inputs.

Bus turnaround
~~~~~~~~~~~~~~

The write data leaves the FPGA with the command, φ before the SDRAM clock
edge that takes it. A read word is released by tHZ = 5.4 ns after its own
edge, that is 2.1 ns before the next edge. Because φ = 3.19 ns is more than
2.1 ns, write data for an edge directly after a read word would meet that word
on the bus. You must therefore leave one cycle free on ``sdram_dq`` between
the last read word and the first write word, and mask read words with DQM two
cycles ahead where a READ is cut short by a WRITE.

In simulation the read data returns with none of the delays outside the
SDRAM (FPGA clock output, two board flights and the FPGA input), which add
2.8 to 5.4 ns to the round trip above. The SDRAM model therefore delays its
read data by 4.1 ns, the middle of that range. A word then lies on the bus
from φ + 9.5 to φ + 14.1 ns after the controller edge that launched it,
12.7 to 17.3 ns, and a controller that captures at 15.0 ns, as budgeted
above, samples it near the middle.

RGMII
-----

RGMII runs at 125 MHz with data on both edges, so each half cycle is 4 ns.
The PHY must be set for internal delay on both receive and transmit
(RGMII-ID), because all four PLLs are in use and none is left to shift a
clock for it.

Receive
~~~~~~~

``eth_rxc`` enters on PCLKT1_0 and drives the primary clock of the rgmii rx
domain. Each data and control input passes a DELAYG in ``SCLK_CENTERED`` mode
into an IDDRX1F, which balances the data against the clock tree delay.

=======================================================  ==========  ==========
Term                                                     Value       Source
=======================================================  ==========  ==========
PHY data valid before and after each ``eth_rxc`` edge    1.0 ns      *assumed*
(internal receive delay)                                 each
Board skew between ``eth_rxc`` and data, ±0.1            0.2 ns      *assumed*
IDDRX1F capture window with the centred delay            1.0 ns      *assumed*
=======================================================  ==========  ==========

The data eye at the pins is 2.0 ns wide, and 2.0 - 0.2 - 1.0 = 0.8 ns
(±0.4 ns) is left.

Transmit
~~~~~~~~

``eth_txc``, ``eth_tx_ctl`` and ``eth_txd`` leave through ODDRX1F cells on
``eth_clk``, so the clock is edge-aligned with the data and the PHY's
internal transmit delay centres it.

=======================================================  ==========  ==========
Term                                                     Value       Source
=======================================================  ==========  ==========
PHY tolerance of data against clock at its pins          ±0.5 ns     *assumed*
Output skew between ``eth_txc`` and data                 ±0.3 ns     *assumed*
Board skew                                               ±0.1 ns     *assumed*
=======================================================  ==========  ==========

The skew is at most ±0.4 ns against the ±0.5 ns that the PHY accepts, a
margin of 0.1 ns on each side.

Management
~~~~~~~~~~

``eth_mdc`` is a register output at no more than 2.5 MHz and ``eth_mdio`` is
sampled in the middle of the MDC period, so their timing needs no budget.

What is checked
---------------

The stub image proves that every I/O cell, delay, edge clock and PLL of these
budgets can be placed and routed on the planned pins (see ``runs/stub-pnr``).
The budgets themselves are not checked by any tool, because nextpnr has no
I/O timing constraints. Every assumed figure above stays open until it is
confirmed, and the front-end and SDRAM budgets are the ones to measure first
on a board.
