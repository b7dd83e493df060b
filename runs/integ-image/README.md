# Integrated image: register path, crossings and image cases

The top level now holds every unit: the Ethernet MAC, the register bus with
its crossings, the bx, core and tx register blocks and the spy unit with the
SDRAM pins. The image testbench reaches it through its pins only, with the
SDRAM model and the RGMII host on them. Synthesis, pack and the crossing
check were run on a clean export of bf5a611, and `make ci BUILD=build/integ`
on a clean export of 24b54e2 (Yosys 0.69, nextpnr-ecp5 0.11.1, Verilator
5.046).

## Crossing check

The first netlist of the integrated image (1fc27be) failed `make cdc` twice:

```
cdc_check: UNSYNCHRONIZED      ?$_TBUF_ -> bus.sdram_clk, 32 paths, for example sdram_dq_$_TBUF__Y_17 -> spy.controller.dq_in_q_TRELLIS_FF_Q.DI
cdc_check: UNSYNCHRONIZED      eth_clk -> core_clk, 8 paths, for example bus.core_crossing.held_address_TRELLIS_FF_Q_5 -> link_registers.direct_status_TRELLIS_FF_Q_DI_LUT4_Z_C_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_D_Z_LUT4_D_Z_TRELLIS_FF_Q
cdc_check: cells the tracer does not know: {'$_TBUF_': 32}
```

The SDRAM DQ input registers read their pins through the tristate that drives
them, which the tracer did not know. It now reads a bidirectional pin as the
pin. The second path is a flip-flop with no source line: `memory_dff` had
merged the core crossing's domain-side address register into the lookup of
the core register block's counter map, so the new register took the eth-side
address outside the crossing. Synthesis now keeps each `reg_crossing` as a
module of its own until mapping is done, as it does for the reset copies. On
bf5a611 the check passes:

```
cdc_check: crossings by method: Gray-pointer memory 9, held handshake 8, synchronizer 33
1 passed, 0 failed
```

## Area

| Figure | c4d8805, before the new units | bf5a611, every unit |
|---|---|---|
| LUT4 | 41,034 | 51,010 |
| CCU2C | 5,351 | 7,508 |
| TRELLIS_FF | 31,324 | 40,987 |
| TRELLIS_COMB after pack | 61,122 (73%) | 77,754 (92%) |
| DP16KD | 100 | 124 |
| TRELLIS_IO | 117 | 117 |

By cell name in the netlist the new units take about 5,900 COMB in the core
register block, 2,050 in the MAC, 1,970 in the register bus, 1,570 in the
spy unit and 260 in the bx and tx register blocks. The core register block
alone is well above the 2,500 LUTs that the unit plan gives the timing unit
and the monitor counters together. The aligner's own counter bank is still in
the RTL but has no cells, because its read port is tied off.

## Image cases

The testbench writes the registers of a case over RGMII and reads them back,
applies each domain reset by a `SOFT_RESET` write sent early by the latency
that it measures once per run (958 ns from the start of the request), and
reads the counters over RGMII after the drain. `make tb-test` passes: the
replay self-test, the front-end harness with its 7 cases, and the image
self-test and 29 image cases, of which `fc_flywheel_off` and
`fc_reset_missed_everywhere` are listed misses for causes in the aligner.

| Case | Checks | Latency max, µs | Reset error, ns | Counter misses |
|---|---|---|---|---|
| baseline | 2,472 | 3.16 | | 1 |
| clock_loss | 6,424 | 5.14 | | 3 |
| code_error | 2,657 | 3.58 | | 2 |
| disparity_error | 2,628 | 3.43 | | 2 |
| drift | 2,604 | 3.48 | | 1 |
| drop_rejoin_skew | 6,379 | 4.56 | | 2 |
| early_bx_reset | 3,262 | 4.73 | | 1 |
| fc_flip_code0 to fc_flip_start (7) | 11,158 to 11,213 | 2.83 to 3.61 | | 1 or 2 |
| fill_after_cut | 1,874 | 2.41 | | 1 |
| held_fifo_drop | 3,418 | 5.89 | | 4 |
| lane_slip | 2,634 | 3.53 | | 1 |
| low_deadline | 2,624 | 3.49 | | 1 |
| one_cluster_per_sp | 3,023 | 2.71 | | 1 |
| orbit_wrap | 8,972 | 3.41 | | 1 |
| reset_bx | 4,164 | 3.67 | -1.0, -1.0 | 6 |
| reset_core | 4,160 | 3.20 | -1.0, -1.0 | 6 |
| reset_core_late | 4,034 | 3.57 | -1.0, -1.0 | 4 |
| reset_rx | 6,466 | 4.71 | +5.0, -3.3 | 1 |
| reset_tx | 4,186 | 3.60 | -1.0, -1.0 | 6 |
| short_epoch_rejoin | 7,399 | 5.29 | | 3 |
| stale_closing_rejoin | 6,945 | 4.78 | | 3 |
| stall | 2,616 | 3.44 | | 2 |
| track_window | 2,556 | 4.51 | | 1 |

The reset error is the assert and the release against the case's time, with a
bound of 4 ns for the bx, core and tx requests and 9.8 ns for a receiver.
Each case compares 82 counters with the model. The counter misses are the
`SP_WORDS` and `EE_WORDS` lines that differ, reported as listed misses
(`tests/known_counter_misses.txt`). Every other counter equals the model,
the event and slot counters within the span from 1 µs before the end of the
stimulus to 9.6 µs after it, where the image reached the model's values 0.9
to 5.3 µs after the end.

Before the forwarded clocks were kept running after the stimulus, the last
EE of links 2 and 3 stayed in the receivers, whose PLLs lost lock, and
`EE_WORDS` differed in almost every case.

## Checks seen to fail

- A `SOFT_RESET` write sent without its lead: `reset of core asserted 967.0
  ns from its planned time, limit 4.0 ns`, and the events after the reset no
  longer match.
- A counter read taken one above the core's count: `counter SP_EMPTY: 0204
  reads 0, the core counted 1 when the read arrived`.
- `FLYWHEEL` written at an address with no register: `register setting:
  access to 0108 ended with status 2`.
- The event and slot counters compared within 2 µs of the end instead of the
  age backstop: `counter EVENTS_CLOSED: model 4152, image 4029 at the end and
  5118 when read, not within 2.0 us of the end` (clock_loss).
- A missing list of counter misses: `cannot open the list of known counter
  misses /nonexistent`.
- LEDs 1 and 3 swapped in a copy of the top level: `LED 1 lit 0 with links
  ever live 1, LED 3 lit 1 with a capture run 0`.
- A copy of the bx register block whose `FLYWHEEL` resets to 0 fails
  `make regs-test`: `flywheel enable output is 0x00000000, expected
  0x00000001`.

## Not checked

The full place and route has not been run on this image, and at 92% COMB
it will be harder to close than the 73% image of the earlier runs. The
output link counters and `TRUNCATED_EVENTS` are read but not compared,
because the model marks them as depending on the clock phases.
