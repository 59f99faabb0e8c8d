# algedi-ifm

The radiation-tolerant image of the tunnel-mounted RF transient analyzer:
an LFE5U-85F, speed grade 8, CABGA554, that analyzes a 640 MS/s ADC stream,
fits the settling of every klystron pulse edge, keeps segments in on-chip
buffers and two SRAMs, sends every record over Gigabit Ethernet and masks
single upsets in protected state.

The design is described in `doc/specification.rst`, its pins, registers
and packets in `doc/interface.rst`, and its review in
`doc/design_review.rst`. Run records are in `runs/`.

## Building and testing

You need the tools of the machine image: Yosys with `read_slang`,
nextpnr-ecp5, ecppack, Verilator 5, Icarus Verilog, SymbiYosys with
Yices, GNU make, g++ and Python 3 with NumPy and pytest. `.ci/run` installs
the Python packages and Rumur from Debian and fails if one of the other
tools is missing.

The CI test command is `make ci`.

| Command | What it does |
|---|---|
| `make ci` | Lint of the whole top, LPF check, unit benches and model tests, accuracy run, top-level smoke bench with an sram_clk reset in a readout read and its planted failure, the quicker Murphi targets (scrub, registers, pipeline, training) and the 15 planted protocol bugs, the k-induction proof of the readout's registered read request, four-state run in Icarus and its planted failure, full-size synthesis with the ALIGNWD check, packing for the device with every SRAM DQ pin's registers in its I/O logic, planted faults. `.ci/run` runs these stages side by side with `make -j4 -k ci` (`CI_JOBS` sets the job count), so every failing stage is shown and fails the run. No case is shortened for CI |
| `make synth` | Synthesis of the whole image (`SEG_LOG2=12` is full size) |
| `make pnr SEED=1` | Placement of one seed with `--placer static` and the floorplan of `flow/regions.py`, the copy cells moved back into their regions, routing with router1 towards the clock targets without `--timing-allow-fail`, then the timing summary, region check, clock network check, crossing check, RAM crossing delays and placement picture. It fails on a missed clock, a hold violation, a missing report, a region, network or crossing fault, and packs the bitstream only when all pass (`verdict.txt`) |
| `make xcheck` | Four-state run of the top level in Icarus: every control output known after its domain reset |
| `make release-timing` | Seeds 1 to 4 side by side; passes when the committed seed (1) and at least one other pass |
| `make ooc` | Out-of-context timing of every unit core at a third above its clock |
| `make tb-directed`, `make tb-full`, `make tb-coverage` | Review-finding, counterexample and per-domain reset cases, full-length segments with per-record times, line coverage |
| `make tb-netlist` | The smoke cases on the synthesized netlist with the ECP5 cell models |
| `make flash-image` | Golden and update flash image of a routed bitstream with ecpmulti, decoded back and checked |
| `make accuracy` | Bit-exact fit against the double-precision fit, 200 pulses at 40 dB SNR, every miss printed and checked against the list in `tests/cases/accuracy/expected_misses.txt` |
| `make reset-sweep` | Each assignment in a reset branch of the SRAM queue, readout, record manager and header store dropped in turn, each mutant judged by the SRAM unit bench, with a table of every line and its verdict (outside CI) |
| `make model` | Every Murphi target of the ownership, SRAM pipeline and training models; `make model-ci` runs the part that CI runs, and the `ownership` and `clock-loss` targets (about 100 and 175 s) stay outside CI |
| `make faults SCOPE=control` | Netlist fault campaign of one protected block, or with `SCOPE=datapath` of the datapath against a stored clean run; `make faults-plant` shows the datapath judge failing on a planted upset (outside CI) |
| `make -j6 release PYTHON=/usr/bin/python3` | The release runs from a clean checkout, with a `PYTHON` that has NumPy and pytest (the release stops at once otherwise): synthesis, then the four routes with the benches beside them (`make -j6` gives the benches five job slots next to the routes), then the flash image. The directed and reset cases run once, in the coverage build, five at a time, which judges each against the model |

Stages are redone when the content of their inputs changes. Build output
goes to `build/`.

