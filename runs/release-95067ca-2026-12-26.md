# Release run of 95067ca, 2026-12-26

`make -j6 -k release PYTHON=/usr/bin/python3` ran on a clean clone of
95067ca with an empty HOME, started at 16:44. Its floorplan splits each
control copy band, nine rows high (y 35-43, 48-56 and 61-69), into a
ctrl_clk part in x 4-62 and a trigger part in x 63-122, and the region
repair moves each copy cell into its own part before routing; there is no
SRAM controller box. Its RTL differs from 952fd44 in the Gray-to-binary
conversion of the segment drain and the fit, now a shallow tree per bit.
The committed seed is 1, held in the Makefile since 8bc394c and not
changed after the run. The run was stopped by hand at 19:19, with seeds 1
and 4 still routing and no longer converging.

## Routes

| Clock | Target MHz | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| dp_clk | 80 | stopped | 77.8 | 87.4 | stopped |
| adc_b_clk | 80 | stopped | 125.6 | 130.8 | stopped |
| sram_clk | 100 | stopped | 94.6 | 97.9 | stopped |
| eth_tx_clk | 125 | stopped | 150.9 | 139.1 | stopped |
| RGMII receive | 125 | stopped | 138.3 | 152.4 | stopped |
| ctrl_clk (osc_50m) | 50 | stopped | 66.3 | 69.0 | stopped |
| Verdict | | stopped by hand, routing | FAILED, nextpnr timing | FAILED, nextpnr timing | stopped by hand, routing |

Release-timing found 0 of 4 runs meeting every clock and failed; the
release took 9,382 s in all and ended with exit 2.

All four seeds ended the static placer's strict legalisation, and the
legaliser added 97,841 to 133,470 to the wirelength (339,220 on seed 1 of
952fd44). The region repair moved 377 to 467 copy cells a seed into their
parts.

Seed 1, the committed seed, was stopped after 8,015 s of router1 with
18,105 wires still overused; over its last 1,100 s the count had fallen by
290 wires (18,395 at 6,916 s). Seed 4 was stopped after 7,899 s with
20,863. Neither has a timing report.

Seed 2 (router1 6,231 s) missed dp_clk at 77.8 MHz and sram_clk at 94.6
MHz. Its worst dp_clk path is no longer in the copies: a CORDIC lane's
stage flop at (83,4) runs to a LUT at (124,73) and back to the next
stage's carry chain at (78,5), 12.85 ns of which 10.70 ns route. The worst
sram_clk path lies in the fit's arithmetic, spread along row 92 from x 66
to x 124 (10.56 ns, 8.91 ns route).

Seed 3 (router1 5,169 s) met dp_clk at 87.4 MHz, eth_tx_clk at 139.1,
RGMII receive at 152.4 and ctrl_clk at 69.0 MHz, and missed sram_clk at
97.9 MHz by 0.22 ns. The path runs from the readout's output FIFO read
pointer through the record FIFO's input mux and its SECDED encoder into
the registered code word `stored_code`, 10.22 ns of which 7.23 ns route,
all within x 53 to 62 and y 2 to 7: the depth of the write side's logic,
not its placement.

On seeds 2 and 3 there was no hold violation; 0 of 20,244 copy cells lay
outside their bands; all 9 clock networks were routed; 17 clock pairs and
3,102 crossing endpoints were within their bounds; 25 RAM crossing rows
had no failure; and all 14 I/O margins were positive, the smallest 0.075
ns (the ADC delay line reach). On seed 3 the SRAM rows were:

| SRAM path | Margin ns, seed 3 |
|---|---|
| Command setup at the SRAM | 4.038 |
| Command hold at the SRAM | 1.137 |
| Write data setup at the SRAM | 5.953 |
| Write data hold at the SRAM | 0.701 |
| Read data setup at the fabric register | 1.711 |
| Read data hold at the fabric register | 4.160 |
| Bus release | 8.840 |

Routing took 5,169 to 6,231 s of router1 on the seeds that ended, against
4,343 s for seed 1 of the eight-row trial and 3,889 s for seed 1 of
2c5b2b9. Seed 3 reports 63,451 TRELLIS_COMB and 47,630 TRELLIS_FF.

## Benches

The unit model suite failed two cases of `tests/unit/test_check_regions.py`:
its hand-written placements put a copy 1 cell at y 56 to be outside its
band and expected copy 2's band at y 59-66, both of the eight-row bands.
153c943 moves the cell to y 57 and the expected rows to 61-69, and
changes nothing else; the CI rehearsal of 153c943 on a clean clone with
an empty HOME passed in 568 s. Every other bench passed: the other ten
unit suites, smoke 4 of 4, the four-state run 31 of 31 with its plant
caught, the models and planted protocol bugs, tb-full 3 of 3 (full_rate
516 of 516 packets, fit results at most 0.09 us from the model's
schedule, an Ethernet send of at most 1.294 ms; full_fits 1.444 ms, margin
18.556 ms of the 20 ms period), the netlist smoke 2 of 2 with the planted
mismatch caught, coverage 69 of 69 cases with 4,421 of 4,624 lines of
rtl/ (95.6 %), and the accuracy run matching its list. The flash image was
not built, because release-timing failed.

## Fix that follows

The copies' trigger vote no longer limits dp_clk on the seeds that ended.
What remains is logic depth and spread at full size: the record FIFO's
input mux and encoder in one sram_clk cycle (a register between the
readout's output and the encoder would take it out), the fit's
arithmetic, and a CORDIC lane pulled across the die on seed 2, under a
routing load that has grown from 940 s of router1 on the I/O register
route of b04949a to 5,000 s and more.

The placement of seed 3 is `release-95067ca-2026-12-26/placement-seed3.png`.
