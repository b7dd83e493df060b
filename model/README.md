# Readout model

The model is a bit-exact C++17 description of the readout image. It takes the
same inputs as the image at its pins, the lane symbols of the four front-end
links and the fast-command bits, and it gives the words that each output link
must carry, the metadata of every event and the monitor counters. The matrix
engine and the generator of the planned traffic are part of the same library.

## Building and running

You build every tool and test into `build/model/` with

```
make model-build
```

The tools are:

| Tool | Use |
|---|---|
| `readout_model --stimulus FILE --out DIR` | Runs a stimulus file and writes the expected outputs into `DIR` |
| `casegen --config CFG --case FILE --out DIR` | Builds the stimulus of a top-level case, runs the model on it and checks the case |
| `frame_check --lanes FILE [--expect FILE] [--corrupt COLUMN,LANE]` | Receives the seven lanes of one output link, checks the framing and compares the events |
| `rate_run --config CFG --events N [--join BX] --out DIR` | Runs the generated events through the slots and output links at the stated clocks, with the links joining at the BX reset at `BX` (500 by default) |

The make targets are:

| Target | Result |
|---|---|
| `model-test` | Unit tests of the system model and of the engine, closing with `N passed, N failed` |
| `model-cases` | Stimulus and expected files of every case in `tests/cases/top/` under `build/cases/<name>/` |
| `model-rate` | Rate run over 100,000 generated events into `build/model-rate/` |
| `model-mutants` | Plants each patch of `model/tests/mutants/` in a copy of the model under `build/model/mutants/` and fails unless the tests that the patch names fail on it |

Every tool exits non-zero when its check fails or its input does not parse.

Each patch in `model/tests/mutants/` brings back one link rule that the
Interface document has replaced, such as a closing EE found by its BXID or an
EE ahead of the local count that waits. The tests that must catch it are named
in its first lines. A patch that no longer applies counts as a miss, so you
must update the patches when you change the code that they touch.

## Time base

Times at the pins are in femtoseconds, counted from the rising edge of the
bunch clock that starts BX 0. The model converts a word's arrival at the pins
into the sequence number that the core sees with fixed latencies, taken from
the RTL (`SystemParams` and `RxParams`):

| Latency | Value | Meaning |
|---|---|---|
| Receiver | 210 ns | End of a word's last symbol at the pins to the word in the aligner |
| Sequence number | 50 ns | Bunch clock edge to the new count in the core |
| Clock loss | 370 ns | Last symbol of a stopped link to its drop in the aligner |
| Receiver reset | 1950 ns | Drop to the release of the receive domain, including the restart of its edge clock |
| Symbol lock | 400 ns | Clock start or reset release to the search for alignment symbols |
| System reset release | 1730 ns | End of a reset of the bx, core and tx domains to their release |
| System release to `s = 0` | 7 BX | Release to the BX with `s = 0` |
| Close to slot | 40 core cycles | Event close to the start of its slot |
| Slot to encoder | 14 tx cycles | Slot end to the header decision |
| Fill wait | 62 tx cycles | Last word into the frame packer to the first fill word |
| Link transmit | 160 ns | End of a column to the word at the output pins |

The receiver counts alignment columns 0.4 to 2.2 µs after its clock starts,
because the edge clock may be restarted first. The model takes the short end
and `casegen` tries the long one (see Timing edges below). A soft reset of
a receiver is applied as a drop, so its domain is released no earlier than the
receiver reset after the drop. A reset of the bx, core and tx domains holds
every receiver until the receiver reset after its own release. The receiver's
CDC FIFO holds 512 words, enough for an aligner hold of 11 µs, so the model
has no receiver overflow.

The edge clock start-up is clocked by the internal oscillator, which runs free
of the bunch clock. The release after a reset of the bx, core and tx domains
can therefore fall one BX either way of the figure above, and with it the
parity of every sequence number of the new era. The expected words of an era
after such a reset hold only when the image releases in the BX that the model
gives.

You can change the receiver and sequence-number latencies on the
`readout_model` command line.

## Truncation thresholds

The defaults follow the Design document, section Truncation thresholds. Of the
8 µs from the last EE at the pins to the last word at the pins, the receiver
takes 0.24 µs before the close, the rounding of the close time 0.025 µs, the
sequence number into tx 0.05 µs, the encoder to the frame packer 0.05 µs, the
frame fill 0.35 µs (seven one-word events, 50 ns apart) and the link transmit
0.16 µs. That leaves 7.125 µs, so `DEADLINE` is 285 ticks of 25 ns. A link
sends at least 2.54 words per tick, and the encoder allows

```
FSIZE = min(n, max(0, floor(5 (DEADLINE - a) / 2) - B - 1))
```

