# Release run of dcccb00, stopped, 2026-12-25

`make -j6 -k release PYTHON=/usr/bin/python3` ran from a clean clone of
main at dcccb00 with an empty HOME, from 15:41. The commit adds the capture
slip (review row D67). The committed seed was 1, unchanged. The run was
stopped at 16:52, after the routes of seeds 1 and 2 had failed their
checks, while seeds 3 and 4 were still routing and the coverage step was
running. The routes and coverage were not finished, so this run decides no
figure of the README beyond what is given here.

Synthesis took 213 s. Inside the release, `make ci` had passed its unit
suites and the four-state run (31 of 31 outputs known, the planted unknown
on eth_phy_reset_n caught), tb-full had passed 3 of 3, and tb-netlist had
passed both smoke cases on the netlist with the planted mismatch caught.

## Crossing fault

Seeds 1 and 2 both failed the crossing check on the new slip flags:

```
| $glbnet$adc_b_clk | $glbnet$osc_50m$TRELLIS_IO_IN | 6 | 3 | 0 | 3 | 3.63 | 12.50 | FAILED |
| $glbnet$dp_clk | $glbnet$osc_50m$TRELLIS_IO_IN | 67 | 62 | 2 | 3 | 3.50 | 12.50 | FAILED |
crossings: FAILED, 6 endpoints are neither synchronized nor allowed
```

Each copy's `ctrl_input_sync` took the vote of the three latch flops of a
watch, so each synchronizer was launched by three flops through the
voter's LUT, and a vote that changes as its inputs change at different
times can glitch into a synchronizer. c90f462 passes the three latch flops
of both watches to the copies, synchronizes each on its own in every copy
and votes after the synchronizers.

## Timing

| Clock | Target MHz | Seed 1 (committed) | Seed 2 |
|---|---|---|---|
| dp_clk | 80 | 87.6 | 74.8 |
| adc_b_clk | 80 | 142.6 | 160.9 |
| sram_clk | 100 | 88.8 | 97.8 |
| eth_tx_clk | 125 | 147.5 | 150.9 |
| RGMII receive | 125 | 162.5 | 153.7 |
| ctrl_clk (osc_50m) | 50 | 57.7 | 52.3 |
| Verdict | | FAILED (timing, crossings) | FAILED (timing, I/O budgets, crossings) |

Neither seed has a hold violation. Seed 1 uses 63,189 TRELLIS_COMB (its
placement is in `placement-seed1.png` of this record's folder). Its worst
sram_clk path runs from the read pointer of segment unit 1's descriptor
FIFO at x 57 through the FIFO's output multiplexer into the record
manager's pulse number compare at x 3 (11.26 ns, 4 manager endpoints and 1
segment endpoint failing). Seed 2 misses dp_clk on 12 endpoints of copy 2
by up to 0.86 ns, from copy 0's trigger state to copy 2's (3.06 ns logic,
10.30 ns route), and sram_clk on one fit endpoint, and misses the SRAM
write data setup by 0.975 ns. These are the same kinds of cross-die paths
as on seeds 3 and 4 of b74ff51; the slip logic is in none of them.
