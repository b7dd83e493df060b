# Pixel readout image for the LFE5U-85F

This is the FPGA image of a pixel-detector readout board. Eight pixel chips send
super-pixels (SPs) on four 8b/10b LVDS links at 160 M SP/s. The image clusters
them into centroids and sends one event per bunch crossing, in bunch-ID order,
on two LVDS output links. The target is a Lattice LFE5U-85F in the CABGA756
package, speed grade 8, built with the open flow (Yosys with `read_slang`,
nextpnr-ecp5, ecppack).

## Test

Continuous integration runs one command from a clean checkout:

    $ make ci

It lints the RTL, runs the unit testbenches, the bit-exact model's unit tests
and cases, every top-level testbench case against the model, synthesizes and
packs the whole image, checks every clock crossing of the netlist, and plants
the bugs of `tests/planted/table.csv` in copies of the tree, each of which a
check must catch. The steps run six at a time (`scripts/ci_run.py`, each with
its log under `build/ci`), and `make ci-serial` runs them one after another.
It ends with a line `N passed, N failed` over its steps.

The full-size runs and the release checks are make targets outside CI:

| Target | What it does |
|---|---|
| `make pnr` | place and route with the committed seed (`flow/seed`) |
| `make release` | seeds 1 to 4 side by side, the clock summary, the crossing delay bounds, the hold summary and the bitstream |
| `make coverage` | line coverage of the RTL over every image case |
| `make gate-smoke` | the baseline case on the synthesized netlist |
| `make four-state` | a short four-state Icarus run of the image after reset |
| `make rate-run` | full-length image runs at the full generated rate |
| `make model-efficiency` | clustering efficiency of the model over 100,000 generated events |
| `make model-rate` | queues, backlog and latency of the model at the stated clocks |
| `make model` | the two Murphi models of the ordering protocols (needs the Debian package rumur) |
| `make stub-pnr` | the stub image with every port pinned, placed and routed |
| `make core-ooc`, `engine-ooc`, `link-ooc`, `coreregs-ooc`, `regs-ooc`, `eth-ooc`, `spy-ooc` | each unit alone, out of context, a third above its clock |
| `make lockstep`, `lockstep-recorded` | the aligner and switch of two revisions compared in every cycle |
| `make core-tracker-pair CORE_PAIR_REFERENCE=REV` | a link tracker and the tracker of revision `REV` on the same random stimulus, compared in every cycle |

## Documents

The design is described in `doc/`, as reStructuredText:

| Document | Contents |
|---|---|
| `design.rst` | units, clocks, memories, derived loads, depths and latency budget |
| `interface.rst` | every port, register, word format and rule, enough to verify from |
| `matrix_engine.rst` | the clustering method and the chosen sizes |
| `pins_and_clocks.rst` | pin and bank plan, clock plan, reset plan, clock crossings |
| `io_timing.rst` | timing budgets of the external interfaces, assumed figures marked |
| `protocol_checks.rst` | the Murphi models and what they found |
| `design_review.rst` | every fault found in review, its fix and the test that covers it |
| `verification.rst` | the test plan and the state of each check |

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the image; `rtl/files.f` lists it in order |
| `model/` | bit-exact C++17 model, generator, full-frame labeller, rate layer and tools |
| `formal/` | Murphi models |
| `tb/` | unit testbenches, the top-level testbench and behavioural models of the ECP5 cells |
| `tests/` | cases written by the project, the planted-bug table and the listed misses |
| `constraints/`, `scripts/`, `flow/` | generated pin plan and LPF, checks, flow scripts |
| `runs/` | a record of each run that decided something |

## Status

The figures below come from the runs named in each row, made from
2026-12-21 to 2026-12-23 at the commits their records name. Every unit of
the requirements is in `readout_top`: the four link receivers, the timing
unit with the fast-command protection, the aligner and switch, eight engine
slots, the encoder and two transmitters, the spy capture with its SDRAM
controller, Ethernet with the register bus, and the core registers with the
monitor counters. The image testbench reaches it only through its pins:
registers, domain resets, counters and spy readback go over RGMII, and the
SDRAM is a device model on the memory pins. Every path between two units
starts and ends in a flip-flop, and the slots hand their words to the
encoder on credits. At commit 59f4391 `.ci/run` passed all 36 steps
of `make ci` in 547 s in a clean clone with an empty HOME; the commits after
it change only documents, run records and the committed seed.

