# Datapath fault campaign on the confirmed excursion window, 2026-12-23

This run repeats "Datapath fault campaign on the triplicated FIFO pointers,
2026-12-23" on the RTL of commit 0854207 (source hash cf5e16e53008015a). It
holds the pulse confirmation of review row D51, in which the control copies
arm the excursion check only after M has been at or above `mag_on` for 8
clocks, and the sram_clk timing changes of 0854207 in the fit engine (FIN
state, registered buffer selects), the record manager's intake and the
segment drain's registered descriptor.

The block, stimulus, sample rule and judge are those of the last two runs.
The block is derived from the core by `tests/faults/make_datapath_block.py`
with SEG_LOG2 = 6. The netlist has 43,171 flops, 115 RAM cells and 37,189
upset targets (Yosys 0.69+post, `synth_ecp5 -nowidelut`). One flat model
runs 16 pulses of 2 us, 160 us apart, against a clean run stored at 17 check
points. Each run carries one upset in each pulse interval, and an upset that
leaves state at its check is run again alone to the end.

The clean run sends the same 48 frames and 16 records as before (199,374
valid words, one training, 10 register writes taken). The RTL under the same
testbench sends the same 48 frames. The judge failed on its plant as it
must: a capture sample flop inverted in two pulses (`--broken two_records`)
gave `records` for `capture.smp_word[94]` (pulses 0 and 1) and
`capture.smp_word[95]` (17 records, the second flip also added a phantom
edge).

Synthesis took 355 s and the Verilator build 606 s (`-j 5`). The clean run
took 52 s. The 49 listed upsets took 1,407 s on 2 processes next to the RTL
reference build, and the main run of 1,204 upsets 5,822 s on 5 processes,
with 330 single reruns. Every run started, and no upset was left undecided.

| Netlist sources | Upsets | Masked | One record | Counter only | Stale header words | Interlock | Records | Unrepaired |
|---|---|---|---|---|---|---|---|---|
| 482313a, 662286dbc65a971d | 1,149 | 909 | 5 | 37 | 4 | 24 | 27 | 143 |
| 277c3ad, 104a5520ea11eb45 | 1,194 | 986 | 5 | 46 | 6 | 21 | 17 | 113 |
| 0854207, cf5e16e53008015a | 1,204 | 1,001 | 1 | 41 | 10 | 0 | 40 | 111 |

The upsets were 1,000 random flops, spread by flop count, and one bit of
each of 204 long-lived registers that the sample had missed. By window, 500
fell in a pulse, 474 in the 135 us of processing after it and 230 in idle
time.

| Unit | Flops | Upsets | masked | one record | counter | stale words | interlock | records | unrepaired |
|---|---|---|---|---|---|---|---|---|---|
| Hilbert | 7,380 | 210 | 185 | 0 | 0 | 2 | 0 | 22 | 1 |
| segment buffers | 6,709 | 248 | 202 | 0 | 21 | 0 | 0 | 1 | 24 |
| CORDIC | 6,682 | 187 | 179 | 0 | 0 | 1 | 0 | 6 | 1 |
| Ethernet | 5,197 | 168 | 110 | 1 | 8 | 0 | 0 | 2 | 47 |
| fit | 5,182 | 172 | 153 | 0 | 4 | 2 | 0 | 3 | 10 |
| capture | 1,347 | 57 | 34 | 0 | 0 | 4 | 0 | 1 | 18 |
| readout and header store | 1,278 | 39 | 36 | 0 | 0 | 0 | 0 | 2 | 1 |
| SRAM controller | 1,201 | 47 | 41 | 0 | 5 | 0 | 0 | 0 | 1 |
| stream slices | 1,184 | 41 | 33 | 0 | 0 | 0 | 0 | 3 | 5 |
| record manager | 486 | 17 | 15 | 0 | 0 | 0 | 0 | 0 | 2 |
| unwrap and detection | 357 | 11 | 9 | 0 | 0 | 1 | 0 | 0 | 1 |
| pulse crossing and resets | 126 | 4 | 4 | 0 | 0 | 0 | 0 | 0 | 0 |
| status counters | 60 | 3 | 0 | 0 | 3 | 0 | 0 | 0 | 0 |
| total | 37,189 | 1,204 | 1,001 | 1 | 41 | 10 | 0 | 40 | 111 |

