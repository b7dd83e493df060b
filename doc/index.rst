Pixel cluster readout image
===========================

This image runs on the LFE5U-85F (CABGA756, speed grade 8) of a pixel-detector
readout board. It receives super-pixels from eight pixel chips on four
8b/10b LVDS links, finds the clusters of every bunch crossing in eight engine
slots, and sends one event per bunch crossing, in bunch-ID order, on two
output links. A spy path keeps one link's decoded words in SDRAM, and gigabit
Ethernet reads them back and carries the register bus.

Start with the Design document for how the image works and with the
Interface document for everything you can see at its ports and registers.
The Verification document gives the state of every check and the run that
made each figure.

===================  ============================================================
Document             Contents
===================  ============================================================
Design               units, memories, resources, loads, buffer depths, latency
                     and drop budgets
Interface            every port, register, word format and rule, enough to
                     verify the image from
Matrix engine        the clustering method and the chosen engine sizes
Pins and clocks      pin and bank plan, clock plan, reset plan and clock
                     crossings
I/O timing           timing budgets of the external interfaces
Protocol checks      the Murphi models of the ordering protocols and what they
                     found
Design review        every fault found in review, its fix and what covers it
Verification         the checks, their state and the runs that made each figure
===================  ============================================================
