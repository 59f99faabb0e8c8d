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
| `make pnr SEED=1` | Placement of one seed with `--placer static` and the floorplan of `flow/regions.py`, routing of the placed netlist with router2, timing summary, crossing check, placement picture and bitstream |
| `make xcheck` | Four-state run of the top level in Icarus: every control output known after its domain reset |
| `make release-timing` | Seeds 1 to 4 side by side |
| `make ooc` | Out-of-context timing of every unit core at a third above its clock |
| `make tb-directed`, `make tb-full`, `make tb-coverage` | Review-finding cases, full-length segments, line coverage |
| `make accuracy` | Bit-exact fit against the double-precision fit, 200 pulses at 40 dB SNR |
| `make model` | Murphi models of the ownership protocol and the SRAM pipeline (outside CI) |
| `make faults SCOPE=control` | Netlist fault campaign of one protected block (outside CI) |
| `make release` | The release runs from a clean checkout |

Stages are redone when the content of their inputs changes. Build output
goes to `build/`.

## Status

Figures below come from the run records named with them. The RTL of the
landing is that of commit b9ffdb4, which adds review row D35's reset
flags; it passed lint, synthesis, the common, SRAM, segment, fit and
Ethernet unit suites and the two smoke cases, and its route had not
finished at landing. The router1 route with clock targets was measured on
commit 82e5877's netlist, the directed cases and the control fault
campaign on commit 82e5877's RTL, and the earlier router2 route of seed 2
on commit 202b8d8.

### Met

| Item | Figure | Record |
|---|---|---|
| Bit-exact fit against the double-precision fit, 40 dB SNR, 200 pulses, four kinds, both edges | worst final frequency 124.9 Hz (limit 1 kHz), worst settling time 0.17 % (limit 5 %), no miss; three more seeds, no miss | `runs/accuracy-2026-12-21.md` |
| Murphi models | 5 runs, the longest 175 s, all pass; 11 planted bugs caught | `runs/model-checking.md` |
| Flop upsets in protected state on the synthesized netlists | 5,503 upsets in the three control copies with slice voting (every one of 5,118 flops, commit 525e7b0) and a random 1,000 each on commits dfca2d7 and a7579f1, 1,350 in the SRAM address and control registers, 108 in the port B FIFO pointers: no output changed | `runs/fault-campaign-2026-12-21.md` |
| Single-bit errors in sampled RAM words | SRAM controller, header store, segment buffer and port B FIFO: no output changed | `runs/fault-campaign-2026-12-21.md` |
| Full-device place and route | `make pnr SEED=2` routed in 117 router2 passes, with no hold violation reported, and the bitstream packed. The crossing check on the routed delays found 2,809 crossing endpoints on 17 clock pairs, all synchronized or allowed and within their bounds | `runs/pnr-route-2026-12-22.md` |
| Top-level bench on the landing RTL | On commit 202b8d8 the 2 smoke cases, the 16 directed cases and the full-length case (four records of 32,768-sample segments, 516 of 516 packets equal) pass | `runs/pnr-route-2026-12-22.md` |
| Top-level bench against the model | 17 of 17 cases pass on commit bca7214: smoke, directed and one full-length case of four records with 32,768-sample segments (the directed ones cover R1, R2, R6 at all four word phases and after a clock return, R9, RF loss, freeze and dump, register-bus rules): records equal byte for byte wherever the model predicts them. On commit dfca2d7, 17 of the 18 smoke and directed cases passed; the new `flash_update` case found a fault in the flash updater's error answers, and after the fix all 16 directed cases passed on the RTL of commit 01ffc56, and again on commit 44c9429, which is the RTL of this landing, and both smoke cases pass in CI. The full-length case was not run again on it | `runs/tb-2026-12-21.md` |
| Unit cores out of context at a third above their clocks | all 11 units, every clock, seed 1 | `runs/ooc-2026-12-21.md` |
| Pin plan | every port has its pin and I/O standard, checked against the device database | `scripts/check_lpf.py` |
| Interlock latency | 1.067 to 1.094 us in the six bench cases that trip (limit 2 us); budget 1,489.4 ns at the longest average and persistence | `runs/tb-2026-12-21.md`, `doc/specification.rst` |
| Four-state top-level run | 31 control outputs known after their domain resets in a 40 us Icarus run from unknown flops; a flop planted without its reset is caught | `tests/xcheck/README.md` |
| CI | `bash .ci/run` on a clean clone of commit 0679f6d, with an empty HOME and a PATH of the system folders only, passed in 1,113 s, with two place-and-route runs sharing the machine for its first minutes (1,372 s for commit 202b8d8 beside several runs) | `.ci/run` |

### Open

