# Release run of 2c5b2b9, 2026-12-26

`make -j6 -k release PYTHON=/usr/bin/python3` ran on a clean clone of
2c5b2b9 with an empty HOME, started at 00:36. Its RTL carries the
two-phase capture slip watch and the trace count published with its write
(6f7f4da), the SRAM write data and DQ enables in the I/O cells, a third
command stage and the record manager's own input FIFOs (3850b1f), the
segment read-side reset, the manager's local compares and the readout's
registered header pick (2c5b2b9), and the floorplan box of the SRAM queue,
manager and header store. The committed seed is 1, held in the Makefile
since 8bc394c and not changed after the run. The route does not meet the
Sign-off bar: the committed seed misses sram_clk and dp_clk.

## Routes

| Clock | Target MHz | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| dp_clk | 80 | 77.4 | 84.4 | stopped | not placed |
| adc_b_clk | 80 | 128.3 | 121.7 | stopped | not placed |
| sram_clk | 100 | 98.2 | 91.8 | stopped | not placed |
| eth_tx_clk | 125 | 148.1 | 117.8 | stopped | not placed |
| RGMII receive | 125 | 162.7 | 159.9 | stopped | not placed |
| ctrl_clk (osc_50m) | 50 | 57.7 | 55.2 | stopped | not placed |
| Verdict | | FAILED, nextpnr timing | FAILED, nextpnr timing | stopped by hand | FAILED, placement |

Seed 4's static placement stayed in strict legalisation until the flow's
3,600 s placement timeout, as seed 3 did in a trial route of 3850b1f and
of the netlist before the box. Seed 3 was stopped by hand after 4,448 s of
router1 with 103,569 wires still overused, so that the run could end
inside the session. Seed 2 routed in 5,352 s of router1 and missed sram_clk at 91.8 MHz
(11 endpoints in the fit, worst 0.90 ns over: a 5.25 ns route from a flop
at (24,30) beside the box to the fit at (93,78)) and eth_tx_clk at 117.8
MHz (the record FIFO's read side reset taken as logic from a reset
synchronizer at (41,15), routed to (105,6) and back to (40,30)); it met
dp_clk at 84.4 MHz and passed every other check. Release-timing took
6,747 s in all and ended with exit 2.

On seed 1 the SRAM controller box held 6,708 cells and the 63 first-stage
flops. Router1 took 3,889 s. No hold violation; 0 of 20,244 copy cells
outside their regions; all 9 clock networks routed; 17 clock pairs, 3,102
crossing endpoints, none rejected or over its bound; 25 RAM crossing rows,
1,829 read endpoints, no failure; 14 I/O margins all positive (the
smallest 0.075 ns, the ADC delay line reach), the SRAM rows:

| SRAM path | Margin ns, seed 1 of 2c5b2b9 | Seed 1 of c90f462 |
|---|---|---|
| Command setup at the SRAM | 4.162 | 3.176 |
| Command hold at the SRAM | 1.025 | 1.373 |
| Write data setup at the SRAM | 5.953 | 1.134 |
| Write data hold at the SRAM | 0.701 | 0.730 |
| Read data setup at the fabric register | 1.615 | 1.750 |
| Read data hold at the fabric register | 4.169 | 4.160 |
| Bus release | 8.840 | 10.122 |

## Cause

sram_clk missed by 0.19 ns on five endpoints of segment 0's drainer. The
worst path (10.19 ns, 8.71 ns of it route) starts at the drainer's grant
flop at (9,69), beside segment 0's block RAM rows, runs to its scrub issue
logic at (8,31) near the SRAM box, back to (11,68), and ends at the
drainer's `desc_next` flops at (18,23):

```
routing   2.16  ...drainer.grant...  [9, 69] -> [8, 31]
routing   2.15  ...scrub_issue...    [8, 31] -> [11, 68]
routing   2.61  ...drainer.issue...  [19, 68] -> [21, 21]
```

The box drew half of segment 0's drain logic up to the queue while the rest
stayed with its RAM rows 70 and 82, so one clock crosses the die twice.
Without the box (trial route of 3850b1f, seed 1) sram_clk reached 108.5
MHz.

dp_clk missed by 0.42 ns in copy 1's trigger logic: from the detector's
`out_valid` at (56,61) to copy 1's vote logic at (18,49), across its band
to (91,51) and back to (17,49), 12.92 ns of which 11.09 ns route. The same
paths between and across the copies' bands failed dp_clk in both trial
routes (74.0 and 78.0 MHz), and the c90f462 seeds met them by 0.4 to 1.6
ns. eth_tx_clk met at 148.1 MHz with the readout outside the box (121.4 in
the trial with it boxed).

| | c90f462 seed 1 | 2c5b2b9 seed 1 |
|---|---|---|
| sram_clk MHz | 89.0 | 98.2 |
| dp_clk MHz | 90.2 | 77.4 |
| TRELLIS_COMB | 63,080 | 63,503 |
| TRELLIS_FF | 46,835 | 47,612 |
| Router1 s | | 3,889 |

## Benches

All passed: the CI stages (11 of 11 unit suites, smoke 4 of 4, models,
four-state run 31 of 31 with its plant caught), tb-full 3 of 3, the
netlist smoke 2 of 2 with the planted mismatch caught, coverage 69 of 69
cases with 4,423 of 4,626 lines of rtl/ covered (95.6 %), and the accuracy
run matching its list (50 listed misses on seed 2024). full_rate: 516 of
516 packets, fit results at most 0.09 us from the model's schedule, per
record a segment drain of 163.8 us, fits of 204.7 to 304.6 us, SRAM
writes of 163.8 us and an Ethernet send of at most 1.294 ms, leaving
18.706 ms of the 20 ms period; no tap reload gap inside a segment or fit
window. The flash image was not built, because release-timing failed.

## Fix that follows

Segment 0's drainer belongs with its RAM rows or inside the box as a
whole; the box should hold whole units or none, and without it sram_clk
met on the trial seed. The record FIFO's read side and the kept SRAM
submodules take their resets as logic from a synchronizer flop, as
segment 0's read side did before 2c5b2b9, and need local voted
synchronizers the same way. The copies' trigger vote needs its dp_clk paths
shortened across the bands (the copies' band layout, or a registered vote
of the detector's output) before any floorplan of the SRAM side can meet
every clock on two seeds. Neither was routed in this session.
