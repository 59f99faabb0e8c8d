# Full-device place and route, first routed design, 2026-12-22

These runs follow `runs/pnr-density-2026-12-21.md`. They used nextpnr-ecp5
0.11.1, `--85k --package CABGA554 --speed 8 --placer static`, the committed
LPF and the two-step flow of `flow/pnr.sh`. The design routed for the first
time: `make pnr SEED=2` with the flow files of commit 0679f6d, on the
netlist of commit 202b8d8 (the RTL of this landing), routed in 117 router2
passes and packed a bitstream. Three clocks miss their targets.

The count of overused wires after each router2 pass is the figure compared
below, as in the earlier records.

## Network settings as a byte stream

The heat maps of the earlier records put most overused wires over the copy
bands where the copies met the Ethernet side. There, 1,059 Ethernet flops
(the network settings synchronizers) and about 1,400 LUTs of each copy sat
in 29 columns. Each copy now sends its network settings one byte at a time
(commit 202b8d8, review row D27). On the committed floorplan of the earlier
record and the same router settings:

| Netlist | Seeds | Placer wirelength | Lowest overused wires |
|---|---|---|---|
| 44c9429, settings in parallel | 1, 2, 3, 4, 6, 8, 9 | 577,057 to 613,755 | 4,061 to 9,054 |
| 202b8d8, byte stream | 1, 2, 4, 5, 6, 7 | 544,707 to 583,805 | 1,470 to 3,950 |

The packer reports 59,430 TRELLIS_COMB (71 %) and 41,236 TRELLIS_FF, 473
LUTs more and 391 flops fewer than before. Each copy's byte multiplexer
costs about 150 LUTs.

## Copy density

On the best of these placements (seed 4) the overuse moved to x 59 to 78,
and there the copy rows were 93 to 99 % full.

```
row 37 lut  95.2%  overuse 156
row 38 lut  96.6%  overuse 142
row 39 lut  98.6%  overuse 110
row 51 lut  97.6%  overuse 167
```

The static placer inserts filler cells only up to 70 % of a cell group's
sites, and the LUT group is at 71 %, so nothing keeps a copy's
configuration and trigger logic from packing to full density:

```
Info: ⌁   group COMB pre-spacer utilisation 71.05% (target 70.00%)
Info: ⌁   group FF inserted a total of 17311 spacers
```

Three ways of spreading that logic were placed with two seeds each:

| Copy regions | Seed | Placer wirelength | Lowest (pass) |
|---|---|---|---|
| bands moved 12 rows down, away from the Hilbert multiplier row | 1 | 568,701 | 707 (33) |
| as above | 4, 5 | 569,337, 549,149 | 1,343, 2,927 |
| bands moved one row down | 2 | 569,543 | 3,552 |
| every third column between x 40 and 100 left out | 1, 2 | 586,761, 589,432 | 3,074, 1,007 |
| rows 3 and 6 of each band left out between x 40 and 100 | 1 | 575,833 | 1,662 (30) |
| as above | 2 | 573,020 | 26 (93) |
| as above | 4 | 556,945 | 1,916 (27) |
| both, bands moved down and rows left out | 1 | 576,946 | 1,122 (30) |

Leaving out three rows of each band (rows 2, 4 and 6) between x 40 and 100
was worse on seeds 1, 2 and 4: placer wirelength 612,071, 602,816 and
589,236, and lowest counts of 12,907, 3,840 and 9,167 before they rose.

The committed floorplan leaves rows 3 and 6 of each band to other logic
between x 40 and 100, which gives each copy 6,640 LUT sites for its 4,688
LUT cells (review row D28). Seeds 3 of this floorplan and 2 and 3 of the
moved bands stayed in the placer's refinement for more than 40 minutes and
were stopped.

## Router weight

On the seed 2 placement the count still rose after its floor. The rise
came later and the floor was lower the slower the present-congestion
weight grew:

| Weight growth a pass | Lowest (pass) | Then |
|---|---|---|
| 1.3 | 26 (93) | rose to 226 by pass 177 |
| 1.3, a second run | 255 (54) | rose to 15,464 by pass 91 |
| 1.15 | 233 (48) | rose |
| 1.08 | 0 (100) | routed |
| 1.08, the committed flow | 0 (117) | routed |

On the moved-band placement, 1.15 and 1.08 gave 517 and 659. The committed
router settings use 1.08. The outcome is fragile. Two runs started
together from identical files gave identical counts, but other repeats did
not: the two 1.3 runs above, and two runs with 1.08 and the clock targets
restored (378 and 763). Runs of the seed 2 placement with 1.08 and the
clock targets restored, with timing weight (25) or on one thread (467),
also fell to a floor and rose again.

## Clock targets in the routing step

The routing step reads the placed netlist back with `--no-pack`, and nextpnr
then keeps none of the clock constraints that it derived in packing:

