# Place and route of commit 9e67ca3, 2026-12-24

This round routes the RTL of 7a5b545 with the trigger entry FIFO mark
(segment flag bit 3), the fit trace buffer sweep and the SRAM pad boxes of
seven by seven tiles. The four seeds ran with `make release-timing` on a
clone of 9e67ca3 from 03:28, beside a RAM fault campaign, reset and smoke
benches, unit and formal runs and, from 04:30, the next round's placements (load 8
to 24 on 15 cores). Every seed passed the placer's strict legalisation.
Routing took 3,066 to 3,884 s.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| dp_clk | 80 | 77.6 | 81.4 | 92.3 | 87.0 |
| adc_b_clk | 80 | 176.8 | 164.7 | 143.2 | 149.9 |
| sram_clk | 100 | 93.0 | 102.1 | 101.6 | 88.3 |
| eth_tx_clk | 125 | 118.8 | 125.5 | 156.5 | 181.4 |
| RGMII receive | 125 | 172.6 | 169.7 | 190.4 | 191.5 |
| ctrl_clk (osc_50m) | 50 | 61.5 | 60.0 | 54.8 | 58.4 |

```
timing: FAILED, the committed seed failed and 2 of 3 other seeds passed
```

Seeds 2 and 3 meet every clock with no hold violation and pack their
bitstreams. The committed seed 1 and seed 4 fail, so the round misses the
release bar.

## Failing paths

| Seed | Clock | Worst path |
|---|---|---|
| 1 | dp_clk | a control copy's voted trigger state through the trigger enable and `lead_now` into the trigger state, 2.6, 3.8 and 3.6 ns of route across the copy's band |
| 1 | sram_clk | the readout's output FIFO write pointer and the queue's `last_write` into the packet buffer read address enable (10.75 ns) |
| 1 | eth_tx_clk | the response unit's state register (x 122, y 75) over 3.6 ns of route into the transmitter's state enable (x 117, y 9), through a carry chain (8.41 ns) |
| 4 | sram_clk | the queue's read arbitration into the first control command stage copy, with 4.0 ns of route, because the placer put both command stages beside the command pins (x 2 to 5, y 36 to 39) while the arbitration lay at x 50 to 59 along the top edge |

Commit afe433b keeps the first command stage in the upper left quarter of
the die. The other three paths were not changed in this session.

## Checks of the flow (seeds 2 and 3)

| Check | Seed 2 | Seed 3 |
|---|---|---|
| Copy regions | 0 of 20,019 cells outside | 0 of 20,019 cells outside |
| Clock networks | all 9 routed | all 9 routed |
| Crossings | 17 clock pairs, 3,014 endpoints, none rejected | the same |
| RAM crossings | 24 rows, 1,826 read endpoints within their bounds, worst read 7.81 ns | the same, worst 7.82 ns |
| SRAM command setup, hold | 3.913, 1.491 ns | 3.938, 1.303 ns |
| SRAM write data setup, read data setup | 1.226, 1.505 ns | 0.807, 1.788 ns |
| I/O budgets | 14 margins positive, the smallest 0.075 ns (ADC delay line reach) | the same |

The utilization after packing is 62,484 TRELLIS_COMB and 46,218
TRELLIS_FF. The placement of seed 2 is
`pnr-round10-2026-12-24/placement-seed2.png`.
