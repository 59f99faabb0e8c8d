# Release run of 6c84f3a, 2026-12-27

`make -j6 -k release PYTHON=/usr/bin/python3` ran on a clean clone of
6c84f3a with an empty HOME, from 08:56. Its RTL differs from 95067ca in
the record FIFO's write side only (aff235e, 6c84f3a): each write copy
keeps a registered room flag, and the SECDED encoder is split at the
registers that write the FIFO's block RAM. Floorplan, constraints and flow
are those of 95067ca: nine-row copy bands split into a ctrl_clk part
(x 4-62) and a trigger part (x 63-122), region repair per part, no SRAM
controller box. The committed seed is 1, held in the Makefile since
8bc394c and not changed after the run. Synthesis took 452 s; the pack
reports 63,570 TRELLIS_COMB and 47,683 TRELLIS_FF (95067ca: 63,451 and
47,630).

## Routes

| Clock | Target MHz | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| dp_clk | 80 | 89.2 | 90.2 | no report | no report |
| adc_b_clk | 80 | 138.1 | 125.1 | no report | no report |
| sram_clk | 100 | 95.6 | 103.4 | no report | no report |
| eth_tx_clk | 125 | 132.5 | 133.4 | no report | no report |
| RGMII receive | 125 | 145.9 | 130.0 | no report | no report |
| ctrl_clk (osc_50m) | 50 | 67.3 | 67.5 | no report | no report |
| Router1 s | | 8,366 | 9,142 | timed out (10,800 s limit of the route step) | timed out |
| Verdict | | FAILED, nextpnr timing | passed, bitstream packed | FAILED, route timeout | FAILED, route timeout |

```
| build/pnr/seed1 (committed seed) | FAILED | pnr: FAILED, nextpnr timing | no |
| build/pnr/seed2 (other seed) | met | pnr: passed, bitstream packed | yes |
| build/pnr/seed3 (other seed) | FAILED | pnr: FAILED, nextpnr timing regions globals io-budgets crossings ram-crossings | no |
| build/pnr/seed4 (other seed) | FAILED | pnr: FAILED, nextpnr timing regions globals io-budgets crossings ram-crossings | no |
timing: FAILED, the committed seed failed and 1 of 3 other seeds passed
```

Release-timing failed, because the committed seed failed; the release
ended after 12,770 s with exit 2 (`release: benches exit 0, release-timing
exit 2`), and the flash image was not built.

All four seeds ended the static placer's strict legalisation; the second
legalisation added 100,448, 115,996, 127,284 and 117,225 to the
wirelength on seeds 1 to 4, and the region repair moved 454, 371, 421 and
370 copy cells into their parts. A placement-only trial of the same
netlist before the run gave seeds 1 and 2 the same timing estimates, and
its seed 1 put all 111,904 cells on the same sites as the release's seed
1: the static placer repeats a placement for one netlist and seed.

Seed 1, the committed seed, finished routing after 8,366 s of router1
(95067ca: stopped unfinished after 8,015 s). It meets dp_clk at 89.2 MHz,
eth_tx_clk at 132.5, RGMII receive at 145.9, adc_b_clk at 138.1 and
ctrl_clk at 67.3 MHz, and misses sram_clk at 95.6 MHz on one endpoint, by
0.46 ns:

```
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 145.86 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock               '$glbnet$adc_b_clk': 138.06 MHz (PASS at 80.00 MHz)
Info: Max frequency for clock              '$glbnet$eth_tx_clk': 132.45 MHz (PASS at 125.00 MHz)
ERROR: Max frequency for clock                '$glbnet$sram_clk': 95.57 MHz (FAIL at 100.00 MHz)
Info: Max frequency for clock                  '$glbnet$dp_clk': 89.21 MHz (PASS at 80.00 MHz)
Info: Max frequency for clock   '$glbnet$osc_50m$TRELLIS_IO_IN': 67.28 MHz (PASS at 50.00 MHz)
```

The failing path lies in the record manager. It starts at the read
pointer of descriptor input FIFO 0 at (2,56), runs through the FIFO's
output select at (5,56) and (5,69), crosses to (4,30) in one 2.50 ns net,
and goes through five more LUTs at x 4-5, y 30-31, into the next state of
`record_valid` at (5,20): nine LUTs, 2.02 ns of logic and 8.45 ns of
route, along the left edge of the die past the ctrl_clk parts of the three
copy bands. nextpnr reports one critical path per clock: on seeds 1 and 2
neither the record FIFO's write side (seed 3's sram_clk miss on 95067ca)
nor a CORDIC lane or the fit's arithmetic (seed 2's misses) is one of
them. The worst dp_clk path of seed 1 runs from segment 0's `writer.armed`
at (38,60) to its address logic at (17,92) (11.21 ns, 8.19 ns route), that
of seed 2 from copy 0's trigger state (11.09 ns).

