# Rate runs of the image

These runs drive the image testbench for up to 98,448 BX (2.46 ms) at the
full generated rate, with a BX reset at the start of every orbit. A probe
bound into the image (`tb/release/rate_probe.sv`) counts the SP words that
the aligner reads, the headers and cluster words that the slots hand to the
encoder, every live link that stops being live, slot busy cycles and the
depth of each slot queue, from the cycle when every link is live to the end
of the stimulus. A second probe (`tb/release/throughput_probe.sv`) sorts
every cycle of the close by what holds the oldest open event and every wait
of the head descriptor by the state of its slot. The testbench compares every
output word and counter with the model as in the short cases. The runs are
made with

```
make BUILD=build/release rate-run
```

which builds the testbench with both probes and runs `scripts/rate_run.py` on
the four cases in `tests/cases/release`. The script fails a case on any
failed check, on an SP count at the aligner more than 1% away from the SPs
that the model's links sent, on more than 210 M words/s out, a live link
lost or an event later than 8 µs. A case of the full 98,448 BX also fails on
an SP rate more than 1% away from the generated 159.5 M/s. Each 98,448 BX
case takes about 200 to 260 s of simulation, and the whole target about 11
minutes.

## Results

The first runs were made on exports of 44c380a and e3c6a8f, which gave the
same figures. Only one cluster per SP over 28,800 BX passed. The image fell
behind the generated events, and every run past 32,768 BX after the join
went wrong. With the fixes below every case passes. The figures after the
fixes are from `make rate-run` on an export of efd1e54, 4 passed and 0
failed. An export of c52ad74 gives the same checks and figures in 11
minutes.

| Figure | `rate_generated_short` | `rate_generated` | `rate_one_cluster_short` | `rate_one_cluster` |
|---|---|---|---|---|
| BX in the case | 5,000 | 98,448 | 30,732 | 98,448 |
| Result before | fails | stops at BX 5,936 | passes | fails from BX 34,488 |
| Result after | passes | passes | passes | passes |
| Checks passed, failed, before | 6,520, 2,017 | no result | 59,019, 0 | 159,173, 67,275 |
| Checks passed, failed, after | 7,858, 0 | 194,770, 0 | 59,019, 0 | 194,457, 0 |
| Measured window | 81.9 µs | 2,418 µs | 725.2 µs | 2,418 µs |
| SP words read by the aligner, after | 12,578 | 386,035 | 116,052 | 386,503 |
| SP rate in, after (generated 159.5 M/s) | 153.6 M/s | 159.7 M/s | 160.0 M/s | 159.8 M/s |
| Headers and clusters out, before | 94.7 M/s | | 199.0 M/s | 145.5 M/s |
| Headers and clusters out, after | 121.7 M/s | 131.7 M/s | 199.0 M/s | 199.5 M/s |
| Live links dropped, after | 0 | 0 | 0 | 0 |
| Latency max, before (link 0, link 1) | 10.53, 10.39 µs | | 3.61, 3.89 µs | 3.91, 3.96 µs |
| Latency max, after | 3.74, 3.71 µs | 4.59, 4.78 µs | 3.64, 3.86 µs | 3.89, 3.89 µs |
| Latency mean, after | 2.13, 2.10 µs | 2.14, 2.15 µs | 1.95, 2.09 µs | 2.01, 1.99 µs |
| Slot queue, most waiting, after | 2 | 2 | 2 | 2 |
| Slot busy, after | 88.4 to 89.5% | 93.9 to 94.3% | 83.5 to 83.8% | 83.7 to 83.8% |

At one cluster per SP the output carries 199.5 M words/s over the full
length, 95.0% of the 210 M words/s of the two links, against 199.3 M words/s
in the model rate run (`runs/model-rate`). The slowest generated event took
4.78 µs from its last EE to its last word, against 3.83 µs in the model.

## Generated events fell behind

With the generated events the first wrong event was seq 3604, 1,884 BX after
the join, which left with the lost flag and fewer clusters than the model
gives. By the end of the 5,000 BX case the slowest event took 10.5 µs, and
700 of the 2,793 events were wrong.

```
FAIL at 100.459 us: link 0 era 0 event seq 3604 BXID 1884 word 0 (header): expected 75c01000 got 75c00804
```

