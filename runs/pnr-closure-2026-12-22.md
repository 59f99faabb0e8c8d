# Timing closure runs, 2026-12-22

These runs used nextpnr-ecp5 0.11.1 with `--85k --package CABGA554
--speed 8 --placer static`, the committed LPF and floorplan, and router1,
timing-driven, with the clock targets set by `flow/route_clocks.py`. The
machine carried other simulation jobs at the same time, so the routing
times below are long.

## Seeds of commit b9ffdb4

Seeds 1 to 4 of commit b9ffdb4's netlist (review row D35: local reset
flags, unmerged segment first stages) were placed side by side. Seeds 1
and 4 were stopped in routing after 34 minutes, when seeds 2 and 3 had
shown the remaining causes, to free the machine. Seeds 2 and 3 routed in
3,017 s and 2,401 s of routing, with no hold violation reported, and the
crossing check traced 2,809 endpoints on 17 clock pairs and rejected none.

| Clock | Target MHz | 82e5877 seed 1 | b9ffdb4 seed 2 | b9ffdb4 seed 3 |
|---|---|---|---|---|
| dp_clk | 80 | 67.5 | 86.5 | 90.5 |
| adc_b_clk | 80 | 138.5 | 140.3 | 137.6 |
| sram_clk | 100 | 74.0 | 79.6 | 79.4 |
| eth_tx_clk | 125 | 154.3 | 133.2 | 154.7 |
| RGMII receive | 125 | 164.9 | 181.9 | 154.2 |
| ctrl_clk (osc_50m) | 50 | 60.7 | 60.9 | 59.6 |

dp_clk now meets its target on both seeds: the merged first-stage
registers were its cause. Every failing endpoint is in sram_clk.

| Unit of endpoint | Seed 2 failing | Worst excess ns | Seed 3 failing | Worst excess ns |
|---|---|---|---|---|
| g_segment[0] | 146 | 1.87 | 1 | 0.04 |
| g_segment[1] | 29 | 1.25 | 0 | |
| fit | 25 | 2.56 | 39 | 2.60 |
| sram | 19 | 1.39 | 1 | 0.04 |
| ethernet | 2 | 0.45 | 0 | |
| g_copy[0 to 2] | 3 | 0.45 | 0 | |

```
Warning: Max frequency for clock                '$glbnet$sram_clk': 79.38 MHz (FAIL at 100.00 MHz)
Info: Max frequency for clock                  '$glbnet$dp_clk': 90.48 MHz (PASS at 80.00 MHz)
```

The worst path on both seeds (12.6 ns) ran from the record manager's voted
drain target at the left edge of the die (x 22) through its accept logic
and the fit result's ready into the fit engine's state enables at x 103.
The 146 endpoints of seed 2's segment unit 0 were the data flops of the
last drain slice, enabled by the record manager's drain ready, which
depends on the voted target and the command queue's grant. The fit's error
counts read the event decoder's flags unregistered from the event queue
near x 4, the overshoot scan compared the 42-bit amplitude inside its
state, and the scrub's owed count took the read grant into its carry
chain. Review row D36 gives the fixes.

The utilization after packing is 59,914 TRELLIS_COMB (71 %), 42,799
TRELLIS_FF, 141 DP16KD and 108 MULT18X18D.

## Fixes of review row D36, routed

The RTL of commit bb42938 (row D36 fixes, with the record path fixes of rows
D7 to D10) was placed on seeds 1 to 3 and seed 2 was routed in 2,970 s;
seeds 1 and 3 were stopped in placement to free the machine. The fit
engine's paths are gone, and sram_clk rose from 79.6 to 86.4 MHz.

| Clock | Target MHz | b9ffdb4 seed 2 | bb42938 seed 2 |
|---|---|---|---|
| dp_clk | 80 | 86.5 | 89.8 |
| adc_b_clk | 80 | 140.3 | 133.1 |
| sram_clk | 100 | 79.6 | 86.4 |
| eth_tx_clk | 125 | 133.2 | 161.0 |
| RGMII receive | 125 | 181.9 | 176.2 |
| ctrl_clk (osc_50m) | 50 | 60.9 | 59.2 |

| Unit of endpoint (sram_clk) | b9ffdb4 seed 2 | bb42938 seed 2 | Worst excess ns |
|---|---|---|---|
| g_segment[1] | 29 | 44 | 1.57 |
| g_segment[0] | 146 | 27 | 0.50 |
| sram | 19 | 19 | 0.53 |
| fit | 25 | 0 | |
| ethernet | 2 | 0 | |
| record manager drain targets (named g_copy) | 3 | 3 | 0.49 |

