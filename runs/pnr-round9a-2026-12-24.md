# Place and route of commit 1ec1e26, 2026-12-24

This round routes the RTL of the eighth round's follow-ups: the record
FIFO's packet-ready flag compares a voted next count (ce7712f), fit status
bit 6 with the overshoot compare ended at a flop (50906c0) and the record
FIFO's uncorrectable marks (f463f2e). The four seeds ran with
`make release-timing` on a clone of 1ec1e26 from 01:12, beside unit and
reset benches (load 8 to 17 on 15 cores).

Seeds 1 and 4 entered the static placer's strict legalisation at 01:27 and
were still in it at 02:20, a step that took seconds on seeds 2 and 3. They
were stopped by hand, so they have no report. Seed 3 was stopped while
routing at 02:55, after the next round's RTL was ready, with 105,540 arcs
left after 3,325 s. Seed 2 routed in 3,270 s.

| Clock | Target MHz | 613ae93 s2 | 1ec1e26 s2 |
|---|---|---|---|
| dp_clk | 80 | 82.9 | 87.8 |
| adc_b_clk | 80 | 146.4 | 132.8 |
| sram_clk | 100 | 94.1 | 77.6 |
| eth_tx_clk | 125 | 106.1 | 139.9 |
| RGMII receive | 125 | 155.6 | 174.3 |
| ctrl_clk (osc_50m) | 50 | 59.1 | 58.2 |

```
ERROR: Max frequency for clock                '$glbnet$sram_clk': 77.58 MHz (FAIL at 100.00 MHz)
pnr: FAILED, nextpnr timing
```

No hold violation was reported. The packet-ready change closed eth_tx_clk.
The sram_clk worst path (12.89 ns) starts at the scrub's `scrub_read_taken`
flop and runs through the queue's write-recent and scrub grant terms, the
readout's `claim_hit` and read request, the read grant and `issue` into the
command stage's next value. The last route, 3.42 ns, reaches the control
command stage at x 2, y 42, beside the chip enable and write enable pins,
while the queue's grant logic lies around x 30, y 6. The drain handshake
was not in the worst path on this seed.

## Checks of the flow (seed 2)

| Check | Result |
|---|---|
| Copy regions | 0 of 20,019 copy cells outside their regions |
| Clock networks | all routed |
| Crossings | none rejected or over its bound |
| RAM crossings | none over its bound |
| I/O budgets | 14 margins, all positive: command setup 4.154, command hold 1.450, read data setup 1.830 ns, the smallest 0.075 ns (ADC delay line reach) |

The utilization after packing is 61,973 TRELLIS_COMB and 45,705
TRELLIS_FF. The placement of seed 2 is
`pnr-round9a-2026-12-24/placement-seed2.png`.

## What followed

Commit 7a5b545 builds the drain grant from flops, adds a second command
stage, loads the two-entry FIFOs' free entries in every cycle and reads the
record FIFO on registered not-empty flags. The place time-out of the flow
is 3,600 s (review row D60).