```
Info: Max frequency for clock '$glbnet$dp_clk': 69.51 MHz (PASS at 12.00 MHz)
```

Every routing run of this and the earlier records therefore saw every clock
at 12 MHz, and the comparisons with and without timing weight in the
earlier records compared runs in which no clock had its target. The timing summary now
judges each clock against the specification's target and fails on a clock
below or without its target (review row D29). Restoring the targets for the
router with `ctx.addClock` in a pre-route script worked, but that run did
not converge, so the router still does not work towards the targets.

## Routed result, seed 2

`make pnr SEED=2`: placement and routing 1,148 s, router2 484 s.

| Resource | Used | Available | Estimate table |
|---|---|---|---|
| TRELLIS_COMB (LUT) | 59,430 | 83,640 | 45,900 |
| TRELLIS_FF | 41,236 | 83,640 | |
| DP16KD | 141 | 208 | 148 |
| MULT18X18D | 108 | 156 | 112 |
| TRELLIS_IO | 154 | 365 | |
| DCCA | 13 | 56 | |

| Clock | Target MHz | Routed MHz | Result |
|---|---|---|---|
| dp_clk | 80 | 68.1 | not met |
| adc_b_clk | 80 | 119.9 | met |
| sram_clk | 100 | 67.1 | not met |
| eth_tx_clk | 125 | 128.9 | met |
| RGMII receive | 125 | 104.3 | not met |
| ctrl_clk (osc_50m) | 50 | 53.7 | met |

nextpnr reported no hold violation. In every worst path routing is 86 to
96 % of the delay, and the placer, which did not see the targets either,
spread the ends apart:

| Clock | Delay ns | Logic levels | From | To | Unit |
|---|---|---|---|---|---|
| dp_clk | 14.69 | 4 | copy 0 `trig_q` (x 78, y 42) | copy 1 `align` (x 37, y 47) | held-state vote between copies |
| sram_clk | 14.90 | 1 | segment 0 `drain_pipe` (x 16, y 17) | SRAM `issue_data` (x 92, y 75) | segment drain to SRAM queue |
| RGMII receive | 9.59 | 5 | receiver `in_data` (x 123, y 38) | receiver `rx_er` (x 120, y 13) | Ethernet receiver |
| ctrl_clk | 18.63 | 8 | register agent `req` (x 101, y 55) | flash buffer encoder (x 58, y 56) | register path to flash updater |

The crossing check traced 89,317 endpoints through the netlist, in
agreement with the report, and found 2,809 crossing endpoints on 17 clock
pairs, each synchronized or held by an allowed handshake, none rejected and
none above its bound (the shorter period of the two clocks). The worst is
11.68 ns from ctrl_clk into dp_clk, the settings load of a copy, against
12.50 ns. On the earlier unconstrained route of the same placement (weight
1.08 outside the flow) the same load reached 13.09 ns, above the bound, so
this margin is not kept by the flow. The check needed three fixes to run
on the routed design: endpoints in packed I/O logic, paths into output
pins, and a copy output port that carries the same bit as another. It also
needed allow entries for the port B DELAYF controls, which nextpnr times
on adc_b_clk, and for the gearbox reset from the copies' vote.

`ecppack --compress` packed the bitstream (1,591,197 bytes).

## Bench on this RTL

On commit 202b8d8 the control and Ethernet unit benches, the 2 smoke and
16 directed top-level cases and the full-length case (four records of
32,768-sample segments, 516 of 516 packets equal to the model) passed, and
the four-state run and its planted failure behaved as before. A clean-clone
CI rehearsal of that commit, with an empty HOME, passed in 1,372 s while
place-and-route runs shared the machine, and one of commit 0679f6d, which
has the flow changes of this record, passed in 1,113 s.

## Not done

The release needs every clock met on the committed seed and on one of
three others. Seeds 1 and 4 of the committed flow ran beside seed 2 and did
not route: their lowest counts were 1,243 (pass 36) and 1,782 (pass 32),
after which they rose to 2,016 and 3,989 and were stopped. Seed 3 was not
run, because its placement stalls in refinement. A growth of 1.05 on
the three placements of the flow routed seed 2 again (145 passes) and left
seeds 1 and 4 at 1,705 and 1,698 before they rose, so the placement and not
the weight separates them. Their remaining overuse lies over the first two
bands between x 55 and 95, in the copies' own nets. So only one placement
of four has routed. The router works without the clock targets, and dp_clk,
sram_clk and RGMII receive miss theirs by 15, 33 and 17 %. No run was made
with `--parallel-refine`.

## Picture

`pnr-route-2026-12-22/placement-seed2.png` is the routed placement, one
pixel block a tile, in the colours of the earlier records: red, green and
blue are the three control copies, and the rows left to other logic show
as lines through the middle of each band.
