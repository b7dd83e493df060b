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

The figures below come from the runs named in each row, made on 2026-12-21
at the commits their records name. Every unit of the requirements is in
`readout_top`: the four link receivers, the timing unit with the fast-command
protection, the aligner and switch, eight engine slots, the encoder and two
transmitters, the spy capture with its SDRAM controller, Ethernet with the
register bus, and the core registers with the monitor counters. The image
testbench reaches it only through its pins: registers, domain resets,
counters and spy readback go over RGMII, and the SDRAM is a device model on
the memory pins. At commit 56c779f, `.ci/run` passed all 36 steps
of `make ci` in 7 min 49 s in a clean clone with an empty HOME; the
commits after it change only this README.

### Met

| Target | Figure | Run |
|---|---|---|
| Clusters found on the generated events at the full rate, 99% or more | 99.632% over 100,000 events with 4 matrices and 6 labels | `runs/model-efficiency` |
| SP rate of the generated events, 160 M SP/s | 3.9869 SP per BX (159.5 M SP/s), within one standard error | `runs/model-efficiency` |
| Every slot queue and the output backlog bounded, every event within 8 µs (model) | slot queues at most 15 events, 0 stall drops, longest latency 3.83 µs, 7.63 µs at one cluster per SP | `runs/model-rate` |
| Stated rates in full-length image runs | 159.7 M SP/s in over 98,448 BX with 4.78 µs worst latency; 199.5 M words/s out of 210 M at one cluster per SP with 3.89 µs; no link dropped | `runs/rate-run` |
| Ordering protocols model-checked | close protocol and slot pipeline pass; the rejoin fault they found is fixed | `make model`, Protocol checks document |
| Every port pinned with bank and I/O standard | 117 ports, checked against the device database | `make pins-check` |
| RTL bit-exact with the model on the image cases | 39 of 39 cases pass, every output word, the spy readback and the counters compared; the word counters listed in row 8 below differ by up to 3 words | `make tb-test`, `runs/integ-image` |
| Link drop within 1 µs, also behind a held receiver FIFO | 203 to 473 ns, 208 ns behind 134 queued words | `runs/tb-top-drop-notice` |
| One bit error on the fast-command line costs no link an epoch | no command created or moved over 49,395 single-bit errors and a product automaton of any stream; a lost orbit BX reset is replaced by the flywheel in all six field cases | `make model-test core-test`, cases `fc_*` |
| Drop causes counted apart | code, alignment, clock, protocol, stall, reset and overflow drops per link | aligner rules bench, image cases |
| Every clock crossing synchronized | 33 through synchronizers, 9 through Gray-pointer FIFO memories, 8 register crossings, none unsynchronized in the synthesized netlist | `make cdc` |
| The whole image synthesizes and packs | 52,288 LUT4, 7,310 CCU2C, 42,001 FF, 126 DP16KD, 988 LUT RAM, 16 MULT18X18D; 78,446 logic cells packed, 93% of the device, at 56c779f | `make synth pack` |
| Every crossing bounded in the routed delays | 49 crossings within the shorter period of their two clocks on each of four seeds | `runs/full-pnr-9`, `-10` |
| The routed complete image packs into a bitstream | seed 1, although its clocks are not met | `runs/full-pnr-9`, `-10` |
| Smoke test on the synthesized netlist | the baseline case passes with the same figures as the RTL | `runs/gate-smoke` |
| Planted bugs caught | 8 of 8 active faults, one in the pin constraints and three in the spy, Ethernet and register bus units | `make planted` |
| Units alone a third above their clocks | core registers 127.6 to 130.3 MHz (115), register bus 175.4 to 185.7 (166), Ethernet MAC 181.7 to 185.9 (166), spy and SDRAM 191.4 to 194.0 (177), encoder 201.0 to 214.4 (200), transmitter 241.8 and 243.7 (200) | `runs/coreregs-ooc`, `regs-ooc`, `eth-ooc`, `spy-ooc`, `full-pnr-8` |

### Not met or not run

Every miss, failing test and unbuilt part is in this one list.

