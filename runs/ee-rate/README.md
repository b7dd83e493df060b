# EE rate of the image

These runs find how often the front ends can send EEs before the image falls
behind. The cases were generated with `casegen` and run on the image
testbench built from an export of commit 02cb31f (Verilator 5.046). Each
short case is 4,720 BX long, with 3,000 BX of traffic after the BX reset at
BX 1720 and seed 141, and takes 15 to 24 s. The receiver FIFO depths and the
read timing come from a second build of the same testbench with
`link_lag_probe.sv` of this folder bound into the image. The two builds gave
the same check counts on every case run on both.

## How the generator spaces EEs

The `ee_interval N` key of a case sets the longest EE gap of the front ends
to `N` BX. A front end sends an EE in the last word slot that keeps its gaps
within that interval. Word slots start in groups of three, one per lane,
every 2.75 BX on average, so the key gives a few fixed spacings, which
`link_load.cpp` of this folder measures from the link words of a case:

| `ee_interval` | EE spacing on every link |
|---|---|
| 1 or 2 | one every 1.37 BX |
| 3, 4 or 5 | one every 2.75 BX |
| 6 | one every 5.50 BX |
| 8 | one every 7.32 BX |
| 12 | one every 10.98 BX |
| 16 | one every 14.67 BX |

A link has 1.09 word slots per BX (Design document, section Rates and
loads), so it can carry one EE every `1 / (1.09 - r)` BX next to `r` SPs per
BX. That is one every 2.0 BX at 60% of the SP rate and one every 11 BX at the
full rate. Beyond that the front end's own queue grows, and the model itself
drops links as stalled. `casegen` therefore refuses `ee_interval` 1 and 2 at
60%, 1, 2, 3 and 5 at the full rate, and 8 at the full rate over 13,000 BX.
An EE every BX fits the link only below 9% of the SP rate.

## Results

| Case | EE every | SP rate | Checks passed, failed | Longest latency (ns) | Drops before the stimulus ends | Deepest receiver FIFO (words) |
|---|---|---|---|---|---|---|
| `ee_every_bx_rate5` | 1.37 BX | 5% | 3,841, 3,832 | 8,158.8 | 4 stalls, 70.6 to 71.8 µs | 286, growing |
| `ee_interval 1`, SP rate 10 to 30% | 1.37 BX | 10 to 30% | 3,255 to 3,671, 4,235 to 5,309 | 7,892 to 8,109 | 4 stalls in each | |
| `ee_interval 3`, SP rate 10% | 2.75 BX | 10% | 7,459, 0 | 1,725.4 | none | 42 |
| `ee_interval 3`, SP rate 20% | 2.75 BX | 20% | 7,433, 0 | 1,875.4 | none | 51 |
| `ee_every_3bx_rate30` | 2.75 BX | 30% | 7,436, 0 | 2,158.8 | none | 49, level |
| the same over 13,000 BX | 2.75 BX | 30% | 27,449, 0 | 2,042.1 | none | 51, level |
| `ee_interval 3`, SP rate 40% | 2.75 BX | 40% | 7,434, 0 | 3,008.7 | none | 96 |
| `ee_every_3bx_rate40_long` (13,000 BX) | 2.75 BX | 40% | 27,432, 0 | 7,825.3 | none | 221, growing |
| `ee_interval 3`, SP rate 50% | 2.75 BX | 50% | 7,428, 3 | 7,925.4 | none | 237, growing |
| `ee_every_3bx_rate60` | 2.75 BX | 60% | 5,934, 2,174 | 7,958.7 | 4 stalls, 93.1 to 101.4 µs | 337, growing |
| `ee_every_6bx_rate60` | 5.50 BX | 60% | 7,436, 0 | 2,192.1 | none | 14 |
| the same over 13,000 BX | 5.50 BX | 60% | 27,434, 0 | 2,125.5 | none | 23, level |
| `ee_interval 8`, SP rate 60% | 7.32 BX | 60% | 7,418, 0 | 2,108.8 | none | 6 |
| `ee_interval 8`, full SP rate | 7.32 BX | 100% | 7,209, 0 | 2,892.1 | none | 35 |
| `ee_every_12bx_full_rate` | 10.98 BX | 100% | 7,289, 0 | 2,392.1 | none | 10 |
| `ee_interval 16`, full SP rate | 14.67 BX | 100% | 7,302, 0 | 2,692.1 | none | 9 |

