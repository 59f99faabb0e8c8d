# Full-device place and route, floorplan attempts, 2026-12-21

These runs follow the four attempts of `runs/pnr-2026-12-21.md`, none of
which routed. They were made with nextpnr-ecp5 0.11.1, `--85k --package
CABGA554 --speed 8 --placer static`, the committed LPF and router2, on
netlists written by `make synth` (`SEG_LOG2=12`). Each placement was run
with `--no-route` and written out, and each routing run read the placed
netlist back with the router settings changed in it, as `flow/pnr.sh`
now does. Several placements and routings ran side by side. No run
routed: in every one, router2's count of overused wires fell to a floor
and then rose again, and two placements stopped router2 at its start with
an arc it could not route at all. So there is still no routed timing,
hold, crossing check or bitstream.

The count of overused wires after each router pass is the figure compared
below. The earlier attempts stayed above 25,000. The floorplan that
`flow/regions.py` now sets brought the lowest count to 6,260 on N2 and to
between 7,587 and 8,579 on the later netlists.

## Netlists

| Name | RTL |
|---|---|
| N1 | commit 525e7b0: held control state voted one slice a clock |
| N2 | N1 with the slice pointer gated instead of the held bits (part of dfca2d7) |
| N3 | dfca2d7 with the domain resets off the global networks (an experiment, not committed) |
| N4 | commit a7579f1: request register in each copy |
| N5 | N4 with the domain resets off the global networks (an experiment, not committed) |

On N4 the packer reports 58,973 TRELLIS_COMB (70 %), 41,463 TRELLIS_FF,
141 DP16KD, 108 MULT18X18D and 13 DCCA.

## Attempts

Placer wirelength is the static placer's final half-perimeter figure.
Router figures are overused wires after pass 3, the lowest count and its
pass, and what followed. Copy regions marked diagnostic break the
requirement that the copies sit in separate regions and were run only to
find the cause.

| Netlist | Copy regions | Other constraints | Wirelength | Pass 3 | Lowest | Then |
|---|---|---|---|---|---|---|
| attempt 4 netlist | 11-row bands | none, routed without timing weight | 634,667 | 35,775 | 26,723 (pass 6) | stopped |
| N1 | 11-row bands | none | 652,119 | 37,913 | 25,035 (pass 7) | rose to 31,138 by pass 12 |
| N1 | triangle, 36 x 30 tiles | none | 688,748 | 51,939 | | stopped |
| N1 | stacked, 66 x 16 tiles | none | 724,136 | 46,939 | 40,719 (pass 5) | stopped |
| N1 | even rows of 20-row bands | none | 709,370 | 42,500 | 31,858 (pass 6) | rose |
| N1 | 11-row bands, heap placer, density 0.7 | none | 793,425 | 53,643 | 45,994 (pass 5) | stopped |
| N1 | none (diagnostic) | none, seeds 1, 2, 3 | 621,477 to 649,664 | 33,519 to 37,632 | 16,140 to 23,854 | rose |
| N1 | none (diagnostic) | segment RAM and multiplier rows | 572,032 | 30,190 | 10,871 (pass 11) | rose to 14,853 by pass 20 |
| N2 | stacked at the right edge, 39 x 22 tiles | segment RAM and multiplier rows | 615,770 | 36,104 | 28,488 (pass 6) | stopped |
| N3 | stacked at the right edge | segment RAM and multiplier rows | 600,014 | 39,314 | 29,056 (pass 5) | stopped |
| N2 | 6-row bands | Hilbert multipliers in rows 58 and 34 | 590,798 | 34,749 | 23,010 (pass 7) | stopped |
| N2 | 6-row bands | Hilbert multipliers in rows 10 and 34, fit in row 58 | 566,685 | 27,309 | 7,240 (pass 11) | rose to 11,309 by pass 20 |
| N2 | as above, no timing weight in the router | | | 23,122 | 7,877 (pass 8) | rose to 10,213 by pass 13 |
| N2 | as above, present-congestion weight x 1.3 a pass | | | 32,382 | 6,260 (pass 15) | rose to 10,472 by pass 26 |
| N4 | 6-row bands, seeds 1 and 2 | as above, the committed floorplan | 581,660, 578,644 | | | router2 stopped at its start: "Failed to route arc" on `core.sram.headers` nets near rows 4 to 9 |
| N4 | seed 4 | as above | 574,547 | 33,340 | 8,242 (pass 15) | rose to 12,361 by pass 26 |
| N5 | seed 2 | as above | 576,612 | 34,129 | 8,579 (pass 13) | stopped at pass 14 |
| N4 | seed 4, `flow/pnr.sh` itself with `ROUTE_TIMEOUT=600` | as above | | | 7,587 (pass 12) | stopped by the time limit; the flow exited with 124 |
| N4 | 7-row bands ending at x 104, clear of the Ethernet side | as above | 612,291 | 35,799 | 10,990 (pass 11) | stopped |

The placer's timing estimates of the best placement (N2, 6-row bands,
Hilbert rows 10 and 34) were dp_clk 66.1 MHz, sram_clk 48.9, eth_tx_clk
118.4, RGMII receive 123.1 and ctrl_clk 40.1, against 80, 100, 125, 125
and 50. They are estimates before routing.

## Causes found

The congestion maps (`--router2-heatmap`) and the placed netlists gave
these causes, in order of weight.

- Voting every state bit took 1,648 bits from each copy to both others.
  The held control state is now voted one slice a clock, so 618 bits
  cross (review row D20). On its own that did not lower the floor,
  because the copies were packed tightly.
- In 11-row bands the placer packed each copy at 90 to 99 % of the LUT
  sites of half its band. Six-row bands hold a copy at about 80 % and make
  it spread over nearly every column (review row D23).
- Left free, the placer spread each segment unit's 64 block RAMs over all
  four block RAM rows and the Hilbert bank's 96 multipliers over all three
  multiplier rows, so their address, data and sample nets crossed the die.
  Keeping them to chosen rows cut the wirelength by 12 % on the same
  netlist and seed (650k to 572k) and the floor from 23,854 to 10,871.
- In the best placement the remaining overuse sits in the right half of
  the copy bands, where the copies meet the Ethernet readout and the
  register router: the copies' own logic, the register request broadcast
  (its nets fed each copy's decode directly; N4 registers it in each
  copy), the network settings and the voting nets.

Two guesses did not hold. Moving the domain resets off the global
networks (N3, N5) gave no lower count in the same layouts, and the heap
placer with a lower density target gave more wire and more overuse.

## Not resolved

- The rise after the lowest pass happens with and without the timing
  weight, so it is not the timing weight alone. A slower growth of the
  present-congestion weight lowered the floor but did not stop the rise.
- On N4, two seeds stopped router2 at its start on arcs of
  `core.sram.headers` that it could not route inside their bounding box
  (for example `scrub_read_grant...[1]` from X56/Y4 to X53/Y4). A third
  seed did not. The cause was not found.
- The static placer's annealing refinement did not finish its first pass
  in 30 minutes for some seeds with 11-row bands and the floorplan, for
  N4 seed 3 and for N5 seed 1. Those runs were stopped.

## Picture

`pnr-floorplan-2026-12-21/placement-thin-bands.png` is the best placement
(N2, 6-row bands, Hilbert rows 10 and 34), one pixel block a tile, in the
colours of the earlier record: red, green and blue are the three control
copies.

## Not done

Routed timing of any clock, hold, the crossing check on routed delays,
three more seeds and the bitstream, as in the earlier record.
