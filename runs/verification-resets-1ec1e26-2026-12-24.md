# Per-domain reset cases on 1ec1e26, 2026-12-24

The reset suite of the top-level testbench ran on a clone of 1ec1e26 with

```
python3 tests/tb/run_tb.py --jobs 2 --build-jobs 2 --suite resets
```

beside place-and-route runs and unit benches. Each case drives a domain's
reset alone, in traffic or with an access in the first cycle after it, and
judges every record against the model and every port against the
specification's reset table.

| Case | Result | Wall time s |
|---|---|---|
| reset_copy_alone | pass | 660 |
| reset_copy_pulse | pass | 694 |
| reset_copy_first | pass | 557 |
| reset_ctrl_alone | pass | 1,075 |
| reset_ctrl_request | pass | 1,268 |
| reset_ctrl_first | pass | 1,095 |
| reset_dp_alone | pass | 1,069 |
| reset_dp_pulse | pass | 925 |
| reset_dp_first | pass | 972 |
| reset_sram_alone | pass | 845 |
| reset_sram_drain | pass | 992 |
| reset_sram_first | pass | 1,011 |
| reset_eth_tx_alone | pass | 541 |
| reset_eth_tx_packet | pass | 786 |
| reset_eth_tx_first | pass | 591 |
| reset_eth_rx_alone | pass | 525 |
| reset_eth_rx_frame | pass | 549 |
| reset_eth_rx_first | pass | 605 |

18 of 18 cases passed. This RTL has one triplicated SRAM command stage.

## Later runs

On 9e67ca3, with the second command stage, `reset_sram_drain` failed:

```
TB ERROR 3484894500 ps resets: SRAM command issued while the sram_clk domain is in reset
```

The bench allowed a command on the pins at the first two forwarded clock
edges after the reset asserted, one for the stage. The interface states
that the two commands in the stages still reach the pins, and 35eaa8c
allows three edges. On 35eaa8c `reset_sram_alone` (974 s),
`reset_sram_drain` (1,154 s) and `reset_sram_first` (1,246 s) passed. The
smoke cases passed on 9e67ca3 (`smoke_pulses` 647 s, `smoke_clock_loss`
999 s) and on 8300968 (677 s and 1,021 s). The other 15 reset cases were not run again on the RTL of 7a5b545
or later.
