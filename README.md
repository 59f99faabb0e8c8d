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
| `make release` | The release runs from a clean checkout |

Stages are redone when the content of their inputs changes. Build output
goes to `build/`.

## Status

Figures below come from the run records named with them. The newest
place-and-route figures come from the snapshot of commit d9f6057, whose RTL
is that of the landing commit; later commits change only tests, documents
and run records. Figures of earlier RTL name their commit.

### Release 1.0

Release 1.0 is not reached. sram_clk misses its 100 MHz target after five
rounds of fixes at the causes the reports showed (best 96.7 MHz on seed 4
of 277c3ad, 94.8 MHz on seed 1 of d9f6057). Every other clock meets its
target on the three finished seeds of d9f6057, dp_clk included (83.4 to
89.8 MHz). The place-and-route flow therefore fails every seed, so
`make release-timing` cannot pass, and `make release` was not run from a
clean checkout. The fault campaigns have not been run again on the control
and pulse-confirmation changes of this round.

### Met

| Item | Figure | Record |
|---|---|---|
| Five of six clocks, hold | dp_clk 89.8, adc_b_clk 137.3, eth_tx_clk 143.1, RGMII receive 173.6 and ctrl_clk 63.8 MHz against 80, 80, 125, 125 and 50 (seed 1, d9f6057); all five met on seeds 2 and 4 too; no hold violation | `runs/pnr-round5-2026-12-23.md` |
| Placement of every seed | seeds 1 to 4 place in 894 to 966 s of refinement with whole-row unit regions; seeds 2 and 4 had stalled on 902b243 (review row D50), and a placement past 7,200 s now fails | `runs/pnr-release-2026-12-23.md` |
| Clock networks | all 9 primary networks routed on every seed (review row D37) | `runs/pnr-release-2026-12-23.md` |
| Copy regions | 0 of 20,019 copy cells outside their regions, gap of four rows (seeds 1, 2 and 4, d9f6057) | `runs/pnr-round5-2026-12-23.md` |
| Clock crossings | 17 clock pairs, 3,012 endpoints, all synchronized or allowed and within their bounds; LUT-RAM and dual-clock block RAM reads bounded from the routed delays, worst 8.20 ns against 10 ns (seeds 1, 2 and 4, d9f6057) | `runs/pnr-round5-2026-12-23.md` |
| I/O timing budgets | 14 margins from the routed seeds, all positive, the smallest 0.075 ns (d9f6057); on seed 3 of 44047d6 SRAM command setup 0.673, write data hold 0.786, read data setup 1.201 ns. Part and board figures are assumed and marked in the specification | `runs/pnr-round5-2026-12-23.md`, `runs/pnr-release-2026-12-23.md` |
| Out of context | every unit meets a third above its clock on the RTL of 44047d6; on this round's RTL the control copy (dp_clk 149.4 MHz), SRAM controller (141.1), segment buffer and fit were timed again and meet | `runs/pnr-release-2026-12-23.md`, `runs/pnr-round5-2026-12-23.md` |
| Place-and-route verdict | nextpnr without allow-fail; the flow fails on a missed clock, hold, a missing report, a region, network, crossing, RAM crossing or budget fault, shown on a reduced design | `tests/unit/test_pnr_flow.py` |
| Pin and bank plan | every port has its pin and I/O standard, `doc/pins.rst` generated and checked against the LPF and the device database | `scripts/pin_plan.py`, `scripts/check_lpf.py` |
| Bit-exact fit against the double-precision fit, 40 dB SNR, 200 pulses, four kinds, both edges | worst final frequency 124.9 Hz (limit 1 kHz), worst settling time 0.17 % (limit 5 %), no miss | `runs/accuracy-2026-12-21.md` |
| Murphi models | the 5 runs of the ownership and SRAM pipeline models pass, 11 planted bugs caught, every counterexample replayed by a bench (cx_* cases, the protocol suite's release under scrub); the new training model's base target passes (its other targets are open, below) | `runs/model-checking.md`, `tests/unit/protocol`, `formal/training.m` |
| Review rows D7 to D10, D12, D39 to D42, D45, D48, D51, D52, D55 (F4) | fixed, each with a case that fails before the fix and passes after | `doc/design_review.rst` |
| Flop upsets in protected state | control block with the Ethernet side's voted settings stores: 2,014 upsets, all masked; every copy flop, SRAM address and control and port B FIFO pointers earlier. Not rerun on the changed copies; the control bench flipped every state bit of every copy with no mismatch | `runs/verification-2026-12-22.md`, `runs/fault-campaign-2026-12-21.md` |
| RAM words | SRAM 23 of 23 single errors masked and 17 of 17 double errors flagged (a removed flag caught), segment buffer 110 and 109, port B FIFO 150 single masked | `runs/verification-2026-12-22.md` |
| Full-length rate | full_rate (4 full-size pulses 250 us apart), full_fits and full_r1: 516 of 516 packets each equal to the model, every fit within 0.04 us of the model's schedule; longest stage per record 1.443 ms of the 20 ms period (44047d6) | `runs/verification-2026-12-23.md` |
| Smoke test on the synthesized netlist | 2 of 2 with the ECP5 cell models, a planted mismatch caught (44047d6) | `runs/verification-2026-12-23.md` |
| Four-state run, flash image | 31 of 31 outputs known, plant caught; golden and update image built by ecpmulti from a bitstream of this round and decoded back (44047d6) | `runs/verification-2026-12-23.md` |
| CI time | `bash .ci/run` on a clean clone of commit 5624330 with an empty HOME passed in 845 s (make -j4, 11 unit suites with the fault judges, routes and simulations sharing the machine), against the twenty-minute aim; 989 s on 5918f42 and 2,176 s before the stages ran side by side; the stages now run side by side, and a broken source fails eight stages at once (`tests/cases/ci`) | this section |

### Open

| Item | State and cause | Record |
|---|---|---|
| sram_clk | 94.8, 81.4 and 91.2 MHz against 100 on seeds 1, 2 and 4 of d9f6057 (best of all rounds 96.7, seed 4 of 277c3ad), after five rounds of fixes (74.0, 79.6, 88.7, 93.6, 96.7 MHz). The remaining paths are the fit engine's result registers, enabled by the decode of every state that finishes a fit, and on seed 2 the record manager's table enables. A missed target | `runs/pnr-round5-2026-12-23.md` |
| Datapath fault campaign | On the netlist of 277c3ad, 1,194 flop upsets: 986 masked, 5 one record, 46 counter, 6 stale words; 21 trip the interlock (D51, fixed in the RTL of d9f6057 after this run and not run again on the netlist), 17 spoil 2 to 16 records (two-entry FIFOs, the record FIFO's prefetch count, the record manager's write state, the drainer, and phantom edges), 113 leave state after 16 pulses (D53). No upset of a triplicated FIFO pointer failed (263 upsets, 198 of them aimed). The chip-level RAM scope has never run | `runs/fault-datapath-pointers-2026-12-23.md` |
| Control fault campaign | not run again since the training request, restart flags, reload-lead window end and pulse confirmation were added to the copies | `runs/fault-campaign-2026-12-21.md` |
| Training handshake model | `training-restart` fails (F2, an unordered reset within a ctrl_clk cycle of a start), `training-free-clocks` fails (F1, a request raised again before the acknowledge falls), F3 and F5 open (review row D55) | `formal/training.m` |
| Directed, reset and coverage runs on the latest RTL | On the RTL of 277c3ad every smoke, directed and reset case finished under line coverage: 50 of 51 pass, and line coverage of rtl/ is 95.6 % (4,097 of 4,286 lines). The one failure, r9_arming, expected no reload flag on a lead inside the tap reload after a training; the model now predicts that flag and the case passes on 277c3ad and on 58a5bfe. The suite has not been run again on the D51 change beyond its 12 trigger cases and both smoke cases. Reached by no case: a failed training, a clock loss during training, a dropped record, a lost segment with a full entry queue | `runs/verification-coverage-2026-12-23.md` |
| Gap-free analysis | A DELAYF tap reload 8,192 clocks after each trailing trigger blanks 20 clocks plus 5 a tap of the largest voted count, at most 615 clocks (7.7 us, 4,920 samples) for a trained count, once a pulse: 0.038 % of the stream at 50 pulses a second. It bounds an upset in a DELAYF's tap counter, which cannot be read back. One attempt without the reload, a fixed centred delay, leaves -0.308 ns a side for a lane 0.4 bit from the DCO, as the ADC interface allows, so the reload stays (D46). A lead inside a reload carries record flag bit 5 and has its excursion check shortened (D45). Pulses closer than 8,192 clocks cancel the reload, so a tap upset can then spoil two records (D47) | `doc/specification.rst` (Fixed delays) |
| Review row D9 residual | the run count and index of a held run of lost edges are not protected | `doc/design_review.rst` |
| New unvoted registers | `pending_restart` in the record manager and `cut_packet` in the record FIFO: an upset in the first can close two open pulses early, one in the second drops one packet | `doc/design_review.rst` |
| LUT estimate | 61,815 TRELLIS_COMB after packing (d9f6057) against the table's 45,900 (an estimate, neither padded nor cut) | `runs/pnr-release-2026-12-23.md` |
| Fit time | 255 to 292 us from the leading trigger in full_fits and about 0.81 ms by the specification's worst case, against the plan's 0.3 ms; the model now follows the engine's states (D43) | `doc/specification.rst` |
| Assumed figures | the I/O budgets use assumed part and board figures, marked in the specification; the RGMII receive margins rest on an assumed clock insertion of 2.5 to 3.5 ns and need the PHY's clock delays off. The flash multiboot fallback is an untested assumption about ECP5 multiboot | `doc/specification.rst` |
| Model checking | the ownership model is checked in four parts, never combined; the training model leaves out the separate copies, bit skew in synchronizers, a real clock loss and the timers | `runs/model-checking.md`, `formal/training.m` |
| Planted faults in CI | three rows, drawn from the common cells and the LPF | `tests/mutation/table.csv` |
| Ringing-frequency term of the fit | not started | |
