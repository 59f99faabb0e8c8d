# Release run of c90f462, 2026-12-25

`make -j6 -k release PYTHON=/usr/bin/python3` ran from a clean clone of
main at c90f462 with an empty HOME, from 16:51. The RTL is that of
release run b74ff51 plus the capture slip (review row D67): the port B
FIFO's spacing and reader watches, the slip flags crossing into the
copies flop by flop, and the copies' handling of a slip in run as a clock
loss. The committed seed, 1, was in the Makefile before the run and was not
changed. The stopped run of dcccb00 before it is recorded in
`release-dcccb00-2026-12-25.md`. Two fault campaigns and a CI rehearsal
ran beside this run in other folders.

The Sign-off bar is not met: the committed seed misses sram_clk, seed 3
misses sram_clk, seed 4 meets every clock but misses the SRAM write data
setup, and seed 2 had not finished routing when its route was stopped. Its
router still had 164,386 overused wires after 5,051 s of routing, falling
by about 400 every 1,000 iterations. The flash image was therefore not
built.

| Part | Result |
|---|---|
| Synthesis | 212 s |
| `make ci` inside the release | passed: lint clean, every unit suite (11 of 11), the Murphi targets with every planted bug caught, the four-state run (31 of 31 outputs known) and its planted unknown caught, the accuracy run matching its list |
| `make accuracy` | final frequency judged on 400 of 400 windows, 50 beyond 1 kHz, each listed; `accuracy: run matches the list` |
| `make tb-full` | 3 of 3, 516 of 516 packets each equal to the model |
| `make tb-netlist` | smoke_pulses and smoke_clock_loss pass on the synthesized netlist, and the planted mismatch is caught |
| `make tb-coverage` | 62 of 62 cases passed, five at a time, 95.6 % of the lines of rtl/ |
| `make release-timing` | seeds 1, 3 and 4 fail; seed 2 stopped while routing |
| `make flash-image` | not run, because the release stops when release-timing fails |

## Timing

| Clock | Target MHz | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| dp_clk | 80 | 90.2 | not routed | 83.4 | 87.4 |
| adc_b_clk | 80 | 138.4 | not routed | 143.0 | 133.9 |
| sram_clk | 100 | 89.0 | not routed | 84.5 | 101.8 |
| eth_tx_clk | 125 | 144.1 | not routed | 166.8 | 149.3 |
| RGMII receive | 125 | 178.1 | not routed | 176.6 | 172.7 |
| ctrl_clk (osc_50m) | 50 | 57.8 | not routed | 57.5 | 61.4 |
| Verdict | | FAILED (timing) | stopped | FAILED (timing) | FAILED (I/O budgets) |

Seed 2's route was stopped at 18:35 with 164,386 overused wires after
5,051 s, so the release ended after 6,254 s with exit 2 and this summary,
in which seed 2's stopped route counts as failed:

```
| build/pnr/seed1 (committed seed) | FAILED | pnr: FAILED, nextpnr timing | no |
| build/pnr/seed2 (other seed) | FAILED | pnr: FAILED, nextpnr timing regions globals io-budgets crossings ram-crossings | no |
| build/pnr/seed3 (other seed) | FAILED | pnr: FAILED, nextpnr timing | no |
| build/pnr/seed4 (other seed) | met | pnr: FAILED, io-budgets | no |
timing: FAILED, the committed seed failed and 0 of 3 other seeds passed
release: benches exit 0, release-timing exit 2
```

```
stage pnr-seed3: failed with exit 1 after 2329 s
stage pnr-seed1: failed with exit 1 after 2673 s
stage pnr-seed4: failed with exit 1 after 3786 s
```

