# Place and route of the sixth timing round, 2026-12-23

The RTL of commit df45872 was synthesized once and placed and routed with
`flow/pnr.sh` (nextpnr-ecp5 0.11.1, `--placer static`, router1,
timing-driven, no `--timing-allow-fail`), seeds 1 to 4 side by side, with
fault campaigns and benches sharing the machine. A snapshot of 0854207 was
started before it and stopped during routing, when the fit's
out-of-context run showed the regression described below.

| Clock | Target MHz | d9f6057 s1 | s2 | s4 | df45872 s1 | s2 | s3 | s4 |
|---|---|---|---|---|---|---|---|---|
| dp_clk | 80 | 89.8 | 83.4 | 83.9 | 89.2 | 94.0 | 86.5 | 84.1 |
| adc_b_clk | 80 | 137.3 | 157.6 | 143.7 | 144.6 | 150.7 | 158.8 | 146.3 |
| sram_clk | 100 | 94.8 | 81.4 | 91.2 | 87.0 | 93.0 | 90.6 | 92.6 |
| eth_tx_clk | 125 | 143.1 | 138.8 | 147.1 | 160.7 | 178.7 | 146.8 | 156.1 |
| RGMII receive | 125 | 173.6 | 170.9 | 182.7 | 182.5 | 171.8 | 175.6 | 185.3 |
| ctrl_clk (osc_50m) | 50 | 63.8 | 63.4 | 58.4 | 58.1 | 53.2 | 56.7 | 55.7 |

No seed passes. sram_clk misses 100 MHz on all four, every other clock
meets its target, and no hold violation is reported. The failing sram_clk
endpoints fell from 14, 234 and 47 on seeds 1, 2 and 4 of d9f6057 to 2 to
10 a seed:

| Unit of failing endpoints (sram_clk) | df45872 s1 | s2 | s3 | s4 |
|---|---|---|---|---|
| record manager, header store, readout | 5 | 3 | 1 | 2 |
| fit slice | 4 | 0 | 0 | 4 |
| segment unit 0 | 1 | 2 | 1 | 3 |

```
ERROR: Max frequency for clock                '$glbnet$sram_clk': 86.99 MHz (FAIL at 100.00 MHz)
Info: Max frequency for clock                  '$glbnet$dp_clk': 89.21 MHz (PASS at 80.00 MHz)
```

## Causes and fixes

On d9f6057 the fit engine's result registers were enabled by the decode
of every state that can finish a fit, and GRAB selected the buffer state
by the edge under way from a flop placed at the event FIFO, up to 60
columns away. Commit 0854207 lets the finishing states note their outcome
in a few flops and loads the results in a state of their own (FIN), and
GRAB acts on registered selects from its second clock. It also takes the
record manager's acceptance from its registered terms, registers the
descriptor match, the segment drain's descriptor and the readout's decoded
samples. Out of context the fit then reached only 124.8 to 133.8 MHz on
sram_clk on seeds 1 to 3, against 141.7 on d9f6057: synthesis now gated
the accumulator's add by the 36-bit zero test of the multiplier. The add
needs only the multiplier's low bit, which is zero for a zero multiplier,
and with that change (df45872) the fit reached 134.3 and 144.8 MHz.

On df45872 no fit engine path fails. The worst path (11.49 ns, seed 1)
runs from a record manager flop through the completion and report flags
into the fit slice's enables, across 56 columns and back. The voted frozen
decision waited for the accepted descriptor's pulse compare, the drain's
descriptor register for the pulse number's add (10.8 ns), and the segment
entry word went from the triplicated read pointer at row 85 through the
LUT RAM at row 32 and the parity tree in one clock (10.75 ns, seed 2).
Commit 16b6544 accepts a descriptor or fit only after an idle cycle that
took nothing and had no report waiting or arriving, registers the frozen
decision per unit, builds the descriptor in two registered stages and
registers the entry word before its check.

## Out of context

`flow/ooc.py` and `flow/ooc_sram.sh` on 0854207: segment_buffer 140.5 MHz
(dp_clk, target 106.7) and 144.5 MHz (sram_clk, 133.3), sram_ctrl 137.3 MHz,
settling_fit 165.5 MHz on dp_clk and 124.8, 129.9 and 133.8 MHz on sram_clk
(seeds 1 to 3, missed). On df45872 settling_fit reached 134.3 and 144.8 MHz
on sram_clk (seeds 1 and 2). The other units were not timed again.

## Checks of the flow (df45872)

| Check | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| Copy regions (cells outside, of 20,019) | 0 | 0 | 0 | 0 |
| Clock networks routed | 9 of 9 | 9 of 9 | 9 of 9 | 9 of 9 |
| Crossings (17 pairs, 3,012 endpoints) rejected | 0 | 0 | 0 | 0 |
| RAM crossings (2,652 reads) over the bound | 0 | 0 | 0 | 0 |
| I/O margins negative, of 14 | 0 | 1 | 2 | 0 |
| SRAM command setup, ns | 0.460 | 0.150 | -0.719 | 0.910 |
| SRAM read data setup, ns | 0.622 | -0.208 | -0.389 | 0.344 |

The read data registers are fabric flops placed freely, and their pad to
register delay ranged from 2.41 ns (seed 1) to 3.24 ns (seed 2). Commit
16b6544 keeps each within two tiles of its pad. The SRAM command outputs
come from the voters of the triplicated address and control registers,
whose arrival at the pads ranged up to 7.75 ns from the clock (seed 3,
`sram_addr[16]`) against 6.57 ns on seed 1. Commit 16b6544 leaves them
free; the next commit keeps each voter and its three copies within two
tiles of the pad as well.

The utilization after packing is 61,771 TRELLIS_COMB, 45,103 TRELLIS_FF,
141 DP16KD and 108 MULT18X18D. The placement of seed 1 is
`pnr-round6-2026-12-23/placement-seed1.png`.

## Not done

The snapshot of 0854207 was not routed to the end. The routes of 16b6544
are recorded separately.