| Item | State and cause | Record |
|---|---|---|
| Clock targets | On the router1 route of seed 1 of commit 82e5877 (clock targets restored in the router): adc_b_clk 138.5, eth_tx_clk 154.3, RGMII receive 164.9 and ctrl_clk 60.7 MHz meet their targets; dp_clk 67.5 (target 80) and sram_clk 74.0 (100) do not, with 20 and 107 failing endpoints. The causes found were merged first-stage registers of the two segment units and the sram_clk reset read as data; their fixes (review row D35) are in this landing but not yet routed | `runs/pnr-timing-2026-12-22.md` |
| Release seeds | Router2 did not converge on any of 17 placements of the newer netlists (lowest 2,967 to 11,735 overused wires, then rising); the flow now routes with router1, which routed the one placement it was given. Seeds of the landing netlist were not routed before landing | `runs/pnr-timing-2026-12-22.md` |
| Out of context after the timing fixes | The control copy misses ctrl_clk at a third above by 0.6 MHz (66.1 against 66.7 MHz, seed 1); capture and Ethernet readout met every clock; other units not rerun | `runs/pnr-timing-2026-12-22.md` |
| LUT estimate | 59,430 LUTs after packing on commit 202b8d8 (58,957 on 44c9429) against the table's 45,900 (an estimate, neither padded nor cut); by the unit runs the fit (8,827 against 4,500) and the control copies (14,259 against 8,400) are the largest overruns | `runs/pnr-route-2026-12-22.md`, `runs/ooc-2026-12-21.md` |
| Gap-free analysis | A DELAYF tap reload 8,192 clocks after each trailing trigger blanks about 660 clocks (8.3 us) of samples between pulses. It bounds an upset in a DELAYF's tap, which cannot be read back. A leading edge inside a reload is triggered and flagged in the pulse report, but the flag does not reach the record. | `doc/specification.rst` |
| Release bench runs | Not yet run: the smoke test on the synthesized netlist. Line coverage over the smoke and directed cases is 94.8 % of `rtl/` lines (3,872 of 4,085, every file counted) on commit 44c9429, above the 90 % target; it was not measured again on commit 202b8d8, whose byte stream of the network settings it has not counted | `runs/tb-2026-12-21.md` |
| Datapath fault campaign | Not built: flipping sampled datapath flops and checking that at most one record changes and the interlock never does, with full ring dumps. The fit trace buffers and the Ethernet record FIFO are not yet in the RAM-word campaign, and the campaign's judges do not yet count the double-error fixes. | `runs/fault-campaign-2026-12-21.md` |
| Fault campaign on this RTL | The control fault campaign was not run again on commit 202b8d8. The copies' network settings words and the Ethernet side's settings bytes are in no campaign; by design an upset in the bytes lasts until that byte comes again, at most 5.12 us (review row D27) | `doc/design_review.rst` |
| Double-bit errors | Fixed on the three paths that the campaign found. A capture word dropped for an uncorrectable FIFO codeword reaches its segment as zero samples; only counter 16 shows it. | `doc/interface.rst` |
| Open review rows | D7 (a late second pulse report rewrites a header), D8 (an upset in a drain-busy flag stops one unit's drains until an sram_clk reset), D9 (an upset in a descriptor's pulse number can spoil more than one record), D10 (an sram_clk reset alone garbles FIFO entries in flight) | `doc/design_review.rst` |
| Fit time | 0.57 ms measured for a 1,024-block window and about 0.81 ms worst case, against the plan's 0.3 ms. Both edges of a pulse still fit well inside the 20 ms period. A full fit event queue (16 entries) gives an edge no result. | `doc/specification.rst` |
| SRAM controller out of context | 132.2 MHz on seed 2 after the double-error fix, below its 133.3 MHz target (134.4 on seed 1) | `runs/ooc-2026-12-21.md` |
| Assumed figures | The I/O timing budgets of the ADC, SRAM and RGMII use assumed part and board figures, marked in the specification. The permit voter and pad delay is assumed at 20 ns. The flash multiboot fallback to the golden image is an assumption about ECP5 multiboot, untested. | `doc/specification.rst` |
| Model checking | The ownership model is checked in four parts, never combined, and rumur's liveness check is replaced by a quiet-state deadlock check. The counterexample cases in `tests/cases/protocol/` are descriptions, not yet bench cases. | `runs/model-checking.md` |
| Crossing check | `scripts/check_crossings.py` traces every endpoint through the placed netlist and accepts a synchronizer's first flop fed by one register, or a register that an allow entry names with the handshake holding its data. On the routed seed 2 it rejects nothing, but its bound (one period of the faster clock) was kept there by 0.8 ns on the copies' settings load into dp_clk, and an earlier route of the same placement outside the flow exceeded it by 0.6 ns. nextpnr does not time the data of the LUT-RAM FIFOs or dual-clock block RAM reads, so their age bound is unchecked | `runs/pnr-route-2026-12-22.md` |
| Record manager counts | A readout cut, or a queued record dropped, by a new pulse's claim on its header entry is not counted | `doc/interface.rst` |
| Planted faults in CI | Three rows, drawn from the common cells and the LPF | `tests/mutation/table.csv` |
| Ringing-frequency term of the fit | Not started | |
