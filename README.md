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
| `make ci` | Lint of the whole top, LPF check, unit benches and model tests, accuracy run, top-level smoke bench, four-state run in Icarus and its planted failure, full-size synthesis with the ALIGNWD check, packing for the device, planted faults |
| `make synth` | Synthesis of the whole image (`SEG_LOG2=12` is full size) |
| `make pnr SEED=1` | Placement of one seed with `--placer static` and the floorplan of `flow/regions.py`, the copy cells moved back into their regions, routing with router1 towards the clock targets without `--timing-allow-fail`, then the timing summary, region check, clock network check, crossing check, RAM crossing delays and placement picture. It fails on a missed clock, a hold violation, a missing report, a region, network or crossing fault, and packs the bitstream only when all pass (`verdict.txt`) |
| `make xcheck` | Four-state run of the top level in Icarus: every control output known after its domain reset |
| `make release-timing` | Seeds 1 to 4 side by side; passes when the committed seed 1 and at least one other pass |
| `make ooc` | Out-of-context timing of every unit core at a third above its clock |
| `make tb-directed`, `make tb-full`, `make tb-coverage` | Review-finding, counterexample and per-domain reset cases, full-length segments with per-record times, line coverage |
| `make tb-netlist` | The smoke cases on the synthesized netlist with the ECP5 cell models |
| `make flash-image` | Golden and update flash image of a routed bitstream with ecpmulti, decoded back and checked |
| `make accuracy` | Bit-exact fit against the double-precision fit, 200 pulses at 40 dB SNR |
| `make model` | Murphi models of the ownership protocol and the SRAM pipeline (outside CI) |
| `make faults SCOPE=control` | Netlist fault campaign of one protected block (outside CI) |
| `make release` | The release runs from a clean checkout |

Stages are redone when the content of their inputs changes. Build output
goes to `build/`.

## Status

Figures below come from the run records named with them. The RTL of this
landing is that of commit 902b243; every later commit changes only tests,
flow scripts and documents. Place-and-route figures come from seed 3 of
that commit's netlist; figures of earlier RTL name their commit.

### Release 1.0

Release 1.0 is not reached. sram_clk misses its 100 MHz target (best 88.7
MHz, seed 3 of commit 902b243) after three rounds of fixes at the causes
the reports showed, so the place-and-route flow fails every seed and
`make release-timing` cannot pass. `make release` was not run from a clean
checkout. The other release items are met or listed below.

### Met

| Item | Figure | Record |
|---|---|---|
| Five of six clocks, hold | dp_clk 84.9, adc_b_clk 147.9, eth_tx_clk 137.5, RGMII receive 164.4 and ctrl_clk 57.5 MHz against 80, 80, 125, 125 and 50; no hold violation (seed 3, 902b243) | `runs/pnr-closure-2026-12-22.md` |
| Clock networks | all 9 primary networks routed; earlier routes had left dp_clk, ctrl_clk, eth_tx_clk and the RGMII receive clock unrouted (review row D37) | `runs/pnr-closure-2026-12-22.md` |
| Copy regions | 0 of 19,485 copy cells outside their regions after the pre-route repair (273 moved), gap of four rows (seed 3, 902b243) | `runs/pnr-closure-2026-12-22.md` |
| Clock crossings | 17 clock pairs, 2,898 endpoints, all synchronized or allowed and within their bounds; LUT-RAM and dual-clock block RAM reads bounded from the routed delays, worst 8.37 ns against 10 ns (seed 3, 902b243) | `runs/pnr-closure-2026-12-22.md` |
| I/O timing budgets | 14 margins from the routed seed 3 of 902b243, all positive, the smallest 0.075 ns; SRAM write data hold 0.730 and read data setup 1.033 ns with the forwarded clocks 1.5 ns early. Part and board figures are assumed and marked in the specification | `runs/pnr-closure-2026-12-22.md` |
| Place-and-route verdict | nextpnr without allow-fail; the flow fails on a missed clock, hold, a missing report, a region, network, crossing, RAM crossing or budget fault, shown on a reduced design (dp_clk 50.5 MHz against 80) | `tests/unit/test_pnr_flow.py` |
| Pin and bank plan | every port has its pin and I/O standard, `doc/pins.rst` generated and checked against the LPF and the device database | `scripts/pin_plan.py`, `scripts/check_lpf.py` |
| Bit-exact fit against the double-precision fit, 40 dB SNR, 200 pulses, four kinds, both edges | worst final frequency 124.9 Hz (limit 1 kHz), worst settling time 0.17 % (limit 5 %), no miss; three more seeds, no miss | `runs/accuracy-2026-12-21.md` |
| Murphi models | 5 runs, the longest 175 s, all pass; 11 planted bugs caught | `runs/model-checking.md` |
| Review rows D7 to D10, D12 | fixed; unit cases and the top-level cases d7_late_report, d8_drain_busy, d9_entry_pulse and d10_sram_reset fail before the fixes and pass after (bb42938) | `runs/verification-2026-12-22.md` |
| Flop upsets in protected state | control block with the Ethernet side's voted settings stores: 1,014 upsets of every store flop and a random 1,000, all masked, repaired within 5.5 us; earlier 5,503 upsets of every copy flop, 1,350 SRAM address and control, 108 port B FIFO pointers, none changed an output | `runs/verification-2026-12-22.md`, `runs/fault-campaign-2026-12-21.md` |
| RAM words | SRAM 23 of 23 single errors masked and 17 of 17 double errors flagged (a removed flag caught), segment buffer 110 and 109, port B FIFO 150 single masked and no corrupted valid word | `runs/verification-2026-12-22.md` |
| Top-level bench on the release RTL | CI rehearsal on commit 41a185c: both smoke cases, the four-state run and its plant, 9 of 9 unit suites, synthesis and packing, 3 of 3 planted faults, 2,317 s on a loaded machine | `runs/verification-2026-12-22.md` |
| Full-length rate | full_fits (4 pulses of 32,768-sample segments 400 us apart) 516 of 516 packets equal; the longest stage per record 1.44 ms of the 20 ms period (5252585) | `runs/verification-2026-12-22.md` |
| Smoke test on the synthesized netlist | 2 of 2, records equal to the model (5252585) | `runs/verification-2026-12-22.md` |
| Line coverage | 94.8 % of `rtl/` lines over smoke and directed cases (5252585), target 90 % | `runs/verification-2026-12-22.md` |
| Flash image | golden and update image built by ecpmulti from a routed bitstream and decoded back | `runs/verification-2026-12-22.md` |
| Interlock latency | 1.095 us in the smoke clock-loss case (limit 2 us) | `runs/verification-2026-12-22.md` |

