# Netlist smoke test

The image is synthesized as `flow/synth.ys` does (`read_slang`,
`synth_ecp5 -nowidelut`, flattened) and written as a Verilog netlist. The
image testbench then runs the `baseline` case on that netlist in Verilator,
with the cell models of the installed Yosys (`ecp5/cells_sim.v` and
`simcells.v`, read in place) and the testbench's models of the I/O and clock
cells, and compares every output word with the model as the RTL run does.
You repeat it with

```
make BUILD=build/release gate-smoke
```

The target first runs the same case on the RTL in the same testbench build.
That build has no hooks, because the hooks reach into the RTL hierarchy, so
it cannot find stimulus time zero from the timing unit and is given it
(`+origin_ns=8525`, where the hooks find s = 1 at 8.562 µs). The RTL run
fails if that time is wrong.

## Set-up

| Item | Commit 0309cbe | Commit e3c6a8f |
|---|---|---|
| LUT4, TRELLIS_FF | 51,255, 41,157 | 50,873, 40,551 |
| CCU2C, TRELLIS_DPR16X4 | 7,496, 938 | 7,264, 945 |
| DP16KD, MULT18X18D | 124, 16 | 126, 16 |
| Synthesis | 772 s | 475 s |

The netlist also keeps 12 IDDRX2F, 16 ODDRX2F, 5 IDDRX1F, 7 ODDRX1F, 5
DELAYG, 5 ECLKSYNCB, 3 CLKDIVF, 4 EHXPLLL, 1 OSCG and 32 tristate buffers,
which the testbench's own models cover. Four steps were needed to simulate
it:

* The installed library declares DP16KD with its ports and parameters and no
  behaviour, so `tb/release/dp16kd_model.sv` models the block RAM forms that
  synthesis uses (36-bit pseudo dual port with byte enables, 18, 9 and 4-bit
  true dual port, no output register) and is read first, because Verilator
  keeps the first of two declarations.
* The installed library has no MULT18X18D, so `tb/release/mult18x18d_model.sv`
  models the unregistered multiplier that synthesis gives the centroid.
* Synthesis writes `DEL_VALUE("DELAY0")` on the RGMII input delays, which the
  packer needs, and the delay model takes a number, so the target writes 0
  into a copy of the netlist.
* The 180 MB of C++ take hours at the usual `-Os`, so the netlist build is
  compiled at `-O0`. Verilating takes about 8 minutes and compiling about 2.

## Results

| Run | Checks passed | Failed | Events received (link 0, link 1) | Frames | Latency max | Wall time |
|---|---|---|---|---|---|---|
| RTL of 0309cbe, same testbench build | 2,385 | 0 | 1,250, 1,253 | 235, 239 | 3,158.8 ns | 5 s |
| Netlist of 0309cbe without a block RAM model | 0 | 2,001 | 0, 0 | 0, 0 | | 24 s |
| Netlist of 0309cbe with the block RAM model | 2,385 | 0 | 1,250, 1,253 | 235, 239 | 3,158.8 ns | 43 s |
| RTL of e3c6a8f, `make gate-smoke` | 2,385 | 0 | 1,250, 1,253 | 235, 239 | 3,158.8 ns | 2 s |
| Netlist of e3c6a8f, `make gate-smoke` | 2,385 | 0 | 1,250, 1,253 | 235, 239 | 3,158.8 ns | 36 s |

The netlist with the block RAM model gives the RTL's figures line for line,
for 69 µs of simulated time. On an export of e3c6a8f the whole target took
17 minutes: 8 for synthesis and 9 for the two builds and runs.

Three more cases that set no register and apply no reset or drop pass on the
netlist of e3c6a8f as well (and gave the same counts on 0309cbe), run by hand
on the target's build with

```
scripts/run_top_cases.sh --bin build/release/gate/obj/tb_top --casegen build/release/model/casegen \
  --out build/release/gate/netlist --timeout 3600 --plusargs "+origin_ns=8525" drift one_cluster_per_sp track_window
```

| Case | Checks passed | Failed | Wall time |
|---|---|---|---|
| `drift` | 2,517 | 0 | 48 s |
| `one_cluster_per_sp` | 2,936 | 0 | 49 s |
| `track_window` | 2,469 | 0 | 47 s |

## Cause of the first failure

Without a block RAM model every DP16KD reads 0. The netlist then sent sync
columns at the right times but no frame:

```
FAIL at 69.250 us: link 0 era 0 event seq 0 BXID 0 was never received
tb:   0            0        0    0     1001          0       0     9             0.0              0.0
0 passed, 2001 failed
```

Probes bound into the netlist showed each engine slot offering a cluster word
from 9.1 µs on that the encoder never took, and the events piling up inside
slot 0. The fault was narrowed down on two small netlists. The crossing FIFO
alone (`async_fifo`, 16 bits wide) passes its bench at a depth of 16, which
maps to LUT RAM, and fails every word at a depth of 512, which maps to a
DP16KD (`mismatch at word 1: got 0`). The engine slot's own netlist fails all
14 directed events of its bench with a time-out, and passes them, and 3,000
random events, once the block RAM model is added. The image netlist then
passes.

## Rerun at 85fd4b0

`make gate-smoke` on an export of commit 85fd4b0, with the register stages
between units, passed: the baseline case gave 2,385 checks and none failed on
the RTL and on the synthesized netlist alike, and the same event counts at
every progress line of the two logs.

## Rerun at a5d571a

`make gate-smoke` on an export of a5d571a passed: the baseline case gave
2,385 checks and none failed on the RTL and on the netlist, with the same
received, matched and frame counts and the same latencies (2,775.5 and
2,992.1 ns at most on links 0 and 1).

## Rerun at 59f4391

`make release-checks` on an export of commit 59f4391 synthesized the image
with the area and path cuts and ran `baseline` on the RTL and on the netlist:
2,385 checks and none failed on each, with the same received, matched and
frame counts and the same latencies (2,782.1 and 3,015.5 ns at most on links
0 and 1).

## Not checked

Only `baseline` is run by the target. The Ethernet and SDRAM paths are not
exercised, because the build without hooks has no RGMII host and no SDRAM
model. The netlist is simulated with zero delays and two-state values, so the
run says nothing about timing or unknown values. The block RAM model covers
only the forms that synthesis gives the image, and it stops the run on any
other.