The worst path (11.57 ns) now runs inside a segment unit's error counter,
whose backlog logic the placer spread from x 67 to x 24 and back. The other
failing endpoints are the data flops of the descriptor slices, enabled by
the record manager's descriptor ready, and the readout's queue pop. The
descriptor slices can take the same two-entry FIFO as the drain streams;
that change was not made, because the release netlist had been fixed by
then. This is the third attempt on sram_clk (D30 to D33, D35, D36), and the
clock stays listed as missed with these causes.

## Clock networks and copy regions

The flow's new checks found two faults that every earlier route had. The
clock network check (review row D37) read the routed netlist of seed 3 of
commit b9ffdb4 and found dp_clk, ctrl_clk, eth_tx_clk and the RGMII receive
clock without any routing:

```
Info:     routing clock net core.sram_rst using global 0
...
Info:     routing clock net $glbnet$sram_clk using global 6
Info:     routing clock net $glbnet$shell.eth_tx_clk_90 using global 7
Info:     routing clock net $glbnet$adc_b_clk using global 8
globals: FAILED, 4 of 13 clock networks have no routing
```

The region check (row D38) found 280 to 454 copy cells outside their
regions on all four placements of b9ffdb4 and 401 on seed 2 of bb42938.
`flow/region_repair.py` moved all 401 of that placement into their regions
before routing, and 366 on seed 1 of the release netlist.

## Release netlist, commit 902b243

The RTL of commit 902b243 (one reset on a primary network, the forwarded
clocks on CLKOS3 and CLKOS2, the voted network settings stores) was placed
on seeds 1 to 4 with `flow/region_repair.py` run before routing. The
placements of seeds 2 and 4 made no progress in the static placer's
refinement for 60 minutes (the same stall was seen once on the round
before) and were stopped after 75 minutes, unrouted. Seed 1, the
committed seed, was still routing when this record was written: after
5,360 s of routing router1 still had about 57,000 arcs in its queue, and
the count fell by a few thousand in ten minutes. Seed 3 routed in 2,630 s
of routing:

| Clock | Target MHz | Seed 3 | Result |
|---|---|---|---|
| dp_clk | 80 | 84.9 | met |
| adc_b_clk | 80 | 147.9 | met |
| sram_clk | 100 | 88.7 | missed |
| eth_tx_clk | 125 | 137.5 | met |
| RGMII receive | 125 | 164.4 | met |
| ctrl_clk (osc_50m) | 50 | 57.5 | met |

```
ERROR: Max frequency for clock                '$glbnet$sram_clk': 88.68 MHz (FAIL at 100.00 MHz)
Info: Max frequency for clock                  '$glbnet$dp_clk': 84.85 MHz (PASS at 80.00 MHz)
```

No hold violation was reported. The failing sram_clk endpoints are 26 in
the SRAM readout (worst 1.27 ns), 19 in segment unit 1's drain side and
its slices (1.28 ns) and 3 in the fit (0.35 ns). The checks of the flow on
the routed netlist:

| Check | Result |
|---|---|
| Copy regions | 273 strays moved into their regions before routing; 0 of 19,485 copy cells outside their regions in the routed netlist |
| Clock networks | all 9 routed (sram_rst on 0, then sram_clk, the two forwarded clocks, RGMII receive, ctrl_clk, eth_tx_clk, dp_clk, adc_b_clk on 8) |
| Crossings | 17 clock pairs, 2,898 endpoints, none rejected or over its bound |
| RAM crossings | 24 rows, 2,652 read endpoints, none over its bound; worst reads 0.83 ns (adc_b_clk to dp_clk), 8.37 ns (dp_clk to sram_clk, bound 10), 5.71 ns (RGMII receive to eth_tx_clk), 5.62 ns (sram_clk to eth_tx_clk) |
| I/O budgets | 14 margins, all positive, the smallest 0.075 ns (ADC delay line reach); SRAM command setup 0.718, write data hold 0.730, read data setup 1.033 ns; RGMII transmit 0.566 and 0.866, receive 0.669 and 0.579 ns |

The region check of the flow that ran on this seed still read the placed
netlist, before the repair, and reported 273 strays; it now reads the
routed netlist. The utilization after packing is 60,933 TRELLIS_COMB
(72 %), 44,169 TRELLIS_FF, 141 DP16KD and 108 MULT18X18D. The placement of
seed 3, read from the routed netlist, is
`pnr-closure-2026-12-22/placement-seed3.png`.

### Not met

sram_clk misses its 100 MHz target on every seed routed, after three
rounds of fixes at the causes the reports showed (rows D30 to D33, D35 and
D36): 74.0, 79.6 and 88.7 MHz. The flow therefore fails every seed, and
`make release-timing` cannot pass. The remaining paths are the readout's
queue pop into its claim and header-return enables, the segment units'
error counters, whose backlog logic the placer spreads, and the descriptor
slices' data enables.
