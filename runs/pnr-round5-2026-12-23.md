# Place and route of the fifth timing round, 2026-12-23

Two snapshots were placed and routed with `flow/pnr.sh` (nextpnr-ecp5
0.11.1, `--placer static`, router1, timing-driven, no `--timing-allow-fail`),
seeds 1 to 4 side by side, each synthesized once. The first holds the RTL of
commit 277c3ad (the timing fixes of review row D54 and the triplicated FIFO
pointers of D52). The second holds the RTL of commit d9f6057, which adds the
fixes found on the first route, the pulse confirmation of D51 and the
training fixes of D55. The machine also carried simulations and fault runs,
so routing times are long.

| Clock | Target MHz | 44047d6 best | 277c3ad s2 | s3 | s4 | d9f6057 s1 | s2 | s4 |
|---|---|---|---|---|---|---|---|---|
| dp_clk | 80 | 78.4 | 80.05 | 76.3 | 81.8 | 89.8 | 83.4 | 83.9 |
| adc_b_clk | 80 | 144.8 | 151.7 | 148.1 | 140.8 | 137.3 | 157.6 | 143.7 |
| sram_clk | 100 | 93.6 | 92.3 | 95.0 | 96.7 | 94.8 | 81.4 | 91.2 |
| eth_tx_clk | 125 | 167.9 | 107.2 | 125.9 | 137.3 | 143.1 | 138.8 | 147.1 |
| RGMII receive | 125 | 170.5 | 165.4 | 178.4 | 157.4 | 173.6 | 170.9 | 182.7 |
| ctrl_clk (osc_50m) | 50 | 58.8 | 61.2 | 58.5 | 58.7 | 63.8 | 63.4 | 58.4 |

Seed 1 of 277c3ad and seed 3 of d9f6057 were still routing at the time of
this record and are not reported. No seed passes, because sram_clk misses
100 MHz on every seed, so `make release-timing` cannot pass. On d9f6057
every other clock meets its target on all three finished seeds, with no
hold violation.

```
ERROR: Max frequency for clock                '$glbnet$sram_clk': 94.77 MHz (FAIL at 100.00 MHz)
Info: Max frequency for clock                  '$glbnet$dp_clk': 89.80 MHz (PASS at 80.00 MHz)
```

## dp_clk

The failing endpoint of each copy on 44047d6 was a bit of the trigger
state's pulse count, not the reload flag that the first fix of 277c3ad
changed. Synthesis had folded the lead select into the increment, so each
result bit waited for the bit below it, spread across the copy's
full-width region (13.10 ns on seed 3 of 277c3ad, voted state to
`trig_d[177]`). With the increment kept as a net of its own, and with the
D51 confirmation's restart flag registered a clock ahead, dp_clk met on
all three finished seeds of d9f6057 (83.4 to 89.8 MHz). The control copy
alone reaches 149.4 MHz out of context, against 106.7 (117.8 before).

## sram_clk

| Unit of failing endpoints (sram_clk) | 277c3ad s2 | s3 | s4 | d9f6057 s1 | s2 | s4 |
|---|---|---|---|---|---|---|
| record manager and header store | 33 | 2 | 0 | 0 | 196 | 0 |
| fit engine | 0 | 7 | 0 | 12 | 31 | 40 |
| stream FIFOs, readout and others | 10 | 0 | 4 | 2 | 7 | 7 |

On 277c3ad the worst paths were the chain of the two descriptor slices'
handshakes into the fit slice's (seeds 2 and 4) and the pulse report's
index select in front of the 64-bit timestamp compare (seed 3). Both are
fixed in d9f6057 and left no endpoint on seeds 1 and 4. What remains is the
fit engine's result registers (`settling`, `status`, `overshoot`), enabled
by the decode of every state that finishes a fit (`rtl/fit/fit_engine.sv`,
the `finish` task), on every seed, and on seed 2 the record manager's table
flops, whose enables run through the same intake logic placed over a wider
area (81.4 MHz). Neither was fixed in this round.

## Ethernet

Seed 2 of 277c3ad missed eth_tx_clk at 107.2 MHz on one endpoint, the
transmitter's record choice, whose enable combined the responder's and the
record FIFO's flags across the Ethernet unit (8.39 ns of wire). The choice
is now loaded in every idle cycle. Seed 1 of 44047d6 missed RGMII receive
through the descriptor crossing's ready, which read the reset net; the
crossing now refuses from a local running flag. Both clocks met on every
finished seed of d9f6057.

## Checks of the flow (d9f6057, seeds 1, 2 and 4)

| Check | Result |
|---|---|
| Copy regions | 0 of 20,019 copy cells outside their regions |
| Clock networks | all 9 routed |
| Crossings | 17 clock pairs, 3,012 endpoints, none rejected or over its bound |
| RAM crossings | 24 rows, 2,652 read endpoints, none over its bound; worst dp_clk to sram_clk read 8.20 ns against 10 |
| I/O budgets | 14 margins, all positive, the smallest 0.075 ns (ADC delay line reach) |

The utilization after packing is 61,815 TRELLIS_COMB (73 %), 44,847
TRELLIS_FF, 141 DP16KD and 108 MULT18X18D (seed 1). The triplicated FIFO
pointers added about 530 flops. The placement of seed 1 is
`pnr-round5-2026-12-23/placement-seed1.png`.
