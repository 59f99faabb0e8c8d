# Place and route of the seventh timing round, 2026-12-23

The RTL of commit 16b6544 with the floorplan script of 40281f9 (the SRAM
read data registers, and the SRAM command voters with their three register
copies, each kept within two tiles of its pad) was synthesized once and
placed and routed with `flow/pnr.sh`, seeds 1 to 4 side by side, on a
machine that also carried fault campaigns and benches. Only seed 3 finished
before this record. Seeds 1 and 2 were stopped while routing, with
105,868 and 90,514 arcs left in the router's queue, to free the machine,
and seed 4 (49,722 arcs left at that time) did not finish before this
record. None of the three is reported.

| Clock | Target MHz | df45872 best | 16b6544 s3 |
|---|---|---|---|
| dp_clk | 80 | 94.0 | 90.2 |
| adc_b_clk | 80 | 158.8 | 138.9 |
| sram_clk | 100 | 93.0 | 92.0 |
| eth_tx_clk | 125 | 178.7 | 148.0 |
| RGMII receive | 125 | 185.3 | 181.2 |
| ctrl_clk (osc_50m) | 50 | 58.1 | 56.9 |

```
ERROR: Max frequency for clock                '$glbnet$sram_clk': 92.03 MHz (FAIL at 100.00 MHz)
```

Seed 3 misses sram_clk on three endpoints, and no hold violation is
reported. None of the paths fixed in 16b6544 fails. The three endpoints are
the register copies of the SRAM chip enable and write enable
(`core.sram.queue.control_copies`), which the new floorplan boxes beside
their pads on the left edge (x 3, y 39). Their next value is formed from
the command queue's state at the top left corner (x 2, y 3), through
logic the placer spread to x 62 and back, 10.87 ns in all:

```
clk-to-q 0.40 X2/Y3   sram_queue.sv (queue state)
logic    5.62 X62/Y6
logic    7.73 X23/Y6
logic   10.48 X3/Y39
setup   10.87 X3/Y39  sram_tmr.sv (control copy, input M)
```

The timing summary names the unit of these endpoints `g_copy[0]` to
`g_copy[2]`, because it matches the generate block name of the copies
inside `sram_tmr` as a control copy. The count by unit is therefore wrong
for them.

The I/O margins met on seed 3 with the new boxes, where they had failed on
seeds 2 and 3 of df45872:

| Margin, ns | df45872 s1 | s2 | s3 | s4 | 16b6544 s3 |
|---|---|---|---|---|---|
| SRAM command setup | 0.460 | 0.150 | -0.719 | 0.910 | 4.222 |
| SRAM command hold | 3.026 | 3.062 | 2.962 | 2.781 | 1.285 |
| SRAM read data setup | 0.622 | -0.208 | -0.389 | 0.344 | 1.823 |
| SRAM read data hold | 4.160 | 4.166 | 4.160 | 4.166 | 4.160 |

The command hold margin fell as the setup margin rose, because the voters
now drive their pads from close by. Both are positive.

## Checks of the flow (seed 3)

| Check | Result |
|---|---|
| Copy regions | 0 of 20,019 copy cells outside their regions |
| Clock networks | all 9 routed |
| Crossings | 17 clock pairs, 3,012 endpoints, none rejected or over its bound |
| RAM crossings | 24 rows, 1,690 read endpoints, none over its bound; worst dp_clk to sram_clk read 7.78 ns against 10 |
| I/O budgets | 14 margins, all positive, the smallest 0.075 ns (ADC delay line reach) |

The RAM crossings have fewer read endpoints than on df45872 (2,652),
because the segment entry word is now registered as it is read and its
check logic no longer reads the crossing memory. The utilization after
packing is 61,810 TRELLIS_COMB and 45,403 TRELLIS_FF. Placement took 842 s
of annealing. The placement of seed 3 is
`pnr-round7-2026-12-23/placement-seed3.png`.

## Next fix

The command copies' next value must leave the queue's state from a
register near the pads, or the copies must be loaded a clock earlier from
a registered decision. Either keeps the voter beside its pad, which the
I/O margins need. Neither was made or routed in this round.
