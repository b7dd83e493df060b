# Out-of-context timing of the Ethernet MAC

The Ethernet MAC (`eth_mac`) was placed and routed alone on the LFE5U-85F
CABGA756, speed 8, with both of its clocks (`eth_clk` and `rgmii_rx_clk`)
constrained to 166 MHz, a third above their 125 MHz. Seeds 1, 2 and 3 ran
side by side, one thread each. You repeat the run with:

    $ make eth-ooc

The target runs yosys (`read_slang`, `synth_ecp5 -nowidelut`) and then, for
each seed:

    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --threads 1 --freq 166 \
      --placer static --seed <seed> --json build/eth/ooc/eth_mac.json

An out-of-context placement cannot hold an I/O cell, so `ddr_stub.sv`
replaces DELAYG by a wire and IDDRX1F and ODDRX1F by fabric registers. The
timing of those cells is covered by the I/O timing document (section RGMII),
not by this run.

## Results

Final run, nextpnr-ecp5 0.11.1, on an export of revision 47503aa, which
checks the UDP checksum of requests. Figures are the routed Fmax of each
clock in MHz.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| eth_clk | 166 | 183.02 | 185.36 | 178.99 |
| rgmii_rx_clk | 166 | 244.92 | 240.21 | 239.18 |

| TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD |
|---|---|---|---|
| 2,295 | 1,741 | 36 | 4 |

Synthesis alone gives 1,305 LUT4 and 287 CCU2C (`make eth-lint`). The worst
paths are the transmit header byte choice (seed 1, 5.46 ns, 4.17 ns of it
routing) and the transmit payload read (seed 3, 5.58 ns, of which 4.26 ns is
the DP16KD clock to output).

## What was changed

| Run | eth_clk, seeds 1 to 3 |
|---|---|
| First build (ffa2065) | 149.93, 147.84, 152.60 |
| Payload RAM output registered in the transmitter | 145.20, 157.95, 147.36 |
| Lengths latched at the frame start | 163.61, 167.59, 162.07 |
| Header byte chosen a cycle ahead | 168.80, 165.62, 167.14 |
| Request RAM output registered, checksum from registered words (d11dcf4) | 181.09, 169.61, 168.58 |
| Same logic at 3b94803, after the changes for Icarus | 166.14, 170.15, 181.29 |
| Byte compares registered ahead of the parser (8df67e3) | 182.25, 185.94, 181.69 |
| UDP checksum of requests checked (47503aa) | 183.02, 185.36, 178.99 |

The first run failed on the transmit payload: the DP16KD output (4.26 ns
clock to output without its output register) fed the byte multiplexer
directly. The payload is now read one cycle earlier into a fabric register.
The next worst path ran from the payload length through the IPv4 total length
adder into the header checksum adder and the payload end compare, so the two
lengths and the payload end are now latched when a frame starts. The 42-byte
header multiplexer with its range compare was then the worst path, and the
header byte and the kind of each byte are now registered a cycle ahead of the
byte. Last, the request buffer's DP16KD output got its own register before the
output queue, and the checksum words are taken from a register stepped by a
counter instead of a multiplexer on the byte index.

That run passed on every seed, but a placement change brought seed 1 down to
166.14 MHz, with the parser on top: the byte position decode and the byte
compares against the board's addresses fed every header flag. Each received
byte is now registered together with its compares against the SFD, the
preamble, 0xFF and every byte of the board's MAC and IP addresses, and two
flags mark the first 64 bytes and the bytes after the UDP header, so the
parser only selects among ready flags.

The UDP checksum check adds 124 COMB and 63 flip-flops: a 26-bit sum that
runs a cycle behind the bytes, and two fold stages before the frame is
judged. Responses keep a zero checksum. A trial that also computed the
response checksum, from a payload sum kept per transmit buffer and added in
the header checksum steps, needed 2,617 COMB and 1,943 flip-flops. It first
reached 158.0 and 156.0 MHz on seeds 1 and 2, limited by the byte count
compare that now also fed the sum. With a registered room flag, the header
byte chosen in two steps and the sum input registered behind the handshake it
reached 181.7 and 189.1 MHz, but it was not kept, because its 322 COMB and
202 flip-flops buy nothing that RFC 768 requires over IPv4 in a device that
is nearly full.

The target read the routed figures with `sed -n "/Routing complete/,$$p"`,
where the shell turned `$$` into its own process number, so a seed whose log
has more lines than that number was reported as having no routed timing
report. That happened once on seed 3 of this run, and the range now ends at
the last line.

Nothing in this run checks the I/O cells, the clock crossing delays or the
full image, where the unit shares the die with the other units.
