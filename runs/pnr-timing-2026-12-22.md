# Timing of the routed design, 2026-12-22

These runs follow `runs/pnr-route-2026-12-22.md`. They used nextpnr-ecp5
0.11.1, `--85k --package CABGA554 --speed 8 --placer static` and the
committed LPF and floorplan (`flow/regions.py`) unless a row says
otherwise.

## Failing endpoints of the routed seed 2

`scripts/timing_summary.py` now counts, for each clock and unit, the
endpoints whose arrival from their own clock exceeds the period. On the
routed seed 2 of commit 202b8d8 (router2, no clock targets in the router):

| Clock | Unit of endpoint | Failing endpoints | Worst excess ns |
|---|---|---|---|
| dp_clk | capture | 48 | 1.24 |
| dp_clk | g_copy[1] | 1 | 2.19 |
| rgmii_rxc | ethernet | 40 | 1.59 |
| sram_clk | sram | 758 | 4.90 |
| sram_clk | fit | 146 | 3.25 |
| sram_clk | g_segment[0] | 71 | 3.71 |
| sram_clk | g_segment[1] | 52 | 3.94 |
| sram_clk | ethernet | 27 | 2.33 |

The paths behind them were read from the report: a segment unit's drain
through the record manager into the command queue (561 endpoints), the
copies' held trigger slice between bands, the capture's vote, FIFO decoder
and DELAYF compare, and the RGMII receiver's frame-start enable. Commit
82e5877 added the fixes of review rows D30 to D33 (stream slices, a
registered trigger slice, capture and receiver registers).

## Floorplan boxes

Boxes that held the fit, the SRAM side or the Ethernet receiver near their
pins and block RAMs were placed on seed 2. The receiver box stopped the
static placer's strict legaliser for more than ten minutes, on three seeds,
and those runs were stopped. The fit and SRAM boxes raised the placer's
wirelength (619,839 and 634,190 against 598,186 without boxes) and left
router2 with 7,350 and 16,570 overused wires at its lowest. No box was
kept.

## Router2 on the new netlists

| Netlist | Floorplan | Seeds | Lowest overused wires |
|---|---|---|---|
| 82e5877 without the last two edits | committed | 1, 2, 4 | 4,102, 6,155, 2,967 |
| 82e5877 | committed | 1, 3, 4, 5, 6, 7 | 5,927, 6,526, 6,761, 8,740, 6,319, 6,145 |
| 82e5877 | bands of nine rows, rows 2 and 6 left out | 1, 2, 5, 6 | 3,711, 10,635, 11,735, 8,359 |
| 82e5877 | as above, left out between x 30 and 110 | 1, 6 | 3,296, 11,624 |
| 82e5877 | committed bands, left out between x 30 and 110 | 1, 6 | 4,897, 6,443 |

Every run rose again after its lowest pass. Routes of the same placements
with the clock targets restored fell to the same floors. Seed 2 of the
committed floorplan and two placements with the bands moved two rows down
stayed in the placer's refinement and were stopped. The heat maps put the
overuse in copy bands 0 and 1 between x 64 and 95, mostly on the copies'
own nets.

## Router1 with the clock targets

The seed 1 placement of commit 82e5877's netlist was routed by router1,
timing-driven, with the targets set by `flow/route_clocks.py`, as the
committed flow now does. It routed in 1,522 s of routing on a loaded
machine, with no hold violation reported.

| Clock | Target MHz | Seed 2, 202b8d8, router2 | Seed 1, 82e5877, router1 |
|---|---|---|---|
| dp_clk | 80 | 68.1 | 67.5 |
| adc_b_clk | 80 | 119.9 | 138.5 |
| sram_clk | 100 | 67.1 | 74.0 |
| eth_tx_clk | 125 | 128.9 | 154.3 |
| RGMII receive | 125 | 104.3 | 164.9 |
| ctrl_clk (osc_50m) | 50 | 53.7 | 60.7 |

| Clock | Unit of endpoint | Failing endpoints | Worst excess ns |
|---|---|---|---|
| dp_clk | g_segment[1] | 17 | 2.06 |
| dp_clk | g_segment[0] | 3 | 2.31 |
| sram_clk | g_segment[0] | 58 | 0.77 |
| sram_clk | fit | 25 | 3.52 |
| sram_clk | sram | 24 | 0.36 |

```
ERROR: Max frequency for clock '$glbnet$dp_clk': 67.53 MHz (FAIL at 80.00 MHz)
ERROR: Max frequency for clock '$glbnet$sram_clk': 73.98 MHz (FAIL at 100.00 MHz)
```

The worst dp_clk paths ran from one segment unit's first stage to the
other unit's writer 65 rows away, because synthesis had merged the two
units' identical first-stage registers. The worst sram_clk paths started at
the sram_clk reset flop, read as data by ready and grant logic across the
die (26, 17 and 15 endpoints in the slices, 3 in the fit engine), and in
the fit engine's event select (20). The crossing check on this route
traced 2,809 crossing endpoints on 17 clock pairs and rejected none. Review
row D35 gives the fixes that followed; they were synthesized and passed
the unit suites and smoke cases, but their route had not finished when
this record was written.

The utilization of commit 82e5877 after packing is 59,887 TRELLIS_COMB
(71 %), 42,431 TRELLIS_FF, 141 DP16KD and 108 MULT18X18D. The placement of
this route is `pnr-timing-2026-12-22/placement-seed1.png`.

## Fault campaign

`make faults SCOPE=control` on commit 82e5877's RTL: 126 upsets in the new
trigger slice and written flags of the three copies, and a random 1,000 of
all 5,451 flops. Every upset was masked and every run's flops returned to
the clean netlist's, within 3.9 us at most.

## Top-level and unit runs

On commit 82e5877 the smoke cases (2) and the 16 directed cases passed,
with interlock latencies of 1.068 to 1.108 us. Out of context, at a third
above the clocks on seed 1: the capture met every clock (dp_clk 134.8 MHz),
the Ethernet readout met every clock, and the control copy met dp_clk
(116.8 MHz) but missed ctrl_clk by 0.6 MHz (66.1 against 66.7 MHz). The
other units were not run again.
