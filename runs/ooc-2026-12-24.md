# Out-of-context timing of the ninth and tenth rounds, 2026-12-24

Each unit was synthesized alone and placed and routed by nextpnr with
`--out-of-context --placer static`, at a third above its clock, with the
flow scripts of the commits named. The machine carried place-and-route
runs and benches at the same time.

| Unit and clock | Aim MHz | Before | After | Commit |
|---|---|---|---|---|
| SRAM controller with its drain FIFOs (`flow/ooc_sram.sh`), sram_clk, seeds 1 to 3 | 133.3 | 138.9, 134.1, 130.6 | 139.9, 133.4, 139.0 | 7a5b545 |
| Ethernet unit (`flow/ooc_eth.sh`), eth_tx_clk, seeds 1 to 4 | 167 | 152.4, 158.8, 164.7, 165.9 | 180.3, 192.2, 178.6, 191.1 | 7a5b545 |
| Ethernet unit, RGMII receive, seeds 1 to 4 | 167 | 193.4, 189.4, 185.5, 199.0 | 178.7, 204.2, 188.9, 201.7 | 7a5b545 |
| Settling fit (`flow/ooc_fit.sh`), dp_clk, seeds 1 and 2 | 107 | 168.2, 157.4 (5d76f4d) | 160.9, 166.0 | 8300968 |
| Settling fit, sram_clk, seeds 1 and 2 | 133 | 140.4, 134.5 (5d76f4d) | 139.3, 147.7 | 8300968 |
| Segment buffer (`flow/ooc.py --units segment_buffer`), sram_clk, seed 1 | 133.3 | 136.7 (7a5b545) | 129.5 | 9e67ca3 |
| Segment buffer, sram_clk, seed 2 | 133.3 | | 141.9 | 9e67ca3 |
| Segment buffer, dp_clk, seed 2 | 106.7 | | 153.7 | 9e67ca3 |
| Three control copies (`flow/ooc_ctrl.sh`), dp_clk, seed 1 | 107 | | 104.7 | 1ec1e26 |
| Three control copies, ctrl_clk, seed 1 | 67 | | 69.4 | 1ec1e26 |

The "before" figures of the SRAM controller were taken with the drain FIFOs
added to the timed netlist, so the drain loop was measured. Before 7a5b545
its worst paths were the drain loop (7.45 ns, seed 2) and the manager's
acceptance through the fit FIFO's give logic (7.66 ns, seed 3); after it,
the readout data into the output FIFO entry (7.15 ns), a scrub address
copy input and the queue's address into the first command stage. The
Ethernet unit's worst path after 7a5b545 runs from the transmitter's
`head_pop` into the record FIFO's queue room flag (5.55 and 5.60 ns of
5.99). The segment unit on seed 1 misses on a block RAM read into the
drainer's `line_raw` (4.26 ns clock to output of the RAM). The control
copies miss on the trigger state's lead path, and `flow/ooc_ctrl.sh` ran
again only after 528c859, which lets the floorplan leave out the unit rows.

## SRAM controller after the release

`flow/ooc_sram.sh` with seed 1 on main after release-1.0, on a shared
machine:

| Sources | sram_clk MHz (aim 133.3) | Worst path |
|---|---|---|
| e2589c8 | 125.3 | record manager restart copies through the header store into the command queue, 7.98 ns |
| e2589c8 with the voted two-entry FIFOs and record FIFO queue (576e67b) | 128.8 | a `fit_slice` read pointer copy through the voted select and the fit result into the record manager's `accept_unit` compare, 7.76 ns |

Both miss the aim on seed 1; other seeds were not run.
