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
| `make release-timing` | Seeds 1 to 4 side by side; passes when the committed seed 1 and at least one other pass |
| `make ooc` | Out-of-context timing of every unit core at a third above its clock |
| `make tb-directed`, `make tb-full`, `make tb-coverage` | Review-finding, counterexample and per-domain reset cases, full-length segments with per-record times, line coverage |
| `make tb-netlist` | The smoke cases on the synthesized netlist with the ECP5 cell models |
| `make flash-image` | Golden and update flash image of a routed bitstream with ecpmulti, decoded back and checked |
| `make accuracy` | Bit-exact fit against the double-precision fit, 200 pulses at 40 dB SNR |
| `make model` | Every Murphi target of the ownership, SRAM pipeline and training models; `make model-ci` runs the part that CI runs, and the `ownership` and `clock-loss` targets (about 100 and 175 s) stay outside CI |
| `make faults SCOPE=control` | Netlist fault campaign of one protected block, or with `SCOPE=datapath` of the datapath against a stored clean run; `make faults-plant` shows the datapath judge failing on a planted upset (outside CI) |
| `make -j6 release` | The release runs from a clean checkout: synthesis, then the four routes with the benches beside them (`make -j6` gives the benches five job slots next to the routes), then the flash image |

Stages are redone when the content of their inputs changes. Build output
goes to `build/`.

## Status

