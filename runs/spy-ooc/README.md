# Out-of-context timing of the spy unit

The spy unit (`spy_unit`: tap, tap and readback FIFOs, capture control and
registers, SDRAM controller) was placed and routed alone on the LFE5U-85F
CABGA756, speed 8. The sdram domain was held at 177 MHz, a third above its
133.33 MHz, the core side at 115 MHz, the eth side at 167 MHz and the bx side
at 54 MHz. Seeds 1, 2 and 3 ran side by side, one thread each. You repeat the
run with:

    $ make spy-ooc

The target runs yosys and then, for each seed:

    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --threads 1 \
      --json build/spy/ooc/spy_unit.json --pre-pack runs/spy-ooc/clocks.py --placer static --seed <seed>

An out-of-context placement cannot hold an I/O cell, so `oddr_stub.sv`
replaces the ODDRX1F of `sdram_clk` by a register, `tribuf -formal` turns
the DQ tristate into logic, and the `syn_useioff` attribute is dropped
after synthesis. The pin registers are therefore fabric flip-flops here, and
the paths to and from the pins are left to the I/O timing budget.
`make spy-pack` checks separately that every pin register goes into its I/O
cell on the image's pins.

## Results

Final run, nextpnr-ecp5 0.11.1, at revision d7b20eb. Figures are the routed
Fmax of each clock in MHz.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| sdram_core_clk | 177.02 | 191.42 | 192.23 | 193.99 |
| core_clk | 115.01 | 223.26 | 207.30 | 220.90 |
| eth_clk | 167.00 | 188.96 | 194.02 | 194.97 |
| bx_clk | 54.00 | 870.32 | 868.06 | 610.87 |

Every clock meets its target on all three seeds. On every seed the worst
sdram path is now the tap FIFO's block RAM output into the FIFO's own output
register, 5.16 to 5.22 ns, in the shared FIFO and not in the spy logic.

Synthesis gives 1,049 LUT4, 236 carry cells, 1,362 flip-flops and 2 DP16KD
(tap FIFO and readback FIFO). After placement the unit takes 1,669
TRELLIS_COMB, against 2,800 LUTs and 8 RAMs in the unit plan.

## How it came to pass

The first complete unit missed badly. Its worst path ran from the tap FIFO's
synchronized write pointer through the fill count, the burst-start compare,
the row compare, the command decision, the take of a word, the capture's
counters and back into the FIFO's block RAM enables.

    Info: Max frequency for clock 'sdram_core_clk': 78.57 MHz (FAIL at 177.02 MHz)

Each fix removed one stage from the longest path:

| Step | sdram_core_clk, seed 1 |
|---|---|
| first unit | 78.6 |
| fill test, row compares and readback room registered, one settle cycle after each command | 125.2 |
| two tap words staged in flip-flops, command spacing as down counters with registered flags | 126.1 |
| each command planned a cycle before it is issued | 132.4 |
| running level, row-end flags and the next spacing flags formed from registers | 136.4 |
| register access decoded into registers, capture done a cycle after its last word, planned address taken from the held addresses | 147.3 |
| ignored triggers counted a cycle late | 162.5 |
| Gray decode of the lost count pipelined, write strobes decoded at the input | 165.1 |
| issue of a word taken out of the command decision | 195.2 |

Seeds 2 and 3 followed seed 1 within about 8 MHz at every step. After the
last step `sdram_cke` became a constant, the tap waits a core cycle longer
before it copies, and the controller was written so that Icarus reads it.
At 21e6995 the worst path of seed 1 was the register read multiplexer, a
priority chain of six LUTs, at 182.3 MHz. The read value is now an OR of the
decoded registers:

| Revision | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| 21e6995, priority chain | 182.28 | 187.27 | 191.90 |
| e9d0076, OR of decoded registers | 196.39 | 195.05 | 197.39 |
| d7b20eb, readback address taken in one cycle | 191.42 | 192.23 | 193.99 |

The first summary of the run printed no figures for a log that was longer
than the shell's process id, because the make recipe passed `$$` to sed as
the last line. It now reads to the end of the log.

## Not checked

- Hold is not reported by nextpnr and is unchecked.
- The pin paths (I/O registers to the SDRAM and back) are not timed by any
  tool. They rest on the budget of the I/O timing document (section SDRAM).
- The unit has not been placed and routed inside the full image.
