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
nextpnr-ecp5, ecppack, Verilator 5, Icarus Verilog, GNU make, g++ and
Python 3 with NumPy and pytest. `.ci/run` installs the Python packages from
Debian and fails if one of the other tools is missing.

The CI test command is `make ci`.

| Command | What it does |
|---|---|
| `make ci` | Lint of the whole top, LPF check, unit benches and model tests, accuracy run, top-level smoke bench, the quicker Murphi targets (scrub, registers, pipeline, training) and the 15 planted protocol bugs, four-state run in Icarus and its planted failure, full-size synthesis with the ALIGNWD check, packing for the device, planted faults. `.ci/run` runs these stages side by side with `make -j4 -k ci` (`CI_JOBS` sets the job count), so every failing stage is shown and fails the run. No case is shortened for CI |
| `make synth` | Synthesis of the whole image (`SEG_LOG2=12` is full size) |
| `make pnr SEED=1` | Placement of one seed with `--placer static` and the floorplan of `flow/regions.py`, the copy cells moved back into their regions, routing with router1 towards the clock targets without `--timing-allow-fail`, then the timing summary, region check, clock network check, crossing check, RAM crossing delays and placement picture. It fails on a missed clock, a hold violation, a missing report, a region, network or crossing fault, and packs the bitstream only when all pass (`verdict.txt`) |
| `make xcheck` | Four-state run of the top level in Icarus: every control output known after its domain reset |
| `make release-timing` | Seeds 1 to 4 side by side; passes when the committed seed (1) and at least one other pass |
| `make ooc` | Out-of-context timing of every unit core at a third above its clock |
| `make tb-directed`, `make tb-full`, `make tb-coverage` | Review-finding, counterexample and per-domain reset cases, full-length segments with per-record times, line coverage |
| `make tb-netlist` | The smoke cases on the synthesized netlist with the ECP5 cell models |
| `make flash-image` | Golden and update flash image of a routed bitstream with ecpmulti, decoded back and checked |
| `make accuracy` | Bit-exact fit against the double-precision fit, 200 pulses at 40 dB SNR |
| `make model` | Every Murphi target of the ownership, SRAM pipeline and training models; `make model-ci` runs the part that CI runs, and the `ownership` and `clock-loss` targets (about 100 and 175 s) stay outside CI |
| `make faults SCOPE=control` | Netlist fault campaign of one protected block, or with `SCOPE=datapath` of the datapath against a stored clean run; `make faults-plant` shows the datapath judge failing on a planted upset (outside CI) |
| `make -j6 release PYTHON=/usr/bin/python3` | The release runs from a clean checkout, with a `PYTHON` that has NumPy and pytest (the release stops at once otherwise): synthesis, then the four routes with the benches beside them (`make -j6` gives the benches five job slots next to the routes), then the flash image. The directed and reset cases run once, in the coverage build, which judges each against the model |

Stages are redone when the content of their inputs changes. Build output
goes to `build/`.

## Status

Figures below come from the run records named with them, each with its
commit. The landing RTL is that of afe433b: the RTL of 9e67ca3 with the
asynchronous FIFOs deciding their handshakes from voted registered flags
(8300968) and the first SRAM command stage kept in the upper left quarter
of the die. The last fully routed RTL is that of 9e67ca3 (round 10).

### Release 1.0

The release RTL is that of 40e785a, tagged release-1.0 at 8bc394c with
seed 1 committed. Its release run routed four seeds: seeds 1 and 4 meet
every clock with no hold violation and pass every region, network,
crossing, RAM crossing and I/O budget check (seed 1: dp_clk 89.0, sram_clk
112.7, eth_tx_clk 137.1 MHz), and the flash image was built from seed 1.
Release 1.0 is not declared, because `make release` has not run to its end
on the tagged commit: the run committed seed 3 (sram_clk 97.5 MHz), ran
two unit suites under an interpreter without pytest, and its coverage run
had not finished (`runs/release-40e785a-2026-12-24.md`). Main after the tag
carries the phantom-lead numbering (D51) and the receive buffer's error
handling, which are not routed. The figures below that name older commits
stay as they were.

