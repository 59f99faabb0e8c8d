# Chip-level RAM fault scope on 9e67ca3, 2026-12-24

The RAM scope ran on the synthesized netlist of 9e67ca3 (44,288 flops, 149
memories) with

```
python3 tests/faults/campaign.py --scope ram_chip --jobs 3 --build-jobs 2 --keep --stop-after 6000
```

beside place-and-route runs. The clean run sent 48 frames and 16
records, and the RTL under the same testbench sent the same 48 frames. 398
runs judged 481 upsets in 9,501 s, and every run was started (the time
limit was not reached before the last upset was placed). Each memory got
20 single and 20 double errors, aimed at words that are read again.

| Memory | Single: masked | Single: counted as corrected | Double: flagged | Double: counted, record unchanged | Double: not flagged | Double: unobserved |
|---|---|---|---|---|---|---|
| external SRAM | 20 | 2 | 20 | 0 | 0 | 0 |
| readout packet buffer | 20 | 0 | 19 | 0 | 0 | 1 |
| port B FIFO | 20 | 0 | 17 | 0 | 0 | 3 |
| fit trace buffer 0 | 20 | 11 | 20 | 0 | 0 | 0 |
| fit trace buffer 1 | 20 | 1 | 19 | 0 | 0 | 1 |
| fit event queue | 20 | 7 | 4 | 7 | 0 | 9 |
| Ethernet record FIFO | 20 | 7 | 10 | 1 | 0 | 9 |
| header store | 20 | 4 | 17 | 3 | 0 | 0 |
| segment 0 halves | 20 | 20 | 20 | 0 | 0 | 0 |
| segment 1 halves | 20 | 20 | 20 | 0 | 0 | 0 |
| segment 0 trigger entry FIFO | 20 | 13 | 14 | 0 | 0 | 6 |
| segment 1 trigger entry FIFO | 20 | 12 | 14 | 0 | 0 | 6 |
| Ethernet receive buffer | no upset | | | | | |
| total | 240 | 97 | 194 | 11 | 0 | 35 |

Every single error was masked and observed, no double error that was
observed changed a record without its mark, and no upset changed the
interlock pin. Every memory that got upsets had at least 11 observed
double errors. The scope fails on one row:

```
ram_chip: error: Ethernet receive buffer got no upset
FAIL
```

The stimulus sends no frame that the receive buffer keeps, so it is never
written and read again, and its uncorrectable flag is not connected in the
Ethernet readout.

Against the run of 50906c0, the trigger entry FIFOs' double errors are
now flagged by segment flag bit 3 (28 not flagged before), the header
store's by its count or a renumbered record paired by timestamp and slot
(11 before), fit trace buffer 0's sample packets are judged across the
record's intervals (5 before), the segment halves are aimed at drained
words (6 and 1 observed before, 20 and 20 now), and fit trace buffer 1 is
reached by trailing fits. The 12 unobserved double errors of the entry
FIFOs fall on the plain copy of the control fields, which is read only
when the codeword is uncorrectable.
