# Trial placements of the copies' trigger part, 2026-12-26

While the release run of 952fd44 routed, the netlist of 952fd44 was placed
with three other floorplans of the control copies, each with
`make pnr SEED=n` in a build of its own that reused the release's
synthesis. None of these is a release run: the trials shared the machine
with the release, several were stopped by hand to give it the cores, and
no bitstream was packed from them.

| Floorplan | Seeds placed | Legalisation | Routed |
|---|---|---|---|
| 952fd44 (trigger part in x 30-89, ctrl_clk part in the whole eight-row band) | 1 to 4 in the release | seeds 2 and 4 failed ("Unable to find legal placement for all cells") | seed 1, `release-952fd44-2026-12-26.md` |
| trigger part in x 4-63, ctrl_clk part in the whole band | 1 and 3 | both failed the same way | none |
| split bands: ctrl_clk part in x 4-62 and trigger part in x 63-122, bands eight rows high | 1 to 4 | seeds 2, 3 and 4 ended; seed 1 was still in its second legalisation when the trial was stopped | none finished |
| split bands as above, bands nine rows high (y 35-43, 48-56, 61-69) | 1 to 4 | all four ended, with the legaliser adding 93,236 to 147,211 to the wirelength against 339,220 on seed 1 of 952fd44 | seed 1; seeds 2 and 3 stopped at 174,796 and 198,288 overused wires after 1,850 s; seed 4 stopped unfinished |

Seed 1 of the nine-row split (router1 4,343 s) met every clock but
sram_clk:

```
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 143.86 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock               '$glbnet$adc_b_clk': 137.89 MHz (PASS at 80.00 MHz)
Info: Max frequency for clock              '$glbnet$eth_tx_clk': 131.60 MHz (PASS at 125.00 MHz)
ERROR: Max frequency for clock                '$glbnet$sram_clk': 93.34 MHz (FAIL at 100.00 MHz)
Info: Max frequency for clock                  '$glbnet$dp_clk': 85.87 MHz (PASS at 80.00 MHz)
Info: Max frequency for clock   '$glbnet$osc_50m$TRELLIS_IO_IN': 66.01 MHz (PASS at 50.00 MHz)
```

Its worst dp_clk path no longer lies in the copies: it runs from segment
0's `writer.armed` at (51,66) to its address logic at (12,90). The
sram_clk path is the ripple of 14 LUTs that turned segment 0's
synchronized write count into binary, as on seed 1 of 952fd44. No hold
violation; 0 copy cells outside their bands; 9 clock networks routed;
17 clock pairs and 3,102 crossing endpoints within their bounds; 25 RAM
crossing rows without failure; 14 I/O margins positive, the smallest
0.075 ns.

The four trials were run on 952fd44's sources with the floorplan changed
only. 95067ca takes the nine-row split, adds the region repair of each
part and the shallow Gray-to-binary conversion, and its release run
follows.

The placement of seed 1 of the nine-row split is
`pnr-trials-split-2026-12-26/placement-split-seed1.png`.