## Status

Figures below come from the run records named with them, each with its
commit. The current layout is that of the release run of 6c84f3a
(`runs/release-6c84f3a-2026-12-27.md`), made by `make -j6 release` from a
clean clone with an empty HOME. Its RTL, constraints and flow are those of
main; later commits change documents and run records only. That layout
does not meet the Sign-off bar: the committed seed 1 finished routing and
meets every clock but sram_clk, which it misses by 0.46 ns at 95.6 MHz on
one endpoint in the record manager; seed 2 meets every clock and passes
every check of `make pnr`; seeds 3 and 4 did not finish routing within the
flow's 10,800 s route step. Because the committed seed fails,
release-timing failed and no flash image was built.
No ECO script or patch exists in the tree, and every layout is a full
route of the committed sources. The last layout that met the bar is that
of the release run of b74ff51 (`runs/release-b74ff51-2026-12-25.md`,
seeds 1 and 2 met every clock and the flash image was built); its RTL is
older than the capture slip and every mend since.

### Release run of 6c84f3a

The committed seed is 1. It was fixed in the Makefile before the route
(the Makefile has held `SEED ?= 1` since 8bc394c) and was not changed
after it. The floorplan splits each copy band, nine rows high, into a
ctrl_clk part (x 4 to 62) and a trigger part (x 63 to 122), and has no
SRAM controller box. The record FIFO's write side decides from voted
registered room flags, and its SECDED encoder is split at the registers
that write its block RAM. All four seeds ended their legalisation.

| Clock | Target MHz | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| dp_clk | 80 | 89.2 | 90.2 | no report | no report |
| adc_b_clk | 80 | 138.1 | 125.1 | no report | no report |
| sram_clk | 100 | 95.6 | 103.4 | no report | no report |
| eth_tx_clk | 125 | 132.5 | 133.4 | no report | no report |
| RGMII receive | 125 | 145.9 | 130.0 | no report | no report |
| ctrl_clk (osc_50m) | 50 | 67.3 | 67.5 | no report | no report |
| Verdict | | FAILED, nextpnr timing | passed, bitstream packed | FAILED, route timeout | FAILED, route timeout |

Seed 1 finished routing after 8,366 s of router1 and seed 2 after 9,142
s. Seed 1's one failing endpoint is the next state of the record
manager's `record_valid`, reached from the read pointer of a descriptor
input FIFO through nine LUTs spread along the left edge between y 20
and y 69 (2.02 ns logic, 8.45 ns route); seed 2's worst sram_clk path is the
same one, at 9.67 ns. On seeds 1 and 2 there is no hold violation, and
every region, clock network, crossing, RAM crossing and I/O budget check
passes. Seeds 3 and 4 reached the route step's timeout of 10,800 s with
28,024 and 69,614 arcs still to route and have no timing report.

Every bench passed: the `make ci` stages, tb-full 3 of 3, the netlist
smoke 2 of 2 with the planted mismatch caught, coverage 70 of 70 cases
with 4,428 of 4,658 lines of rtl/ (95.1 %), the four-state run 31 of 31
with its plant caught, and the accuracy run matching its list.

A router2 run with congestion heat maps on seed 1's placement, outside
the flow, puts half of the congestion in 12 % of the tiles: the ctrl_clk
parts of the three copy bands and the rows above band 0, where the
copies' next-state nets and the state each copy sends to the other two
copies' votes run.

### Earlier layouts of this work

