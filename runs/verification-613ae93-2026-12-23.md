# Release run of 613ae93, 2026-12-23

`make -j6 release` ran from a clean clone of commit 613ae93 with an empty
HOME, starting at 20:24. Its RTL is that of 8da0bf6 (the SRAM command
stage). Synthesis took 423 s. The four routes ran in a make of their own
beside the benches and failed, as `runs/pnr-round8-2026-12-23.md`
describes, so the flash image was not built. The directed and coverage
benches were still running at 00:48, when this record was written, and
were stopped afterwards; what had finished by then is recorded here.

| Part | Result |
|---|---|
| `make ci` inside the release | passed: lint clean, LPF and pin plan checks, every unit suite, the Murphi targets and their 15 planted bugs caught, the four-state run (31 of 31 outputs known) and its planted unknown caught, 3 of 3 planted faults caught, smoke 2 of 2, ALIGNWD check, packing |
| `make accuracy` | 400 of 400 windows fitted, worst final frequency 124.9 Hz, worst settling time 0.166 %, no miss |
| `make tb-full` | 3 of 3, 516 of 516 packets each |
| `make tb-netlist` | 2 of 2 on the netlist with the ECP5 cell models, the planted mismatch caught |
| `make tb-directed` and `make tb-coverage` | unfinished; every case that finished passed (below) |
| `make release-timing` | failed on all four seeds |
| `make flash-image` | not reached |

The full-length runs show the rates on this RTL. Every fit result fell
within 0.07 us of the model's schedule, and no tap reload gap fell inside
a segment or fit window.

| Stage per record | full_rate (pulses 250 us apart) | full_fits (400 us apart) |
|---|---|---|
| Segment drain | 163.8 us | 163.8 us |
| Fit | 204.7 to 304.6 us | 255.6 to 291.9 us |
| SRAM writes | 163.8 us | 163.8 us |
| Ethernet send, longest | 1.295 ms | 1.444 ms |
| Last packet after the leading trigger | at most 5.172 ms | at most 4.720 ms |

The longest stage leaves 18.705 ms (full_rate) and 18.556 ms (full_fits) of
the 20 ms period at 50 pulses a second.

## Directed and coverage cases

By 00:48, 78 case runs had passed and none had failed
(the planted mismatch judged by `tb-netlist` fails on purpose). Both
suites had passed smoke_pulses, smoke_clock_loss, traffic, r1_short,
r1_holdoff, r2_stop_mid_pulse, r2_stop_40us, r2_stop_300us, r6_phase0 to
r6_phase3, r6_return, r9_dropout, r9_close, r9_arming, reload_lead,
d51_idle_glitch, d51_pulse_glitch, rf_loss, freeze_dump, flash_update,
register_map, d2_settings, d5_pretrigger_max, d7_late_report,
d8_drain_busy, d9_entry_pulse, d10_sram_reset, r7_live_40 (2,238 and
2,515 s), cx_cut_twice, cx_freeze_in_drain, cx_retried_dump and
cx_return_in_seal. cx_cut_by_claim, reset_copy_alone, reset_copy_pulse,
reset_copy_first and reset_ctrl_alone had passed once. The other 14 reset
cases, those of the sram_clk reset with the command stage among them, had
not finished in either suite, and line coverage was not computed, because
tb-coverage had not finished.

## Not run

The benches on the RTL after 613ae93 (50906c0 and ce7712f: fit status
bit 6, the event queue copies, the record FIFO marks and its next packet
count) ran only as CI runs, which passed on 9ddf095 in 884 s, and as the
unit suites named in those commits.