No routed seed has a hold violation. Seeds 1, 3 and 4 pass every other
check: 0 of 20,244 copy cells outside their regions, all 9 clock networks
routed, 17 clock pairs with 3,098 crossing endpoints and none rejected or
over its bound (the slip flags now cross flop by flop), and 1,829 RAM read
endpoints within their bounds. Seed 1 uses 63,080 TRELLIS_COMB, 46,835
TRELLIS_FF, 141 DP16KD and 108 MULT18X18D; its placement is in
`placement-seed1.png` of this record's folder.

Seed 1 misses sram_clk by 1.23 ns on 20 endpoints (10 in segment unit 0,
6 in the SRAM units, 4 in the fit). Its worst path starts at the queue's
scrub read flag at x 5, runs to the record manager's write state at x 61,
the readout's registered grant at x 62 and the queue's read grant at x 66,
and ends in a command stage of the queue's control copies at x 6 (1.48 ns
logic, 9.76 ns route). Seed 3 misses sram_clk by up to 1.84 ns on 14
endpoints: the record manager's logic is spread over x 3 to x 56, and its
worst path runs from the manager's write state at x 5 through the held fit
logic at x 51 and back to x 3 before ending at x 55 (2.02 ns logic, 9.83
ns route). These are the two paths that failed seeds 3 and 4 of b74ff51.
The read grant is still decided in the clock that starts the command, and
the manager's held fit logic is still one register for both the header
store and the manager, so the placer can pull each across the die.

Seed 4 meets every clock and misses the SRAM write data setup by 1.324
ns. The 72 data pads are driven from fabric flops of the queue and their
output enables from one inverted enable net, and the latest arrival at a
pad is 6.07 ns for data and 8.01 ns for the enable (seed 1: 1.99 and 5.55
ns, margin +1.134 ns). The margin therefore depends on where the placer
puts those flops; registers in the I/O cells would fix it.

| I/O margin on seed 1 | ns |
|---|---|
| ADC eye left for training, ports A and B | 1.718 |
| ADC delay line reach over one bit | 0.075 |
| SRAM command setup, hold | 3.176, 1.373 |
| SRAM write data setup, hold | 1.134, 0.730 |
| SRAM read data setup, hold | 1.750, 4.166 |
| SRAM bus release | 9.960 |
| RGMII transmit setup, hold at the PHY | 0.566, 0.866 |
| RGMII receive setup, hold at IDDRX1F | 0.669, 0.579 |

## Rates at full size

Every record of the three full-length cases equals the model. Every fit
result lies within 0.10 us of the model's schedule, and the 4 tap reload
gaps of each case fall outside every segment and fit window.

| Stage per record, us | full_rate (pulses 250 us apart) | full_fits (400 us apart) |
|---|---|---|
| Segment drain | 163.8 | 163.8 |
| Fit | 204.7 to 304.6 | 255.6 to 291.9 |
| SRAM writes | 163.8 | 163.8 |
| Ethernet send | 1,139.3 to 1,294.5 | 1,139.3 to 1,444.0 |
| Last packet after the leading trigger | at most 5,171.6 | at most 4,720.3 |

The longest stage per record, the Ethernet send of 1.444 ms, leaves 18.556
ms of the 20 ms period. The interlock latency of full_r1 is 1.104 us from
the event at the ADC pins (limit 2 us).

## Coverage

The coverage step ran the 62 smoke, directed, counterexample and reset
cases five at a time, and every case passed, among them the five short
stop cases (`smoke_b_short_stop`, `b_short_stop_860ns`,
`a_short_stop_480ns`, `a_short_stop_1us`, `b_short_stop_in_pulse`) and
the 18 per-domain reset cases.

```
coverage: rtl/capture/capture_fifo.sv                         71 of    74 lines
coverage: rtl/ctrl/ctrl_copy.sv                              442 of   458 lines
coverage: 4411 of 4614 lines of rtl/ covered, 95.6 % (release target 90 %)
62 of 62 cases passed
```

## Not run or not finished

- Seed 2's route (see above) and the flash image.
- The datapath and RAM fault scopes, as listed in the README.