Units are assigned by flop name, and Yosys names many flops after a
neighbouring net, so the unit counts are approximate.

## Result

No upset changed the interlock pin, against 21 and 24 in the earlier runs,
so the pulse confirmation of row D51 holds on the netlist. The scope still
fails the requirement that a datapath upset spoils at most one record: 40
upsets spoiled 2 to 16 records and 111 left state.

### Listed upsets

The 49 upsets of `tests/cases/faults/interlock_upsets.txt` were run by flop
and time with:

```
python3 tests/faults/campaign.py --scope datapath --reuse --jobs 2 --upsets tests/cases/faults/interlock_upsets.txt --results interlock
```

None of them changed the interlock pin. 44 gave `records` and 5
`unrepaired`. Every one of them still adds a phantom edge. The control
copies count every leading trigger from the single datapath into the voted
pulse count, whether or not the pulse is confirmed, so the phantom edge
gets a record of its own (a header and two full sample packets), and every
later record leaves with a pulse number one higher and in the next SRAM
slot. The header and sample packets have the same size, flags and
uncorrectable counts as the clean record one number lower. Four of the five
`unrepaired` upsets fell in the last interval, where no later record shows
the shift, and left 2,646 to 3,111 flops different (the voted pulse count,
the SRAM record count and the Ethernet sent count among them). In the fifth,
`hilbert.g_lane[2].filter.level3[0][28]`, the phantom record took number 4
and pulse 4 sent no record of its own. Later numbers were right, and 222
flops of the record FIFO's read side stayed different to the end.

