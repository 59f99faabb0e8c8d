# Place and route of the eighth timing round, 2026-12-23

This round is the first `make -j6 release` from a clean clone, on commit
613ae93. Its RTL is that of 8da0bf6: the SRAM address and command copies
load from a triplicated stage register (`sram_tmr_staged`), so the route
from the command queue to the copies beside the pads starts at a flop.
Synthesis took 423 s, and the four seeds were placed and routed side by
side with `flow/pnr.sh` while the release benches ran beside them (load 12
to 17 on 15 cores). Seed 2 finished after 7,262 s of routing. Seeds 1, 3
and 4 reached the flow's route time-out of 10,800 s with 39,914, 57,762
and 35,086 arcs in the router's queue, so nextpnr was stopped, no report
was written and the flow failed them with every later check:

```
pnr: FAILED, nextpnr timing regions globals io-budgets crossings ram-crossings
timing: FAILED, the committed seed failed and 0 of 3 other seeds passed
```

| Clock | Target MHz | df45872 best | 16b6544 s3 | 613ae93 s2 |
|---|---|---|---|---|
| dp_clk | 80 | 94.0 | 90.2 | 82.9 |
| adc_b_clk | 80 | 158.8 | 138.9 | 146.4 |
| sram_clk | 100 | 93.0 | 92.0 | 94.1 |
| eth_tx_clk | 125 | 178.7 | 148.0 | 106.1 |
| RGMII receive | 125 | 185.3 | 181.2 | 155.6 |
| ctrl_clk (osc_50m) | 50 | 58.1 | 56.9 | 59.1 |

```
ERROR: Max frequency for clock              '$glbnet$eth_tx_clk': 106.15 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock                '$glbnet$sram_clk': 94.06 MHz (FAIL at 100.00 MHz)
```

No hold violation was reported. The flow's verdict is `pnr: FAILED,
nextpnr timing`, so no bitstream was packed and the release stopped short
of its flash image.

## Failing endpoints

| Clock | Unit | Endpoints | Worst excess ns | Where |
|---|---|---|---|---|
| sram_clk | SRAM, record manager | 2 | 0.63 | `write_state` enable |
| sram_clk | SRAM, command stage | 3 | 0.28 | `control_copies.g_stage[*]` |
| sram_clk | SRAM, readout | 14 | 0.13 | `out_fifo` entry enables |
| eth_tx_clk | Ethernet, record FIFO | 1 | 1.42 | packet-ready flag |
| eth_tx_clk | Ethernet, transmitter | 1 | 0.46 | `state` |

The stage did what it was for at the pads: the pin copies meet and every
I/O margin is positive (command setup 4.173 ns, command hold 1.274 ns,
read data setup 1.922 ns). But the placer put the three stage copies
beside the pin copies (x 2, y 35), not beside the queue, so the queue's
decision still crosses to the left edge in one clock. The worst sram_clk
path (10.63 ns) is the drain handshake in a loop: from the segment 1
drain slice's `give` flop through the record manager's write state, the
queue's arbitration (`last_write`), the command stage's next value and
back through the slice's `give` logic into the manager's `write_state`
enable. The manager, queue and slice sit in columns 13 to 35, rows 7 to
19, so the path is logic depth, not distance.

The eth_tx_clk miss is new. The record FIFO's packet-ready flag compares
`packet_gray(rd_packets + 1)` with the synchronized write count in one
clock, after the vote of the three read-count copies. The copies were
placed at x 90, y 29 and the compare at x 113 to 116, rows 2 to 4, so 2.5
ns of the 9.42 ns is the route from the copies. Out of context the
Ethernet unit reached 164.1 MHz on eth_tx_clk on c39c128 against its
167 MHz target (the same RTL), on the read pointer's vote and increment.

## Checks of the flow (seed 2)

| Check | Result |
|---|---|
| Copy regions | 0 of 20,019 copy cells outside their regions |
| Clock networks | all 9 routed |
| Crossings | 17 clock pairs, 3,012 endpoints, none rejected or over its bound |
| RAM crossings | 24 rows, 1,690 read endpoints, none over its bound; worst read 8.69 ns (segment 1 lane 3, dp_clk to sram_clk) against 10 |
| I/O budgets | 14 margins, all positive, the smallest 0.075 ns (ADC delay line reach) |

The utilization after packing is 61,856 TRELLIS_COMB, 45,541 TRELLIS_FF,
141 DP16KD and 108 MULT18X18D. The placement of seed 2 is
`pnr-round8-2026-12-23/placement-seed2.png`.

## The release flow

The first two attempts at `make -j6 release` on this day did not route:
on c39c128 the benches built one Verilator model in the same folder at
once and spoiled each other's precompiled headers (fixed in b484fe4 with a
lock per model and coverage runs in folders of their own), and on b484fe4
and 21373f6 make gave every job slot to benches while synthesis ran, so
the routes waited (fixed in 613ae93, where the routes run in a make of
their own). On 613ae93 the benches beside the routes slowed routing to
about twice the times of earlier rounds, and three of the four seeds would
not finish within the route time-out. A release run should route first
and run the benches afterwards, or on a machine with spare cores.

## Out of context on the later RTL

`flow/ooc.py --units settling_fit` and `flow/ooc_eth.sh` (seeds 2 to 4 of
the Ethernet unit by nextpnr on the script's netlist and options):

| Unit, clock | Aim MHz | Before | After |
|---|---|---|---|
| settling_fit, sram_clk (c39c128, then fit status bit 6) | 133.3 | 134.3, 144.8, 134.1 | 132.3, 134.5, 127.5 |
| settling_fit, sram_clk (50906c0, worst loaded a state late) | 133.3 | | 134.0, 139.5, 144.0 |
| settling_fit, dp_clk (50906c0) | 106.7 | | 152.7, 172.5, 156.7 |
| eth_readout, eth_tx_clk (f463f2e, then ce7712f) | 167 | 172.0, 167.7, 169.0, 154.9 | 152.4, 158.8, 164.7, 165.9 |
| eth_readout, RGMII receive (the same) | 167 | 194.9, 194.3, 203.5, 182.7 | 193.4, 189.4, 185.5, 199.0 |

With status bit 6 the fit missed on the overshoot scan's 60-bit compare,
which enabled the whole worst register; 50906c0 ends the compare at one
flop and loads the worst in the next state. The Ethernet unit misses on
the record FIFO's empty compare into `read_en` (5.8 to 6.6 ns, no carry
chain) before and after ce7712f, which removes the increment in front of
the packet-ready flag that failed on the full chip. Neither was routed on
the full chip.

## Next fix

- Place the command stage beside the queue (a floorplan box around the
  queue's arbitration, or a stage placed by connectivity), or decide the
  command from registered requests, so the decision and the route to the
  pads are in different clocks.
- Break the drain handshake loop: register the grant into the drain slice
  or the manager's view of it, so that `write_state` does not wait for the
  queue's arbitration of a request formed in the same clock.
- Register the record FIFO's next packet count in gray code beside its
  copies, so the packet-ready compare starts at flops.
- The readout's output FIFO enables miss by at most 0.13 ns.

None of these was made or routed in this round.
