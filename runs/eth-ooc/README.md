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

Final run, nextpnr-ecp5 0.11.1, at revision 8df67e3. Figures are the routed
Fmax of each clock in MHz.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| eth_clk | 166 | 182.25 | 185.94 | 181.69 |
| rgmii_rx_clk | 166 | 228.73 | 238.15 | 232.99 |

| TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD |
|---|---|---|---|
| 2,171 | 1,678 | 36 | 4 |

Synthesis alone gives 1,265 LUT4 and 255 CCU2C (`make eth-lint`). The worst
remaining paths are the transmit payload read, from a DP16KD output through
the multiplexer between the two blocks of one buffer, and the parser's
delimiter flag into the ARP sender address, each about 5.5 ns.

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

Nothing in this run checks the I/O cells, the clock crossing delays or the
full image, where the unit shares the die with the other units.
