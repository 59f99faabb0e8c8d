# Settling fit accuracy run, final frequency of every window, 2026-12-25

The accuracy run compared the final frequency of a no-settling window only when neither fit ended at a search edge and the double-precision fit settled within the window. On seed 2024 that left 178 of the 400 windows unjudged, and 50 of those were more than 1 kHz apart. The run now judges the final frequency of every window whose record carries one. The bit-exact fit and the RTL are unchanged.

## Commands

```
python3 scripts/accuracy_run.py                  # seed 2024, 200 pulses, band 33, smoothing 2^2
python3 scripts/accuracy_run.py --seed 7         # likewise 99 and 31337
python3 scripts/accuracy_run.py --expected removed.txt   # the list without 2024 115 leading near-edge
python3 scripts/accuracy_run.py --expected extra.txt     # the list with 2024 125 leading beyond-window added
python3 -m pytest -q tests/unit/test_accuracy_run.py
make accuracy
```

A run takes 8.3 to 9.5 s. The two bad lists each fail:

```
MISS (NOT LISTED) pulse 115 noise leading (204 blocks), near-edge: final frequency 144046515.5 Hz against 142513115.6 Hz (+1533399.9 Hz), status FIT_NO_SETTLING, reference edge overrun
accuracy: 50 misses, 49 listed in removed.txt, 1 not listed, 0 listed but not missed
accuracy: FAILED, 8.4 s

LISTED BUT NOT MISSED pulse 125 leading, beyond-window
accuracy: 50 misses, 50 listed in extra.txt, 0 not listed, 1 listed but not missed
accuracy: FAILED, 8.7 s
```

The pytest runs the fits of seed 2024 once and checks the committed list, a list with a line removed, a list with an extra line, a line with another cause and a malformed line. With the check for a listed window that no longer misses taken out of the script, one of its five tests failed.

## Before and after

| Seed | Final frequency judged, before | Misses printed, before | Final frequency judged, after | Misses, after | Worst final frequency, settled windows | Worst final frequency, all windows |
|---|---|---|---|---|---|---|
| 2024 | 222 of 400 | 0 | 400 of 400 | 50 | 124.9 Hz | 1.53 MHz (pulse 115, noise, leading) |
| 7 | 226 of 400 | 0 | 400 of 400 | 57 | 193.6 Hz | 39.5 MHz (pulse 38, chirp, leading) |
| 99 | 217 of 400 | 0 | 400 of 400 | 41 | 151.4 Hz | 7.02 MHz (pulse 69, ringing, leading) |
| 31337 | 236 of 400 | 0 | 400 of 400 | 43 | 149.7 Hz | 4.86 MHz (pulse 143, noise, leading) |

The settling time and the status flags miss nowhere, with the worst settling time at 0.166, 0.196, 0.451 and 0.920 %, as before.

```
accuracy: final frequency judged on 400 of 400 windows, 50 beyond 1 kHz
accuracy: 50 misses, 50 listed in expected_misses.txt, 0 not listed, 0 listed but not missed
accuracy: targets MISSED on 50 windows, each one listed
accuracy: run matches the list, 9.5 s
```

## Misses and cause

All 191 misses are windows that both fits flag FIT_NO_SETTLING, 190 of them leading windows. The fitted curve settles far beyond the window there, and f_final is its asymptote, which moves by |A| (0.7 to 190 MHz in these windows) times any relative error in the decay factor. Each miss was split into parts by refitting in double precision at the engine's own factor. The engine's own division adds at most 0.1 Hz. The error comes from its basis and its search.

| Cause | 2024 | 7 | 99 | 31337 | Error |
|---|---|---|---|---|---|
| edge: both fits at u = 12.5, the engine's basis (2^-12.5 = 2,896 in Q0.24 against 2,896.31, floored every block) decays 1 to 2 parts in 10^4 faster than q^n | 30 | 26 | 22 | 20 | 1.0 to 10.3 kHz |
| near-edge: the double-precision fit at u = 12.5, the engine's key peaking 1 to 17 steps of 2^-9 inside it | 4 | 10 | 5 | 7 | 3.3 kHz to 39.5 MHz |
| beyond-window: neither at an edge, settling longer than the window, the engine's u up to 15 steps of 2^-9 from the other | 16 | 21 | 14 | 16 | 1.4 kHz to 1.65 MHz |

In every near-edge window the projection of the trace on the exact basis is larger at u = 12.5 than at the engine's u, and on the engine's basis it is smaller, so the engine's search ends where its own arithmetic puts the maximum. In 6 of these 26 windows the engine then finds the exponential not significant and reports the mean, while the double-precision fit reports its value at the edge, which gives the errors of 1.5 to 13.5 MHz. For the beyond-window windows the residual at the engine's u exceeds the residual of the polished double-precision fit by at most 2.6 parts in 10^5.

The double-precision fit was checked against the status table of the specification (Settling fit). It uses the same gated blocks of the same window, reports the value at the edge when its search ends there, the mean when the exponential is not significant, and its fitted value when the settling is longer than the window. In every missed window its residual is lower than the residual at the engine's factor, or within 2.2 parts in 10^10 of it at the edge. So none of the misses comes from the reference, and it was left unchanged. The misses are errors of the bit-exact fit, which is not changed here because the fit engine RTL matches it bit for bit. They are listed in tests/cases/accuracy/expected_misses.txt, one line per window with its seed, pulse, edge and cause.

## Not checked

`make ci` was not run as a whole; `make accuracy` and the model's Python tests (141 passed) were. Only seed 2024 runs in CI; the other three seeds were run by hand. Overshoot has no target and was not judged. The run injects no SECDED errors and has no window cut short by a clock loss.
