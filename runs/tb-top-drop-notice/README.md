# Image cases with the drop notice

The receiver now sends a drop notice that overtakes the words queued in its
FIFO, an aligned link holds its FIFO after a closing EE until it joins, and the
aligner counts drops by cause (Interface document, section Link loss and
rejoin). `make tb-image-test` was run on a clean export of commit 1bdc2ba with
Verilator 5.046. The image self-test and all 22 image cases pass, with every
output word compared at the level the model gives each event.

## Cause and fix

A drop marker waits behind every word in the receiver FIFO, and the aligner
applies the drop only when it reads the marker. While the aligner holds a
link, for example behind its full cover queue while another link stalls, the
FIFO fills and the drop comes late. The new case `held_fifo_drop` shows it:
on the image before the change (commit e349ad1) it fails with

```
FAIL at 77.537 us: link 1 drop took 4805.0 ns, limit 1000 ns
```

and on 1bdc2ba the notice reaches the aligner ahead of the queue:

```
tb: link 1 drop notice (cause 1) at 55.080 us with 134 words and 56 EEs queued behind it
tb: link 1 drop (code) 208.3 ns after its cause at the pins
```

`stale_closing_rejoin`, a listed miss before, depended on whether three SPs
reached the aligner before or after the BX record of the join. An aligned link
now reads nothing after a closing EE until it joins, and a closing EE older
than 16 BX is stale, so the link joins discarding its old epoch whatever the
clock phases are, and the case passes with exact counters.

## Results

| Case | Checks passed | Failed | Longest latency at the pins (ns) | Drop, cause to aligner (ns) |
|---|---|---|---|---|
| held_fifo_drop | 3384 | 0 | 5892.1 | 208.3 (code), 288.3 (stall) |
| stale_closing_rejoin | 6910 | 0 | 4775.4 | 203.3 |
| code_error | 2621 | 0 | 3575.4 | 210.0 |
| disparity_error | 2592 | 0 | 3425.4 | 203.3 |
| clock_loss | 6389 | 0 | 5142.1 | 436.7 |
| lane_slip | 2597 | 0 | 3525.4 | 473.3 |
| reset_rx | 6425 | 0 | 4708.8 | 203.3 |
| stall | 2580 | 0 | 3442.1 | 226.7 after the time-out |
| drop_rejoin_skew | 6343 | 0 | 4558.7 | 208.3 |

The other 13 cases pass as before. The unit benches add a notice ahead of a
held link, notices by cause, a clock notice ahead of a frozen backlog in the
receiver (18 EEs queued behind it) and in the aligner, and a closing EE that
holds or goes stale (`make core-test`, `make link-test`, `make model-test`).

## Not covered

The FIFO of `held_fifo_drop` holds 134 of 512 words at the fault. The hold is
bounded by the 160 BX stall time-out of the stalled link, and a longer
`STALL_LIMIT` would break the 8 µs latency of the events it holds, so no case
fills the FIFO further. A PLL unlock behind a backlog runs in the unit benches
only, because with EEs every 4 BX an EE is always inside the receive pipeline
when the clock stops, which the model treats as a timing edge.

Trials of the case with EEs every 3 or 5 BX at 60% of the SP rate, on the
first version of the notice (commit 56927dc), failed elsewhere: the aligner
spends about five core cycles on an EE, its links fall behind, the stall drop
of the lagging link came 1.01 to 1.07 µs after its time-out, and three events
left 8.01 to 8.13 µs after their last EE. The interface allows an EE every BX,
so this is an open limit of the aligner's EE rate, not of the notice.
