# Datapath fault campaign with phantom-lead numbering, 2026-12-24

This run repeats the datapath scope of the record "Datapath fault campaign
on the confirmed excursion window, 2026-12-23" on commit e2589c8: the RTL
of release-1.0 with the phantom-lead numbering of review row D51, the
Ethernet receive buffer's error handling and the status counters that step
by one a clock (D62). It does not hold the voted cross-pulse state of D57
(576e67b), which came after it. The block, stimulus (16 pulses of 2 us, 160
us apart, SEG_LOG2 = 6), sample rule and judge are those of the earlier
runs.

    python3 tests/faults/campaign.py --scope datapath --jobs 3 --build-jobs 3 --keep --stop-after 11000

The netlist has 44,526 flops, 149 memories and 38,397 upset targets
(synthesis 618 s, build 1,303 s). The clean run sent 48 frames and 16
records, and the RTL under the same testbench sends the same 48 frames. The
1,212 upsets (1,000 random flops spread by flop count and one bit of each
of 212 long-lived registers the sample missed) ran in 416 runs and 340
single reruns on three processes beside a release run, 14,608 s. No run was
left unstarted.

| Netlist sources | Upsets | Masked | One record | Counter only | Stale header words | Interlock | Records | Unrepaired |
|---|---|---|---|---|---|---|---|---|
| 0854207, cf5e16e53008015a | 1,204 | 1,001 | 1 | 41 | 10 | 0 | 40 | 111 |
| e2589c8, 2b2302ef287c9f8a | 1,212 | 1,001 | 3 | 50 | 7 | 0 | 8 | 143 |

By window, 504 upsets fell in a pulse, 477 in the processing after it and
231 in idle. No upset changed the interlock output.

    datapath: 1212 upsets judged, verdicts {'masked': 1001, 'one_record': 3, 'records': 8, 'stale_words': 7, 'counter': 50, 'unrepaired': 143}, 14608 s
    FAIL

## Upsets that spoiled more than one record (8)

No upset gave a phantom lead that renumbered later records; on 0854207, 29
did. The eight that spoiled two or more records:

| Mechanism | Upsets | Example |
|---|---|---|
| two-entry FIFO of the descriptor or drain stream out of step | 4 | `g_segment[1].desc_slice.filled_next...` (net name) in processing of pulse 1: 13 records |
| fit's reset synchronizer of the sram_clk reset in dp_clk | 1 | `fit.sram_reset_dp.sync_reset[2]` in processing of pulse 10: 6 records |
| segment writer's ring half | 1 | `g_segment[1].segment.writer.ring_half` in pulse 10: records 10 to 15 |
| readout queue read flop | 1 | `sram.readout.queue_pop...` (net name) in pulse 12: 3 records |
| fit engine pulse number | 1 | `fit.engine.pulse_now[31]` in processing of pulse 4: records 4 and 5 |

The four FIFO upsets are of the kind that 576e67b removes by keeping the
FIFO state in three voted copies; the scope on the 48 listed upsets of
`tests/cases/faults/d57_upsets.txt` masked all of them on that RTL, and this
full scope was not run on it. The other four are open (review row D57).

## Upsets that left state (143)

143 upsets left flops different at the end of the run (111 on 0854207),
most in the Ethernet unit (46), the segment buffers (28) and the capture
(26): held data of crossings and receive heads, the drainer's queue front,
the segment writer's address, a fit divisor flop, and status Gray counts
(row D53, open). Seven left header store words different without a record
change, and 50 moved a status counter only.

## Not run

- The scope on the RTL of 576e67b or later.
- The planted two-record judge (`--broken two_records`) on this netlist;
  it was shown to fail on 0854207.
