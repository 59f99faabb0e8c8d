# Place and route of commit 7a5b545, 2026-12-24

This round routes the ninth round of timing fixes: the SRAM drain grant
built from flops, two triplicated command stages, two-entry FIFOs that load
their free entry in every cycle, and the record FIFO read on voted
registered not-empty flags. The four seeds ran with `make release-timing`
on a clone of 7a5b545 from 02:58, beside unit and reset benches, other
runs and the end of the previous round (load 8 to 16 on 15 cores).

Seeds 2 and 3 entered the static placer's final strict legalisation at
03:08 and did not leave it, and were stopped at 03:28. From 03:17 they
were placed again outside the flow with the SRAM pad boxes at five by five and at seven by
seven tiles: seed 2 stalled again with five by five, and seeds 2 and 3 both
left the step in minutes with seven by seven (review row D60). Those two
placements were not routed. Seeds 1 and 4 placed with the committed
floorplan of this commit. Seed 4 routed. Seed 1 was stopped at 04:48 after
5,225 s of routing with 46,952 arcs left, when the load had reached 24
with the next two rounds' placements beside it, so it has no report.

| Clock | Target MHz | 1ec1e26 s2 | 7a5b545 s4 |
|---|---|---|---|
| dp_clk | 80 | 87.8 | 80.4 |
| adc_b_clk | 80 | 132.8 | 136.8 |
| sram_clk | 100 | 77.6 | 102.3 |
| eth_tx_clk | 125 | 139.9 | 148.9 |
| RGMII receive | 125 | 174.3 | 188.1 |
| ctrl_clk (osc_50m) | 50 | 58.2 | 56.3 |

Seed 4 is the first route of the full design on which every clock meets
its target, with no hold violation, and the flow packed its bitstream:

```
Info: Max frequency for clock                '$glbnet$sram_clk': 102.33 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock                  '$glbnet$dp_clk': 80.36 MHz (PASS at 80.00 MHz)
pnr: passed, bitstream packed
```

Routing took 3,062 s. The sram_clk worst path (9.77 ns) runs from the
queue's `last_write` through the read grant into the control command
stage's first copy, of which 2.99 ns is the last route, so the placer still
put a first stage away from the arbitration. The dp_clk worst path
(12.44 ns) starts at a write pointer copy of the fit event queue, through
the two votes and the full compare of its ready, then 5.28 ns of route to
the trace window writer's `dropped` and `count_gray` enables. Commit
8300968 decides the ready of every asynchronous FIFO from voted registered
flags.

## Checks of the flow (seed 4)

| Check | Result |
|---|---|
| Copy regions | 0 of 20,019 copy cells outside their regions |
| Clock networks | all routed |
| Crossings | 17 clock pairs, 3,014 endpoints, none rejected or over its bound |
| RAM crossings | 24 rows, 1,724 read endpoints, none over its bound; worst read 7.76 ns |
| I/O budgets | 14 margins, all positive: command setup 4.166, command hold 1.317, write data setup 1.101, read data setup 1.650 ns, the smallest 0.075 ns (ADC delay line reach) |

The utilization after packing is 62,038 TRELLIS_COMB, 45,880 TRELLIS_FF,
141 DP16KD and 108 MULT18X18D. The placement of seed 4 is
`pnr-round9b-2026-12-24/placement-seed4.png`.

The round does not meet the release bar: the committed seed 1 has no
report, and seeds 2 and 3 did not place with this commit's floorplan.