| Release run | Seed 1 (committed) | Other seeds | Cause of the misses | Record |
|---|---|---|---|---|
| 95067ca (the same floorplan, the record FIFO's write side before its room flags and split encoder) | stopped unfinished after 8,015 s of routing | 2: dp_clk 77.8, sram_clk 94.6; 3: sram_clk 97.9; 4 stopped | a CORDIC lane and the fit's arithmetic spread across the die, the record FIFO's input mux and encoder in one cycle, a routing load that did not converge | `runs/release-95067ca-2026-12-26.md` |
| 952fd44 (trigger part in x 30 to 89 of eight-row bands that the ctrl_clk part shared, no SRAM box) | dp_clk 73.4, sram_clk 98.7, RGMII receive 124.6 MHz | 2 and 4 failed legalisation, 3 stopped | trigger cells displaced out of their columns, the Gray count ripple, a receiver LUT in a copy band | `runs/release-952fd44-2026-12-26.md` |
| 2c5b2b9 (SRAM controller box) | dp_clk 77.4, sram_clk 98.2 MHz | 2: sram_clk 91.8, eth_tx_clk 117.8; 3 stopped; 4 not placed | the box split segment 0's drainer, the trigger vote across the band, the record FIFO's reset as logic | `runs/release-2c5b2b9-2026-12-26.md` |
| c90f462 | sram_clk 89.0 MHz | 3: sram_clk 84.5; 4: SRAM write data setup -1.324 ns | the SRAM controller's paths and the write data from the fabric | `runs/release-c90f462-2026-12-25.md` |
| b74ff51 (RTL before the capture slip) | met | 2 met | none | `runs/release-b74ff51-2026-12-25.md` |

Trial placements of the trigger part (`runs/pnr-trials-split-2026-12-26.md`)
legalised the nine-row split on four of four seeds, and its seed 1 met
dp_clk at 85.9 MHz on 952fd44's RTL.

### Release 1.0

Release 1.0 is the tag release-1.0, commit 8bc394c, whose RTL is that of
40e785a. Its routes met every clock on two of four seeds (1 and 4). The
seed committed before those routes was 3 (64eab51), and seed 3 missed
sram_clk at 97.5 MHz; seed 2 missed dp_clk at 79.6 and sram_clk at 92.5
MHz. 8bc394c committed seed 1 again after the routes had been seen, so
release 1.0 did not meet the Sign-off bar on a seed fixed before its
route (`runs/release-8bc394c-2026-12-24.md`).

### Met

| Item | Figure | Record |
|---|---|---|
| Copy regions | 0 of 20,244 copy cells outside their bands, bands four rows apart, each copy's cells moved into their own part before routing (seeds 1 and 2 of 6c84f3a) | `runs/release-6c84f3a-2026-12-27.md` |
| Clock networks | 9 primary networks routed (seeds 1 and 2 of 6c84f3a) | `runs/release-6c84f3a-2026-12-27.md` |
| Clock crossings | 17 clock pairs, 3,102 endpoints, all synchronized or allowed and within their bounds; 1,829 LUT-RAM and dual-clock block RAM read endpoints in 25 rows within their bounds (seeds 1 and 2 of 6c84f3a) | `runs/release-6c84f3a-2026-12-27.md` |
| I/O timing budgets | 14 margins from the routed seed 1 of 6c84f3a, all positive: SRAM command setup 3.763 and hold 1.130 ns, write data setup 5.953 and hold 0.701 ns from the DQ I/O registers, read data setup 1.553 ns, the smallest 0.075 ns (ADC delay line reach); seed 2's 14 margins are positive too. Part and board figures are assumed and marked in the specification | `runs/release-6c84f3a-2026-12-27.md` |
| Place-and-route verdict | nextpnr without allow-fail; the flow fails on a missed clock, hold, a missing report, a region, network, crossing, RAM crossing or budget fault, shown on a reduced design; of the seeds of 6c84f3a, seed 2 passes it and seeds 1, 3 and 4 fail it | `tests/unit/test_pnr_flow.py` |
| Full-length rate | full_rate (4 full-size pulses 250 us apart), full_fits and full_r1: 516 of 516 packets each equal to the model, every fit within 0.09 us of the model's schedule, no tap reload gap inside a segment or fit window; per record: segment drain 163.8 us, fit 204.7 to 304.6 us, SRAM writes 163.8 us, Ethernet send at most 1.294 ms in full_rate and 1.444 ms in full_fits, leaving at least 18.556 ms of the 20 ms period (6c84f3a) | `runs/release-6c84f3a-2026-12-27.md` |
| Line coverage | 4,428 of 4,658 lines of rtl/, 95.1 %, over the 70 smoke, directed, counterexample, short stop, drift and reset cases, all passing (6c84f3a) | `runs/release-6c84f3a-2026-12-27.md` |
| Smoke test on the synthesized netlist | 2 of 2 with the ECP5 cell models, the planted mismatch caught (6c84f3a) | `runs/release-6c84f3a-2026-12-27.md` |
| Four-state run | 31 of 31 outputs known and the plant caught (6c84f3a) | `runs/release-6c84f3a-2026-12-27.md` |
| Settling time and status of the bit-exact fit against the double-precision fit, 40 dB SNR, 200 pulses, four kinds, both edges | worst settling time 0.166 % (limit 5 %) on seed 2024, 0.920 % over four seeds, status agreeing on every window | `runs/accuracy-2026-12-25.md` |
| Pin and bank plan, clock and reset plan, floorplan | `doc/pins.rst` generated and checked against the LPF and the device database; Clocks, Resets, Floorplan and I/O timing budgets in the specification | `scripts/pin_plan.py`, `scripts/check_lpf.py` |
| Flop upsets in protected state | control block, every flop once on the control sources of release-1.0: 7,061 of 7,061 upsets masked and repaired within 5.4 us; on the control sources of b74ff51 the new voted state of the copies (recording, window_numbered, enabled, bus_record), 12 of 12 masked, and a random 1,000 of the copies' 6,603 flops, 1,000 masked and repaired within 5.3 us. On the sources of c90f462 the port B FIFO pointers and every flop of the slip watches, 618 of 618 masked, and every flop of the copies' input synchronizers, which carry the slip flags, 608 of 608 masked; with the two-phase spacing watch of 6f7f4da, 600 of 600 capture upsets masked. SRAM register scope on b484fe4: 582 upsets all masked and repaired | `runs/fault-control-2026-12-24.md`, `runs/fault-new-state-2026-12-25.md`, `runs/fault-slip-2026-12-25.md`, `runs/fault-slip-drift-2026-12-25.md`, `runs/fault-sram-registers-2026-12-23.md` |
| Murphi models and the readout request proof | the ownership model's targets (ownership, phantoms, clock-loss, clock-loss-cut-lead, scrub) and the SRAM pipeline model pass, every planted bug caught, every counterexample replayed by a bench; CI runs the scrub, registers, pipeline and training targets, 15 planted bugs and the k-induction proof of the readout's registered read request | `runs/model-checking.md`, `runs/ooc-readout-request-2026-12-25.md` |
| Review rows D7 to D10, D12, D39 to D42, D45, D48, D51, D52, D55 (F4), D57 (FIFOs, prefetch queue, reset synchronizers), D62, D64 (excursion check with the run setting off), D65 (port B clock stop inside a pulse), D66 (flash buffer error flag), D67 (port clock stops shorter than the loss detection), D68 (port phase drift taken for a slip), D69 (trace count ahead of its write) | fixed, each with a case that fails before the fix and passes after | `doc/design_review.rst` |
| Per-domain resets | every reset case of the directed suite on 6c84f3a, in the coverage run: each domain alone, in traffic and with an access right after its reset | `runs/release-6c84f3a-2026-12-27.md` |
| sram_clk reset with reads in flight | SRAM unit bench: a reset with a readout read, then a scrub read, in each stage of the queue's pipelines, each next record whole and no stray return; top-level case `reset_sram_read` in the smoke suite (pass in 440 s); both fail when the queue's read tags keep their value through the reset, in CI (mutation row M04, `make tb-plant-read-tags`) | `runs/reset-tests-sram-2026-12-27.md` |
| CI time | `bash .ci/run` on a clean clone with an empty HOME: cf0a013 passed in 779 s, and 6c84f3a in 885 s beside the release run | this section |

### Open

| Item | State and cause | Record |
|---|---|---|
| Every clock on the committed seed and one other | not met on 6c84f3a: seed 1 (committed) meets every clock but sram_clk, 95.6 MHz, on one endpoint: the record manager's path from a descriptor input FIFO's read pointer into `record_valid`, nine LUTs spread along the left edge past the copy bands (2.02 ns logic, 8.45 ns route); seed 2 meets every clock (sram_clk 103.4, dp_clk 90.2 MHz) and every check; seeds 3 and 4 did not finish routing in 10,800 s. The record FIFO's write side (seed 3's miss on 95067ca), the CORDIC lane and the fit's arithmetic (seed 2's misses on 95067ca) are not the worst path of their clock on seed 1 or seed 2, the only path per clock that nextpnr reports. Attempts on sram_clk since c90f462: the DQ I/O registers and a third command stage (90.6 MHz), the manager's input FIFOs (92.2 MHz), the controller box (101.4 and 98.2 MHz), no box with the shallow Gray conversion (97.9 and 94.6 MHz), the record FIFO's room flags and split encoder (95.6 and 103.4 MHz). Routing load: router1 needs 8,366 to 9,142 s on the seeds that finish; router2's heat maps on seed 1's placement put half of the congestion in the ctrl_clk parts of the copy bands and the rows above band 0 (12 % of the tiles). Next steps: the manager's acceptance from registered flags of its input FIFOs, and the ctrl_clk parts spread over more columns. The flash image is not built from a layout that fails | `runs/release-6c84f3a-2026-12-27.md`, `runs/release-95067ca-2026-12-26.md`, `runs/release-952fd44-2026-12-26.md` |
| Final frequency of no-settling windows | the 1 kHz target is missed on 50 of 400 windows of seed 2024 (191 of 1,600 over four seeds), all flagged FIT_NO_SETTLING, where the final frequency is the fitted asymptote beyond the window: errors of the bit-exact fit's floored 2^-u basis at the search edge and of search keys a few steps from the best (up to 1.53 MHz on seed 2024). Each miss is listed and the run fails on any change to the list | `runs/accuracy-2026-12-25.md` |
| Datapath fault campaign | on e2589c8, 1,212 upsets: 1,001 masked, 3 one record, 50 counter only, 7 stale header words, no interlock change, no phantom renumbering (29 on 0854207); 8 spoil 2 to 13 records (4 two-entry FIFO upsets that 576e67b votes, and the fit's reset synchronizer, the writer's ring half, the readout's queue read flop and the fit's pulse number, D57); 143 leave state (D53). Not run on 576e67b or later. Its bench gives the copies a training answer without a capture training, so since b74ff51 its clean run gets no valid capture word and stops; the bench must set the port B FIFO spacing before the next run | `runs/fault-datapath-2026-12-24.md` |
| RAM fault campaign | aimed at stored bits on 8b7ae57: 193 judged single errors all masked, 229 of 260 double errors flagged, 12 counted with the record unchanged, 18 unobserved; one header store double error sends a record under a wrong pulse number with no mark (D63); 67 single errors not run; the LUT RAMs keep the aim over all four bits; the port B FIFO's lap-bit memory (b74ff51) not aimed at | `runs/fault-ram-chip-aim-2026-12-24.md` |
| Full control scope | every flop of the copies was last upset on the control sources of release-1.0; since then the new voted state and a random 1,000 of 6,603 flops (b74ff51) and the input synchronizers (c90f462) were upset. The capture bench never trains, so the slip's spacing watch is upset only while idle, and the control bench never raises a slip | `runs/fault-new-state-2026-12-25.md`, `runs/fault-slip-2026-12-25.md` |
| Training handshake model | `training-restart` fails (F2, an unordered reset within a ctrl_clk cycle of a start), `training-free-clocks` fails (F1, a request raised again before the acknowledge falls), F3 and F5 open (review row D55) | `formal/training.m` |
| Gap-free analysis | A DELAYF tap reload 8,192 clocks after each trailing edge blanks at most 615 clocks (7.7 us, 4,920 samples) for a trained count, once a pulse: 0.038 % of the stream at 50 pulses a second. It bounds an upset in a DELAYF's tap counter, which cannot be read back. One attempt without the reload, a fixed centred delay, leaves -0.308 ns a side for a lane 0.4 bit from the DCO, so the reload stays (D46). A lead inside a reload carries record flag bit 5 (D45). Pulses closer than 8,192 clocks cancel the reload, so a tap upset can then spoil two records (D47) | `doc/specification.rst` (Fixed delays) |
| A dump against a claim | a dump that has not started when a new pulse claims its entry is neither cancelled nor counted; it later sends the new pulse's header alone while that pulse is being recorded (described in the interface document, no bench case) | `doc/interface.rst` |
| Port clock stops the slip watches cannot see | a stop shorter than 4 DCO half periods can remove no edge of the divided clock; it then moves the port's samples within a word without moving a FIFO pointer, and nothing detects it (by reasoning, no bench case) | `doc/specification.rst` (Port B FIFO) |
| Datapath reset the copies did not order | an upset in a reset synchronizer can reset the dp_clk domain without a seal. The segment writer's reset then drops its claim while the drain's grant is high, which the drain takes as a seal, and a later seal finds the count at 0, so the cut half is drained at full length with stale words (a scratch change of the segment unit bench showed it, length 128 for 99); the fit ends such a window correctly (by reasoning and one scratch bench run, not mended) | `rtl/segment/segment_drain.sv` |
| Restart flag against the trigger counts | a dp_clk reset sets the copies' restart flag and clears the lead, trail and cut Gray counts in one instant, and they cross through separate synchronizer flops; a copy that sees the counts fall a ctrl_clk cycle before the flag reports a phantom lead of up to three steps, which two copies must do alike to pass the vote (by reasoning, not reproduced) | `rtl/ctrl/ctrl_copy.sv` |
| Review row D9 residual | the run count and index of a held run of lost edges are not protected | `doc/design_review.rst` |
| Unvoted register | `cut_packet` in the record FIFO: an upset drops one packet of one record | `doc/design_review.rst` |
| LUT estimate | 63,570 TRELLIS_COMB in the pack of 6c84f3a against the table's 45,900 (an estimate, neither padded nor cut) | `runs/release-6c84f3a-2026-12-27.md` |
| Fit time | 204.7 to 304.6 us in full_rate and about 0.81 ms by the specification's worst case, against the plan's 0.3 ms (D43) | `doc/specification.rst` |
| Assumed figures | the I/O budgets use assumed part and board figures, marked in the specification; the RGMII receive margins rest on an assumed clock insertion of 2.5 to 3.5 ns and need the PHY's clock delays off. The flash multiboot fallback is an untested assumption about ECP5 multiboot | `doc/specification.rst` |
| Model checking | the ownership model is checked in parts, never combined; the training model leaves out the separate copies, bit skew in synchronizers, a real clock loss and the timers | `runs/model-checking.md`, `formal/training.m` |
| Planted faults in CI | four rows: three drawn from the common cells and the LPF, and the SRAM queue's read tags left out of reset, which the SRAM unit bench must catch | `tests/mutation/table.csv` |
| Reset assignments no test shows | `make reset-sweep` on the SRAM controller: of 122 assignments in reset branches, each dropped alone, the SRAM unit bench catches 12 (the queue's readout and scrub read pipelines, its scrub state, the readout's state, queue pointers and outstanding count, the manager's open pulses and drain-busy flags) and 110 pass it. By reasoning many are values loaded before any use, but some would show at the ports if a reset met their window, among them a record or claim strobe of the record manager and the readout's queued record count with a record queued; they are not analysed one by one, and the mutants were not run against the top-level cases | `runs/reset-tests-sram-2026-12-27.md` |
| SRAM unit bench on other stimulus seeds | of stimulus seeds 1 to 8 of `sram_cases.py`, seeds 3, 5, 6 and 7 fail review case D8 (`busy86`): pulse 86's record has not left when the second planted upset clears the leading drain-busy flag in pulse 87's drain (its header leaves 3.7 to 5.2 us after the upset), and pulse 86's trailing sample packets then differ (421 to 990 bytes). Seeds 1, 2, 4 and 8 send the whole record before the upset and pass. CI runs seed 1. Whether one upset alone can spoil the record being read out was not determined | `runs/reset-tests-sram-2026-12-27.md` |
| Ringing-frequency term of the fit | not started | |
