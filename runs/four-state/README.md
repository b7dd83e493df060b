# Four-state run

The image runs for 30 µs in Icarus 13 after a 200 ns board reset, and the
testbench checks, on every edge of each domain's clock once that domain has
left reset, that no control net at the unit boundaries and no output pin is
unknown or floating. The latest run was made on an export of commit
e9b3bcf, after the receiver's rework in 59b75df, with

```
make BUILD=build/verif four-state
make BUILD=build/verif four-state-selftest
```

and it passes. The run takes about 80 s after elaboration.

## Set-up

Icarus does not read the image's SystemVerilog (unpacked array parameters,
`inside`), so the run uses the RTL as Yosys elaborates it: `read_slang`,
`proc` and `write_verilog`, with no optimization beyond removing unused wires.
Every register without an initial value starts unknown. Note that `proc`
turns an `if` into a multiplexer, and an unknown select then gives an unknown
result where an RTL simulator would take the `else` branch, so this run is
more pessimistic than a four-state RTL run. The synthesis define gives the
RGMII input delays the `DEL_VALUE` string that the packer needs, and the run
sets it back to the number that the delay model takes (`setparam`). The
testbench sets every data pin 1 ns after time zero, so that the delay models
see a change.

The stimulus is K28.5 on every front-end lane at 600 Mb/s, a BX reset every
200 BX, idle RGMII receive pins and the SDRAM model on the memory pins.

| Domain | Nets checked on its clock |
|---|---|
| core | `word_valid`, `word_ready`, `record_valid`, `record_ready`, `ev_valid`, `ev_ready`, `sp_valid`, `sp_ready`, `link_state`, `link_reset_request`, `slot_busy`, `core_reg_valid`, `core_reg_done`, `capture_running` |
| tx | `sum_valid`, `sum_ready`, `clu_valid`, `clu_ready`, `col_request`, `tx_reg_valid`, `tx_reg_done`, pins `out_clk`, `out_data` |
| bx | `bx_reg_valid`, `bx_reg_done` |
| sdram | `sdram_reg_valid`, `sdram_reg_done`, every SDRAM pin except `sdram_dq` |
| eth | `request_valid`, `request_ready`, `request_last` (with `request_valid`), `response_valid`, `response_ready`, `readback_valid`, `readback_ready`, every Ethernet output pin |
| all live | `led` |

`sdram_dq` is left out, because the SDRAM model drives unknown data between
tOH and tAC by design, and `eth_mdio` because nothing drives it.

## Results

| Commit | Passed | Failed | Unknown nets |
|---|---|---|---|
| c52ad74 | 125,395 | 1,869 | `link_state` of links 2 and 3 (1,868 samples), `out_data` (1) |
| a29e69e | 125,395 | 1,869 | `link_state` of links 0 and 1 (1,868 samples), `out_data` (1) |
| ad9474c | 127,264 | 0 | none |
| e9b3bcf | 127,264 | 0 | none |

```
four_state: 15.2 us, domains live: rx 1111 core 1 bx 1 tx 1 sdram 1 eth 1 rgmii_rx 1, 43310 passed, 0 failed
127264 passed, 0 failed
```

## Causes and fixes

`link_state` was unknown because of the clock activity divider of each link
receiver (`activity`). The divider has a start value and no reset, and it
counts only while the lock synchronizer reads 1, so an unknown synchronizer
turns it unknown for good through the elaborated multiplexer. Commit a29e69e
cleared the synchronizer while the PLL of links 2 and 3 is unlocked. Links 0
and 1 have no PLL, their lock input was tied high, and their synchronizer had
no reset. Their receive clocks also ran for two edges in the first 20 ns,
before the first oscillator edge had set the start-up sequencer, so the
divider sampled the unknown synchronizer at once.

Since commit 6aa99c7 the clocking unit reports links 0 and 1 unlocked while
a synchronized copy of the board reset is high (`board_held`), which clears
their lock synchronizers on the first oscillator edge, and the start-up sequencers start
in their reset state (divider held, edge clock running). That state equals
the configured state of those flip-flops (`REGSET` of the synthesized
cells), and the receive clocks of links 0 and 1 are held through the board
reset, so the device behaves as before.

`out_data` was unknown for one 600 Mb/s bit at the start of the first frame
after the tx reset. The gearbox tail of each lane (`code_tail`) is cleared
at reset but is loaded in phase 1 from `code`, in the same cycle as `code`
takes its first symbol, so it took two bits of the symbol register, which
has no reset. The transmitter now clears `code` at reset too (6aa99c7). The first
symbol after a reset then starts with two zero bits. The receiver is not
framed at that point, so no word changes.

The two traces came from a VCD of the elaborated run (`$dumpvars` on the
transmitter, receiver 0 and the clocking unit):

```
    8377.500 transmitter[0].tx.started 1
    8377.500 transmitter[0].tx.\g_lane[0].code_tail x
    8384.167 transmitter[0].tx.\g_lane[0].nibble x00
       1.833 receiver[0].rx.locked_rx 0
       1.833 receiver[0].rx.activity 0x
```

A first attempt drove the lock input of links 0 and 1 from the board reset
itself. It failed with the same 1,868 samples, because that net is already
high at time zero, so Icarus sees no reset edge, and the receive clocks ran
before any oscillator edge.

## Self-test

`make four-state-selftest` runs the same check on a copy of the RTL with the
reset of the request stream's output count taken out (`output_count` in the
Ethernet request buffer). The run must fail and name `request_valid`, which
it does, and `request_valid` is now the only net that it reports:

```
four_state: dut.request_valid first unknown at 6.612 us (x)
four_state: dut.request_valid unknown in 2949 samples
124315 passed, 2949 failed
four-state-selftest: the planted unknown is reported on dut.request_valid
1 passed, 0 failed
```

## Not checked

Internal state of the units, data nets (checked only where a valid qualifies
them) and the ready nets of the spy tap are not checked. The run does not
apply a domain reset alone, send a register access or join a link, so the
datapath after a join is not covered. Within each domain the nets are sampled
at the rising edge of its clock, so an unknown shorter than a clock period on
an output pin can be missed between edges.

## Rerun at 85fd4b0

`make four-state four-state-selftest` on an export of commit 85fd4b0 passed
with 127,264 checks and none failed, and the self-test still reported the
planted unknown on `request_valid` (2,949 failures).

## Rerun at a5d571a

`make four-state` on an export of commit a5d571a, which has the label
accumulator without its zero entry, the pulse crossings reset on both sides
and the one-cycle link trackers, passed with 127,264 checks and none failed.
The self-test was not rerun.

## Rerun at 1172a3c and 59f4391

`make release-checks` on an export of 1172a3c failed the four-state run with
4,817 of 127,264 checks: the clock-alive bits of links 2 and 3 in
`LINK_STATE` were unknown from 8.41 µs on. The receiver's activity count had
been stopped while a domain reset held a receiver that was not hunting, and
the receive clock of the PLL links runs before the core's first reset
request reaches the write side, so the count took the unknown state. The
count now runs whenever the PLL is locked and only the bit that the core sees
is held, reloaded whenever the hold is off (59f4391). On an export of
59f4391 the run passed 127,264 of 127,264 checks and the self-test reported
the planted unknown on `request_valid` (2,949 failures).
