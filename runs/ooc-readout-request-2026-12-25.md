# Registered read request of the SRAM readout, 2026-12-25

Seeds 2 and 3 of release-1.0 missed sram_clk on the readout's read request.
It was decoded from `state`, `aborted`, `issue_word` and `issue_end` in the
readout (x 85 to 90) and ran through the queue's read grant (x 19 to 41) into
the first command stage, or back into `issue_word` and `outstanding`, with
8.6 to 9.0 ns of route.

The readout now registers the next request twice, once for a cycle without a
grant and once for a cycle with one (`issue_word + 1`), together with the
state and abort terms. A registered copy of `read_grant` picks one of them,
so `read_req` leaves three flops through one LUT. Ports and the request
sequence are unchanged.

## Equality

`make -C formal readout-request` proves by k-induction (depth 2, under a
second) that `read_req` equals the old decode of the current state in every
cycle after a reset. The rest of the module is unchanged, so the outputs are
the same in every cycle. Three edits of the new terms (the claim term
dropped, the drained term dropped, the setup term forced) each fail it.

A separate equivalence check of the old and the new module also passed but is
not kept. It used yosys `equiv_make`, `equiv_simple -seq 2` and
`equiv_induct -seq 2` (1,656 signals proven) with the packet buffer replaced
in both copies by one shared read input and its write port compared, and a
bounded check of the two copies from reset to 17 steps for the first cycles.
With the buffer kept, the check did not finish in 20 minutes. The SRAM unit
suite passes (186 packets, 79,686 checks, every planted break caught).

## Out-of-context timing

`flow/ooc_sram.sh`, sram_clk aim 133.3 MHz, on e322a82 and on e322a82 with
the change.

| Seed | Before MHz | Worst path before | After MHz | Worst path after |
|---|---|---|---|---|
| 1 | 128.8 | `fit_slice` read pointer into the manager's `accept_unit`, 7.76 ns | 130.6 | `fit_slice` read pointer through the manager into `fit_slice` valid, 7.66 ns |
| 2 | 132.8 | `desc_slice` read pointer into `accept_unit`, 7.53 ns | 122.4 | readout `issue_word` and state terms into the request flop, 8.17 ns |
| 3 | 132.5 | readout `queue_pop` into the output FIFO entry, 7.55 ns | 134.5 | header store `code_q` into `return_data`, 7.43 ns |

The LUT count rose from 4,089 to 4,137 and the flops from 4,597 to 4,599.
The after path of seed 2 stays inside the readout and has ten LUT levels
with 6.16 ns of its 8.17 ns in routing:

    clk-to-q  0.40  0.40 Source sram.queue.address_copies.d_LUT4_Z_12_D_LUT4_Z_B_TRELLIS_FF_Q.Q
    setup     0.00  8.17 Source sram.readout.request_hold_..._TRELLIS_FF_Q_1.DI
    2.02 ns logic, 6.16 ns routing

None of the three seeds shows the request reaching the queue's grant. Seed 4
gave 129.6 MHz before (the header store's `read_valid` into the readout's
output FIFO entry, 7.72 ns) and 127.2 MHz after (a readout flop through the
record manager into a restart copy, 7.86 ns), and seed 5 after the change gave
135.9 MHz. The full device was not placed and routed with the change.

## Ethernet unit

`flow/ooc_eth.sh` on e322a82, every clock a third above its rate. Every clock
met its aim on both seeds, so nothing was changed.

| Top and clock | Aim MHz | Seed 1 | Seed 2 | Worst path |
|---|---|---|---|---|
| eth_readout, eth_tx_clk | 167 | 172.7 | 176.4 | seed 1 the management clock divider into the `mdio_oe` enable, 5.79 ns (4.32 of route); seed 2 the responder's `encode_data` into its stored word's syndrome, 5.67 ns |
| eth_readout, eth_rx_clk | 167 | 187.4 | 202.6 | the receiver's `rx_er` flag and header bytes into the descriptor |
| eth_readout, sram_clk | 133 | 149.5 | 169.8 | record FIFO write enable and write pointer copy into `rec_valid` |
| eth_readout, ctrl_clk | 67 | 229.0 | 213.5 | response crossing request into its acknowledge synchronizer |
| flash_updater, ctrl_clk | 67 | 100.8 | 105.8 | `rsp_status` logic into the page store's write address enable, 7.5 of about 9.9 ns in routing |