| Flop | Upset | Verdict on 104a5520ea11eb45 | Verdict now | Records now |
|---|---|---|---|---|
| capture.offsets[18] | idle of pulse 3, 653,543.3 ns | interlock | records | 13: 4 to 16 |
| capture.smp_word[47] | idle of pulse 15, 2,572,793.3 ns | interlock | unrepaired | 1: 16, 3,111 flops left |
| cordic.g_lane[1].rotator.x[12][18] | idle of pulse 9, 1,614,103.3 ns | interlock | records | 7: 10 to 16 |
| cordic.g_lane[1].rotator.x[9][16] | processing of pulse 8, 1,367,943.3 ns | interlock | records | 8: 9 to 16 |
| cordic.g_lane[2].rotator.g_stage[2].down | processing of pulse 1, 200,053.3 ns | interlock | records | 15: 2 to 16 |
| cordic.g_lane[2].rotator.x[9][17] | processing of pulse 13, 2,114,493.3 ns | interlock | records | 3: 14 to 16 |
| cordic.g_lane[3].rotator.x[11][15] | processing of pulse 0, 39,683.3 ns | interlock | records | 16: 1 to 16 |
| cordic.g_lane[3].rotator.x[9][18] | idle of pulse 15, 2,560,323.3 ns | interlock | unrepaired | 1: 16, 2,861 flops left |
| cordic.g_lane[6].rotator.x[7][15] | processing of pulse 9, 1,554,833.3 ns | interlock | records | 7: 10 to 16 |
| hilbert.flat[10] | processing of pulse 5, 823,923.3 ns | interlock | records | 11: 6 to 16 |
| hilbert.flat[58] | processing of pulse 4, 739,063.3 ns | interlock | records | 12: 5 to 16 |
| hilbert.g_lane[0].filter.level1[5][28] | processing of pulse 7, 1,165,033.3 ns | interlock | records | 9: 8 to 16 |
| hilbert.g_lane[3].filter.difference[0][12] | idle of pulse 0, 163,743.3 ns | interlock | records | 16: 1 to 16 |
| hilbert.g_lane[3].filter.level1[5][27] | idle of pulse 6, 1,118,303.3 ns | interlock | records | 10: 7 to 16 |
| hilbert.g_lane[3].filter.level2[0][59] | idle of pulse 6, 1,129,323.3 ns | interlock | records | 10: 7 to 16 |
| hilbert.g_lane[5].filter.level2[0][57] | idle of pulse 0, 169,993.3 ns | interlock | records | 16: 1 to 16 |
| hilbert.g_lane[5].filter.product[0][59] | processing of pulse 15, 2,531,533.3 ns | interlock | unrepaired | 1: 16, 2,646 flops left |
| hilbert.g_lane[6].filter.level1[0][29] | idle of pulse 10, 1,769,943.3 ns | interlock | records | 6: 11 to 16 |
| hilbert.g_lane[6].filter.level1[3][30] | idle of pulse 4, 812,373.3 ns | interlock | records | 12: 5 to 16 |
| hilbert.g_lane[6].filter.level3[0][28] | processing of pulse 13, 2,112,583.3 ns | interlock | records | 3: 14 to 16 |
| i_word[12] | processing of pulse 15, 2,491,393.3 ns | interlock | unrepaired | 1: 16, 2,715 flops left |
| cordic.g_lane[4].rotator.x[11][18] | pulse 5, 820,303.3 ns | records | records | 12: 5 to 16 |
| hilbert.flat[356] | pulse 11, 1,780,143.3 ns | records | records | 6: 11 to 16 |
| hilbert.g_lane[2].filter.level1[3][29] | processing of pulse 4, 723,953.3 ns | records | records | 12: 5 to 16 |
| hilbert.g_lane[4].filter.level1[2][29] | pulse 10, 1,620,193.3 ns | records | records | 7: 10 to 16 |
| capture.a_sample[22] | processing of pulse 13, 2,103,143.3 ns | interlock | records | 3: 14 to 16 |
| capture.a_sample[45] | processing of pulse 13, 2,121,673.3 ns | interlock | records | 3: 14 to 16 |
| capture.a_word[2][47] | idle of pulse 12, 2,082,013.3 ns | interlock | records | 4: 13 to 16 |
| cordic.g_lane[0].rotator.x[12][16] | processing of pulse 8, 1,379,063.3 ns | interlock | records | 8: 9 to 16 |
| cordic.g_lane[0].rotator.y_fold[18] | processing of pulse 9, 1,537,733.3 ns | interlock | records | 7: 10 to 16 |
| cordic.g_lane[2].rotator.x[15][17] | processing of pulse 3, 579,193.3 ns | interlock | records | 13: 4 to 16 |
| cordic.g_lane[5].rotator.x[1][17] | processing of pulse 14, 2,337,193.3 ns | interlock | records | 2: 15, 16 |
| cordic.g_lane[6].rotator.x[1][15] | processing of pulse 5, 862,273.3 ns | interlock | records | 11: 6 to 16 |
| cordic.g_lane[6].rotator.y_fold[17] | processing of pulse 7, 1,240,353.3 ns | interlock | records | 9: 8 to 16 |
| hilbert.g_lane[0].filter.difference[0][11] | pulse 9, 1,462,183.3 ns | interlock | records | 7: 10 to 16 |
| hilbert.g_lane[0].filter.level2[0][60] | idle of pulse 13, 2,252,613.3 ns | interlock | records | 3: 14 to 16 |
| hilbert.g_lane[2].filter.difference[0][24] | idle of pulse 7, 1,287,063.3 ns | interlock | records | 9: 8 to 16 |
| hilbert.g_lane[2].filter.level1[2][27] | idle of pulse 5, 958,743.3 ns | interlock | records | 11: 6 to 16 |
| hilbert.g_lane[2].filter.level1[5][28] | processing of pulse 13, 2,149,463.3 ns | interlock | records | 3: 14 to 16 |
| hilbert.g_lane[2].filter.level3[0][28] | processing of pulse 3, 607,333.3 ns | interlock | unrepaired | 1: 4, 222 flops left |
| hilbert.g_lane[3].filter.level1[0][28] | processing of pulse 1, 256,083.3 ns | interlock | records | 15: 2 to 16 |
| hilbert.g_lane[3].filter.product[1][26] | processing of pulse 10, 1,745,273.3 ns | interlock | records | 6: 11 to 16 |
| hilbert.g_lane[4].filter.level1[0][29] | processing of pulse 4, 774,363.3 ns | interlock | records | 12: 5 to 16 |
| hilbert.g_lane[4].filter.level1[1][28] | idle of pulse 1, 321,743.3 ns | interlock | records | 15: 2 to 16 |
| hilbert.g_lane[5].filter.level1[4][29] | processing of pulse 2, 359,403.3 ns | interlock | records | 14: 3 to 16 |
| hilbert.g_lane[5].filter.level2[0][90] | idle of pulse 1, 332,823.3 ns | interlock | records | 15: 2 to 16 |
| hilbert.g_lane[7].filter.level3[0][26] | idle of pulse 0, 177,033.3 ns | interlock | records | 16: 1 to 16 |
| hilbert.g_lane[7].filter.product[0][120] | processing of pulse 12, 1,944,043.3 ns | interlock | records | 4: 13 to 16 |
| q_word[13] | idle of pulse 5, 975,383.3 ns | interlock | records | 11: 6 to 16 |

