# Release benches on the sixth sram_clk round, 2026-12-23

The release benches ran on the RTL of commit 0854207. It adds the fit engine's FIN state and the registered buffer selects in GRAB,
acceptance from registered terms in the record manager, a registered descriptor in the segment drain and registered sample decoding in the readout.
Four simulations ran at a time, while routes and other simulations loaded the machine (load 11 to 26 on 15 cores).

| Run | Result | Time |
|---|---|---|
| `make xcheck` | 31 of 31 control outputs known after their domain resets | 23 s |
| `make xcheck-plant` | planted unknown on eth_phy_reset_n caught | 21 s |
| `make tb-full` | 3 of 3, 516 of 516 packets each | full_r1 966, full_rate 802, full_fits 965 s |
| `make tb-netlist` | 2 of 2 on the netlist with the ECP5 cell models, planted mismatch caught | synthesis 424 s, build 3,020 s, runs 2,009 and 3,048 s |
| Smoke, directed and reset cases under line coverage | 41 of 53 run, 41 pass | 13:36 to 17:58 |
| Line coverage of rtl/, 41 cases | 3,962 of 4,342 lines, 91.2 % (target 90 %) | |

The full-length runs keep the rates of the earlier RTL. Every fit result fell within 0.07 us of the model's schedule, which now includes FIN and the extra GRAB clock.

| Stage per record | 5252585 (full_fits) | 0854207 (full_fits) |
|---|---|---|
| Segment drain | 163.8 us | 163.8 us |
| Fit | 255 to 292 us | 255.6 to 291.9 us |
| SRAM writes | 163.8 us | 163.8 us |
| Ethernet send, longest | 1.443 ms | 1.444 ms |

In full_rate the longest stage is 1.295 ms of the 20 ms period. Every tap reload gap fell outside the segment and fit windows.

| Case group | 277c3ad | 0854207 |
|---|---|---|
| smoke_pulses, smoke_clock_loss (interlock 1.095 us) | pass | pass |
| r1_short, r1_holdoff (interlock 1.108 us), traffic | pass | pass |
| r2_stop_mid_pulse, r2_stop_40us, r2_stop_300us | pass | pass |
| r9_dropout, r9_close, reload_lead | pass | pass |
| r9_arming | fail (flag bit 5 not predicted) | pass, reload 740 clocks before the lead |
| freeze_dump, d5_pretrigger_max, d7_late_report | pass | pass |
| d8_drain_busy, d9_entry_pulse, d10_sram_reset | pass | pass, 0 of 4, 1 of 5 and 1 of 4 pulses differ (limit 1) |
| r7_live_40 | pass, 52 of 52 | pass, 52 of 52, 3,082 s |
| cx_cut_twice, cx_return_in_seal, cx_freeze_in_drain, cx_cut_by_claim | pass | pass |
| 18 reset cases | pass | pass |
| d51_idle_glitch, d51_pulse_glitch, rf_loss, flash_update, register_map, d2_settings, cx_retried_dump, r6_phase0 to r6_phase3, r6_return | pass (D51 cases after d9f6057) | not run |

## Coverage

The files with the most uncovered lines are listed below. Because flash_update was not run, the flash updater's figure drops from the earlier run.

| File | Covered | Uncovered |
|---|---|---|
| eth/flash_updater.sv | 92 of 250 | 158 |
| ctrl/ctrl_copy.sv | 401 of 438 | 37 |
| capture/capture_train.sv | 217 of 248 | 31 |
| fit/fit_engine.sv | 700 of 727 | 27 |
| dsp/cordic_lane.sv | 20 of 42 | 22 |

## Not run

Twelve smoke and directed cases were not run on this RTL, and neither was a separate non-coverage `make tb-directed`.
The netlist bench runs at SEG_LOG2 6 only. r7_live_40 needed 3,082 s of the runner's 3,600 s limit on the loaded machine.

Commits df45872 and 16b6544 change the fit's multiplier loop, the restart
decision, the record manager's intake, the descriptor's stages and the
segment entry word after this run. On their RTL only the fit, SRAM, segment
and Ethernet unit suites and the two smoke cases were run, and they pass.