`ee_interval` 4 and 5 at 60% give the spacing of 3 and fail in the same way
(2,187 failed checks, four stall drops). The three failed checks at 50% are
the counters of a link that the aligner has not caught up with when the
stimulus ends:

```
FAIL at 183.905 us: counter SP_WORDS[3]: model 1450 to 1450 (nominal 1450), image 1348 at the end and 1415 when read, never within the bounds from 1 us before the end to 9.6 us after it
```

At 60% the four links are dropped as stalled while they still send an EE
every 2.75 BX, and the events after the first drop differ from the model in
their headers:

```
tb: the aligner drops link 3 at 93.102 us
FAIL at 93.859 us: link 0 era 0 event seq 3334 BXID 1614 word 0 (header): expected 64e00800 got 64e00040
FAIL at 185.761 us: link 3 dropped at 93.102 us, the model has no drop there
FAIL at 183.905 us: counter DROPS_STALL[3]: model 0, image 1 (read 1, of which 0 after the stimulus)
```

The deepest FIFO of each 10 µs window, on links 0 to 3, shows the backlog
growing from the BX reset on:

```
ee_every_3bx_rate60   47/15/12/22  113/69/78/95  157/144/109/103  224/198/164/185  276/240/222/233  337/313/305/242
ee_every_3bx_rate30   22/3/3/3  27/32/3/3  25/24/10/4  38/10/17/10  42/11/11/10  40/9/3/10  45/9/4/3
```

## Cause

The image sustains, with no drop and every event within 8 µs, one EE every
2.75 BX on every link at 30% of the SP rate, and one every 5.5 BX at 60%. At
40% one EE every 2.75 BX passes 13,000 BX, but its backlog keeps rising. At
the full rate the image takes one every 7.3 BX over 3,000 BX and one every
11 BX with a level FIFO, which is also the most that the link carries. One EE
every 1.37 BX fails down to 5% of the SP rate, so an EE every BX can't be
sustained either.

The limit is the rate at which the aligner reads a link. The probe times the
next read after each word while the link's word is waiting in every cycle.
Such a link is read once every 3.8 to 3.9 core cycles when its words are
EEs. Where EEs are sparse an SP takes 1.3 to 1.9 cycles, and where they are
dense the reads of SPs and EEs alike slow to 2.4 to 3.2 cycles, because a
word that follows an EE waits for it:

| Case | Cycles to the next read after an EE | After an SP |
|---|---|---|
| `ee_every_bx_rate5` | 3.78 to 3.91 | 4.09 to 4.26 (23 to 51 SPs) |
| `ee_every_3bx_rate40_long` | 2.44 to 2.70 | 3.10 to 3.17 |
| `ee_every_6bx_rate60` | 1.00 to 1.41 | 1.40 to 1.93 |
| `ee_every_12bx_full_rate` | 1.00 | 1.28 to 1.32 |

A BX is 2.14 core cycles. An EE every 1.37 BX alone needs 0.73 x 3.85 =
2.8 cycles per BX, so that link falls behind with no SPs at all. At one EE
every 2.75 BX and 40% a link brings 0.76 words per BX, and the aligner
spends 2.89 cycles on each while the link is backlogged, which is 2.18 cycles
per BX against 2.14. The backlog therefore rises slowly, as the FIFO depths
show. A link whose backlog reaches the 160 BX stall limit is dropped,
because the stall count runs on the EEs that the aligner has read, not on
those at the pins. The timing matches the link tracker, which takes no new
word while an EE is in either of its two stages.

The deeper descriptor queue of the close (16 entries where the earlier
trials had 2) did not move the limit, since one EE every 2.75 BX at 60% still
fails. The earlier trials timed the stall drop of a link that had stopped
sending EEs. In these cases no front end stops, and the drops are of links
that still send an EE every 2.75 BX.

## Cases

`ee_every_3bx_rate30`, `ee_every_6bx_rate60` and `ee_every_12bx_full_rate`
are in `tests/cases/top` and run in CI. On an export of aa94ef2, which
changes the framer, the engine slot and the counter bank, they give the same
checks and latencies. `ee_every_3bx_rate60` and
`ee_every_bx_rate5` fail and are in `tests/cases/release`, where CI does not
run them. They are known misses. `ee_every_3bx_rate40_long` passes, but it
runs for 45 s and shows a rising backlog, so it is in `tests/cases/release`
too. `make tb-case` reads only `tests/cases/top`, so a case of
`tests/cases/release` is run by hand:

```
build/model/casegen --config model/config/generated_events.cfg --case tests/cases/release/ee_every_3bx_rate60.case --out DIR
BUILD/tbtop/obj/tb_top +case_dir=DIR
```

The probe build adds `runs/ee-rate/link_lag_probe.sv` after `tb/top/tb_top.sv`
on the Verilator command line of `tb-build`. It prints its lines
(`lag_probe:`) at the end of the run, so a failing case needs
`+finish_on_failure`. `link_load.cpp` is compiled against the model's
objects in `build/model`.

## Not run

The EE spacings between 2.75 and 5.5 BX at 60% were not run, because the
generator gives none. The point at which 60% fails therefore lies somewhere in
that range. Every case used seed 141 and one set of link skews. No case
runs longer than 13,000 BX of traffic, so a backlog that rises more slowly
than in `ee_every_3bx_rate40_long` would not show. The probe counts a read
after an SP or EE only while the link's word waits in every cycle, and a wait
for the other links or the cover queue is counted in it.

## After the tracker change

The trackers of commits 588686f, f6ad76c and a5d571a take every word, EE
included, in one core cycle. An EE no longer waits for the store queues, and its time
is the sequence number at which its receiver decoded it (Design document,
section Decoder and event aligner). `make tb-test` on an export of f6ad76c
passed all 50 image cases, among them every EE case below but the last, and
on an export of a5d571a all 51. The three cases
that had been known misses are in `tests/cases/top` now. `ee_every N` is the
generator's exact EE period (one EE at the start of every `N`th BX), which
the generator gained in 30abafd.

| Case | EE every | SP rate | Checks passed, failed | Longest latency (ns) | Wall time |
|---|---|---|---|---|---|
| `ee_every_bx_rate5` | 1.37 BX | 5% | 7,446, 0 | 1,575.4 | 19 s |
| `ee_every_bx_link_full` | 1 BX | 7.5%, busiest link at 99.6% of its word rate | 5,293, 0 | 4,142.1 | 19 s |
| `ee_every_2bx_rate50` | 2 BX | 50% | 5,439, 0 | 1,992.1 | 22 s |
| `ee_held_in_receiver` | 2 BX, a 63 BX gap on link 3 | 25% | 5,435, 0 | 2,442.1 | 18 s |
| `ee_every_3bx_rate30` | 2.75 BX | 30% | 7,436, 0 | 1,958.8 | 20 s |
| `ee_every_3bx_rate60` | 2.75 BX | 60% | 7,414, 0 | 2,142.1 | 21 s |
| `ee_every_3bx_rate40_long` (13,000 BX) | 2.75 BX | 40% | 27,432, 0 | 2,092.0 | 49 s |
| `ee_every_6bx_rate60` | 5.50 BX | 60% | 7,436, 0 | 2,158.8 | 20 s |
| `ee_every_12bx_full_rate` | 10.98 BX | 100% | 7,289, 0 | 2,375.4 | 23 s |
| `ee_every_bx_rate6_long` (13,000 BX), at a5d571a | 1 BX | 6% | 27,390, 0 | 4,908.8 | 39 s |

No case drops a link before its stimulus ends. The four drops that each log
shows come after the stimulus, when the front ends stop. On the image of
e27816e the three new cases failed: all four links were dropped as stalled
(2,243 and 3,639 failed checks), and in `ee_held_in_receiver` two events
left 8,025 and 8,059 ns after their last EE at the pins (96 failed checks).
A first version of the change, with an EE taking two cycles, passed every
case but `ee_every_bx_link_full`, whose links were dropped as stalled at
about 71 to 94 µs; the skipped words of the old epoch after the join took
three cycles an EE there.

In `ee_every_bx_link_full` links 1 and 3 still held 172 and 131 words in
their receiver FIFOs when their front ends stopped. Their trackers wait on
full cover queues (16 EEs), because the close waits for the link whose front
end is slowest, which repeats its EEs while its own SPs queue at 99.6% of
the word rate. Over 13,000 BX (`ee_every_bx_rate6_long`) the same
wait kept the stall count of f6ad76c running, and links 0 and 1 were dropped
as stalled at 101.3 and 289.4 µs although they sent an EE every BX (11,649
failed checks). From a5d571a a word waiting in the tracker's last stage
stops the stall count, and the case passes. The receiver FIFO depths over
time were measured with the probe only at f6ad76c (up to 271 words in
`ee_every_bx_link_full` and 262 in `ee_every_bx_rate6_long`), not at
a5d571a.