for an event of age `a` ticks, `n` clusters and `B` words already waiting. The
slot needs about 1 µs to finish a busy event, cross to the encoder and send
about 50 words, so `INSERT_LIMIT` is 285 - 40 = 245 ticks.

## Stimulus file

A stimulus file is text. The first line is `readout-stimulus 1`, lines that
start with `#` are comments, and the file ends with `end_of_stimulus`. Times
are integers in femtoseconds.

| Line | Meaning |
|---|---|
| `end T` | End of the run |
| `bx_origin T` | Rising edge of the bunch clock that starts BX 0. The bunch clock has a period of 25 ns. |
| `register NAME VALUE` | Register written before the links start: `FLIP` (hex), `STALL_LIMIT`, `INSERT_LIMIT`, `DEADLINE` |
| `reset DOMAIN ASSERT RELEASE` | Soft reset of `bx`, `core`, `tx` or `rx0` to `rx3` |
| `fault KIND LINK LANE T DURATION` | A fault that the lane symbols already carry, for the testbench's drop-time check |
| `fast_commands N` | Followed by `N` bits as `0` and `1`, 64 a line. Bit `n` is driven for the rising edge of BX `n`. |
| `link L S` | Followed by the `S` segments of link `L` |
| `segment START PERIOD N0 N1 N2` | A stretch with a running forwarded clock. Bit `b` of lane symbol `k` starts at `START + (10 k + b) PERIOD`. Then come `N0` codes of lane 0, `N1` of lane 1 and `N2` of lane 2. |

Codes are three hex digits, 24 a line, with bit 9 sent first (bit `a` of
`abcdei fghj`). The forwarded clock toggles at every bit boundary of its link
(300 MHz, one edge a bit) and stops between segments, which is how a stopped
clock is given. All three lanes of a link share its clock. The faults are:

| Fault | In the symbols |
|---|---|
| `code_error` | One data symbol replaced by the invalid code `000` |
| `disparity_error` | One unbalanced data symbol sent in the form of the other disparity |
| `clock_stop` | The segment ends and the next one starts `DURATION` later |
| `lane_slip` | One idle word inserted on one lane at a word boundary, which keeps every code valid |

## Expected files

`readout_model` and `casegen` write into the output directory:

| File | Contents |
|---|---|
| `expected_link0.txt`, `expected_link1.txt` | Words of each output link in order. `era K` starts the words sent after a system reset. `H <word> <s> <check>` is a header, `C <word>` a cluster. Fill words are not listed. |
| `events.txt` | One line per event: era, `s`, link, BXID, clusters found, FSIZE, check, truncation possible, close time, missing mask, lost, FTYPE, epoch, pin times of the last EE and of the last word in ns, and the latency |
| `counters.txt` | Registers of the Interface document with their values at the end. `timing` marks a figure that depends on the clock phases. |
| `model.log` | Link states, drops and timing edges |
| `out_link0.lanes`, `out_link1.lanes` | The seven lane codes of each output link as the model sends them, one segment per era |

The encoder completes a frame with fill words (`00000200`, FTYPE 2) once the
last event in it has ended and no word has come for 16 ticks. Their number and
place depend on the exact cycle at which each word reaches the frame packer,
so the expected files leave them out. You must discard every header with
FTYPE 2 on receipt, after the frame-start K-code check, for which it counts as
a header. A fill word never falls inside an event, so it is always read where
a header is due. `frame_check` does the same and fails on a fill word with any
other field set. Fill words are not counted in the backlog of the truncation
rule, and the model's output lanes (`out_link*.lanes`) contain them.

Each event has one of three checks:

| Check | Meaning |
|---|---|
| `exact` | Every word must match. |
| `header` | Truncation depends on timing, because an age 20 ticks higher or a backlog 64 words larger would truncate the event. You compare every header field except FSIZE and the truncated, lost and evicted flags, skip FSIZE words and measure the latency. |
| `unchecked` | The event ends within 1 µs of a reset or 2 µs of the end of the run, or lies near a timing edge. |

An event that is not completely sent before the end of the run is left out.

## Timing edges

Some rules turn on the exact cycle: a link that becomes aligned close to a BX
reset, an EE read by an aligned link close to the BX reset at which it could
join (when that EE decides whether the link has read one or whether its last
one had the closing bit), an EE gap close to the stall limit, an EE that
arrives close to two BX ahead of the local count, an SP that maps close to
16 BX ahead, a chip FIFO close to full and the age backstop. The model notes each one as a
timing edge within 8 BX of it. An EE that is still inside the receiver when
its clock stops is an edge too, because the words that have not reached the
CDC FIFO by then are lost, and how many that is depends on the depth of the
RTL receive pipeline. `casegen` fails a case with
any edge, so the top-level cases keep clear of them. It also runs every case
a second time with the receiver latency 190 ns longer, the symbol lock 1.8 µs
longer (2.2 µs, the slow end of the RTL) and the sequence-number latency 70 ns
longer, and fails the case if an exact event changes or an edge appears, so
the expected words hold over the RTL's range. The release after a reset of the
bx, core and tx domains is not varied, because a shift of one BX changes the
output link of every event in the era.