The SP rate of 153.6 M/s that the first record gave for this case was not
the cause. The aligner read the same 12,578 SPs before and after the fix,
and the model's links sent 12,576 in that window, so the first 5,000 BX of
`rate_generated` carry 153.6 M SP/s of their own. The close was the
bottleneck. It counted the events in its two pipeline stages (record read
and descriptor build) against its two-entry descriptor queue, so it could
close at most one event in two cycles, while the generated events need 0.47
a cycle. The throughput probe on the 5,000 BX case:

| Close cycles (16,322 from the first record) | Before | After |
|---|---|---|
| Events closed | 7,272 | 7,615 |
| Waiting for descriptor room | 6,690 (41.0%) | 2,329 (14.3%) |
| Waiting for a chip to release | 1,968 | 4,718 |
| Waiting for a link's EE | 390 | 1,658 |
| Head descriptor waiting for its slot | 1,216 | 3,217 |
| Largest lead of a chip over the close | 508 events | 228 events |

The close now has a queue of 16 descriptors, a head register in front of a
LUT RAM (0273bae). Over the full `rate_generated` the close waited for room
in 71,343 of 216,569 cycles and the head descriptor waited for its slot in
96,760, every time because the slot still held event `s - 8`, which the
switch frees in sequence order only. The chips led the close by 301 events
at most. This in-order freeing is the next limit, and it is why the slowest
event takes 4.78 µs against the model's 3.83 µs, which leaves the switch
out.

The full-length case had stopped on the sort buffer's read-write check of
chip 0:

```
%Fatal: block_ram.sv:38: ... chip[0].buffer.records.unchecked: read and write meet at address 259
```

A release writes the record of `released + 1`, and its window test and start
flag are two registers old, so a release allowed at a lead of 509 events over
the close could write the record at `close + 512`, the address that the close
was reading. The close fell that far behind only because of its queue, but
the window admitted the collision at any lead of 509. It now holds releases
to a lead of 508 (fa845d3), so the collision cannot happen at any lead, and
`make core-backpressure` runs the aligner bench with slow engines, which
stops on the same check with the old window.

## Events went wrong 32,768 BX after the join

In `rate_one_cluster` every event from seq 34,488 on, exactly 2^15 BX after
the join at BX 1720, closed with FTYPE 1 and every link missing, although
every link stayed live:

```
FAIL at 867.625 us: link 0 era 0 event seq 34488 BXID 692 word 0 (header): expected 2b400c00 got 2b400178
```

The close decided whether a link counts for event `s` by the 16-bit
difference between `s` and the sequence number at which the link joined,
which turns over 32,768 BX after the join. The covered end of a dropped
link's range was compared the same way, so a link that stayed down showed as
present again 65,536 BX after its range. The model keeps 64-bit sequence
numbers and has neither limit. The close now keeps both orders in flags, set
by equality with the close pointer or by a test made every cycle from the
moment a range freezes (70015fa). A new case of the aligner rule bench
(`make core-test`) runs two links 67,072 BX past their join with one SP per
chip every 32 BX. On the old close it fails from 32,768 BX after the join,
with 33,792 of 67,008 events wrong.

The same case found a third fault. A chip without SPs kept its sort target
at the start value while its limits ran on, and once the local counter was
32,768 BX past it the chip stopped releasing and the close waited for it for
ever. In the rule bench, where links 2 and 3 never join, the close stopped
at seq 32,767, and an image with a link that never joins stops the same way
0.82 ms after the aligner's first record. The target now follows the release
pointer, and a
dropped link's covered BX no longer enters the chip's limit, since the local
counter has passed it (fa845d3).

A fourth limit of the same kind lay in the link's search for its next BX
reset, which compared the reset ring with the link's epoch start by 16-bit
difference. A BX reset that came 40,000 BX after the join, with none between,
dropped the link for a protocol error at its closing EE. The epoch start now
moves up to the covered BX with every accepted EE (6a57785), and a rule case
that fails before the change shows it.

## Case ends

The first trial of `rate_one_cluster_short` ended 768 BX after its last BX
reset. The flywheel then started an epoch 3,564 BX after that reset, while
the counters were read over RGMII after the stimulus, and the run failed on
`BX_FLYWHEEL: model 0, image 1`. Every case now ends 500 BX after a BX
reset, so the next flywheel epoch start falls after the counters are read.

