# Spy unit test

`make spy-test` runs two benches. `tb/unit/spy/spy_tb.sv` is built with
Verilator and runs the whole spy unit against the SDRAM model of `tb/models`,
which stops the run on any command, timing, refresh or bus violation. The
start-up wait is cut to 400 cycles in the unit and in the model. The run
takes 616 µs of simulated time and under a second. `tb/unit/spy/spy_reset_tb.sv`
runs in Icarus with four-state values: every input is unknown until the
resets are asserted, and once they are released no SDRAM command, mask,
`reg_done`, `capture_running`, tap write or `readback_valid` may be unknown
while the memory starts and a 200-word capture is written and read back.

## Result at d7b20eb

    spy_tb: tap FIFO peak 51 words while the link delivered at the full core rate
    sdram_model: 196 ACTIVE, 506 READ, 282 WRITE, 83 AUTO REFRESH, 24728 words written, 29558 read
    88 passed, 0 failed

The four-state run at d7b20eb:

    7 passed, 0 failed

| Case | What it shows |
|---|---|
| start-up | an access in the first cycle after the reset reads state 5, then idle |
| register rules | READ_ONLY, NO_REGISTER, W reads 0, SPY_LENGTH limits |
| full rate, wrap | 8,000 words from 2^24 - 3,000 at 85.71 M words/s, across the end of memory, with refresh, read back word for word, none lost |
| register and fast-command triggers | sources 0 and 1, 700 words each, read back word for word |
| ignored triggers | no capture armed, the other source armed, during readback, saturation |
| readback address | 25 words from 2^24 - 10, SPY_READ_ADDR then reads 15 |
| BUSY collisions | SPY_ARM during readback and capture, SPY_READ_ADDR while armed and during capture |
| link drop | a drop marker and a 20 µs pause of the selected link mid-capture, nothing lost or added |
| overflow | the SDRAM clocks held for 12 µs, 528 words lost, the readback gaps equal SPY_LOST |
| core reset | the tap FIFO emptied without a count, the capture completes in order |
| sdram reset | mid-capture, an access in the first cycle after it, start-up again, a new capture |
| eth reset | the readback FIFO empties, the readback runs again |
| bx reset | no trigger is made, the armed capture stays armed, the next fast command starts it |
| every case | no readback word finds its FIFO full |

## Checks seen to fail

Four faults were planted, one at a time, in copies of `rtl/spy` and run with
the same testbench:

| Fault | Result |
|---|---|
| `T_RFC` of 9 cycles instead of 15 | the model stops the run: `[tRFC] command 67.50 ns after AUTO REFRESH at 3306.938 ns` |
| read data taken a cycle early (`READ_CAPTURE = CAS_LATENCY + 1`) | every readback mismatches, for example 8,000 of 8,000 words |
| SPs with a zero hitmap stored by the tap | every readback mismatches from the first extra word, for example 7,990 of 8,000 |
| readback room judged at 511 words instead of 496 | 1,680 words found the readback FIFO full, and four readbacks mismatch |

The readback address check failed on the unit as first written: it read 16
for 15, because the fetch address was taken a cycle after the words ahead of
it while the prefetch ran. Both are now taken in the same cycle.

In the four-state run, `sdram_cke` tied to an unknown value was counted on
1,482 cycles and failed the run.

The first testbench read the readback port just after the clock edge and
lost one word in 3,000 to the race. It now takes each word between edges.
The first four-state bench gave `$isunknown` the whole group of outputs, and
Icarus reported four unknown samples whose values, printed in the same
statement, were all known. The bench now reduces the group with XOR and
compares with `x`, which finds no unknown value in the same run.

## Not checked

- The SDRAM model has no delays on its command inputs, so the write and
  command budget of the I/O timing document is checked only by arithmetic.
- The unit is not yet in the top-level testbench, so no readback has crossed
  the register bus or Ethernet.
