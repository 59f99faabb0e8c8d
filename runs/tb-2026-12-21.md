# Top-level bench runs, 2026-12-21

The top-level bench drives `algedi_top` at its pins in Verilator 5.046 with
timing: bit-level ADC lanes with per-lane skew, a phase offset and a word
offset between the ports and a ppm drift against the oscillator, two SRAM
models, an RGMII PHY model that sends the register requests and captures
every frame, a flash model and behavioural models of the ECP5 I/O
primitives. `tests/tb/run_tb.py` writes each scenario with the bit-exact
model, runs it and compares every record packet byte for byte, masking only
the header's timestamp. Where the model cannot predict a record, because it
depends on when the ADC clock stops or when a frozen ring takes a live
pulse, only the header's pulse number and the flags that must be set are
checked.

The smoke and directed runs below are on the RTL of commit 0c6a1a0 with
the testbench of commit 315aa10. The landing differs from that RTL only in
the header's packet count, and the full-length case was run on the landing
RTL. Runs use
`SEG_LOG2 = 6` except where stated. The smoke suite was run with `make
tb-smoke` and the directed suite with `python3 tests/tb/run_tb.py --jobs 3
--suite directed`.

## Results

| Case | Suite | Result | Wall time | Records | Interlock latency |
|---|---|---|---|---|---|
| smoke_pulses | smoke | pass | 6 min | 6 of 6 packets equal | |
| smoke_clock_loss | smoke | pass | 10 min | 6 of 6 packets equal | 1.094 us |
| traffic | directed | pass | 6 min | 3 of 3 | |
| r1_short | directed | pass | 6 min | 6 of 6 | 1.068 us |
| r1_holdoff | directed | pass | 10 min | 12 of 12 | 1.088 us |
| r6_phase0 to r6_phase3 | directed | pass | 5 to 6 min each | 3 of 3 each | |
| r6_return | directed | pass | 9 min | 6 of 6 | 1.094 us |
| r2_stop_mid_pulse | directed | pass | 11 min | 5 packets, the cut pulse judged by pulse number and flags | |
| r9_dropout | directed | pass | 6 min | 9 of 9 | 1.076 us |
| r9_close | directed | pass | 4 min | 6 of 6 | |
| r9_arming | directed | pass | 6 min | 6 of 6 | |
| rf_loss | directed | pass | 6 min | 6 of 6 | 1.067 us |
| freeze_dump | directed | pass | 7 min | 7 packets, the live pulse judged by pulse number and flags | |
| full_r1, `SEG_LOG2 = 12` | full | pass | 13 min | 516 of 516 packets equal (four pulses of 1 header and 128 sample packets) | 1.084 us |

The interlock latency is measured from the sample at the ADC pins, plus
the ADC's assumed 100 ns, to the permit pin. The limit is 2 us. Lane
training found every lane's eye and word in every case, and the capture
check compared every sample word with the scenario (112,474 words in
smoke_pulses, none different).

## Fixes that these runs needed

The first runs on the real top (before commit 290b337) failed every case.
Three causes were found and fixed:

- The tap reload was issued at every leading trigger and blanked the
  sample stream for about 495 clocks just after it, which cut the leading
  segment and fit window and tripped the interlock on ordinary pulses. The
  copies now issue it 8,192 clocks after the trailing trigger. The bench
  reports a gap of up to 700 clocks as a tap reload and fails on a longer
  one.
- The segment unit clamps the pre-trigger length to the half size less 50
  clocks (14 clocks at `SEG_LOG2 = 6`), which the model did not. The model
  now clamps it too.
- The model locked out a short trailing window because it took one
  constant fit time for every window. It now takes 56 sram_clk cycles a
  block plus 1,700, from a measured 1,024-block fit.
- The full-length case matched all 512 sample packets of its four records
  but showed 0 sample packets in each header, because the header's 7-bit
  count wrapped at 128. The count is now 8 bits (commit bca7214), and
  the full-length case then passed.

## Register bus and flash cases

Two directed cases were added, `flash_update` and `register_map`, which
use the register bus as a host would (`tests/tb/README.md`). With them,
`python3 tests/tb/run_tb.py --coverage --jobs 2 --suite smoke --suite
directed` on the RTL of commit dfca2d7 ran 18 cases. 17 passed and
`flash_update` failed: the flash updater answered a read with a bad check
or a bad address with data 0, where the register bus packet table gives
the request's data. The updater now echoes the request's data in every
answer that is not a good read, and `flash_update` and `register_map`
pass on it. `python3 tests/tb/run_tb.py --suite directed --jobs 6` on the
RTL of commit 01ffc56, which includes the later control changes, then
passed all 16 directed cases. Every deliberately wrong expectation of the two
cases was reported (`--plant-checks`, 96 of 96 and 128 of 128), and all
four checks of the flash model fired with `--plant-model`.

Line coverage of that run, now counting every file in `rtl/` including
those fully covered, is 94.8 % (3,851 of 4,064 lines). Counted the old
way it is 93.8 %. The flash updater went from 92 to 245 of 250 lines, the
register router from 34 to 53 of 53. The CORDIC lane stays at 20 of 42,
because Verilator does not count the case lines of its constant functions
as run. The coverage run was not repeated after the flash updater fix and
the later control changes.

After the fit settings synchronizer and the registered flags of commit
44c9429, `python3 tests/tb/run_tb.py --suite directed --jobs 3` on that
RTL passed all 16 directed cases again (the longest, `r2_stop_mid_pulse`,
in 693 s, with five place-and-route runs on the machine). The coverage
run, `python3 tests/tb/run_tb.py --coverage --jobs 6 --suite smoke --suite
directed`, then passed all 18 cases on the same RTL, with 94.8 % of `rtl/`
lines covered (3,872 of 4,085). The full-length case was not repeated on
it.

## Not run or not met

- Line coverage on the first landing RTL was 88.1 % of `rtl/` lines
  (3,045 of 3,456), below the 90 % target, because no case wrote the
  flash registers.
- No run on the synthesized netlist. The four-state run in Icarus now
  exists (`make xcheck`, `tests/xcheck/README.md`).
- A synchronous SRAM cannot stall the controller, so the stall cases stall
  the register path instead (back-to-back requests and a pause in
  reception).
