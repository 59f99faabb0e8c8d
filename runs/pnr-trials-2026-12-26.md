# Trial routes of the SRAM controller changes, 2026-12-25 and 26

The release route of c90f462 missed sram_clk on the committed seed (89.0
MHz) and on seed 3 (84.5 MHz). Before the next release, single seeds were
routed with `make pnr SEED=n` on the full-size netlist, each change alone
and then together. None of these is a release run: each routed one or two
seeds beside other work, and no bitstream was packed from them.

| Sources | Seed | sram_clk MHz | Other clocks | Result |
|---|---|---|---|---|
| b04949a with the DQ I/O registers and a third command stage | 1 | 90.6 | all met | failed, `runs/pnr-sram-io-2026-12-25.md` |
| 4682be5 with the manager's input FIFOs | 3 | 92.2 | all met | failed |
| 4682be5 with the manager FIFOs and the read reset, fit compare, readout pick and unit flop of 2c5b2b9 | 3 | none | none | stopped by the 3,600 s placement timeout in strict legalisation |
| 3850b1f (both, with queue, manager, readout and header store boxed) | 1 | 101.4 | dp_clk 78.0, eth_tx_clk 121.4 | failed |
| 3850b1f | 3 | none | none | strict legalisation did not end in 15 minutes, stopped |
| 3850b1f without the box | 1 | 108.5 | dp_clk 74.0 | failed, also the crossing bound on 17 copy endpoints |
| 3850b1f without the box | 3 | none | none | stopped unfinished after 3,830 s of routing (152,276 overused wires) |

## Cause and fix

Seed 1 of the I/O register route still crossed the die in one clock: the
queue's arbitration lay at x 77 to 84 beside the readout, outside the box
that held the first command stage (x 6 to 64), and the decision took
4.24 ns of route to that stage at x 11. On seed 3 of the manager trial the
worst paths were the fit's 32-bit pulse compare in the manager (11.84 ns
before the FIFOs), the descriptor acceptance into the core's slices, and
then the segment 0 read-side reset taken as logic from the sram_clk reset
synchronizer at (111,6) into LSR pins at y 78 to 88 (7.27 ns of route).
2c5b2b9 gives each of these a local flop.

With the queue, manager, readout and header store in one box (x 20 to 80,
y 2 to 24) sram_clk met on seed 1, and the SRAM budgets all held:

```
Info: Max frequency for clock                '$glbnet$sram_clk': 101.39 MHz (PASS at 100.00 MHz)
ERROR: Max frequency for clock              '$glbnet$eth_tx_clk': 121.40 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock                  '$glbnet$dp_clk': 77.98 MHz (FAIL at 80.00 MHz)
| SRAM | write data setup at the SRAM | 5.953 | met |
| SRAM | command setup at the SRAM | 4.350 | met |
```

The eth_tx_clk path ran from the record FIFO's `head_valid_next` at
(118,7) to its read-side counter logic at (53,19) and (32,17), drawn into
the box area by the boxed readout, so 2c5b2b9 leaves the readout free. The
dp_clk path is the copies' trigger vote across their band, copy 2 at
(4,62) to copy 0 at (68,42), (6,36) and (63,39), which earlier seeds met
with a small margin. Routing this netlist took 3,430 s of router1 against
940 s for the I/O register route, and the static placer's strict
legalisation did not end on seed 3 with or without the box.

The placement of seed 1 of 3850b1f is
`pnr-trials-2026-12-26/placement-3850b1f-seed1.png`.

Without the box, seed 1 met sram_clk at 108.5 MHz, so the box was not
what closed sram_clk there. It missed dp_clk at 74.0 MHz in the copies'
trigger state: copy 0's `trig_state` at (5,40) to copy 2's at (13,63),
13.52 ns of which 10.63 ns route, and the same paths broke the crossing
bound from ctrl_clk (17 endpoints of `g_copy[2].control.trig_q`, up to
13.52 ns against 12.50). Router1 took 4,955 s. The dp_clk paths between the
copies' bands are the limit common to both floorplans.

## Not checked

The variant of 2c5b2b9's box (readout free) was not routed before the
release run. Seeds 2 and 4 of these netlists were not routed alone.