### Met

| Item | Figure | Record |
|---|---|---|
| Every clock, hold, on two seeds | seeds 2 and 3 of 9e67ca3: dp_clk 81.4 and 92.3, adc_b_clk 164.7 and 143.2, sram_clk 102.1 and 101.6, eth_tx_clk 125.5 and 156.5, RGMII receive 169.7 and 190.4, ctrl_clk 60.0 and 54.8 MHz against 80, 80, 100, 125, 125 and 50, no hold violation, bitstreams packed; seed 4 of 7a5b545 too (sram_clk 102.3, dp_clk 80.4 MHz). The committed seed misses (open, below) | `runs/pnr-round10-2026-12-24.md`, `runs/pnr-round9b-2026-12-24.md` |
| Placement of every seed | the four seeds of 9e67ca3 leave the strict legalisation with SRAM pad boxes of seven by seven tiles; with five by five it ran without end on two of four seeds of 1ec1e26 and of 7a5b545 (review row D60), and a placement past 3,600 s now fails. Whole-row unit regions since 902b243 (D50) | `runs/pnr-round10-2026-12-24.md`, `runs/pnr-round9b-2026-12-24.md` |
| Clock networks | all 9 primary networks routed on every seed (review row D37) | `runs/pnr-release-2026-12-23.md` |
| Copy regions | 0 of 20,019 copy cells outside their regions, gap of four rows (every routed seed of 9e67ca3) | `runs/pnr-round10-2026-12-24.md` |
| Clock crossings | 17 clock pairs, 3,014 endpoints, all synchronized or allowed and within their bounds; LUT-RAM and dual-clock block RAM reads bounded from the routed delays, 1,826 read endpoints within their bounds, worst read 7.82 ns against 10 (seeds 2 and 3 of 9e67ca3) | `runs/pnr-round10-2026-12-24.md` |
| I/O timing budgets | 14 margins from the routed seed, all positive on seeds 2 and 3 of 9e67ca3: SRAM command setup 3.913 and 3.938 ns, hold 1.491 and 1.303 ns, read data setup 1.505 and 1.788 ns, the smallest 0.075 ns (ADC delay line reach). Part and board figures are assumed and marked in the specification | `runs/pnr-round10-2026-12-24.md` |
| Out of context | every unit met a third above its clock on the RTL of 44047d6. On the RTL of this session the SRAM controller timed with its drain FIFOs reaches 139.9, 133.4 and 139.0 MHz (aim 133.3, seeds 1 to 3), the Ethernet unit 180.3 to 192.2 MHz on eth_tx_clk (aim 167, seeds 1 to 4), the fit 160.9 and 166.0 MHz on dp_clk and 139.3 and 147.7 on sram_clk (seeds 1 and 2, 8300968). The segment unit and the control copies miss on one seed (below) | `runs/ooc-2026-12-24.md` |
| Place-and-route verdict | nextpnr without allow-fail; the flow fails on a missed clock, hold, a missing report, a region, network, crossing, RAM crossing or budget fault, shown on a reduced design | `tests/unit/test_pnr_flow.py` |
| Pin and bank plan | every port has its pin and I/O standard, `doc/pins.rst` generated and checked against the LPF and the device database | `scripts/pin_plan.py`, `scripts/check_lpf.py` |
| Bit-exact fit against the double-precision fit, 40 dB SNR, 200 pulses, four kinds, both edges | worst final frequency 124.9 Hz (limit 1 kHz), worst settling time 0.17 % (limit 5 %), no miss | `runs/accuracy-2026-12-21.md` |
| Murphi models | the 5 runs of the ownership and SRAM pipeline models pass, 11 planted bugs caught, every counterexample replayed by a bench (cx_* cases, the protocol suite's release under scrub); the training model's base target passes (its other targets are open, below). CI now runs the scrub, registers, pipeline and training targets and all 15 planted bugs (`make model-ci`) | `runs/model-checking.md`, `tests/unit/protocol`, `formal/training.m` |
| Review rows D7 to D10, D12, D39 to D42, D45, D48, D51 (the interlock trip), D52, D55 (F4) | fixed, each with a case that fails before the fix and passes after | `doc/design_review.rst` |
| Flop upsets in protected state | control block on 0854207 with the Ethernet side's voted settings stores: every flop of the training, restart, reload-window and confirmation state and the input synchronizers (667 upsets) and a random 2,500 of 7,061 runs, all masked and repaired; both planted voter breaks caught. SRAM address and control and port B FIFO pointers earlier; 263 upsets of the triplicated FIFO pointers masked (277c3ad) . SRAM register scope on b484fe4 with the command stage: 582 upsets of 291 flops all masked and repaired, a broken output voter caught; the 126 runs on pin copies are no evidence, because an upset lands before the edge that reloads them | `runs/fault-sram-registers-2026-12-23.md`, `runs/fault-control-2026-12-23.md`, `runs/fault-datapath-pointers-2026-12-23.md` |
| RAM words | on 9e67ca3: 240 of 240 single errors masked in twelve memories, each observed; 194 double errors flagged in the record and 11 counted with the record unchanged, none unflagged, at least 11 observed in each memory; a removed mark caught by the judge tests | `runs/fault-ram-chip-2026-12-24.md` |
| Per-domain resets | 18 of 18 reset cases on 1ec1e26 (each domain alone, in traffic and with an access right after); the three sram_clk cases again on 35eaa8c with the second command stage, after the bench allowed the two staged commands that the interface states; smoke cases on 9e67ca3 | `runs/verification-resets-1ec1e26-2026-12-24.md` |
| Full-length rate | full_rate (4 full-size pulses 250 us apart), full_fits and full_r1: 516 of 516 packets each equal to the model, every fit within 0.07 us of the model's schedule, no tap reload gap inside a segment or fit window; longest stage per record 1.295 ms (full_rate) and 1.444 ms (full_fits) of the 20 ms period (613ae93, in its release run) | `runs/verification-613ae93-2026-12-23.md` |
| Smoke test on the synthesized netlist | 2 of 2 with the ECP5 cell models, a planted mismatch caught (613ae93 in its release run, SEG_LOG2 6) | `runs/verification-613ae93-2026-12-23.md` |
| Four-state run, flash image | 31 of 31 outputs known, plant caught (613ae93, in its release run); golden and update image built by ecpmulti from a bitstream of 44047d6 and decoded back; no bitstream of a later commit, because no later seed passed | `runs/verification-613ae93-2026-12-23.md`, `runs/verification-2026-12-23.md` |
| CI time | `bash .ci/run` on a clean clone of 9ddf095 (the landing RTL) with an empty HOME passed in 884 s with release benches on the machine, and 1,228 s on 50906c0 beside the routes and a fault campaign; against the twenty-minute aim | this section |

### Open

| Item | State and cause | Record |
|---|---|---|
| Committed seed | seed 1 of 9e67ca3 misses dp_clk (77.6 MHz, a control copy's lead path with 10 ns of route across its band), sram_clk (93.0, the readout's output FIFO pointer into the packet buffer read address enable) and eth_tx_clk (118.8, the response unit's state 3.6 ns of route from the transmitter's state enable); seed 4 misses sram_clk (88.3) because the placer put both command stages beside the pins, which afe433b prevents with a floorplan box. `make release-timing` fails on the committed seed | `runs/pnr-round10-2026-12-24.md` |
| Release run | `make -j6 release` has not run on the landing RTL; the last run (613ae93) routed one seed beside the benches. The release now runs the directed cases once, with coverage, and fails a placement after 3,600 s | `runs/verification-613ae93-2026-12-23.md` |
| Out of context | the segment unit on seed 1 reaches sram_clk 129.5 MHz against its 133.3 MHz aim on a block RAM read into the drainer (141.9 on seed 2); the three control copies reach dp_clk 104.7 MHz against 107 on 1ec1e26, on the lead path | `runs/ooc-2026-12-24.md` |
| Datapath fault campaign | On the netlist of 0854207, 1,204 flop upsets: 1,001 masked, 1 one record, 41 counter, 10 stale words, no interlock change (21 before D51); 40 spoil 2 to 16 records, 29 of them phantom leads that still take a pulse number and renumber later records (D51 open), the others state kept across pulses (D57); 111 leave state after 16 pulses (D53). Of D57 the fit engine's sequencing is fixed (trace buffers swept between pulses, 5d76f4d, shown in the fit bench); the two-entry FIFOs, the record FIFO's prefetch count and the drain grant flop are open. Not run on the RTL of 50906c0 or later | `runs/fault-datapath-confirmed-window-2026-12-23.md` |
| RAM fault campaign | the scope fails because the Ethernet receive buffer gets no upset: no stimulus frame is kept in it, and its uncorrectable flag is not connected. A double error in a record FIFO word's header flag leaves the read side's packet count one off until a reset (D58) | `runs/fault-ram-chip-2026-12-24.md` |
| Control fault campaign | the full scope, every flop once, was not run on 0854207 (about 5 hours on three processes); 4,098 of 6,567 flops were not upset. The trailing-edge tap reload never fires in the stimulus, and a dp_clk reset the copies did not order cannot be made at the block's ports | `runs/fault-control-2026-12-23.md` |
| Training handshake model | `training-restart` fails (F2, an unordered reset within a ctrl_clk cycle of a start), `training-free-clocks` fails (F1, a request raised again before the acknowledge falls), F3 and F5 open (review row D55) | `formal/training.m` |
| Directed and coverage runs on the latest RTL | the directed cases and line coverage last ran in the release run of 613ae93 (78 case runs passed, no coverage figure; the last coverage figure is 91.2 % over 41 cases on 0854207). On the RTL of 7a5b545 and later only the smoke cases, the three sram_clk reset cases and the unit suites ran. Reached by no case: a failed training, a clock loss during training, a dropped record, a lost segment with a full entry queue | `runs/verification-613ae93-2026-12-23.md`, `runs/verification-resets-1ec1e26-2026-12-24.md` |
| Gap-free analysis | A DELAYF tap reload 8,192 clocks after each trailing trigger blanks 20 clocks plus 5 a tap of the largest voted count, at most 615 clocks (7.7 us, 4,920 samples) for a trained count, once a pulse: 0.038 % of the stream at 50 pulses a second. It bounds an upset in a DELAYF's tap counter, which cannot be read back. One attempt without the reload, a fixed centred delay, leaves -0.308 ns a side for a lane 0.4 bit from the DCO, as the ADC interface allows, so the reload stays (D46). A lead inside a reload carries record flag bit 5 and has its excursion check shortened (D45). Pulses closer than 8,192 clocks cancel the reload, so a tap upset can then spoil two records (D47) | `doc/specification.rst` (Fixed delays) |
| Review row D9 residual | the run count and index of a held run of lost edges are not protected | `doc/design_review.rst` |
| Unvoted register | `cut_packet` in the record FIFO: an upset drops one packet of one record. The record manager's restart decision is voted from three copies since df45872 | `doc/design_review.rst` |
| LUT estimate | 61,771 TRELLIS_COMB after packing (df45872) against the table's 45,900 (an estimate, neither padded nor cut) | `runs/pnr-round6-2026-12-23.md` |
| Fit time | 255 to 292 us from the leading trigger in full_fits and about 0.81 ms by the specification's worst case, against the plan's 0.3 ms; the model now follows the engine's states (D43) | `doc/specification.rst` |
| Assumed figures | the I/O budgets use assumed part and board figures, marked in the specification; the RGMII receive margins rest on an assumed clock insertion of 2.5 to 3.5 ns and need the PHY's clock delays off. The flash multiboot fallback is an untested assumption about ECP5 multiboot | `doc/specification.rst` |
| Model checking | the ownership model is checked in four parts, never combined; the training model leaves out the separate copies, bit skew in synchronizers, a real clock loss and the timers | `runs/model-checking.md`, `formal/training.m` |
| Planted faults in CI | three rows, drawn from the common cells and the LPF | `tests/mutation/table.csv` |
| Ringing-frequency term of the fit | not started | |