### Met

| Target | Figure | Run |
|---|---|---|
| Clusters found on the generated events at the full rate, 99% or more | 99.632% over 100,000 events with 4 matrices and 6 labels | `runs/model-efficiency` |
| SP rate of the generated events, 160 M SP/s | 3.9869 SP per BX (159.5 M SP/s), within one standard error | `runs/model-efficiency` |
| Every slot queue and the output backlog bounded, every event within 8 µs (model) | slot queues at most 15 events, 0 stall drops, longest latency 3.83 µs, 7.63 µs at one cluster per SP | `runs/model-rate` |
| Stated rates in full-length image runs | 159.64 M SP/s in over 98,448 BX with 4.83 µs worst latency; 199.54 M words/s out of 210 M at one cluster per SP with 3.97 µs; no link dropped (59f4391) | `runs/rate-run` |
| An EE every BX at the word rate of the links, no link dropped, every event within 8 µs of its last EE at the pins | every link tracker takes a word every core cycle, EE or SP, except around a closing EE or a drop marker; ten EE cases from one EE every BX with the busiest link at 99.6% of its word rate to one every 11 BX at the full SP rate pass at a5d571a, the longest latency 4.91 µs, also with a receiver FIFO holding its link's words; each EE is timed from its arrival at the receiver | `runs/ee-rate` |
| Ordering protocols model-checked | close protocol and slot pipeline pass; the rejoin fault they found is fixed | `make model`, Protocol checks document |
| Every port pinned with bank and I/O standard | 117 ports, checked against the device database | `make pins-check` |
| RTL bit-exact with the model on the image cases | 53 of 53 cases pass in the CI run of 59f4391, every output word, the spy readback and the counters compared; `SP_WORDS` and `EE_WORDS` lie within the bounds that the model gives next to a join or drop (Interface document); `CODE_ERRORS` and `DISPARITY_ERRORS` read 1 after one faulty symbol; the lists of misses are empty | `make tb-test`, `runs/integ-image` |
| No phantom count from a reset | both sides of every `pulse_sync` are reset together; a receive domain reset raises no alignment pulse, so a PLL loss counts `DROPS_CLOCK` alone and is dropped within 1 µs (`pll_loss_resume`, 408 ns); the fast-command decoder takes no start bit after a reset until the line has been 0 for five bits (`fc_reset_mid_frame`, and every release phase in the timing unit bench) | `make link-test`, `make coreregs-test`, `make core-test`, image cases |
| A slot's output a function of its event alone after any reset | no RAM entry needs a reset value and no accumulator write is open in reset; the engine bench passes from 1,000 random start states and with the accumulator upset as a reset asserts (76,334 checks) | `make engine-test` |
| Every clock of the complete image on the committed seed | seed 4: core 93.76 MHz (85.71), tx 155.47 (150), rx 169.72 at worst (150), sdram 153.35, eth 140.77, bx 113.20, at 59f4391; every receive, sdram and eth clock is met on every seed that routed | `runs/full-pnr-17` |
| Hold of every clock, 0.35 ns margin | 0.655 ns or more on every clock and on seeds 2 to 6 of the seventeenth run; the input pin path of `eth_rx_ctl` belongs to the RGMII budget of the I/O timing document | `make hold`, `runs/full-pnr-17` |
| Link drop within 1 µs, also behind a held receiver FIFO | 238 to 508 ns, 243 ns behind 134 queued words | `runs/tb-top-drop-notice`, `runs/link-ooc` |
| One bit error on the fast-command line costs no link an epoch | no command created or moved over 49,395 single-bit errors and a product automaton of any stream; a lost orbit BX reset is replaced by the flywheel in all six field cases | `make model-test core-test`, cases `fc_*` |
| Drop causes counted apart | code, alignment, clock, protocol, stall, reset and overflow drops per link | aligner rules bench, image cases |
| Every clock crossing synchronized | none unsynchronized in the synthesized netlist, in the CI run of 59f4391 | `make cdc` |
| The whole image synthesizes and packs | 53,893 LUT4, 6,699 CCU2C, 135 DP16KD, 1,052 LUT RAM, 16 MULT18X18D; 78,557 logic cells packed, 93% of the device, at 59f4391 | `runs/full-pnr-17` |
| Every crossing bounded in the routed delays | 53 crossings within the shorter period of their two clocks on seeds 2 to 6 | `runs/full-pnr-17` |
| The routed complete image packs into a bitstream | seed 4 of the seventeenth run | `runs/full-pnr-17` |
| Line coverage, 90% | 95.3% of 5,424 RTL lines over 53 image cases, 94.8% without the generated tables, at 59f4391 | `runs/coverage` |
| Four-state run after reset | 127,264 checks, no unknown control output or pin, at 59f4391 | `runs/four-state` |
| Smoke test on the synthesized netlist | the baseline case passes with the same figures as the RTL, at 59f4391 | `runs/gate-smoke` |
| Planted bugs caught | 8 of 8 active faults, one in the pin constraints and three in the spy, Ethernet and register bus units, in the CI run of 59f4391 | `make planted` |
| Units alone a third above their clocks | receiver 210.9 to 216.4 MHz (200), transmitter 268.0 to 301.9 (200), encoder 205.5 to 226.3 (200), engine slot core side 129.4 to 133.7 (115), core registers 123.3 to 125.6 (115), register bus 166.8 to 179.0 (166), Ethernet MAC 179.0 to 185.4 (166), spy and SDRAM 191.4 to 194.0 (177) | Verification document, section Unit timing |

