# Directed, reset and coverage runs, 2026-12-23

The top-level testbench ran on the RTL frozen for the fifth routing round,
which is the RTL of commit 277c3ad (triplicated FIFO pointers, D52), with the
benches and model of commit ed4e1ae. `make tb-coverage` ran the smoke and
directed suites, the 18 reset cases included, under Verilator 5.046 line
coverage with four simulations at a time. It took 3 h 18 min on a machine
that also carried the routes of that round.

| Run | Result |
|---|---|
| `make tb-coverage` (smoke and directed) | 50 of 51 cases pass, r9_arming fails |
| Line coverage of rtl/ | 4,097 of 4,286 lines, 95.6 % (target 90 %) |
| r9_arming with the reload flag predicted, on 277c3ad and on 58a5bfe | pass, 6 of 6 packets |
| reload_lead on 58a5bfe | pass, 6 of 6 packets |
| Model and unit tests (pytest), commit 58a5bfe | 134 of 134 |

Every case that had not finished in the earlier round finished this time.
The slowest was r7_live_40 at 2,515 s, well inside the runner's 3,600 s
limit for one simulation.

| Case | Result | Time |
|---|---|---|
| smoke_pulses, traffic, r1_short | pass | 706, 685, 709 s |
| smoke_clock_loss, r1_holdoff | pass, interlock latency 1.095 and 1.108 us | 1,116, 1,003 s |
| r6_phase0 to r6_phase3, r6_return | pass | 538, 535, 561, 550, 1,059 s |
| r2_stop_mid_pulse, r2_stop_40us, r2_stop_300us | pass | 1,433, 1,078, 932 s |
| r9_dropout, r9_close, r9_arming | pass, pass, fail | 643, 417, 763 s |
| reload_lead, rf_loss, freeze_dump | pass | 598, 789, 940 s |
| flash_update, register_map | pass | 794, 858 s |
| d7_late_report, d8_drain_busy, d9_entry_pulse, d10_sram_reset | pass | 910, 1,161, 1,443, 1,227 s |
| d2_settings, d5_pretrigger_max | pass | 707, 593 s |
| r7_live_40 | pass, 52 of 52 packets | 2,515 s |
| cx_cut_twice, cx_return_in_seal | pass, one descriptor per edge | 1,473, 1,472 s |
| cx_freeze_in_drain, cx_retried_dump, cx_cut_by_claim | pass | 620, 511, 1,368 s |
| reset_copy_alone, _pulse, _first | pass | 559, 538, 520 s |
| reset_ctrl_alone, _request, _first | pass | 1,219, 1,403, 1,263 s |
| reset_dp_alone, _pulse, _first | pass | 1,318, 1,183, 1,133 s |
| reset_sram_alone, _drain, _first | pass | 931, 1,059, 1,089 s |
| reset_eth_tx_alone, _packet, _first | pass | 516, 657, 507 s |
| reset_eth_rx_alone, _frame, _first | pass | 523, 495, 500 s |

## r9_arming

r9_arming failed on one field:

```
r9_arming: FAIL in 763 s
  packet 0 (header of pulse 0 (flags 0x00)): record flags: expected 0, got 32
```

The RTL follows the specification (Trigger sequencer, Pulse reports and Tap
reload). The copies issue a tap reload on the training result, and the
lead of pulse 0 comes 740 dp_clk cycles later, inside the 1,023-cycle window,
so the record carries flag bit 5. The model applies the same rule, but the
scenario is written before the run and cannot place the training, which the
testbench finishes before word 0. The expectation was therefore incomplete,
and the RTL was not at fault.

The timing monitor now logs every voted tap reload. After the run, the
runner counts the cycles from the last reload before the first leading
trigger to that trigger, places the reload in the scenario's word numbering,
and lets the model flag every lead that falls in its window. A lead within
four cycles of either end of the window is not judged and fails the case.
When the scenario's first lead lies 1,027 words or more into the stream, no
reload before word 0 can reach it, and no measurement is needed.

| | Expected flags of pulse 0 | Result |
|---|---|---|
| Before, RTL of 277c3ad | 0x00 | fail |
| After, RTL of 277c3ad and of 58a5bfe | 0x20, reload 740 cycles before the lead | pass |

## Coverage

The ten files with the most uncovered lines:

| File | Covered | Uncovered |
|---|---|---|
| capture/capture_train.sv | 217 of 248 | 31 |
| fit/fit_engine.sv | 672 of 699 | 27 |
| dsp/cordic_lane.sv | 20 of 42 | 22 |
| eth/eth_tx.sv | 222 of 239 | 17 |
| fit/fit_scrub.sv | 45 of 60 | 15 |
| segment/segment_write.sv | 106 of 117 | 11 |
| ctrl/ctrl_copy.sv | 412 of 422 | 10 |
| segment/segment_drain.sv | 196 of 204 | 8 |
| eth/eth_record_fifo.sv | 104 of 112 | 8 |
| sram/record_manager.sv | 223 of 230 | 7 |

Most of the lines in capture_train.sv and cordic_lane.sv are constant
functions that run at elaboration, which line coverage counts as never run.
The remaining gaps are a failed or aborted training, a clock loss during
training, the transmitter's record drop, a lost segment while the entry
queue is full, the fit engine's short window, and a scrub correction in the
fit trace RAM. No case plants an error there.

## Not run

The full suite, the netlist bench and the coverage run were not repeated on
the D51 RTL of d9f6057. Of the cases, only r9_arming and reload_lead ran on
it. The measured reload covers only the first training. A lead placed soon
after a later training, after a clock return or a reset, is still not
predicted. r9_arming does not reach the stale pre-trigger case of review row
R9, because the copies arm 740 cycles before its lead and its segment holds
its whole pre-trigger (pre_valid 14). The segment unit bench covers that case.