| # | Issue | Best figure and cause |
|---|---|---|
| 1 | Core clock of the complete image, 85.71 MHz | 82.95 MHz (`runs/full-pnr-9`, seed 2); 78.03 to 80.15 MHz over the four seeds of `runs/full-pnr-10`. The image fills 93% of the logic cells. Attempts: unit pipelining (`runs/full-pnr-2`), area cuts to 73% (`runs/full-pnr-3`), per-unit reset and sequence copies kept apart in synthesis and counted in the netlist (`runs/full-pnr-5`, `-9`), and floorplan regions, which do not legalise above about 74% (`runs/full-pnr-6`, `-7`). The worst paths are routing across the die: the aligner's link tracker and the slot outputs into the counter steps of the core register block (about 10 ns of routing), and a matrix engine's label-merge loop. |
| 2 | tx clock of the complete image, 150 MHz | 113.60 MHz (`runs/full-pnr-10`, seed 1; 106.66 to 113.60 over four seeds). The reorder's oldest-head search of the ninth run is now in two registered stages; the worst path is the tx register crossing's address into the `OUT_FRAMES` counter (3.01 ns of logic, 5.79 ns of routing). |
| 3 | rx clocks of the complete image, 150 MHz | seed 3 of `runs/full-pnr-10` meets all four receive clocks (153.44 to 170.53 MHz), and every other seed misses one, by 0.02 to 16.6 MHz. The paths are the receivers' own decode and the fan-out of their datapath clear, mostly routing. |
| 4 | Hold | analysed from the routed reports with the 0.35 ns margin of the Pins and clocks document (`make hold`): core and tx miss it by 23 ps on three seeds each at block RAM read addresses fed from the next flip-flop, and rgmii rx by 8 ps at the `eth_rx_ctl` input register (`runs/full-pnr-10`). nextpnr printed no hold violation. Its analysis does not model the clock tree's own delay, and its delay between related clocks has the wrong sign in the self-test, so the margin is an assumed budget. |
| 5 | Units alone a third above their clocks | aligner with switch against 115 MHz: 103.4 to 109.2 MHz at run T, 77.9 to 101.7 MHz for the RTL with the later rules (`runs/core-ooc`, now synthesized with `-nowidelut` as the image is); receiver 195.2 to 207.7 MHz against 200 (`runs/full-pnr-8`); engine slot tx side 166.7 to 175.4 MHz against 200 as committed, and 190.0 to 195.7 MHz in a trial with the summary FIFO in LUT RAM (`LUT_STORAGE` of `async_fifo`, not switched on because it adds about 4,600 logic cells to a full device), limited then by the cluster FIFO's block RAM read of 4.1 to 4.3 ns. |
| 6 | Area against the plan | the image fills 93% of the logic cells (78,232 TRELLIS_COMB, `runs/full-pnr-10`). Aligner with switch about 22,300 COMB against 4,000 LUTs (`runs/core-ooc`), core registers with the monitor 5,201 COMB against 2,500 (`runs/coreregs-ooc`), Ethernet with the register bus about 4,800 against 2,500 (`runs/eth-ooc`, `runs/regs-ooc`). |
| 7 | First cycle after a mid-traffic `SOFT_RESET` release | not reached for the bx, core, tx and sdram domains, because the bus spends 16 sdram cycles on the record after the release write, and about 0.5 µs in the other domains. The first cycle is reached after a PLL release instead (`register_no_bunch_clock` for bx, core and tx, `reset_sdram_first_cycle` for sdram). |
| 8 | `SP_WORDS` and `EE_WORDS` | listed counter misses (`tests/known_counter_misses.txt`), 1 to 3 SP words in `code_error`, `disparity_error`, `held_fifo_drop` and `spy_capture` and one EE in `held_fifo_drop` and `reset_bx`, traced word by word: the model keeps the good words of a word group that holds a code or disparity error, which the image discards (the Interface document does not yet say which is right); at a clock stop the model delivers the group still inside the receiver; and the image reads each word 3 to 4 BX earlier against its local count than the model places it, so a join and a stall drop fall on neighbouring words. Every event word is equal. |
| 9 | Line coverage, 90% | 87.6% of 4,710 RTL lines over 39 cases, 94.5% without the two generated tables (`runs/coverage`); the reciprocal entries of clusters of 33 pixels and more, and half the isolated hitmaps, are never reached |
| 10 | Four-state run | the clock-alive bits of links 0 and 1 stay unknown in the elaborated RTL, because their lock synchronizer has no reset, and one sample of `out_data` is unknown at the first frame (`runs/four-state`) |
| 11 | Counters compared loosely or not at all | `SLOT_SPLITS` and `SLOT_LOST` are upper bounds and `SLOT_LOST` is only compared at 0; `MON_CLUSTERS`, the per-BX counts, `CODE_ERRORS`, `DISPARITY_ERRORS`, `ALIGN_ERRORS` and `SLOT_BUSY` have no model figure; the event and word counters are judged at some time near the end of the stimulus, not at one instant (Verification document) |
| 12 | Aligner EE cost | an EE costs the aligner about 5 core cycles; EEs every 3 to 5 BX at 60% of the rate made links fall behind in trials made before the close's descriptor queue grew from 2 to 16 entries, and the trials were not repeated since, although the interface allows an EE every BX |
| 13 | Spy readback rate | about 110 ns a word over the register bus, so a full 2^24-word capture reads back in about 1.8 s against the 0.57 s of the line rate |
| 14 | Fast-command protection after a bx reset | a loss of either of the first two BX reset commands after a reset of the bx domain is not replaced, because the flywheel is armed only by an orbit-aligned command |
| 15 | Ethernet | the MAC's count of requests dropped for a full receive buffer is not connected to `ETH_DROPPED`, and the UDP checksum of requests is not checked (the frame check covers it) |
| 16 | Extra window row of the later release within a tenth of the engine | about 17% by synthesis (`runs/engine-area`), so not met at the chosen sizes (Design review, R8) |
| 17 | A repeated SP address in one event | its pixels are counted twice in the cluster size and centroid, as the Matrix engine document states |
| 18 | I/O timing | the budgets rest on assumed figures, marked in the I/O timing document; with a tAC of 6.0 ns the SDRAM read setup margin falls to about 0.2 ns; the lane delays (DELAYF) are held at zero with no training |
| 19 | Held receiver FIFO | the image case `held_fifo_drop` fills 134 of 512 words, not nearly full, because the 160 BX stall limit bounds the hold |
