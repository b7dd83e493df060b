# Line-code logic depth

In the fifteenth full place and route the worst tx path on three of four
seeds ran from a transmitter's `column_near` through the 8b/10b `encode()`
of `line_code_pkg` into a lane's `positive` register, and two receive clocks
failed on a lane's `stage_symbol` and `stage_rd` through the same function
into `same`. Both paths were seven LUT4 levels whose cells the placer had
spread over the die. `encode()` took the whole symbol and the disparity in
one cone: the unknown-control substitution, the 6b block, the disparity
after it, the A7 choice and the 4b complement.

## Fix

The encoder is split into three functions that a pipeline can register
apart. `code_terms()` takes the 9-bit symbol to 16 terms (the RD- 6b block,
its flip and balance, the control bit, y, and four flags for K28, the
K.x.7 values and the A7 choice at each disparity). `code_parts_of()` takes
the terms to 17 disparity-free fields, each from at most six terms.
`code_at()` picks the code and the next disparity from the fields in one LUT
level. `encode()` is their composition and is still used by the decode
check and the testbenches.

In `link_tx` each lane registers the terms and then the fields, and the
disparity loop only picks the code, so the lane holds 17 field bits in
place of the 22 bits of both encoded forms. The added step moves the column
request from phases 1 and 3 to phases 0 and 2. The phase counter now resets
to 1, so the first request still comes in the second cycle after the reset
and every code is ready in phase 0 or 2 as before. The framer still sees a
request every two or three cycles and returns the column one cycle later.
The first code after a reset reaches the pins one tx cycle (6.7 ns) later,
which the close-to-pins limit of `output_tb` (7.79 µs) covers.

In `rx_lane` the terms are taken in the stage that used to copy the
candidate symbol, the fields in the next stage, and the final stage
compares the received code with the code of each disparity. The lane keeps
its latency, so `lane_deskew` and the alignment are unchanged. An earlier
version of the receiver registered both encoded codes in the middle stage.
It placed at 253 to 273 MHz alone and was 6 COMB larger than before, so it
was replaced by the fields, which are fewer bits.

## How to repeat it

You repeat the checks and the out-of-context figures with:

```
make link-lint link-test
make link-ooc LINK_OOC_UNITS="link_rx link_tx"
make tb-test TB_TOP_JOBS=3
```

The before figures come from an export of 961d5d8. The after figures come
from the same export with the four files of e149ff8 in place. `link-ooc`
synthesizes with `synth_ecp5` and its default wide LUTs, while the image
flow (`flow/synth.ys`) uses `-nowidelut`. The transmitter and one receive
lane (`rx_lane`, clock `clk` at 200 MHz) were therefore also placed alone
from a `synth_ecp5 -nowidelut` netlist, with the same nextpnr arguments as
`link-ooc`.

## Out of context, `make link-ooc`

Routed Fmax in MHz. Targets are 200 MHz for `rx_sclk` and the tx `clk`, and
115 MHz for `core_clk`.

| Unit | Clock | Before, seeds 1 / 2 / 3 | After, seeds 1 / 2 / 3 |
|---|---|---|---|
| link_tx | clk | 245.88 / 244.32 / 237.19 | 301.93 / 297.62 / 268.02 |
| link_rx | rx_sclk | 220.60 / 211.33 / 218.91 | 212.31 / 210.93 / 216.40 |
| link_rx | core_clk | 172.83 / 175.75 / 168.04 | 189.29 / 175.22 / 168.86 |

| Unit | TRELLIS_COMB before | after | TRELLIS_FF before | after |
|---|---|---|---|---|
| link_tx (one link) | 879 | 655 | 408 | 444 |
| link_rx (one link) | 1,959 | 1,876 | 1,564 | 1,573 |

The worst tx path before ran from `column_near` or its load enable
(`column_due`) into a lane's `positive` or `negative` register on every
seed. After, it is the gearbox (`phase` into the stub register of an
ODDRX2F input) on seeds 1 and 2 and `column_near` into `terms` on seed 3:

```
link_tx seed 1: Max frequency for clock 'clk': 301.93 MHz (PASS at 200.00 MHz)
link_tx seed 3: Max frequency for clock 'clk': 268.02 MHz (PASS at 200.00 MHz)
```

The worst `rx_sclk` path is the write side of the receiver's CDC FIFO
(`u_fifo.wr_bin` into `wr_fire`) on every seed, before and after, so the
lane change does not show in these figures. The 8 MHz lower figure of seed 1
is on that path.

## Out of context with the image's mapping

Netlists from `synth_ecp5 -nowidelut`, routed Fmax in MHz at 200 MHz.

| Unit | Before, seeds 1 / 2 / 3 | After, seeds 1 / 2 / 3 | COMB before | COMB after |
|---|---|---|---|---|
| link_tx | 214.73 / 219.64 / 226.19 | 261.99 / 268.89 / 247.89 | 830 | 713 |
| rx_lane | 268.46 / 279.33 / 256.15 | 271.59 / 269.11 / 264.48 | 247 | 240 |

Before, the worst transmitter path ran from `column_near` (or the
`column_due` load enable) into `positive` or `negative` through five LUT4
levels, 1.29 ns of logic and 3.1 to 3.4 ns of routing, the path of the full
run. After, it runs into the `terms` cone through four levels, 1.12 ns of
logic and 2.6 to 2.9 ns of routing. The worst lane path is the gearbox or
the ones count, four levels, both before and after.

## Checks

| Check | Result |
|---|---|
| `make link-lint` | passed |
| `make link-test` | 2,806 passed, 0 failed (line_code_tb 2,594, link_rx_tb 161, link_start_tb 22, output_tb 29) |
| `make link-test` on b07c2a7 with these files | 2,827 passed, 0 failed (link_rx_tb 182) |
| `make tb-test TB_TOP_JOBS=3` | 3 of 3 steps passed, 51 of 51 image cases and 7 of 7 front-end cases |

`line_code_tb` compares `encode()` with the counted encoder for all 512
symbols at both disparities, unknown control values included, and now also
compares `code_at(code_parts())`, the form that both pipelines register.
A copy of the package with D21 in place of D20 in the RD- A7 list
(`choose_minus`) failed 6 of 2,594 checks, and a copy without K30.7 in
`no_k7` failed 8. The previous package does not compile with the new
testbench, because it has no `code_parts()`.

## Not checked

The full image was not placed and routed again, so the tx and rx figures at
98% fill are not known. Yosys maps the whole image in one abc9 run whose
area recovery can deepen every cone off its critical path. The depth of the
new steps in the image is therefore not fixed by this change, although each
step now has at most nine inputs and the fields at most six.
