# Full-device place and route, band density and router reach, 2026-12-21

These runs follow `runs/pnr-floorplan-2026-12-21.md`. They used
nextpnr-ecp5 0.11.1, `--85k --package CABGA554 --speed 8 --placer static`,
the committed LPF, router2 and the two-step flow of `flow/pnr.sh` (place
with `--no-route`, then route the placed netlist with the router settings
written into it). Up to eleven runs shared the machine. No run routed: the
count of overused wires again fell to a floor and rose after it. The floor
is now 2,533 wires on the best placement, against 6,260 in the earlier
record. One cause was found and fixed, and two were eased.

## A reset net on a LUT input

Two seeds of the floorplanned netlist stopped router2 in its first pass
with "Failed to route arc", and a third did so with other router weights.
In the two cases examined, the destination tile held a LUT that reads a domain reset as
data (for example `scrub_read_grant = !sram_rst && ...`). The domain resets
ride primary clock networks through DCCAs, and a LUT input on a global net
left the other inputs of its tile without any route. `flow/global_loads.py`
now reconnects every DCCA load other than a clock, LSR or CE pin to the
DCCA's input net after synthesis (58 loads on commit 44c9429). The
placement that had stopped this way routed past its first pass after the
change (7,947 overused wires at pass 15).

## Placement, not the netlist

The first record's attempt 1 fell to 609 overused wires without copy
regions, which no later netlist approached. To find out why, three older
netlists were synthesized again and placed without any region or
floorplan, then routed with router2's default weights.

| Netlist | Seed | Placer wirelength | Pass 3 | Lowest (pass) | Then |
|---|---|---|---|---|---|
| 82c1d3e | 1 | 604,156 | 28,636 | 917 (26) | rose to 1,275 by pass 36 |
| 82c1d3e | 2 | 622,289 | 32,402 | 12,520 (7) | stopped |
| 82c1d3e | 3 | 649,655 | 37,395 | 22,755 (7) | stopped |
| eed0fcd | 1 | 625,982 | 31,440 | 8,326 (13) | stopped |
| eed0fcd | 2 | 601,572 | 29,007 | 1,717 (24) | rose to 4,561 by pass 40 |
| 1628d05 | 1 | 637,462 | 32,574 | 6,858 (14) | rose to 9,476 by pass 21 |

The same netlist ranged from 917 to 22,755 over three seeds, and the
lowest counts came with the lowest placer wirelength. The earlier result
was most likely such a favourable placement. The current netlist (commit 0d5828b) without
regions gave 14,407 and 13,236 on seeds 1 and 2 with the committed router
settings, so it is harder than the old one, mostly in the Hilbert bank
(30 % of the overuse) and the copies.

## Band density

With the copies in six-row bands, the copy rows of the best placement were
87 to 94 % full, because the placer fills the free sites of a band with
other logic (CORDIC, fit, capture and Ethernet cells), while the rows
between the bands stayed at 37 to 64 %. Taller bands lower that density.
All runs below are on commit 0d5828b with the segment RAM and multiplier
rows of the committed floorplan and the committed router settings
(present-congestion weight x 1.3 a pass, bounding-box margin 3).

| Copy regions | Seed | Placer wirelength | Pass 3 | Lowest (pass) | Then |
|---|---|---|---|---|---|
| none (diagnostic) | 1 | 598,469 | 36,823 | 11,951 (12) | rose to 12,816 by pass 17 |
| six-row bands, earlier record, commit a7579f1 | 4 | 574,547 | 33,340 | 7,587 to 8,579 | rose |
| seven-row bands | 1 | 588,886 | 32,775 | 6,073 (17) | rose to 7,945 by pass 22 |
| seven-row bands | 2 | 578,222 | 33,259 | 5,600 (16) | rose to 8,047 by pass 26 |
| eight-row bands | 1 | 577,009 | 32,581 | 4,198 (22) | rose to 6,153 by pass 32 |
| eight-row bands | 2 | 566,653 | 32,128 | 3,218 (21) | rose to 5,983 by pass 35 |
| nine-row bands | 1 | 624,700 | 37,306 | 9,983 at pass 11 | stopped |

In eight-row bands the placer still packs each copy towards the facing
edges of the bands (rows 40 to 42, 47 to 51 and 59 to 62 are 73 to 93 %
full), because the voting nets pull the copies together. On commit 44c9429,
which adds the synchronizer fixes of this landing, eight-row bands gave
5,369 (seed 3, wirelength 613,755) and 6,249 (seed 4, 601,833). The
committed floorplan now uses eight-row bands.

