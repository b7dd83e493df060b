# Register bus out of context

The eth side of the register bus (`register_bus`: request runner, eth
registers, the four register crossings and the clock watches) was placed and
routed alone on the LFE5U-85F CABGA756, speed 8, with every clock at 166 MHz.
The eth clock must reach 166 MHz, a third above its 125 MHz. The other clocks
only drive the domain sides of the crossings and the clock watches, and are
judged against a third above their own frequency. All clocks meet their
targets on the three seeds at revision fc94c29 (run N).

## Command

```
make regs-ooc
```

The target runs `synth_ecp5 -nowidelut -top register_bus` on the sources
listed in `mk/regs.mk`, then `nextpnr-ecp5 --85k --package CABGA756 --speed 8
--out-of-context --freq 166 --placer static --seed N` for seeds 1, 2 and 3 in
parallel, each cut off after 900 s, and `runs/regs-ooc/ooc_check.py` on the
three reports. The check fails while any clock of any seed misses its target
or a report is missing.

## Results

| Run | Change before the run | Seed 1 | Seed 2 | Seed 3 | COMB | FF |
|---|---|---|---|---|---|---|
| 0 | first complete RTL | 76.2 | 77.9 | 82.5 | | |
| A | buffer word registered after the RAM | 123.3 | 118.7 | 122.7 | 2,583 | 1,714 |
| B | eth register access and write strobes registered | 147.1 | 143.3 | 154.5 | 2,606 | 1,766 |
| C | block checks, target answer and time-out flag registered | 155.7 | 156.7 | 161.2 | 2,612 | 1,818 |
| D | no read bypass on the buffers | 157.4 | 164.6 | 151.3 | 2,576 | 1,668 |
| E | fill writes a cycle late, registered last-word flag | 175.4 | none | 178.9 | 2,535 | 1,712 |
| F | registered last-record flag | 165.2 | 180.2 | 176.4 | 2,557 | 1,713 |
| G | word registered per buffer before the buffer choice | 169.5 | 155.0 | 156.0 | 2,526 | 1,749 |
| H | access target decoded a state ahead | 155.8 | 164.7 | 156.8 | 2,530 | 1,750 |
| I | length judged at the last byte, registered free flag | 172.7 | 174.2 | 175.5 | 2,540 | 1,770 |
| J | enum choices as if and else, for Icarus | 165.3 | 169.1 | 167.6 | 2,535 | 1,770 |
| K | request stream not ready in reset, one-hot read strobes in the eth registers | 176.1 | 172.8 | 161.6 | 2,539 | 1,783 |
| L | crossing acts on a request from the cycle after it arrives | 176.1 | 164.9 | 181.8 | 2,666 | 1,783 |
| M | wait value taken every cycle, failed values zeroed at write-back | 179.4 | 177.4 | 165.9 | 2,628 | 1,783 |
| N | readback dead flag registered in the runner | 175.4 | 185.7 | 179.7 | 2,633 | 1,784 |

Figures are the routed Fmax of `eth_clk` in MHz. COMB counts the logic halves
of the slices (LUT4 and carry) as nextpnr reports them. Every run uses 2
DP16KD. Run 0 was started by hand with the same commands before the make
target existed, and its utilization was not kept.

In run N the domain sides reach 264 MHz and more (bx, core, tx, sdram), and the
clock watches of the receive and rgmii rx domains over 700 MHz. The longest
routed path between two clocks is 2.50 ns (eth to core).

## How the target was reached

The first RTL missed at 76 to 83 MHz, because the buffer memory's output, with
a clock-to-output delay of 4.1 ns, fed the header checks directly. Each later
step moved one kind of logic off the eth paths. The eth registers' address
decode sat in front of the 32-bit saturating adders of the counters, so the
access and a one-hot write strobe per register are now registered first. The
runner's block-read checks, its choice of the answering target and the
time-out compare were each registered a state ahead of their use. The header
check compared the length of the datagram with the record count through an
adder, so the length is now judged once at the last byte of the datagram and
kept with the buffer.

Seed 2 of run E never finished placement. The static placer kept a RAM
overlap of 50% for over 25 minutes and was stopped by hand. The target now
cuts every seed off after 900 s, so such a seed counts as failed instead of
holding the run.

The later runs show a spread of about 20 MHz between seeds for small changes
(runs F to H, K to M), so a single seed is not a reliable judge of a change.
Run I was the first in which all three seeds met the target. The changes after
it (runs J and K) made one seed miss again by up to 4.4 MHz, and runs L to N
took the remaining long chains off the crossing's and the runner's wait
decisions. Run N meets the target on every seed with a margin of 6% to 12%.

Not checked here: hold time, which this run does not judge,
and the input and output ports of the unit, which are unconstrained out of
context.