Record 16 is the phantom's number shifted past the end of the run. The fix
belongs in the trigger part: take the pulse number, and issue the lead to
the segment units and the fit, only once the pulse is confirmed, or let an
unconfirmed lead close as a marked record that does not take a number. Both
change the interface and need the review of row D51.

### Upsets that spoiled more than one record (40; last run 17)

| Mechanism | Upsets | Last run | Example |
|---|---|---|---|
| phantom edge from a Hilbert, CORDIC or capture flop, later records renumbered | 29 | 4 | `hilbert.flat[478]` in processing of pulse 0: 16 records |
| two-entry FIFO (`stream_fifo2`) of the descriptor, drain and readout streams out of step | 5 | 6 | `g_segment[0].drain_in_slice.filled_next` (net name) in idle of pulse 1: 14 records |
| fit engine sequencing, later records two pulses late with record flag bit 3 | 3 | 1 | `fit.engine.state[19]` in pulse 12: records 12 to 15 |
| record FIFO read-side prefetch count (`queue_stored`), no record leaves afterwards | 2 | 1 | `ethernet.record_fifo.decoder.held_valid` (net name) in pulse 5: 11 records |
| segment 0 drain grant, every later record without one sample packet | 1 | 3 | `g_segment[1].segment.write_reset_sram.sync_reset` (net name) in idle of pulse 4: 10 records |
| record FIFO write framer, record manager write state | 0 | 2 | |

Three pulse-window upsets of the 29 (`hilbert.flat[81]`,
`hilbert.g_lane[0].filter.difference[0][38]`,
`hilbert.g_lane[4].filter.level1[0][30]`) were judged on their own interval
only, because the pulse's own record and the phantom already made two. The
flops named after nets were placed by their connectivity in the netlist.
The fit flop named `fit.events.g_copy[2].wr_ptr_sync.sync_stage…` is the
engine's `pass_square` cell, not a pointer synchronizer, and the one named
`fit.engine.arith.acc_negative…` is a state flop of the engine. No upset in
a FIFO pointer copy spoiled a record.

### Upsets that left state (111; last run 113)

As before, most are held data that this stimulus never rewrites: the
drainer's queue front (11), the Ethernet receive head (11) and transmit
descriptor (8), the register agent's held request (5), the Ethernet buffer
release (4) and the request crossing's held data (4). Larger ones are the
segment writer's address (381 and 411 flops), its armed flag (403), a dump
toggle of the SRAM controller (355, which also sent an unrequested dump of
slot 0) and a fit divisor flop (318). Two upsets in pulse 15
(`cordic.g_lane[1].rotator.z[1][19]`, `capture.smp_word[58]`) spoiled record
15 and left 1,100 and 569 flops different in the Ethernet buffer's read
address and the fit engine's accumulator, which no later pulse rewrote
before the run ended. 9 of the 111 also spoiled one record.

## RAM scope

The chip-level RAM scope ran for the first time, on the same netlist and
model:

```
python3 tests/faults/campaign.py --scope ram_chip --reuse --skip-reference --jobs 5
```

Its clean run logs the block RAM writes of the first four intervals (104 s).
Each memory gets 20 single and 20 double errors in those intervals, a block
RAM word 20 to 30 ns after a write in its window and a LUT RAM entry at a
time when the memory is in use, and the external SRAM 40 words of stored
records. The 440 upsets ran in 117 runs and 195 single reruns, 5,383 s. The
scope fails.