On seed 1 there is no hold violation; 0 of 20,244 copy cells lie outside
their regions; all 9 clock networks are routed; 17 clock pairs and 3,102
crossing endpoints are within their bounds; 25 RAM and clock rows with
1,829 read endpoints have no failure; all 14 I/O margins are positive, the
smallest 0.075 ns (the ADC delay line reach):

| I/O margin, seed 1 | ns |
|---|---|
| ADC eye left for training, ports A and B | 1.718 |
| ADC delay line reach over one bit | 0.075 |
| SRAM command setup, hold | 3.763, 1.130 |
| SRAM write data setup, hold | 5.953, 0.701 |
| SRAM read data setup, hold | 1.553, 4.160 |
| SRAM bus release | 8.840 |
| RGMII transmit setup, hold at the PHY | 0.566, 0.866 |
| RGMII receive setup, hold at IDDRX1F | 0.669, 0.579 |

Seed 2 finished routing after 9,142 s of router1 and met every clock:
sram_clk at 103.4 MHz, dp_clk at 90.2, eth_tx_clk at 133.4, RGMII receive
at 130.0, adc_b_clk at 125.1 and ctrl_clk at 67.5 MHz, with no hold
violation. Its region, clock network, crossing, RAM crossing and I/O
budget checks all passed (SRAM command setup 3.752 and hold 1.228 ns,
read data setup 1.764 ns, the smallest margin 0.075 ns), and its
bitstream was packed. Its worst sram_clk path is the same record manager
path as seed 1's, at 9.67 ns (2.02 ns logic, 7.65 ns route).

Seeds 3 and 4 reached the flow's route timeout (`ROUTE_TIMEOUT`, 10,800
s) with 28,024 and 69,614 arcs still to route, and nextpnr exited with
124. They have no timing report, so every check that reads the routed
netlist failed on them too.

## Routing load

While the release routed, seed 1's placement, taken from the
placement-only trial, was routed once more outside the flow with router2
and its congestion heat maps (`--router2-heatmap`, with
`--timing-allow-fail`, stopped by hand after twelve iterations). Router2
reached its fewest overused wires, 15,415, in iteration 9 and then rose
again (16,714 in iteration 12), as it did on the fourteen placements that
`flow/route_settings.py` names. `scripts/congestion_summary.py PREFIX 9
--window 20 28 54 71` and `... PREFIX 6` summarise its heat maps, which
place the load:

- In iteration 9, 52 % of the congestion lies in x 20-54, y 28-71, which
  is 12 % of the tiles: the ctrl_clk parts of the three copy bands and the
  rows just above band 0. Band 0's ctrl_clk part carries 7,997, band 1's
  5,000 and band 2's 2,481; the three trigger parts carry 1,594, 605 and
  708.
- In iteration 6, nets of the control copies carry 31 % of the congestion
  by net and the copies' state nets `ctrl_state` and `trig_state`, which
  each copy sends to the other two copies' votes, another 7.4 %. Within
  the copies, the next-state nets `trig_d` (4,782) and `ctrl_d` (4,552)
  and the response data (1,201) lead. The Hilbert lanes follow with 12 %
  and the segment buffers with 9 %.

The routing load is therefore the copies' ctrl_clk logic and its votes
packed into the left half of the bands, where the placer draws it towards
x 20-54, with the vertical traffic between the three bands running
through the same columns. Seed 1's failing record manager path runs along
the left edge past those columns.

## Benches

Every bench passed: the `make ci` stages (lint, LPF and pin plan checks,
the eleven unit suites, the Murphi targets with every planted bug caught,
the readout request proof, the four-state run with 31 of 31 outputs known
and its plant caught, the mutation rows with 4 of 4 caught, smoke 5 of 5,
the read-tag plant caught, the ALIGNWD check and the pack with 72 of 72
SRAM DQ pins in their I/O logic); tb-full 3 of 3 with 516 of 516 packets
each (fit results at most 0.09 us from the model's schedule in full_rate,
an Ethernet send of at most 1.294 ms in full_rate and 1.444 ms in
full_fits, margin 18.556 ms of the 20 ms period); the netlist smoke 2 of
2 with the planted mismatch caught; coverage 70 of 70 cases with 4,428 of
4,658 lines of rtl/ (95.1 %); and the accuracy run matching its list.

A CI rehearsal of 6c84f3a (`bash .ci/run` on a clean clone with an empty
HOME) passed in 885 s beside the release.

## Fix that follows

- sram_clk on the committed seed: the record manager's path from a
  descriptor input FIFO's read pointer into `record_valid`, nine LUTs deep
  and spread over 49 rows; the manager's acceptance should decide from
  registered flags of its input FIFOs, as the record FIFO now does.
- Routing load: the copies' ctrl_clk parts, x 4-62 of each band, hold the
  densest routing of the die; spreading the ctrl_clk logic over more
  columns, or the bands further apart, is the next floorplan step.

The placement of seed 1 is `release-6c84f3a-2026-12-27/placement-seed1.png`.
