# Place and route of commit afe433b, 2026-12-24 (unfinished)

This round routes the landing RTL: the RTL of 9e67ca3 with voted
registered handshake flags in the asynchronous FIFOs (8300968) and the
first SRAM command stage kept in a floorplan box at x 6 to 64, y 2 to 26.
The four seeds ran with `make release-timing` on a clone of afe433b from
05:01, beside a RAM fault campaign. Every seed passed the strict
legalisation. When the runs were stopped at the end of the session (06:45), seed 1 had
finished and seeds 2, 3 and 4 were still routing (26,261 arcs left on
seed 3 at 06:43, about 100,000 on seeds 2 and 4), so they have no report.

| Clock | Target MHz | Seed 1 |
|---|---|---|
| dp_clk | 80 | 89.9 |
| adc_b_clk | 80 | 159.8 |
| sram_clk | 100 | 83.6 |
| eth_tx_clk | 125 | 167.6 |
| RGMII receive | 125 | 171.5 |
| ctrl_clk (osc_50m) | 50 | 54.1 |

```
ERROR: Max frequency for clock                '$glbnet$sram_clk': 83.57 MHz (FAIL at 100.00 MHz)
```

On seed 1 dp_clk and eth_tx_clk now meet, where seed 1 of 9e67ca3 missed
them. The sram_clk worst path is a loop of the fit engine's state register
(x 97, y 92) through a LUT placed at x 38, y 45, with 5.16 and 4.56 ns of
route out and back. The LUT computes the next value of a count register and
is shared with the engine's next-state logic; which count it is was not
traced before the stop. The 63 first-stage flops were placed at x 8 to 10,
y 8 to 27, so one lies a row below its box; the region repair moves only
control copy cells, and this was not examined further.

The flow's checks of seed 1 were not finished when the runs were stopped.
