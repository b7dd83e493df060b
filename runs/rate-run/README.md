# Rate runs of the image

These runs drive the image testbench for up to 98,448 BX (2.46 ms) at the
full generated rate, with a BX reset at the start of every orbit. A probe
bound into the image (`tb/release/rate_probe.sv`) counts the SP words that
the aligner reads, the headers and cluster words that the slots hand to the
encoder, every live link that stops being live, slot busy cycles and the
depth of each slot queue, from the cycle when every link is live to the end
of the stimulus. The testbench compares every output word and counter with
the model as in the short cases. The runs were made on an export of commit
44c380a and repeated with the same figures on an export of e3c6a8f (the
register and encoder changes between them alter no rate), with

```
make BUILD=build/release rate-run
```

which builds the testbench with the probe and runs `scripts/rate_run.py` on
the four cases in `tests/cases/release`. The script fails a case on any
failed check, an SP rate more than 1% away from the generated 159.5 M/s,
more than 210 M words/s out, a live link lost or an event later than 8 µs.
Each 98,448 BX case takes about 150 to 200 s of simulation, and the whole
target about 10 minutes.

## Results

The image keeps up with one cluster per SP for 28,800 BX, but not with the
generated events, and every run past 32,768 BX after the join goes wrong.

| Figure | `rate_generated_short` | `rate_generated` | `rate_one_cluster_short` | `rate_one_cluster` |
|---|---|---|---|---|
| BX in the case | 5,000 | 98,448 | 30,732 | 98,448 |
| Result | fails | stops at BX 5,936 | passes | fails from BX 34,488 |
| Checks passed, failed | 6,520, 2,017 | no result | 59,019, 0 | 159,173, 67,275 |
| Measured window | 81.9 µs | none | 725.2 µs | 2,418 µs |
| SP words read by the aligner | 12,578 | | 116,052 | 386,503 |
| SP rate in (generated 159.5 M/s) | 153.6 M/s | | 160.0 M/s | 159.8 M/s |
| Headers and clusters out (of 210 M/s) | 94.7 M/s | | 199.0 M/s | 145.5 M/s |
| Live links dropped | 0 | | 0 | 0 |
| Latency, max (link 0, link 1) | 10.53, 10.39 µs | | 3.61, 3.89 µs | 3.91, 3.96 µs |
| Latency, mean (link 0, link 1) | 5.77, 5.76 µs | | 1.98, 2.13 µs | 1.59, 1.58 µs |
| Slot queue, most waiting | 1 | | 1 | 1 |
| Slot busy | 89.9 to 91.1% | | 96.6 to 96.9% | 96.2% |

At one cluster per SP the output carries 199.0 M words/s, 94.7% of the
210 M words/s of the two links, against 199.3 M words/s in the model rate
run (`runs/model-rate`). The slowest event took 3.89 µs from its last EE to
its last word, against 7.63 µs in the model, and no healthy link was
dropped.

## Generated events fall behind

With the generated events the image reads SPs at 153.6 M/s, 3.7% below the
rate at which they arrive, and the backlog grows. The first wrong event is
seq 3604, 1,884 BX after the join, which leaves with the lost flag and fewer
clusters than the model gives:

```
FAIL at 100.459 us: link 0 era 0 event seq 3604 BXID 1884 word 0 (header): expected 75c01000 got 75c00804
FAIL at 100.475 us: link 0 era 0 event seq 3606 BXID 1886 word 0 (header): expected 75e01400 got 75e00004
```

By the end of the 5,000 BX case the slowest event takes 10.5 µs, and 700 of
the 2,793 events are wrong. The full-length case stops at 156.9 µs of
simulation on the sort buffer's read-write check of chip 0:

```
%Fatal: block_ram.sv:38: ... chip[0].buffer.records.unchecked: read and write meet at address 259
```

The model rate run found no event later than 3.83 µs on the same kind of
events, so the image's event throughput is below the model's. The engine
slot bench matches the model's cycle count for every event, which leaves the
aligner and the switch, and the model does not include the switch's
arbitration between slots that read the same chip FIFO. The cause is not
located yet. No committed image case carries more than about 800 BX of
generated traffic without a drop or a domain reset in it, which is why the
short cases do not show it.

## Events go wrong 32,768 BX after the join

In `rate_one_cluster` every event from seq 34,488 on, exactly 2^15 BX after
the join at BX 1720, closes with FTYPE 1 and every link missing, although
every link stays live:

```
FAIL at 867.625 us: link 0 era 0 event seq 34488 BXID 692 word 0 (header): expected 2b400c00 got 2b400178
FAIL at 2563.721 us: counter EVENTS_NO_LINK: model 1720, image 34488 (read 35588, of which 1100 after the stimulus)
```

Exactly 16,384 events on each link are wrong, which is the 32,768 BX from
2^15 to 2^16 after the join. That points to a 16-bit sequence comparison in
half range against the sequence number at which the links joined, which a
BX reset in step with the flywheel does not renew. A link stays joined for
far longer than 0.82 ms in operation. `rate_one_cluster_short` ends before
that point and passes.

## Case ends

The first trial of `rate_one_cluster_short` ended 768 BX after its last BX
reset. The flywheel then started an epoch 3,564 BX after that reset, while
the counters were read over RGMII after the stimulus, and the run failed on
`BX_FLYWHEEL: model 0, image 1`. Every case now ends 500 BX after a BX
reset, so the next flywheel epoch start falls after the counters are read.

## Not measured

The probe counts words into the encoder, not at the pins, and fill words are
not counted. The slot queue figure is the image's own measure (the closed
events waiting in the aligner's two-entry descriptor queue, 0 to 2), which
is not the quantity of the model's 13 to 15 events waiting, so the two
cannot be compared. The slot busy flag is set while any event is inside the
slot, including events whose words wait for the encoder, so its share is not
the engine load of the model (52% to 53%). The SP rate is taken at the aligner, so it is below the arrival rate
whenever the image falls behind.