### Open

| Item | State and cause | Record |
|---|---|---|
| sram_clk | 88.7 MHz against 100 (seed 3, 902b243), after three rounds of fixes (74.0, 79.6, 88.7 MHz). The failing paths are the readout's queue pop into its claim and header-return enables (26 endpoints), a segment unit's error counter whose backlog logic the placer spreads and the descriptor slices' data enables (19), and the fit (3). A missed target; the flow fails every seed | `runs/pnr-closure-2026-12-22.md` |
| Release seeds | Only seed 3 of 902b243 was routed. Seed 1, the committed seed, was still routing at landing, with 57,000 arcs left in router1's queue after 5,360 s and falling slowly; seeds 2 and 4 stalled in the static placer's refinement for 60 minutes and were stopped | `runs/pnr-closure-2026-12-22.md` |
| Per-domain resets | 18 cases; a reset of all three copies loses the next records (D39), a dp_clk reset loses a training request or starts one unasked (D40) and, unordered, reports a phantom pulse (D41), an eth_tx_clk reset in a record packet sends a packet without its magic (D42). Not run on 902b243 | `doc/design_review.rst`, `runs/verification-2026-12-22.md` |
| Full-length rate at 250 us | full_rate fails on 2 of 516 packets: the model's fit time is too short, so it predicts two trailing fits that the design skips (D43) | `runs/verification-2026-12-22.md` |
| Datapath fault campaign | built but not run: the lockstep netlist bench did not finish building (D44). The chip-level RAM scope (fit trace buffers, Ethernet record FIFO, packet buffer, header store, LUT RAMs) was not run | `runs/verification-2026-12-22.md` |
| Release benches on the release RTL | The netlist smoke test, full-length cases, line coverage and flash image ran on commit 5252585; the directed cases after the fixes on bb42938. Not repeated on 902b243. The case r9_arming leads inside the training's tap reload and does not expect record flag bit 5 | `runs/verification-2026-12-22.md` |
| Counterexamples | readout_cut_by_claim and release_half_under_scrub are not replayed by any bench | `runs/verification-2026-12-22.md` |
| Gap-free analysis | A DELAYF tap reload 8,192 clocks after each trailing trigger blanks about 660 clocks (8.3 us) of samples between pulses, 0.04 % of a 20 ms period. It bounds an upset in a DELAYF's tap, which cannot be read back. A leading edge inside a reload carries record flag bit 5, and every segment with a blanked word segment flag bit 2. No scheme without the reload was tried in this landing | `doc/specification.rst` |
| Review row D9 residual | the run count and index of a held run of lost edges are not protected | `doc/design_review.rst` |
| LUT estimate | 60,933 TRELLIS_COMB after packing on 902b243 against the table's 45,900 (an estimate, neither padded nor cut); the voted settings stores added 450 | `runs/pnr-closure-2026-12-22.md` |
| Fit time | 255 to 292 us from the leading trigger in full_fits (5252585) and about 0.81 ms by the specification's worst case, against the plan's 0.3 ms; a full fit event queue (16 entries) gives an edge no result | `doc/specification.rst`, `runs/verification-2026-12-22.md` |
| Out of context | not run again after the last RTL changes except the Ethernet readout (both clocks met at a third above); the control copy missed ctrl_clk at a third above by 0.6 MHz on 82e5877, and the SRAM controller reached 132.2 against 133.3 MHz on an earlier commit | `runs/pnr-timing-2026-12-22.md`, `runs/ooc-2026-12-21.md` |
| Assumed figures | the I/O budgets use assumed part and board figures, marked in the specification; the RGMII receive margins rest on an assumed clock insertion of 2.5 to 3.5 ns and need the PHY's clock delays off. The flash multiboot fallback is an untested assumption about ECP5 multiboot | `doc/specification.rst` |
| Model checking | the ownership model is checked in four parts, never combined, and rumur's liveness check is replaced by a quiet-state deadlock check | `runs/model-checking.md` |
| CI time | `bash .ci/run` on a clean clone of commit 6fcb1a6 with an empty HOME passed in 2,176 s with one route sharing the machine (2,317 s on 41a185c beside two routes and several simulations), against the twenty-minute aim; the control unit suite (381 to 509 s) and the clock-loss smoke case (980 s) take most of it | `runs/verification-2026-12-22.md` |
| Planted faults in CI | three rows, drawn from the common cells and the LPF | `tests/mutation/table.csv` |
| Ringing-frequency term of the fit | not started | |
