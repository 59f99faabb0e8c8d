# Release run of b74ff51, 2026-12-25

`make -j6 -k release PYTHON=/usr/bin/python3` ran from a clean clone of
main at b74ff51 with an empty HOME, from 09:43. The RTL carries every fix
since release-1.0: phantom-lead numbering (D51), receive buffer errors,
counters stepping by one (D62), the voted cross-pulse state (D57), the
registered readout request, the excursion check with the run setting off
(D64), stale port B words after a port B clock stop (D65) and the flash
buffer error flag (D66). The committed seed, 1, was in the Makefile before
the run and was not changed after it. The run ended after 5,374 s with
`release: benches exit 0, release-timing exit 0` and built the flash image,
so it ran to its end as one command. Four directed cases of main, two
small fault campaign runs and a CI rehearsal ran beside it in other
folders.

A first clone of the previous commit (22926cc) was started at 09:32 and
stopped during its synthesis for the tap reload change of b74ff51. Its make
went on in the removed folder and was found at 09:55, when it was routing
seed 4 and building a netlist model through an absolute path into the new
clone. Every process of it was stopped and the folder it had started there
was removed; the new run's own netlist build waited for its lock and went
on. Synthesis took 194 s.

| Part | Result |
|---|---|
| `make ci` inside the release | passed: lint clean, LPF and pin plan checks, every unit suite, the Murphi targets with 15 of 15 planted bugs caught, the readout request proof, the four-state run (31 of 31 outputs known) and its planted unknown caught, 3 of 3 planted faults caught, smoke 2 of 2, ALIGNWD check, packing |
| `make accuracy` | final frequency judged on 400 of 400 windows, 50 beyond 1 kHz, each listed; `accuracy: run matches the list` |
| `make tb-full` | 3 of 3, 516 of 516 packets each equal to the model |
| `make tb-netlist` | smoke_pulses and smoke_clock_loss pass on the synthesized netlist (both run side by side from 10:14 to 10:26), and the planted mismatch is caught |
| `make tb-coverage` | 57 of 57 cases passed, five at a time, 95.6 % of the lines of rtl/ |
| `make release-timing` | `timing: release met, the committed seed and 1 of 3 other seeds passed` |
| `make flash-image` | the planted non-bitstream rejected by ecpmulti; the golden and update image built from seed 1 (golden 0x000100 to 0x2267df, update 0x400100 to 0x6267e3) and checked |

## Timing

| Clock | Target MHz | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| dp_clk | 80 | 81.8 | 80.5 | 93.7 | 92.4 |
| adc_b_clk | 80 | 145.9 | 168.8 | 157.9 | 147.5 |
| sram_clk | 100 | 102.4 | 108.4 | 87.6 | 91.9 |
| eth_tx_clk | 125 | 136.3 | 129.4 | 163.0 | 140.4 |
| RGMII receive | 125 | 175.4 | 157.2 | 191.3 | 179.1 |
| ctrl_clk (osc_50m) | 50 | 58.0 | 58.6 | 57.7 | 56.8 |
| Verdict | | passed, packed | passed, packed | FAILED | FAILED |

```
| build/pnr/seed1 (committed seed) | met | pnr: passed, bitstream packed | yes |
| build/pnr/seed2 (other seed) | met | pnr: passed, bitstream packed | yes |
| build/pnr/seed3 (other seed) | FAILED | pnr: FAILED, nextpnr timing | no |
| build/pnr/seed4 (other seed) | FAILED | pnr: FAILED, nextpnr timing io-budgets | no |
timing: release met, the committed seed and 1 of 3 other seeds passed
```

No seed has a hold violation. The stage of seed 1 took 3,743 s and that
of seed 2 2,606 s. Seeds 1 and 2 pass every check:

- 0 of 20,157 copy cells outside their regions, the copy bands four rows
  apart