## Rerun with the register stages between units

`make rate-run` on an export of commit 02cb31f, which has the register
stages between units of the twelfth and thirteenth full runs (the receiver's
registered port and longer decode, the tracker's registered intake, the
credit link between the slots and the encoder, the slot FIFOs' output
register), passed 4 and failed 0 in about 11 minutes. The rate probe counts
the words handed to the encoder by their valid alone, because the slots now
send on credits.

| Figure | `rate_generated_short` | `rate_generated` | `rate_one_cluster_short` | `rate_one_cluster` |
|---|---|---|---|---|
| Checks passed, failed | 7,859, 0 | 194,772, 0 | 59,020, 0 | 194,458, 0 |
| SP rate in (generated 159.5 M/s) | 153.6 M/s | 159.6 M/s | 160.0 M/s | 159.8 M/s |
| Headers and clusters out | 121.9 M/s | 131.7 M/s | 199.1 M/s | 199.5 M/s |
| Live links dropped | 0 | 0 | 0 | 0 |
| Latency max (link 0, link 1) | 3.83, 3.78 µs | 4.66, 4.84 µs | 3.68, 3.93 µs | 3.96, 3.96 µs |
| Slot queue, most waiting | 2 | 2 | 2 | 2 |

The slowest event takes up to 60 ns longer than before, the added stages at
the receiver, the tracker and the slot crossing, and every rate is unchanged.

```
rate_run: rate_generated: SP rate in 159.64 M/s, sent 159.64 M/s in the window (386033 SPs), generated 159.5
rate_run: rate_one_cluster: headers and clusters out 199.54 M words/s of 210.0, 96535 headers, 385970 clusters
4 passed, 0 failed
```

## After the tracker change

`make rate-run` on an export of a5d571a, whose link trackers take every word
in one core cycle and time each EE from its arrival at the receiver, passed
4 of 4 cases in about 11 minutes.

| Figure | `rate_generated_short` | `rate_generated` | `rate_one_cluster_short` | `rate_one_cluster` |
|---|---|---|---|---|
| Checks passed, failed | 7,859, 0 | 194,772, 0 | 59,020, 0 | 194,458, 0 |
| SP rate at the aligner (M/s) | 153.55 | 159.64 | 160.02 | 159.84 |
| Words out (M/s of 210) | 121.90 | 131.69 | 199.07 | 199.54 |
| Live links dropped | 0 | 0 | 0 | 0 |
| Longest latency, links 0 and 1 (ns) | 3,758.8, 3,708.8 | 4,508.6, 4,808.6 | 3,658.6, 3,892.0 | 3,908.3, 3,942.0 |

An export of f6ad76c, which differs only in the stall count's enable, gave
the same figures.

## Not measured

The probe counts words into the encoder, not at the pins, and fill words are
not counted. The slot queue figure is the image's own measure (the closed
events waiting in the 16-entry descriptor queue for each slot, at most two),
which is not the quantity of the model's 13 to 15 events waiting, so the two
cannot be compared. The slot busy flag is set while any event is inside the
slot, including events whose words wait for the encoder, so its share is not
the engine load of the model (52% to 53%). No case keeps a link down for
more than 32,768 BX and then joins it again, so the dropped-link part of the
sort buffer change is shown by reasoning only. The rate runs send a BX reset
every orbit, so a link live for more than 32,768 BX without one is covered by
the rule bench alone.

## Rerun at 59f4391

`make release-checks` on an export of commit 59f4391, with the area and path
cuts of the sixteenth run, passed the rate runs 4 of 4 in about 9 minutes.

| Case | SP rate in | Words out | Longest latency | Live links dropped |
|---|---|---|---|---|
| `rate_generated` | 159.64 M/s | 131.69 M/s | 4,831.9 ns | 0 |
| `rate_one_cluster` | 159.84 M/s | 199.54 M/s of 210 | 3,965.0 ns | 0 |
| `rate_generated_short` | 153.55 M/s, not judged | 121.90 M/s | 3,765.4 ns | 0 |
| `rate_one_cluster_short` | 160.02 M/s, not judged | 199.07 M/s | 3,898.7 ns | 0 |

Every event was right and none was missing, and no slot queue held more
than two events.