### Not met or not run

Every miss, failing test and unbuilt part is in this one list.

| # | Issue | Best figure and cause |
|---|---|---|
| 1 | Every clock on one of the three other seeds | The committed seed 4 meets every clock, but seeds 2, 3 and 5 of `runs/full-pnr-17` each miss one: tx 149.75 and 149.68 MHz on seeds 2 and 5 (0.17% and 0.22% short), core 82.38 MHz on seed 3 (3.9% short), and seed 6 misses tx (146.48). The tx paths are a reorder cluster store's LUT RAM read into the framer and a slot FIFO's block RAM clock-to-output (4.1 to 4.3 ns) into its output register, which only the DP16KD's own output register would clear; the core path is the close's lead add into its limit compares. Seed 1, committed until now, stalls in routing on this netlist (stopped with 264,528 overused wires). Earlier attempts: unit pipelining, area cuts from 98% to 93% of the logic cells, register copies kept apart, floorplan regions. |
| 2 | tx clock across seeds | met on two seeds of six only (`runs/full-pnr-17`); 149.77 MHz at best in `runs/full-pnr-14` and 148.83 in `runs/full-pnr-16` |
| 3 | Routing of some seeds | with 151 block RAMs, five of eight seeds stalled in routing (`runs/full-pnr-16`); with 135, seed 1 still stalls (`runs/full-pnr-17`). The cause is not known. |
| 4 | Units alone a third above their clocks | aligner with switch against 115 MHz: 99.0 to 109.5 MHz at b696c12 (`runs/path-cuts-16`), limited by the switch arbiter and a tracker's intake; engine slot tx side against 200 MHz: 186.4 to 192.0 MHz, set by the cluster FIFO's block RAM clock-to-output of 4.26 ns |
| 5 | Area against the plan | the image fills 93% of the logic cells (`runs/full-pnr-17`). Aligner with switch 21,308 COMB against 4,000 LUTs (`runs/aligner-area`), core registers with the monitor 4,088 COMB against 2,500 (`runs/coreregs-ooc`), Ethernet with the register bus about 4,900 against 2,500 (`runs/eth-ooc`, `runs/regs-ooc`) |
| 6 | First cycle after a mid-traffic `SOFT_RESET` release | not reached for the bx, core, tx and sdram domains, because the bus spends 16 sdram cycles on the record after the release write, and about 0.5 µs in the other domains. The first cycle is reached after a PLL release instead (`register_no_bunch_clock` for bx, core and tx, `reset_sdram_first_cycle` for sdram); the tx probe of `register_no_bunch_clock` needs up to 21 of its 24 attempts, because the reads leave on host clock edges and the clock restart is held to the internal oscillator's phase |
| 7 | Counters compared loosely or not at all | `SLOT_SPLITS` and `SLOT_LOST` are upper bounds and `SLOT_LOST` is only compared at 0; `MON_CLUSTERS`, the per-BX counts and `SLOT_BUSY` have no model figure; `CODE_ERRORS`, `DISPARITY_ERRORS` and `ALIGN_ERRORS` are stated only in the cases `code_error` and `disparity_error`; `SP_WORDS` and `EE_WORDS` are accepted within the model's bounds, up to 24 words wide where a link joins or drops under traffic; no image case skips an SP for its age, so `SLOT_SKIPPED` is compared at 0 only and the skip is checked in the engine bench alone |
| 8 | Short clock stop on links 0 and 1 | a clock stop on links 0 and 1, which have no PLL, shorter than the dead-clock check (about 370 to 480 ns) is not seen as a clock loss |
| 9 | Accumulator fault at the pins | the engine bench starts the slot from random values, but the image testbench does not: its own monitors and models go wrong from a random start, so no image case shows the repair of the label accumulator |
| 10 | Links of unequal speed | the close waits for the link whose EEs come last, and the other links' trackers then wait on their 16-entry cover queues, so their words queue in the receiver FIFOs: 172 words in `ee_every_bx_link_full`, where one front end runs at 99.6% of its word rate. The FIFO holds 511 words, about 470 BX of EEs, and the age backstop drops a link that holds an event for 384 BX. |
| 11 | EE time at a restart of the bx count | the receivers take each EE's sequence number from the timing unit's count through a Gray-code synchronizer. While a reset of the bx domain moves the count by more than one, an EE decoded in those few receive cycles can carry any number. The tracker never times an EE later than its own counter when it acts on the EE, so such an event is cut early or timed as it was before the change. No case covers it. |
| 12 | Spy readback rate | about 110 ns a word over the register bus, so a full 2^24-word capture reads back in about 1.8 s against the 0.57 s of the line rate |
| 13 | Fast-command protection after a bx reset | a loss of either of the first two BX reset commands after a reset of the bx domain is not replaced, because the flywheel is armed only by an orbit-aligned command; after any reset the decoder takes no frame until the line has been 0 for five bits, so a frame that starts within about six BX of a release, or a back-to-back burst of codes 1 to 3 that is running at the release, is lost without a count |
| 14 | Spy capture after a drop the tracker decides itself | after a protocol, stall or backstop drop the tracker can take up to two more words while the link is down; it discards them, but the spy tap records every handshake, so a capture of that link can hold them. No case covers it. |
| 15 | Extra window row of the later release within a tenth of the engine | 14.6% by synthesis (`runs/engine-area`, section Row masks), so not met at the chosen sizes (Design review, R8) |
| 16 | A repeated SP address in one event | its pixels are counted twice in the cluster size and centroid, as the Matrix engine document states |
| 17 | I/O timing | the budgets rest on assumed figures, marked in the I/O timing document; with a tAC of 6.0 ns the SDRAM read setup margin falls to about 0.2 ns; the lane delays (DELAYF) are held at zero with no training |
| 18 | Held receiver FIFO | the image case `held_fifo_drop` fills 134 of 512 words, not nearly full, because the 160 BX stall limit bounds the hold |
| 19 | Ethernet | responses carry a zero UDP checksum, which RFC 768 allows; the MAC's drop of a request for a full receive buffer is counted in `ETH_DROPPED` but cannot occur in the image, because the bus master takes a byte every cycle, so only the unit bench shows it |
| 20 | Proofs outside CI | the SAT proofs of the sort buffers' flush mask and constant compares (`runs/aligner-area`), the bounded proof of the reorder (20 cycles; 36 timed out) and the FIFO lockstep (`runs/path-cuts-16`) were run once and are not repeated in CI |
| 21 | Reorder backlog width | the 12-bit backlog can wrap if `DEADLINE` is set above about 1,640 ticks (41 µs); the reset value is 285 (`runs/output-depth`) |
| 22 | Block RAM read during a write | the slot FIFOs now read the RAM in every cycle and discard a read of the entry being written, which relies on a DP16KD collision garbling only the read data |
