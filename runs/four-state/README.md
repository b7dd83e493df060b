# Four-state run

The image runs for 30 µs in Icarus 13 after a 200 ns board reset, and the
testbench checks, on every edge of each domain's clock once that domain has
left reset, that no control net at the unit boundaries and no output pin is
unknown or floating. The run was made on an export of commit 44c380a and
repeated with the same result on e3c6a8f, with

```
make BUILD=build/release four-state
make BUILD=build/release four-state-selftest
```

It fails on two nets, both traced to registers without a reset.

## Set-up

Icarus does not read the image's SystemVerilog (unpacked array parameters,
`inside`), so the run uses the RTL as Yosys elaborates it: `read_slang`,
`proc` and `write_verilog`, with no optimization beyond removing unused wires.
Every register starts unknown. Note that `proc` turns an `if` into a
multiplexer, and an unknown select then gives an unknown result where an RTL
simulator would take the `else` branch, so this run is more pessimistic than a
four-state RTL run. The synthesis define gives the RGMII input delays the
`DEL_VALUE` string that the packer needs, and the run sets it back to the
number that the delay model takes (`setparam`). The testbench sets every data
pin 1 ns after time zero, so that the delay models see a change.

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

Every domain leaves reset by 8.4 µs. The run takes 80 s.

```
four_state: out_data first unknown at 8.398 us (xxxxxxxxxxxxxx)
four_state: dut.link_state first unknown at 8.411 us (0000xxxx00000000)
four_state: out_data unknown in 1 samples
four_state: dut.link_state unknown in 1868 samples
125395 passed, 1869 failed
```

`link_state` of links 2 and 3 is unknown for the rest of the run. Its source
is the clock activity counter of every link receiver (`activity` in the link
receiver). The counter has no reset and relies on its start value, and it
counts only while the lock synchronizer reads 1. That synchronizer has no
reset either, so it is unknown for its first two cycles, and the multiplexer
in front of the counter turns the counter unknown for good. From there
`clock_alive` of all four receivers and the aligner's link states of links
2 and 3 become unknown. An RTL simulator holds the counter in those two
cycles, and the device starts it at 0, so the fault is in the elaborated
form. With the four counter multiplexers changed to hold on an unknown
select (with sed, in a copy of the elaborated netlist), `link_state` stays
known and only `out_data` fails (127,263 passed, 1 failed). A reset on the
lock synchronizer would remove the pessimism at its source.

`out_data` is unknown for one 600 Mb/s bit at the start of the first frame
after the tx reset. The first nibble of each lane takes two bits from
`code_tail` in the link transmitter, which has no reset. In the device the
first symbol after a tx reset therefore carries two bits left from before the
reset (or from power-up). The receiver is not framed yet at that point, so
no word is affected, but the pin is not defined.

| Net | Samples unknown | Cause | Fix |
|---|---|---|---|
| `link_state` (links 2, 3) | 1,868 | receiver activity counter, lock synchronizer without reset | reset the lock synchronizer with the receiver |
| `out_data` | 1 | `code_tail` of the link transmitter without reset | reset `code_tail` with the transmitter |

## Self-test

`make four-state-selftest` runs the same check on a copy of the RTL with the
reset of the request stream's output count taken out (`output_count` in the
Ethernet request buffer). The run must fail and name `request_valid`, which
it does:

```
four_state: dut.request_valid first unknown at 6.612 us (x)
122446 passed, 4818 failed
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

## Rerun after the two reset fixes

Commit a29e69e clears the receiver's lock synchronizer while its PLL is
unlocked and the transmitter's gearbox tail at reset. The rerun on an export
of that commit still fails with the same counts. The clock-alive bits of links
2 and 3 are now known, and those of links 0 and 1 stay unknown, because their
lock input is tied low and their synchronizer has no reset, so its first two
cycles are unknown and the elaborated multiplexer keeps the activity divider
unknown. The single unknown sample of `out_data` at 8.398 µs remains, and its
source is not traced yet.

```
four_state: dut.link_state first unknown at 8.411 us (000011xx00000000)
four_state: out_data unknown in 1 samples
125395 passed, 1869 failed
```
