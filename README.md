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
| `make -j6 release PYTHON=/usr/bin/python3` | The release runs from a clean checkout, with a `PYTHON` that has NumPy and pytest (the release stops at once otherwise): synthesis, then the four routes with the benches beside them (`make -j6` gives the benches five job slots next to the routes), then the flash image. The directed and reset cases run once, in the coverage build, five at a time, which judges each against the model |

Stages are redone when the content of their inputs changes. Build output
goes to `build/`.

## Status

Figures below come from the run records named with them, each with its
commit. Release 1.0 is the tag release-1.0, commit 8bc394c, whose RTL is
that of 40e785a. Main after the tag carries fixes that are neither placed
nor routed (listed under Main after the release).

### Release 1.0

Release 1.0 meets every clock of the specification's clock table with no
hold violation on the committed seed (1) and on seed 4, with every region,
clock network, crossing, RAM crossing and I/O budget check passed, and its
benches pass. `make release` was run from a clean checkout of the tag
(`runs/release-8bc394c-2026-12-24.md`), but did not end as one command: its
coverage step, two cases at a time, would have taken about 8 hours and was
stopped and run on a clean clone of the same commit with more cases at a
time, and one netlist case hit its 3,600 s wall-clock limit beside the
routes and passed when run again in the same folder. The Makefile after the
tag runs coverage five cases at a time with a 7,200 s limit (f39ce94,
54900ff, ce32bd2); a `make release` on main has not been run.

### Met

| Item | Figure | Record |
|---|---|---|
| Every clock, hold, committed seed and one other | seed 1 of release-1.0: dp_clk 89.0, adc_b_clk 157.9, sram_clk 112.7, eth_tx_clk 137.1, RGMII receive 169.3, ctrl_clk 51.4 MHz against 80, 80, 100, 125, 125 and 50; seed 4: 91.9, 144.4, 104.7, 150.9, 188.6, 60.5 MHz; no hold violation; both bitstreams packed; `timing: release met` | `runs/release-8bc394c-2026-12-24.md` |
| Copy regions | 0 of 20,019 copy cells outside their regions, bands four rows apart (seeds 1 and 4 of release-1.0) | `runs/release-8bc394c-2026-12-24.md` |
| Clock networks | 9 primary networks routed (seeds 1 and 4 of release-1.0) | `runs/release-8bc394c-2026-12-24.md` |
| Clock crossings | 17 clock pairs, 3,014 endpoints, all synchronized or allowed and within their bounds; 1,826 LUT-RAM and dual-clock block RAM read endpoints within their bounds (seeds 1 and 4 of release-1.0) | `runs/release-8bc394c-2026-12-24.md` |
| I/O timing budgets | 14 margins from the routed seed 1, all positive: SRAM command setup 4.112 and hold 1.028 ns, write data setup 0.094 ns, read data setup 1.744 ns, the smallest 0.075 ns (ADC delay line reach). Part and board figures are assumed and marked in the specification | `runs/release-8bc394c-2026-12-24.md` |
| Place-and-route verdict | nextpnr without allow-fail; the flow fails on a missed clock, hold, a missing report, a region, network, crossing, RAM crossing or budget fault, shown on a reduced design; seeds 2 and 3 of release-1.0 fail it | `tests/unit/test_pnr_flow.py` |
| Full-length rate | full_rate (4 full-size pulses 250 us apart), full_fits and full_r1: 516 of 516 packets each equal to the model, every fit within 0.10 us of the model's schedule, no tap reload gap inside a segment or fit window; per record: segment drain 163.8 us, fit 204.7 to 304.6 us, SRAM writes 163.8 us, Ethernet send at most 1.444 ms, leaving 18.556 ms of the 20 ms period (release-1.0) | `runs/release-8bc394c-2026-12-24.md` |
| Line coverage | 4,275 of 4,478 lines of rtl/, 95.5 %, over the 53 smoke, directed, counterexample and reset cases, all passing (release-1.0) | `runs/release-8bc394c-2026-12-24.md` |
| Smoke test on the synthesized netlist | 2 of 2 with the ECP5 cell models, the planted mismatch caught (release-1.0, smoke_clock_loss in a second run, see Release 1.0) | `runs/release-8bc394c-2026-12-24.md` |
| Four-state run, flash image | 31 of 31 outputs known and the plant caught; golden and update image built by ecpmulti from seed 1 of release-1.0 and decoded back, a non-bitstream rejected | `runs/release-8bc394c-2026-12-24.md` |
| Bit-exact fit against the double-precision fit, 40 dB SNR, 200 pulses, four kinds, both edges | worst final frequency 124.9 Hz (limit 1 kHz), worst settling time 0.17 % (limit 5 %), no miss; 400 of 400 windows again in the release run | `runs/accuracy-2026-12-21.md`, `runs/release-8bc394c-2026-12-24.md` |
| Pin and bank plan, clock and reset plan, floorplan | `doc/pins.rst` generated and checked against the LPF and the device database; Clocks, Resets, Floorplan and I/O timing budgets in the specification and the ports, registers and counters in the interface document brought to the release (1b99080) | `scripts/pin_plan.py`, `scripts/check_lpf.py` |
| Flop upsets in protected state | control block, every flop once on the control sources of release-1.0: 7,061 of 7,061 upsets masked and repaired within 5.4 us; on main's copies with phantom-lead numbering 225 upsets of the new state and a random 1,500 masked. SRAM register scope on b484fe4: 582 upsets all masked and repaired | `runs/fault-control-2026-12-24.md`, `runs/fault-sram-registers-2026-12-23.md` |
| Murphi models | the ownership model's targets (ownership, phantoms, clock-loss, clock-loss-cut-lead, scrub) and the SRAM pipeline model pass, every planted bug caught, every counterexample replayed by a bench; CI runs the scrub, registers, pipeline and training targets and 15 planted bugs | `runs/model-checking.md` |
| Review rows D7 to D10, D12, D39 to D42, D45, D48, D51, D52, D55 (F4), D57 (FIFOs, prefetch queue, reset synchronizers on main), D62 (on main) | fixed, each with a case that fails before the fix and passes after | `doc/design_review.rst` |
| Per-domain resets | 18 of 18 reset cases on release-1.0, in the coverage run: each domain alone, in traffic and with an access right after its reset | `runs/release-8bc394c-2026-12-24.md` |
| CI time | `bash .ci/run` on a clean clone with an empty HOME: 4f6e090 passed in 1,321 s with little else running, bb3d3d3 in 2,241 s beside coverage and fault runs, against the twenty-minute aim. On the release commit it failed once (Release as one command, below) | this section |

