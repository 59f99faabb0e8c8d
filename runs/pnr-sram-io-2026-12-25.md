# Place and route with the SRAM I/O registers, 2026-12-25

This route checks two changes made after the release run of c90f462, on
the sources of b04949a: the 72 SRAM write data registers and 72 DQ enable
registers now sit in the I/O logic of their pins (OFS1P3DX and OFS1P3BX,
one of each a pin), and the SRAM command path has three triplicated stages
instead of two. Seed 1, the committed seed, ran alone with `make pnr
SEED=1` from 21:35, beside unit, top-level and fault benches of other
work. Seeds 2 to 4 were not routed.

Packing put every DQ register into the I/O logic, 72 SIOLOGIC cells each
with its output register (reset at configuration) and its tristate register
(set at configuration):

```
Info: 	            SIOLOGIC:      72/    141    51%
```

The route took 940 s of router1 and the stage 1,627 s. It fails on
sram_clk, as seed 1 of c90f462 did:

```
ERROR: Max frequency for clock                '$glbnet$sram_clk': 90.56 MHz (FAIL at 100.00 MHz)
pnr: FAILED, nextpnr timing
```

| Clock | Target MHz | c90f462 seed 1 | This route, seed 1 |
|---|---|---|---|
| dp_clk | 80 | 90.2 | 95.8 |
| adc_b_clk | 80 | 138.4 | 163.9 |
| sram_clk | 100 | 89.0 | 90.6 |
| eth_tx_clk | 125 | 144.1 | 147.2 |
| RGMII receive | 125 | 178.1 | 166.0 |
| ctrl_clk (osc_50m) | 50 | 57.8 | 57.7 |
| SRAM write data setup at the SRAM | | 1.134 ns | 5.953 ns |
| SRAM write data hold at the SRAM | | 0.730 ns | 0.701 ns |
| SRAM command setup at the SRAM | | 3.176 ns | 4.000 ns |
| SRAM command hold at the SRAM | | 1.373 ns | 1.242 ns |

## Cause

The worst sram_clk path (11.04 ns, 9.57 ns of it route) still ends at a
first command stage copy far from the arbitration. It starts at the queue's
`scrub_read_taken` (x 77, y 2), runs through `last_write` and the grant
logic at x 77 to 84, y 2 to 6, and then takes 4.24 ns of route to the
control copies' first stage at x 11, y 24:

```
Info:    routing  4.24  10.48 Net core.sram.queue.control_copies.chain_LUT4_Z_1_D[1] (81,2) -> (11,24)
Info:      setup  0.00  11.04 Source core.sram.queue.control_copies.g_stage[1].g_step[0].register.g_sync.held_TRELLIS_FF_Q.M
```

Of the 63 flops of each stage, the first lies at x 8 to 64 (mean 22), the
second at x 4 to 50 (mean 15), the third at x 3 to 50 (mean 11) and the pin
copies at x 2 to 11. The floorplan holds the first stage in x 6 to 64,
y 2 to 26, while on this seed the arbitration lay at x 77 to 84, outside
that box. The placer therefore could not put the first stage beside the
arbitration, and the extra stage only spread the other two towards the
pins. Ten sram_clk endpoints fail, six in the SRAM controller (worst
excess 1.04 ns) and four in the fit (0.91 ns).

## Fix that follows

The first stage's box was drawn for two stages, to keep the first of them
away from the pins. With three stages the box should follow the
arbitration (or be removed), so the first stage can be placed beside it.
That change was not made or routed here.

## Checks of the flow

| Check | Result |
|---|---|
| Hold | no violation |
| Copy regions | 0 of 20,244 copy cells outside their regions |
| Clock networks | all 9 routed |
| Crossings | 17 clock pairs, 3,098 endpoints, none rejected or over its bound |
| RAM crossings | 25 rows, 1,829 read endpoints, none over its bound |
| I/O budgets | 14 margins, all positive: command setup 4.000 and hold 1.242, write data setup 5.953 and hold 0.701, read data setup 1.668 and hold 4.160, bus release 8.840 ns, the smallest 0.075 ns (ADC delay line reach) |

The write data and enable budgets now read sram_clk's insertion to each
DQ I/O register (0.250 ns on all 72) and the registers' clock to output
from the device database, and fail when a DQ pad is driven from the
fabric. The same script run on the routed seed 4 of c90f462 fails with
"72 pads not driven from their I/O registers". The placement of seed 1 is
`pnr-sram-io-2026-12-25/placement-seed1.png`.

Seeds 2 to 4 were not routed, and no bitstream was packed.
