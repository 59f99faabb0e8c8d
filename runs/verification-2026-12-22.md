# Verification runs, 2026-12-22

These runs are Verilator and Icarus runs of the top-level bench and netlist
fault campaigns. Each names the RTL it ran on; the RTL changed during the
day, so several figures are not yet repeated on the release RTL of commit
902b243.

## Release RTL

`bash .ci/run` on a clean clone of commit 41a185c (RTL of 902b243), with an
empty HOME and a PATH of the system folders only, passed in 2,317 s, with
two routes and several simulations sharing the machine: lint, the LPF and
pin plan checks, 9 of 9 unit suites, the accuracy run, both smoke cases
(6 of 6 packets each, interlock latency 1.095 us), the four-state run (31
control outputs known, the planted unknown caught), full-size synthesis,
packing and 3 of 3 planted faults caught. The smoke cases also passed on
the same tree in a separate run.

## Review rows and counterexamples

The new directed cases were run on the RTL before the record path fixes
(commit 5252585) and after them (the tree of about 17:55 and commit
bb42938):

| Case | Before the fixes | After |
|---|---|---|
| d7_late_report | failed: the dump of slot 0 held default fields, pulse 1's record was never sent | passed, 12 of 12 packets |
| d8_drain_busy | failed, 3 of 4 pulses differ | passed, 0 of 4 |
| d9_entry_pulse | failed, 3 of 5 | passed, 1 of 5 (the upset pulse) |
| d10_sram_reset | failed, 3 of 4 | passed, 1 of 4 (the pulse in progress, as the reset table allows) |
| d2_settings, d5_pretrigger_max, r2_stop_40us, r2_stop_300us, r7_live_40, cx_cut_twice, cx_return_in_seal, cx_freeze_in_drain, cx_retried_dump | | passed |

Of the 14 counterexample files of the Murphi models, six are replayed at
the top level, six map to unit-bench cases, and two are not replayed:
`readout_cut_by_claim` (the readout stalled across 32 pulses) and
`release_half_under_scrub` (two edges of one type 1 us apart). The existing
case `r9_arming` leads inside the training's tap reload and was not run
again after record flag bit 5 was added, which it does not expect.

## Per-domain resets

18 reset cases, on trees between 16:58 and commit bb42938 with the network
settings change; none was run on commit 902b243.

| Domain | Alone | In traffic | Transfer at the end |
|---|---|---|---|
| one control copy | record flag only | record flag only | record flag only |
| all three copies | fail (D39) | fail (D39) | fail (D39) |
| dp_clk with adc_b_clk | fail (D40, D41) | fail | fail |
| sram_clk | record flag only | record flag only | record flag only |
| eth_tx_clk | pass | fail (D42) | pass |
| RGMII receive | pass | pass | pass |

"Record flag only" cases differed from the scenario model in record flag
bit 5 alone; they ran before the scenarios moved their first lead past the
training's reload and were not run again. The port monitor caught the
planted record FIFO write side left out of reset.

## Release benches on commit 5252585

Run on the RTL of commit 5252585 in a separate tree:

| Bench | Result |
|---|---|
| Smoke cases on the synthesized netlist | 2 of 2 passed, records equal to the model; the planted mismatch failed as required. Synthesis 536 s, Verilator build 2,721 s |
| full_fits, 4 pulses of 32,768-sample segments 400 us apart | passed, 516 of 516 packets |
| full_rate, 4 pulses 250 us apart | failed, 514 of 516 (D43: the model predicts two trailing fits the design skips) |
| Line coverage of smoke and directed cases | 94.8 % (3,939 of 4,153 lines of `rtl/`), target 90 % |
| Flash image | golden and update image from a routed bitstream, decoded back; golden image ends 1.94 MB below 0x400000; bad input failed |

Per-record times of full_fits, from each leading trigger:

| Stage | Time |
|---|---|
| Segment drain | 163.8 us |
| Fit | 255 to 292 us |
| SRAM writes | 163.8 us, 16,384 distinct words a pulse |
| Ethernet send | 1.138 ms, 1.443 ms while the next pulse drains |

The longest stage takes 1.44 ms of the 20 ms period at 50 pulses a second,
a margin of 18.56 ms, and every tap reload gap fell between pulses.

## Fault campaigns

| Campaign | RTL | Upsets | Result |
|---|---|---|---|
| Control, every flop of the Ethernet side's settings stores | 5252585 with the voted stores | 1,014 | all masked, repaired within 5.2 us |
| Control, random over the block | same | 1,000 | all masked, repaired within 5.5 us |
| Control with the vote replaced by copy 0's store (planted) | same | 60 | 43 changed an output, as required |
| SRAM words | 5252585 with edits | 40 | 23 of 23 single errors masked, 17 of 17 double errors flagged |
| SRAM words with the readout's flag removed (planted) | same | 40 | 15 records changed without a flag, caught |
| Segment buffer words | edd69f5 | 220 | 110 single masked, 109 double flagged, 1 never read |
| Port B FIFO words | 679046d | 300 | 150 single masked, 58 double dropped their word, 92 never read, no corrupted valid word |

The datapath campaign was not run: its lockstep netlist bench of the whole
datapath block did not finish building (Verilator reached 14 GB and 2,111
C++ files), review row D44. The chip-level RAM scope (fit trace buffers,
Ethernet record FIFO, packet buffer, header store and LUT RAMs) was not run
either.