## Cases

A case in `tests/cases/top/` is a short text file. Comment lines describe it.

| Key | Meaning |
|---|---|
| `bx N` | Length of the run in BX |
| `seed S`, `rate R` | Generator seed and the fraction of the planned SP rate |
| `traffic FROM TO` | BX range with traffic, by default from the first BX reset to the end |
| `one_cluster_per_sp` | Isolated single-pixel SPs at the planned SP rate instead of generated clusters |
| `bx_reset BX...` | BX numbers that get BXID 0. The frame is sent in the six BX before. |
| `fast_command BX CODE [bad_parity]` | Another fast-command frame starting at `BX` |
| `fast_command_error BX...` | The fast-command bit of each `BX` reaches the board inverted. The front ends still receive every command. |
| `skew_ns`, `drift_ppm` | Four values, one per link (defaults 0, 800, 1600, 2400 ns and 0 ppm) |
| `flip MASK`, `register NAME VALUE` | Register settings |
| `fault KIND LINK LANE TIME_NS [DURATION_NS]` | Symbol fault |
| `reset DOMAIN ASSERT_NS RELEASE_NS` | Soft reset of one domain |
| `stall LINK FROM TO` | The front end of `LINK` sends no EE from BX `FROM` to BX `TO` |
| `ee_interval N` | Longest gap between EEs in BX. The links send words in groups of three about every 2.75 BX, so the gaps come out near whole multiples of that (`runs/ee-rate`). |
| `ee_every N` | Every front end sends an EE at the start of every `N`th BX, `N` from 1, covering at most the BX before it; not together with `ee_interval` |
| `track CHIP BX`, `across CHIP BX` | A 32-pixel track or a four-pixel row over three SP columns |
| `band CHIP BX MISSING` | The chip's pixels of that BX are replaced by 32 full SPs, 2 SP rows by 16 SP columns, less the `MISSING` (0 to 7) lowest hitmap bits of the first SP. Its SPs are sent in column order, so each touches the ones before it. |
| `isolated_hitmaps CHIP BX FIRST` | The chip's pixels of that BX are replaced by 32 isolated SPs with the hitmaps `FIRST`, `FIRST + 1`, ... (hexadecimal, zero skipped) |
| `late_sp LINK BX` | The first SP of `BX` on `LINK` is sent in the first idle slot after the EE that covers `BX`, so it is a late hit |
| `empty_sp LINK BX` | The first SP of `BX` on `LINK` is sent with a zero hitmap |
| `expect_drops N`, `min_exact N` | Checks that `casegen` applies to the result |
| `counter NAME[l] N` | `CODE_ERRORS`, `DISPARITY_ERRORS` or `ALIGN_ERRORS` of link `l` that the image must read, copied into `counters.txt`, for the counters that the model gives no figure |

A receiver counts its 64 good alignment columns (35.2 µs) from 0.4 to 2.2 µs
after its clock starts, and link 3 starts 2.4 µs late, so link 3 may be
aligned only at 39.8 µs. Every case therefore sends its first BX reset at
BX 1720 (43 µs), and traffic starts there. The fast-command cases send it at
BX 3564 instead, on the first BXID wrap after the release, so that it arms the
flywheel. A link dropped at time `t` is
aligned again by about `t + 40.3` µs (drop 0.4, receiver reset 1.95, lock 2.2
and one alignment period 0.55, then 35.2 µs), so the BX reset at which it
rejoins comes about 44 µs after the fault (BX 3760 for a fault at 50 µs).
After a reset of the bx, core and tx domains that ends at 51 µs the image
releases at about 52.7 µs and the receivers at about 54.7 µs. The BX reset
that brings the BXIDs into step comes at BX 2160 (54 µs), and the links
rejoin at BX 3840 (96 µs). The links rejoin at the first BX reset command
after they are aligned again and find the end of the old epoch by the closing
bit, so a case needs no extra BX reset for them (`reset_core_late`). That BX
reset must come at least 448 BX after the previous one, or after the release
of a reset of the bx, core and tx domains, and the link must have read an EE
before it (`short_epoch_rejoin`). A link whose last EE before the BX reset had
the closing bit feeds events at once (`stale_closing_rejoin`).

A rejoining link restarts its stall count at the BX reset and not on the EEs
of the old epoch that it discards, so its closing EE must arrive within
160 BX. At the planned load link 2 (1.6 µs skew) shows its closing EE 140 to
155 BX after the BX reset, so `reset_rx` rejoins at BX 3800, where the margin
is 21 BX.