### Open

| Item | State and cause | Record |
|---|---|---|
| Seeds 2 and 3 of release-1.0 | sram_clk 92.5 and 97.5 MHz: the readout's state flop through the queue's read grant into the first command stage or back, 8.6 to 9.0 ns of route across the die; seed 2 also dp_clk 79.6 MHz (copy 0's lead path reading copy 1's state, 10.55 ns of route). The bar (committed seed and one other) is met; registering the read request is the next step | `runs/release-8bc394c-2026-12-24.md` |
| Main after the release | phantom-lead numbering (D51), receive buffer error handling, status counters stepping by one (D62) and the voted cross-pulse state (D57) are not placed or routed. Out of context the SRAM controller with the D57 change reaches 128.8 MHz on seed 1 against its 133.3 MHz aim (125.3 before); the Ethernet unit was not timed | `runs/ooc-2026-12-24.md` |
| Release as one command | `make release` has not run to its end as one command; see Release 1.0. CI on a clean clone of release-1.0 failed once on a planted protocol bug whose first violation depended on thread timing (fixed on main, eb65920) | `runs/release-8bc394c-2026-12-24.md` |
| Datapath fault campaign | on e2589c8, 1,212 upsets: 1,001 masked, 3 one record, 50 counter only, 7 stale header words, no interlock change, no phantom renumbering (29 on 0854207); 8 spoil 2 to 13 records (4 two-entry FIFO upsets that 576e67b votes, and the fit's reset synchronizer, the writer's ring half, the readout's queue read flop and the fit's pulse number, D57); 143 leave state (D53). Not run on 576e67b or later | `runs/fault-datapath-2026-12-24.md` |
| RAM fault campaign | aimed at stored bits on 8b7ae57: 193 judged single errors all masked, 229 of 260 double errors flagged, 12 counted with the record unchanged, 18 unobserved; one header store double error sends a record under a wrong pulse number with no mark (D63); 67 single errors not run; the LUT RAMs keep the aim over all four bits | `runs/fault-ram-chip-aim-2026-12-24.md` |
| Training handshake model | `training-restart` fails (F2, an unordered reset within a ctrl_clk cycle of a start), `training-free-clocks` fails (F1, a request raised again before the acknowledge falls), F3 and F5 open (review row D55) | `formal/training.m` |
| Gap-free analysis | A DELAYF tap reload 8,192 clocks after each trailing trigger blanks at most 615 clocks (7.7 us, 4,920 samples) for a trained count, once a pulse: 0.038 % of the stream at 50 pulses a second. It bounds an upset in a DELAYF's tap counter, which cannot be read back. One attempt without the reload, a fixed centred delay, leaves -0.308 ns a side for a lane 0.4 bit from the DCO, so the reload stays (D46). A lead inside a reload carries record flag bit 5 (D45). Pulses closer than 8,192 clocks cancel the reload, so a tap upset can then spoil two records (D47) | `doc/specification.rst` (Fixed delays) |
| Review row D9 residual | the run count and index of a held run of lost edges are not protected | `doc/design_review.rst` |
| Unvoted register | `cut_packet` in the record FIFO: an upset drops one packet of one record | `doc/design_review.rst` |
| LUT estimate | 62,520 TRELLIS_COMB on seed 1 of release-1.0 against the table's 45,900 (an estimate, neither padded nor cut) | `runs/release-8bc394c-2026-12-24.md` |
| Fit time | 204.7 to 304.6 us in full_rate and about 0.81 ms by the specification's worst case, against the plan's 0.3 ms (D43) | `doc/specification.rst` |
| SRAM write data setup | 0.094 ns on seed 1 (1.346 ns on seed 4): the write data registers are placed freely | `doc/specification.rst` (SRAM bus) |
| Assumed figures | the I/O budgets use assumed part and board figures, marked in the specification; the RGMII receive margins rest on an assumed clock insertion of 2.5 to 3.5 ns and need the PHY's clock delays off. The flash multiboot fallback is an untested assumption about ECP5 multiboot | `doc/specification.rst` |
| Model checking | the ownership model is checked in parts, never combined; the training model leaves out the separate copies, bit skew in synchronizers, a real clock loss and the timers | `runs/model-checking.md`, `formal/training.m` |
| Planted faults in CI | three rows, drawn from the common cells and the LPF | `tests/mutation/table.csv` |
| Ringing-frequency term of the fit | not started | |
