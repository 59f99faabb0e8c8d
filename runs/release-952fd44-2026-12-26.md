# Release run of 952fd44, 2026-12-26

`make -j6 -k release PYTHON=/usr/bin/python3` ran on a clean clone of
952fd44 with an empty HOME, started at 14:56. Its sources differ from
2c5b2b9 in the floorplan (each control copy's trigger part held in x 30
to 89 of its band, the ctrl_clk part free in the whole band, and no SRAM
controller box), in `flow/global_loads.py` (the 51 kept SRAM register
copies take sram_rst from the reset network; 0 logic loads moved) and in
the record FIFO's reset synchronizers (one per domain reset and side).
The committed seed is 1, held in the Makefile since 8bc394c and not
changed after the run. The run was stopped by hand at 16:43, after seed 1
had failed, while seed 3 was still routing; the benches had finished.

## Routes

| Clock | Target MHz | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| dp_clk | 80 | 73.4 | not placed | stopped | not placed |
| adc_b_clk | 80 | 128.5 | not placed | stopped | not placed |
| sram_clk | 100 | 98.7 | not placed | stopped | not placed |
| eth_tx_clk | 125 | 140.8 | not placed | stopped | not placed |
| RGMII receive | 125 | 124.6 | not placed | stopped | not placed |
| ctrl_clk (osc_50m) | 50 | 58.2 | not placed | stopped | not placed |
| Verdict | | FAILED, nextpnr timing | FAILED, placement | stopped by hand | FAILED, placement |

Seeds 2 and 4 ended the static placer's strict legalisation with "Unable
to find legal placement for all cells, design is probably at utilisation
limit". Seed 3 was stopped after 4,784 s of router1 with 25,080 wires
still overused. On seed 1 router1 took 4,524 s; there was no hold
violation, 0 of 20,244 copy cells lay outside their bands, all 9 clock
networks were routed, 17 clock pairs and 3,102 crossing endpoints were
within their bounds, 25 RAM crossing rows had no failure, and the 14 I/O
margins were all positive (the smallest 0.075 ns; SRAM command setup
4.425, write data setup 5.953, read data setup 1.697 ns). The legaliser
grew the placer's wirelength from 575,912 to 915,132 on seed 1.

## Cause

dp_clk: the worst path runs from copy 0's `trig_state` at (48,38) to a
vote LUT of copy 2 at (100,60), outside the trigger columns, and back to
copy 2's carry chain at (47,59), 13.63 ns:

```
routing  3.70  core.trig_state[689]                              (48,38) -> (100,60)
routing  2.45  core.g_copy[2].control.trig_d_LUT4_Z_463_B[1]    (100,60) -> (47,59)
```

Some 360 LUT cells and 110 flops of each copy's trigger part lay outside
x 30 to 89 after placement. The region repair moved cells back into
their bands only, and the placer's refinement swaps cells without testing
the region of the cell it displaces. The same overlap of the two parts'
regions is the likely cause of the two legalisation failures: the
trigger part's cells and the ctrl_clk part's cells, which the band also
admits in the trigger columns, displace each other.

sram_clk: segment 0's synchronized write count turned into binary by a
ripple of 14 LUTs ahead of `loss_count` (10.14 ns). The count is read
only after seven quiet cycles of a loss, but the path is timed as one
cycle.

RGMII receive: the receiver's `frame_end` flop at (124,16) to a LUT at
(83,47) inside copy 1's band and back to a `head` flop's clock enable,
8.03 ns, of which 7.45 ns route.

## Benches

All passed: the CI stages (11 of 11 unit suites, smoke 4 of 4, the
four-state run with its plant caught, models and planted protocol bugs),
tb-full 3 of 3 (full_rate 516 of 516 packets, fit results at most 0.09 us
from the model's schedule, Ethernet send at most 1.294 ms, margin 18.706
ms of the 20 ms period), the netlist smoke 2 of 2 with the planted
mismatch caught, coverage 69 of 69 cases with 4,423 of 4,626 lines of
rtl/ (95.6 %), and the accuracy run matching its list. No flash image was
built.

## Fix that follows

The trigger and ctrl_clk parts of each band get columns of their own,
with the region repair moving each cell into its part, and the Gray
counts are turned into binary by a shallow tree per bit (95067ca).

The placement of seed 1 is `release-952fd44-2026-12-26/placement-seed1.png`.
