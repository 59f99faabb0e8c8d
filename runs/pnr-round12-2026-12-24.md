# Place and route of commit afe433b, 2026-12-24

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

## Seeds 2 to 4 routed again

The placed netlists of seeds 2 to 4 were routed again from their route
inputs on the next day, with the same flow scripts, from 07:05. The
placement is deterministic: seeds 1 and 3 placed again in a release run
of the same netlist gave byte-equal placed netlists. Seed 3 finished after
5,033 s of routing, alone with the other two routes for its first hour.
Seeds 2 and 4 still had 119,000 and 81,000 overused wires after an hour
and were stopped.

| Clock | Target MHz | Seed 1 | Seed 3 |
|---|---|---|---|
| dp_clk | 80 | 89.9 | 96.6 |
| adc_b_clk | 80 | 159.8 | 135.9 |
| sram_clk | 100 | 83.6 | 89.6 |
| eth_tx_clk | 125 | 167.6 | 150.7 |
| RGMII receive | 125 | 171.5 | 163.5 |
| ctrl_clk (osc_50m) | 50 | 54.1 | 60.6 |

```
ERROR: Max frequency for clock                '$glbnet$sram_clk': 89.63 MHz (FAIL at 100.00 MHz)
ram crossings: FAILED, core.ethernet.record_fifo.record_storage.storage from sram_clk to eth_tx_clk: write 10.57 ns (period 10.00), read 6.64 ns (bound 8.00)
pnr: FAILED, nextpnr timing ram-crossings
```

Seed 3 has no hold violation, 0 of 20,019 copy cells outside their
regions, every clock network routed, 17 clock pairs with 3,014 crossing
endpoints all within bounds and every I/O margin positive (the smallest
0.075 ns, SRAM command hold 1.222 ns, read data setup 1.796 ns). It fails
on two paths:

* sram_clk: twelve LUT levels of the readout, all placed within x 78 to 85,
  y 6 to 13. The LUTs compute the header source of the output index
  (`head_source`), its compare with the loaded header word, the output
  FIFO's load and the enables of the readout's state. 6a8f7a7 loads the
  header source, the last-word flag and the further-packet flag a clock
  ahead.
* The record FIFO's block RAM is written 10.57 ns after the sram_clk edge,
  through the input mux and the SECDED encoder, to a RAM placed in the
  Ethernet area. 40e785a writes the RAM from registers a clock later.

The fit engine path of seed 1 is changed by 8012d70, which registers the
event queue head beside the engine.