- 9 primary clock networks routed
- 17 clock pairs, 3,073 crossing endpoints, none rejected or over its bound
- 25 RAM and clock rows, 1,829 RAM read endpoints within their bounds
- 14 I/O margins, all positive

| I/O margin on seed 1 | ns |
|---|---|
| ADC eye left for training, ports A and B | 1.718 |
| ADC delay line reach over one bit | 0.075 |
| SRAM command setup, hold | 3.557, 1.374 |
| SRAM write data setup, hold | 1.682, 0.731 |
| SRAM read data setup, hold | 1.539, 4.160 |
| SRAM bus release | 9.631 |
| RGMII transmit setup, hold at the PHY | 0.566, 0.866 |
| RGMII receive setup, hold at IDDRX1F | 0.669, 0.579 |

Seed 1 uses 62,832 TRELLIS_COMB, 46,682 TRELLIS_FF, 141 DP16KD and 108
MULT18X18D. Its placement is in `placement-seed1.png` of this record's
folder. Its worst sram_clk path runs between two flops of a segment
descriptor slice (1.48 ns logic, 8.30 ns route), and its worst dp_clk path
from copy 0's trigger state to copy 2's (2.63 ns logic, 9.60 ns route),
0.23 and 0.28 ns inside their periods.

Seed 3 misses sram_clk by 1.42 ns on 6 endpoints: the record manager's held
fit register, placed at x 6 beside the header store that it feeds, runs
through the fit match and the fit slice's read pointer to a manager flop at
x 54 (2.02 ns logic, 9.40 ns route). Seed 4 misses by 0.88 ns on 8
endpoints and 0.16 ns on 2 fit endpoints: the queue's scrub read flag at x
3 goes through the read grant, which the placer put at x 67 beside the
readout's registered request, to the first command stage at x 7 (1.48 ns
logic, 9.40 ns route). Seed 4 also misses the SRAM write data setup at the
SRAM by 0.273 ns. The readout's request now leaves flops, but its grant is
still decided in the same clock as the command it starts, so the queue and
the readout must stay close; holding the held fit's pulse number in a
second register beside the manager, and a registered request-grant stage
between readout and queue, are the next steps.

## Rates at full size

Every record of the three full-length cases equals the model, every fit
result lies within 0.10 us of the model's schedule (limit 1 us), and the 4
tap reload gaps of each case fall outside every segment and fit window.

| Stage per record, us | full_rate (pulses 250 us apart) | full_fits (400 us apart) |
|---|---|---|
| Segment drain | 163.8 | 163.8 |
| Fit | 204.7 to 304.6 | 255.6 to 291.9 |
| SRAM writes | 163.8 | 163.8 |
| Ethernet send | 1,139.3 to 1,294.5 | 1,139.3 to 1,444.0 |
| Last packet after the leading trigger | at most 5,171.6 | at most 4,720.3 |

The longest stage per record, the Ethernet send of 1.444 ms, leaves 18.556
ms of the 20 ms period at 50 pulses a second. The interlock latency of
full_r1 is 1.104 us from the event at the ADC pins (limit 2 us).

## Coverage

The coverage step ran the 57 smoke, directed, counterexample and reset
cases five at a time, and every case passed, the three new directed cases
(`excursion_run_off`, `port_b_stop_in_pulse`, `flash_unused_byte_error`)
and the 18 per-domain reset cases among them:

    coverage: 4367 of 4567 lines of rtl/ covered, 95.6 % (release target 90 %)
    57 of 57 cases passed

The least covered files are `rtl/dsp/cordic_lane.sv` (20 of 42 lines),
`rtl/fit/fit_scrub.sv` (45 of 60) and `rtl/segment/segment_ram.sv` (6 of
7).

## Not run

- The full control scope, the datapath scope and the RAM scope on b74ff51
  (see `runs/fault-new-state-2026-12-25.md` for the upsets that were run).
- Seeds other than 1 to 4.
