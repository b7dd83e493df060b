# Core registers and monitor out of context

The core register block with its counter bank and monitor (`core_registers`)
was placed and routed alone on the LFE5U-85F CABGA756, speed 8, at 115 MHz,
a third above the 85.71 MHz core clock. The committed RTL (run 8, commit
a140775) meets the target on all three seeds, at 123.8 to 126.3 MHz.

## Command

```
make coreregs-ooc
```

The target runs `synth_ecp5 -nowidelut -top core_registers` on the sources
listed in `mk/coreregs.mk`, then `nextpnr-ecp5 --85k --package CABGA756
--speed 8 --out-of-context --freq 115 --placer heap --seed N` for seeds 1, 2
and 3 in parallel, prints the routed Fmax of both clocks of every seed, and
fails unless every seed reports both clocks at or above 115 MHz. A missing
report fails too. The target failed in runs 2 to 7 on the timing, and in
run 1 on the missing reports.

## Results

| Run | Change before the run | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| 1 | first complete RTL, static placer | none | none | none |
| 2 | heap placer, single-step counters summed in 9 bits (ba87ff5) | 83.7 | 83.4 | 84.5 |
| 3 | bank issue registered, running sums selected in two steps of 16 | 84.7 | 82.9 | 85.1 |
| 4 | forwarded results matched a cycle ahead (1eb252c) | 95.9 | 96.3 | 98.8 |
| 5 | monitor visits one slot a cycle (dfd8f0e) | 99.0 | 97.9 | 99.5 |
| 6 | per-BX count registered before the answer (7a20fa2) | 107.3 | 105.1 | 103.7 |
| 7 | RAMs written a cycle after the add (51fe589) | 114.1 | 115.2 | 115.4 |
| 8 | both bank outputs registered before the bank is chosen (a140775) | 126.3 | 124.5 | 123.8 |

Fmax is that of the core clock `clk` in MHz, from the routed design. The
`bx_clk` side holds only the toggle flip-flop of the snapshot synchronizer
and reaches 969 MHz or more in every run.

Lines from the seed 2 report of run 8:

```
Info: 	              DP16KD:      16/    208     7%
Info: 	          TRELLIS_FF:    3195/  83640     3%
Info: 	        TRELLIS_COMB:    7420/  83640     8%
Info: Max frequency for clock    'clk': 124.55 MHz (PASS at 115.00 MHz)
```

Synthesis gives 3,814 LUT4, 1,156 carry cells, 96 TRELLIS_DPR16X4 and 3,195
flip-flops. The counter bank alone, synthesized with the block's parameters,
takes 1,535 LUT4 and 664 carry cells, and the monitor alone 1,542 LUT4, 236
carry cells and the 96 LUT RAMs of its event queues.

## Cause and fix

Run 1 used the static placer of the other units. Its RAM overlap stayed at
25% for more than nine minutes on all three seeds, and the runs were stopped,
so the block uses the heap placer.

Runs 2 and 3 failed on the counter bank's select of one running sum out of
114, whose address came from the access decode in the same cycle and fanned
out across the block (9.5 ns of routing in run 2). The issue was registered
and the select split over two stages, and then the monitor's add stage led:
three address compares for the forwarded results in front of the 32-bit add.
The compares were moved a cycle ahead in both RAM pipelines (run 4). The
monitor's round-robin pick over eight slots came next, and a visit of one
slot a cycle replaced it (run 5). The last three runs took the slow RAM
output (4.26 ns clock to output) and the RAM inputs off logic: the per-BX
count read is registered once, the RAMs are written from the registered
result with a third forwarded result, and both bank outputs are registered
before the bank is chosen. The worst paths of run 8 are the counter bank's
forward select and add into the read data register (7.9 ns, seeds 1 and 3)
and the RAM output through the seven-block depth select of a bank (8.0 ns,
seed 2).

## Not checked

Hold time is not reported by these runs. The block has not been placed in
the full image, where its 7,420 COMB cells, three times the 2,500 LUTs of the
unit plan, add to a device that was 90% full in the last full run.
