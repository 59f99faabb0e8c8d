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

18 of 18 cases passed. This RTL has one triplicated SRAM command stage. The
cases were not run on the RTL with the second command stage and the drain
grant from flops (7a5b545) or on later commits.