## Router reach

On the best placement (eight-row bands, seed 2) the remaining overuse sits
in one area about thirty tiles wide, x 76 to 104, over the three bands,
where the copies meet the network settings and the register bus. Most
overused wires are V02, H02 and H06 wires and tile-local wires. Letting
each net leave its bounding box by more tiles gave its nets a way round.

| Bounding-box margin | Timing weight | Lowest (pass) | Then |
|---|---|---|---|
| 3 (default) | on | 3,218 (21) | rose |
| 8 | on | 2,533 (22) | rose to 6,756 by pass 39 |
| 12 | off | 2,944 (16) | rose to 6,501 by pass 28 |
| 16 | on | 2,894 (23) | stopped at pass 24 |

The committed router settings use a margin of eight.

## Tried and dropped

- Router2's alternate weights (`--router2-alt-weights`, a constant
  present-congestion weight with history doing the work) never rose, but
  fell slowly: 5,415 at pass 110 on the six-row floorplan of netlist N2
  of the earlier record, and 7,385 at pass 26 on the placement where the
  default weights reached 917.
- Keeping every other logic cell out of the copy bands through a region of
  all remaining sites stopped the static placer in its strict legalisation
  for more than 30 minutes on three placements, which were stopped.
- Placement without timing weight (`--no-tmdriv`) did not leave the
  analytic phase in 25 minutes (iteration 11,106), and was stopped.
- The static placer's refinement stalled again on two seeds of the six-row
  floorplan and one of nine-row bands.

## Committed flow

`make pnr` ran with seeds 1 and 2 on commit 4007e55 (the netlist of commit
44c9429, eight-row bands, margin eight) and `ROUTE_TIMEOUT=4800`, and
`flow/pnr.sh` ran alone with seeds 3 to 9 (`ROUTE_TIMEOUT` 3600 and 2700). On that netlist the packer
reports 58,957 TRELLIS_COMB (70 %), 41,627 TRELLIS_FF, 141 DP16KD, 108
MULT18X18D and 13 DCCA.

| Seed | Placer wirelength | Pass 3 | Lowest (pass) | Then |
|---|---|---|---|---|
| 1 | 605,416 | 35,670 | 9,054 (15) | rose to 9,539 by pass 18, stopped |
| 2 | 577,057 | 33,076 | 5,453 (16) | rose to 7,967 by pass 27, stopped |
| 3 | 613,755 | 34,370 | 4,061 (23) | rose to 6,704 by pass 33, stopped |
| 4 | 601,833 | 34,714 | 5,338 (19) | rose to 6,605 by pass 25, stopped |
| 5 | 705,566 | | | stopped in placement refinement, too much wire |
| 6 | 606,696 | 34,238 | 4,534 (20) | rose to 5,306 by pass 27, stopped |
| 7 | 661,652 | | | stopped in placement refinement, too much wire |
| 8 | 578,432 | 34,122 | 4,542 (19) | rose to 6,477 by pass 27, stopped |
| 9 | 612,535 | 34,372 | 5,214 (17) | rose to 5,611 by pass 20, stopped |

Seeds 3 and 4 give the same placements as the eight-row runs of the
band-density table on this netlist, so they show the margin alone: eight
tiles instead of three lowered their lowest counts from 5,369 to 4,061 and
from 6,249 to 5,338.

Both `make pnr` stages failed with the stopped router (exit 143), so the
crossing check found no report and no bitstream was packed, as the flow
intends. The placer's estimates for seeds 1 and 2 were dp_clk 52.9 and
58.8 MHz, sram_clk 54.3 and 57.2, eth_tx_clk 133.3 and 86.1, RGMII receive
113.7 and 109.0, and ctrl_clk 52.3 and 49.3.

## Not done

Routed timing of every clock, hold, the crossing check on routed delays,
four seeds and the bitstream remain open, as in the earlier records. The
placer's estimates of the two eight-row placements are still far from the
targets: dp_clk 49.1 and 54.0 MHz (target 80), sram_clk 55.1 and 56.4
(100), eth_tx_clk 87.5 and 104.5 (125), RGMII receive 128.8 and 112.8
(125), ctrl_clk 59.0 and 50.5 (50).

## Picture

`pnr-density-2026-12-21/placement-eight-row-bands.png` is the placement
with eight-row bands, seed 2, in the colours of the earlier records: red,
green and blue are the three control copies.