Figures below come from the run records named with them, each with its
commit. The landing RTL is that of ce7712f (fit status bit 6, the event
queue's plain copies and the record FIFO marks of D58 in 50906c0, and the
record FIFO's registered next packet count), which has not been routed.
The last routed RTL is that of 8da0bf6 (the SRAM command stage), routed
from a clean clone of 613ae93.

### Release 1.0

Release 1.0 is not reached. `make -j6 release` ran from a clean clone of
613ae93 for the first time: its CI part, the full-length and netlist
benches passed, but the routes fail. On seed 2, the only seed that
finished, sram_clk reached 94.1 MHz against 100 (19 endpoints: the record
manager's write state behind the drain handshake, the command stage, the
readout's output FIFO enables) and eth_tx_clk 106.1 MHz against 125 (the
record FIFO's packet-ready compare), while the other four clocks, hold and
every I/O margin were met. Seeds 1, 3 and 4 were still routing at the
route time-out, slowed by the benches beside them. sram_clk has missed
its target in every routed round of fixes at the causes the reports
showed (the best seed of each, in order: 74.0, 79.6, 88.7, 93.6, 96.7,
94.8, 93.0, 92.0 and 94.1 MHz), so it stays a missed target with its
cause, and eth_tx_clk is a new miss of this round.

### Met

| Item | Figure | Record |
|---|---|---|
| Clocks other than sram_clk, hold | dp_clk 82.9, adc_b_clk 146.4, RGMII receive 155.6 and ctrl_clk 59.1 MHz against 80, 80, 125 and 50, no hold violation (seed 2, 613ae93); on df45872 eth_tx_clk met too on all four seeds (146.8 to 178.7 MHz) and dp_clk reached 84.1 to 94.0 MHz | `runs/pnr-round8-2026-12-23.md`, `runs/pnr-round6-2026-12-23.md` |
| Placement of every seed | seeds 1 to 4 place in 894 to 966 s of refinement with whole-row unit regions; seeds 2 and 4 had stalled on 902b243 (review row D50), and a placement past 7,200 s now fails | `runs/pnr-release-2026-12-23.md` |
| Clock networks | all 9 primary networks routed on every seed (review row D37) | `runs/pnr-release-2026-12-23.md` |
| Copy regions | 0 of 20,019 copy cells outside their regions, gap of four rows (seed 2 of 613ae93, seeds 1 to 4 of df45872) | `runs/pnr-round8-2026-12-23.md` |
| Clock crossings | 17 clock pairs, 3,012 endpoints, all synchronized or allowed and within their bounds; LUT-RAM and dual-clock block RAM reads bounded from the routed delays, 1,690 read endpoints within their bounds, worst dp_clk to sram_clk read 8.69 ns against 10 (seed 2, 613ae93) | `runs/pnr-round8-2026-12-23.md` |
| I/O timing budgets | 14 margins from the routed seed, all positive on seed 2 of 613ae93: SRAM command setup 4.173 and hold 1.274 ns, read data setup 1.922 ns, the smallest 0.075 ns (ADC delay line reach). Part and board figures are assumed and marked in the specification | `runs/pnr-round8-2026-12-23.md` |
| Out of context | every unit met a third above its clock on the RTL of 44047d6; on 0854207 the segment buffer (140.5 and 144.5 MHz) and SRAM controller (137.3) meet; the fit meets on sram_clk on 50906c0 (134.0, 139.5 and 144.0 MHz against 133.3, seeds 1 to 3) with the overshoot scan's worst loaded a state late. The Ethernet unit does not: below | `runs/pnr-round8-2026-12-23.md`, `runs/pnr-round6-2026-12-23.md` |
| Place-and-route verdict | nextpnr without allow-fail; the flow fails on a missed clock, hold, a missing report, a region, network, crossing, RAM crossing or budget fault, shown on a reduced design | `tests/unit/test_pnr_flow.py` |
| Pin and bank plan | every port has its pin and I/O standard, `doc/pins.rst` generated and checked against the LPF and the device database | `scripts/pin_plan.py`, `scripts/check_lpf.py` |
| Bit-exact fit against the double-precision fit, 40 dB SNR, 200 pulses, four kinds, both edges | worst final frequency 124.9 Hz (limit 1 kHz), worst settling time 0.17 % (limit 5 %), no miss | `runs/accuracy-2026-12-21.md` |
| Murphi models | the 5 runs of the ownership and SRAM pipeline models pass, 11 planted bugs caught, every counterexample replayed by a bench (cx_* cases, the protocol suite's release under scrub); the training model's base target passes (its other targets are open, below). CI now runs the scrub, registers, pipeline and training targets and all 15 planted bugs (`make model-ci`) | `runs/model-checking.md`, `tests/unit/protocol`, `formal/training.m` |
| Review rows D7 to D10, D12, D39 to D42, D45, D48, D51 (the interlock trip), D52, D55 (F4) | fixed, each with a case that fails before the fix and passes after | `doc/design_review.rst` |
| Flop upsets in protected state | control block on 0854207 with the Ethernet side's voted settings stores: every flop of the training, restart, reload-window and confirmation state and the input synchronizers (667 upsets) and a random 2,500 of 7,061 runs, all masked and repaired; both planted voter breaks caught. SRAM address and control and port B FIFO pointers earlier; 263 upsets of the triplicated FIFO pointers masked (277c3ad) . SRAM register scope on b484fe4 with the command stage: 582 upsets of 291 flops all masked and repaired, a broken output voter caught; the 126 runs on pin copies are no evidence, because an upset lands before the edge that reloads them | `runs/fault-sram-registers-2026-12-23.md`, `runs/fault-control-2026-12-23.md`, `runs/fault-datapath-pointers-2026-12-23.md` |
| RAM words | single errors: 220 of 220 masked in eleven memories, each observed (50906c0); double errors flagged in the record: external SRAM 20, readout packet buffer 20, port B FIFO 17, fit trace buffer 0 15, record FIFO 10 (the rest counted, unobserved or open, below); a removed mark caught by the judge tests | `runs/fault-ram-chip-2026-12-23.md` |
| Full-length rate | full_rate (4 full-size pulses 250 us apart), full_fits and full_r1: 516 of 516 packets each equal to the model, every fit within 0.07 us of the model's schedule, no tap reload gap inside a segment or fit window; longest stage per record 1.295 ms (full_rate) and 1.444 ms (full_fits) of the 20 ms period (613ae93, in its release run) | `runs/verification-613ae93-2026-12-23.md` |
| Smoke test on the synthesized netlist | 2 of 2 with the ECP5 cell models, a planted mismatch caught (613ae93 in its release run, SEG_LOG2 6) | `runs/verification-613ae93-2026-12-23.md` |
| Four-state run, flash image | 31 of 31 outputs known, plant caught (613ae93, in its release run); golden and update image built by ecpmulti from a bitstream of 44047d6 and decoded back; no bitstream of a later commit, because no later seed passed | `runs/verification-613ae93-2026-12-23.md`, `runs/verification-2026-12-23.md` |
| CI time | `bash .ci/run` on a clean clone of 9ddf095 (the landing RTL) with an empty HOME passed in 884 s with release benches on the machine, and 1,228 s on 50906c0 beside the routes and a fault campaign; against the twenty-minute aim | this section |

### Open

| Item | State and cause | Record |
|---|---|---|
| sram_clk | 94.1 MHz against 100 on seed 2 of 613ae93 (RTL of 8da0bf6); 87.0 to 93.0 on the four seeds of df45872 and 92.0 on seed 3 of 16b6544. The command stage was placed beside the pads, so the queue's decision still crosses to them in one clock; the drain handshake runs from the segment slice through the record manager and the queue's arbitration back into the manager's write state (10.63 ns); the readout's output FIFO enables miss by 0.13 ns. Missed after eight rounds | `runs/pnr-round8-2026-12-23.md` |
| eth_tx_clk | 106.1 MHz against 125 on seed 2 of 613ae93 (146.8 to 178.7 on df45872): the record FIFO's packet-ready flag votes the read count copies, adds one and compares in one clock, 2.5 ns of route from the copies. Out of context the Ethernet unit reaches 164.1 MHz against its 167 MHz aim on the same RTL | `runs/pnr-round8-2026-12-23.md` |
| Release routes | seeds 1, 3 and 4 of 613ae93 reached the 10,800 s route time-out with 35,086 to 57,762 arcs left, with the release benches beside them, and failed; `make release-timing` failed on all four seeds | `runs/pnr-round8-2026-12-23.md` |
| Ethernet out of context | eth_tx_clk 154.9 to 172.0 MHz on seeds 1 to 4 before ce7712f and 152.4 to 165.9 after, against the 167 MHz aim, on the read pointer's empty compare into `read_en` | `runs/pnr-round8-2026-12-23.md` |
| Datapath fault campaign | On the netlist of 0854207, 1,204 flop upsets: 1,001 masked, 1 one record, 41 counter, 10 stale words, no interlock change (21 before D51); 40 spoil 2 to 16 records, 29 of them phantom leads that still take a pulse number and renumber later records (D51 open), the others state kept across pulses (D57); 111 leave state after 16 pulses (D53). Not run on the RTL of 50906c0 | `runs/fault-datapath-confirmed-window-2026-12-23.md` |
| RAM fault campaign | On 50906c0 all 220 single errors masked and 100 double errors flagged, but the scope fails: the trigger entry FIFOs have no mark in the record format (28), a header store error in a pulse number sends a record under a wrong number, 10 header store runs were judged under a rule changed since (44c7438), 5 fit trace buffer runs are judged unmarked on their sample packets, too few segment half errors are read again, and fit trace buffer 1 and the Ethernet receive buffer cannot be aimed at (D58) | `runs/fault-ram-chip-2026-12-23.md` |
| Control fault campaign | the full scope, every flop once, was not run on 0854207 (about 5 hours on three processes); 4,098 of 6,567 flops were not upset. The trailing-edge tap reload never fires in the stimulus, and a dp_clk reset the copies did not order cannot be made at the block's ports | `runs/fault-control-2026-12-23.md` |
| Training handshake model | `training-restart` fails (F2, an unordered reset within a ctrl_clk cycle of a start), `training-free-clocks` fails (F1, a request raised again before the acknowledge falls), F3 and F5 open (review row D55) | `formal/training.m` |
| Directed, reset and coverage runs on the latest RTL | In the release run of 613ae93 every case that finished passed (78 case runs, r7_live_40 in 2,238 and 2,515 s), but 14 of the 18 reset cases, the sram_clk ones among them, had not finished when the run was stopped and no line coverage was computed; the last coverage figure is 91.2 % over 41 cases on 0854207. The RTL of 50906c0 and ce7712f ran only CI and unit suites. Reached by no case: a failed training, a clock loss during training, a dropped record, a lost segment with a full entry queue | `runs/verification-613ae93-2026-12-23.md`, `runs/verification-0854207-2026-12-23.md` |
| Gap-free analysis | A DELAYF tap reload 8,192 clocks after each trailing trigger blanks 20 clocks plus 5 a tap of the largest voted count, at most 615 clocks (7.7 us, 4,920 samples) for a trained count, once a pulse: 0.038 % of the stream at 50 pulses a second. It bounds an upset in a DELAYF's tap counter, which cannot be read back. One attempt without the reload, a fixed centred delay, leaves -0.308 ns a side for a lane 0.4 bit from the DCO, as the ADC interface allows, so the reload stays (D46). A lead inside a reload carries record flag bit 5 and has its excursion check shortened (D45). Pulses closer than 8,192 clocks cancel the reload, so a tap upset can then spoil two records (D47) | `doc/specification.rst` (Fixed delays) |
| Review row D9 residual | the run count and index of a held run of lost edges are not protected | `doc/design_review.rst` |
| Unvoted register | `cut_packet` in the record FIFO: an upset drops one packet of one record. The record manager's restart decision is voted from three copies since df45872 | `doc/design_review.rst` |
| LUT estimate | 61,771 TRELLIS_COMB after packing (df45872) against the table's 45,900 (an estimate, neither padded nor cut) | `runs/pnr-round6-2026-12-23.md` |
| Fit time | 255 to 292 us from the leading trigger in full_fits and about 0.81 ms by the specification's worst case, against the plan's 0.3 ms; the model now follows the engine's states (D43) | `doc/specification.rst` |
| Assumed figures | the I/O budgets use assumed part and board figures, marked in the specification; the RGMII receive margins rest on an assumed clock insertion of 2.5 to 3.5 ns and need the PHY's clock delays off. The flash multiboot fallback is an untested assumption about ECP5 multiboot | `doc/specification.rst` |
| Model checking | the ownership model is checked in four parts, never combined; the training model leaves out the separate copies, bit skew in synchronizers, a real clock loss and the timers | `runs/model-checking.md`, `formal/training.m` |
| Planted faults in CI | three rows, drawn from the common cells and the LPF | `tests/mutation/table.csv` |
| Ringing-frequency term of the fit | not started | |