| Memory | Single: masked | Single: counted as corrected | Double: flagged | Double: counted only | Double: not flagged | Double: unobserved |
|---|---|---|---|---|---|---|
| segment 0 halves | 20 | 17 | 14 | 0 | 0 | 6 |
| segment 1 halves | 20 | 17 | 14 | 0 | 0 | 6 |
| external SRAM | 20 | 0 | 20 | 0 | 0 | 0 |
| header store | 20 | 20 | 0 | 20 | 0 | 0 |
| fit trace buffer 0 | 20 | 13 | 0 | 0 | 20 | 0 |
| port B FIFO | 20 | 0 | 0 | 2 | 15 | 3 |
| Ethernet record FIFO | 20 | 1 | 0 | 0 | 2 | 18 |
| fit event queue | 20 | 2 | 0 | 0 | 1 | 19 |
| segment 0 trigger entry FIFO | 20 | 0 | 0 | 0 | 0 | 20 |
| segment 1 trigger entry FIFO | 20 | 0 | 0 | 0 | 0 | 20 |
| readout packet buffer | 20 | 0 | 0 | 0 | 0 | 20 |
| fit trace buffer 1 | not upset | | | | | |
| Ethernet receive buffer | not upset | | | | | |
| total | 220 | 70 | 48 | 22 | 38 | 112 |

Every single error was masked, and no upset changed the interlock pin. Only 70 of the 220 were
seen corrected by a counter. The rest include words that were never read again, for example every
single error in the trigger entry FIFOs and the readout packet buffer, so they are not evidence of
correction. The
38 double errors judged `not_flagged` were each detected, because the
memory's uncorrectable counter advanced, but the judge found a changed
record without a mark in the fields it reads (the record's uncorrectable
count and 0x8000 samples). To see the packets whole, the 18 runs outside the
fit trace buffer and one of the fit trace buffer were repeated with a
testbench that prints every record packet:

- Port B FIFO, 8 of 15: the word was written as zero samples and the
  segment carries flag bit 2 (blanked), which the judge does not read, so
  these are flagged.
- Port B FIFO, 7 of 15: the dropped word lay outside the sent segment but
  inside the leading fit's window. The fit's final frequency and blocks used
  changed (39 to 38) with no flag in the record.
- Fit trace buffer 0, 20 of 20: the leading fit changed (one run read byte
  by byte, the others differ in the header packet only) with no flag. The
  fit status has no bit for an uncorrectable trace word.
- Ethernet record FIFO, 2 of 2: one sample left changed (7 to 8,263 and 14
  to 8,334, two bits flipped) in a packet whose uncorrectable count is 0 and
  with no 0x8000 sample.
- Fit event queue, 1: record 3 carries record flag bit 3, and the trailing
  fit of every later record (4 to 15) reads status 0x02, not fitted, against
  0x04 in the clean run, so one double error spoiled 13 records.

112 double errors changed nothing that the judge sees and no counter,
because the word was not read again in the run. For the trigger entry FIFOs,
the readout packet buffer, the record FIFO and the event queue the double
errors therefore tell nothing yet, and the scope's upset windows must be
moved to live words. The fit trace buffer 1 and the Ethernet receive buffer
had no write in their windows and got no upset. The scope now reports such
a memory and fails on it.

## Not run or not checked

- The RAM scope's double errors in 5 memories were not read again, and 2
  memories got no upset. The RAM scope's 19 not-flagged packets were read
  byte by byte with a testbench change that is not in the repository, and
  19 of the fit trace buffer's 20 only by packet hash.
- The record content behind the renumbering was compared by packet size,
  flags and uncorrectable counts, not byte by byte, because the testbench
  reports a hash of each packet.
- The stimulus has no Ethernet receive or register traffic after set-up, no
  freeze, no clock loss and no retraining, and effects later than 16 pulses
  are not seen. An upset in the last interval has only the rest of that
  interval to settle.
- Long-lived registers and units are picked by name.
- `tests/faults/test_netlist_model.py` and `test_judges.py` are in no CI
  list.
