# Datapath fault campaign on the triplicated FIFO pointers, 2026-12-23

This run repeats the one in "Datapath fault campaign, 2026-12-23" on the RTL
in which the trigger entry FIFOs, the fit event queue and the Ethernet
record FIFO keep every pointer in three copies, each through its own
synchronizer and voted on the far side (review row D52). The sources are the RTL of commit 277c3ad,
with the pointer copies, the timing changes of the segment drainer, event
counters, `stream_fifo2`, the record manager's held fit and `cdc_handshake`,
and the control copies of rows D39 to D45 and D48 (source hash
104a5520ea11eb45). The trigger changes of row D51 are not in it.

The block, stimulus, sample and judge are those of the first run. The block
is derived from the core by `tests/faults/make_datapath_block.py` with
SEG_LOG2 = 6. Its ports and resets did not change, and the only difference
to the block of 482313a is the descriptor two-entry FIFO (`desc_slice`). The
netlist has 42,892 flops, 115 RAM cells and 36,943 upset targets (Yosys
0.69+post, `synth_ecp5 -nowidelut`). One flat model runs 16 pulses of 2 us,
160 us apart, against a clean run stored at 17 check points. Each run
carries one upset in each pulse interval, and an upset that leaves state at
its check is run again alone to the end.

The clean run sends the same 48 frames and 16 records as before (199,374
valid words, one training, 10 register writes taken). The RTL under the same
testbench sends the same 48 frames. The judge failed on its plant as it
must: a capture sample flop inverted in two pulses (`--broken two_records`)
gave `records` for `capture.smp_word[90]` and `capture.smp_word[91]`.

Synthesis took 494 s and the Verilator build 636 s (`-j 5`, 1.8 GB). The
clean run took 59 s. The pilot of 48 upsets took 541 s and the main run of
1,146 upsets 4,351 s on 5 processes, with 327 single reruns in all. Every
run started, and no upset was left undecided.

| Netlist sources | Upsets | Masked | One record | Counter only | Stale header words | Interlock | Records | Unrepaired |
|---|---|---|---|---|---|---|---|---|
| 482313a, 662286dbc65a971d | 1,149 | 909 | 5 | 37 | 4 | 24 | 27 | 143 |
| 277c3ad, 104a5520ea11eb45 | 1,194 | 986 | 5 | 46 | 6 | 21 | 17 | 113 |

The upsets were 1,000 random flops, spread by flop count, and one bit of
each of 194 long-lived registers that the sample had missed (149 in the
first run). By window, 494 fell in a pulse, 471 in the 135 us of processing
after it and 229 in idle time.

| Unit | Flops | Upsets | masked | one record | counter | stale words | interlock | records | unrepaired |
|---|---|---|---|---|---|---|---|---|---|
| Hilbert | 7,380 | 211 | 193 | 0 | 0 | 2 | 12 | 3 | 1 |
| CORDIC | 6,682 | 188 | 179 | 0 | 0 | 1 | 7 | 1 | 0 |
| segment buffers | 6,505 | 236 | 186 | 1 | 23 | 0 | 0 | 3 | 23 |
| Ethernet | 5,197 | 167 | 106 | 0 | 10 | 0 | 0 | 1 | 50 |
| fit | 5,114 | 171 | 158 | 0 | 4 | 0 | 0 | 1 | 8 |
| capture | 1,347 | 57 | 33 | 4 | 0 | 2 | 2 | 0 | 16 |
| stream slices | 1,245 | 44 | 35 | 0 | 0 | 0 | 0 | 5 | 4 |
| readout and header store | 1,214 | 36 | 31 | 0 | 0 | 0 | 0 | 2 | 3 |
| SRAM controller | 1,157 | 49 | 39 | 0 | 6 | 0 | 0 | 0 | 4 |
| record manager | 532 | 19 | 17 | 0 | 0 | 0 | 0 | 1 | 1 |
| unwrap and detection | 355 | 10 | 6 | 0 | 0 | 1 | 0 | 0 | 3 |
| pulse crossing and resets | 155 | 3 | 3 | 0 | 0 | 0 | 0 | 0 | 0 |
| status counters | 60 | 3 | 0 | 0 | 3 | 0 | 0 | 0 | 0 |
| total | 36,943 | 1,194 | 986 | 5 | 46 | 6 | 21 | 17 | 113 |

Units are assigned by flop name, and Yosys names many flops after a
neighbouring net. The second synchronizer stages of the record FIFO, for
example, are named after `ethernet.transmitter` and the record FIFO decoder,
and one write-side flop of the record FIFO is counted under the readout.

## Pointer copies

No upset in a pointer copy or a synchronizer stage of the four FIFOs failed.
The sample hit 65 of them (Gray copies, binary copies, first and second
synchronizer stages) and all 65 were masked. In the first run, 17 upsets in
these pointers and synchronizers had spoiled 2 to 16 records and 3 more had
left state.

To hit every copy on purpose, a second run upset one bit of each Gray
pointer copy and of each of its two synchronizer stages, per copy, and three
flops of every group of binary pointer copies that vote together, in the two
trigger entry FIFOs, the fit event queue and the record FIFO. The flops were
found in the netlist by connectivity, because their names do not show the
copy. The record FIFO's read-side packet count copies could not be told
apart from its other binary copies, so they are covered only as far as they
fall in those groups.

| FIFO | Gray copies | First stages | Second stages | Binary copies | Masked |
|---|---|---|---|---|---|
| segment 0 trigger entries | 6 | 6 | 6 | 18 | 36 |
| segment 1 trigger entries | 6 | 6 | 6 | 18 | 36 |
| fit event queue | 6 | 6 | 6 | 24 | 42 |
| Ethernet record FIFO | 9 | 9 | 9 | 57 | 84 |
| total | 27 | 27 | 27 | 117 | 198 |

The 198 upsets ran in 133 s and none needed a single rerun, so every copy was
back in step at the next check. To show that these flops are really hit,
two copies of Gray bit 1 of the segment 0 write pointer were flipped 0.5 ns
apart in one dp_clk cycle (idle of pulse 9). That spoiled records 10 to 15,
and the first copy alone was masked.

## Result

The scope still fails the requirement that a datapath upset spoils at most
one record and never changes the interlock output.

One upset in a Hilbert, CORDIC or capture flop dropped the permit about 1 us
later (21 upsets). The excursion check of the control copies still reads the
single datapath, so this is expected until row D51 is fixed. All 24 interlock
upsets of the first run, rerun by name and time on this netlist, dropped the
permit again.

| Flop | Unit | Upset | Permit low at |
|---|---|---|---|
| capture.offsets[18] | capture | idle of pulse 3, 653,543.3 ns | 654,693.8 ns |
| capture.smp_word[47] | capture | idle of pulse 15, 2,572,793.3 ns | 2,573,918.8 ns |
| cordic.g_lane[1].rotator.x[12][18] | CORDIC | idle of pulse 9, 1,614,103.3 ns | 1,614,956.2 ns |
| cordic.g_lane[1].rotator.x[9][16] | CORDIC | processing of pulse 8, 1,367,943.3 ns | 1,368,818.8 ns |
| cordic.g_lane[2].rotator.g_stage[2].down | CORDIC | processing of pulse 1, 200,053.3 ns | 201,018.8 ns |
| cordic.g_lane[2].rotator.x[9][17] | CORDIC | processing of pulse 13, 2,114,493.3 ns | 2,115,380.0 ns |
| cordic.g_lane[3].rotator.x[11][15] | CORDIC | processing of pulse 0, 39,683.3 ns | 40,556.2 ns |
| cordic.g_lane[3].rotator.x[9][18] | CORDIC | idle of pulse 15, 2,560,323.3 ns | 2,561,218.8 ns |
| cordic.g_lane[6].rotator.x[7][15] | CORDIC | processing of pulse 9, 1,554,833.3 ns | 1,555,756.2 ns |
| hilbert.flat[10] | Hilbert | processing of pulse 5, 823,923.3 ns | 824,980.0 ns |
| hilbert.flat[58] | Hilbert | processing of pulse 4, 739,063.3 ns | 740,118.8 ns |
| hilbert.g_lane[0].filter.level1[5][28] | Hilbert | processing of pulse 7, 1,165,033.3 ns | 1,166,093.8 ns |
| hilbert.g_lane[3].filter.difference[0][12] | Hilbert | idle of pulse 0, 163,743.3 ns | 164,818.8 ns |
| hilbert.g_lane[3].filter.level1[5][27] | Hilbert | idle of pulse 6, 1,118,303.3 ns | 1,119,356.2 ns |
| hilbert.g_lane[3].filter.level2[0][59] | Hilbert | idle of pulse 6, 1,129,323.3 ns | 1,130,356.2 ns |
| hilbert.g_lane[5].filter.level2[0][57] | Hilbert | idle of pulse 0, 169,993.3 ns | 171,018.8 ns |
| hilbert.g_lane[5].filter.product[0][59] | Hilbert | processing of pulse 15, 2,531,533.3 ns | 2,532,593.8 ns |
| hilbert.g_lane[6].filter.level1[0][29] | Hilbert | idle of pulse 10, 1,769,943.3 ns | 1,770,993.8 ns |
| hilbert.g_lane[6].filter.level1[3][30] | Hilbert | idle of pulse 4, 812,373.3 ns | 813,418.8 ns |
| hilbert.g_lane[6].filter.level3[0][28] | Hilbert | processing of pulse 13, 2,112,583.3 ns | 2,113,618.8 ns |
| i_word[12] (Hilbert output) | Hilbert | processing of pulse 15, 2,491,393.3 ns | 2,492,393.8 ns |

These upsets, the four phantom edges below and the 24 interlock upsets of
the first run are listed with their times in
`tests/cases/faults/interlock_upsets.txt`. You rerun just them on a new
netlist with:

```
make faults SCOPE=datapath FAULTS_ARGS="--upsets tests/cases/faults/interlock_upsets.txt --results interlock"
```

On this netlist the list ran in 117 s on the campaign's build (`--reuse
--skip-reference`). It gave 45 `interlock` and 4 `records`, and each of the
25 upsets of this campaign got the same verdict again.

17 upsets spoiled more than one record. None is in a FIFO pointer any more.
Most are in state that lives across pulses without a copy. It sits in the
two-entry FIFOs (`stream_fifo2`) of the descriptor, drain and readout
streams (row D49 added the descriptor and readout ones), in the drainer's
queue, and in the read-side queue and write-side framer of the record FIFO. Four DSP upsets added a phantom edge. "Plus unknown" marks records that
the clean run did not send.

| Flop | Unit | Upset | Records | Mechanism |
|---|---|---|---|---|
| g_segment[0].drain_in_slice.filled_next (net name) | stream slices | pulse 0 | 16: all | The drain word FIFO's fill flag is out of step, and one frame of every later record differs. |
| g_segment[0].desc_slice.filled_next (net name) | stream slices | pulse 1 | 14: 2 to 15, plus unknown | The descriptor FIFO's read pointer flipped. Each later descriptor waits for the next one, so records leave in pairs, two pulses late. |
| g_segment[1].desc_slice.filled_next (net name) | stream slices | idle of pulse 1 | 13: 3 to 15, plus unknown | The same in segment 1. |
| g_segment[0].desc_slice.write_pointer_next (net name) | stream slices | pulse 12 | 4: 12 to 15, plus unknown | The same, write pointer. |
| g_segment[0].drain_in_slice.write_pointer_next (net name) | stream slices | idle of pulse 12 | 3: 13 to 15 | As the first row, from pulse 13. |
| sram.readout.out_fifo.filled_next (net name) | readout and header store | pulse 5 | 11: 5 to 15 | The readout's output FIFO is out of step, and every frame of every later record differs. |
| ethernet.record_fifo.decoder.held_valid (net name) | Ethernet | processing of pulse 1 | 15: 1 to 15 | This is bit 3 of the record FIFO's prefetch count (`queue_stored`). The head reloads from empty queue slots and no later record leaves. |
| ethernet.record_fifo.encoder.data (net name) | readout and header store | pulse 14 | 2: 14, 15 | A flop of the record FIFO's write-side packet framer. No record leaves after it before the run ends. |
| sram.manager.write_state[0] | record manager | pulse 2 | 14: 2 to 15 | The record manager's write state leaves its sequence and no later record is sent. |
| g_segment[1].segment.drainer.queue_front (net name) | segment buffers | processing of pulse 5 | 10: 6 to 15, plus unknown | This is the drainer queue's read pointer. Later trigger entries are taken from the wrong slot, and the records are late and short. |
| g_segment[0].segment.stage_valid | segment buffers | processing of pulse 10 | 5: 11 to 15, plus unknown | The entry decode stage passes a stale trigger entry, so the drainer queue is one entry off from then on. |
| g_segment[1].segment.drainer.drain_pipe[2] | segment buffers | pulse 12 | 2: 12, 13, plus unknown | A phantom line enters the drain line buffer and shifts the words of two records. |
| fit.engine.pass_square (net name) | fit | pulse 3 | 13: 3 to 15 | A sequencing flop next to the engine's arithmetic start. Every later record leaves two pulses late, so the engine runs behind its event queue. |
| cordic.g_lane[4].rotator.x[11][18] | CORDIC | pulse 5 | 12: 5 to 15 and a phantom 16 | A phantom edge advances the voted pulse count, so every later record carries a number one higher. |
| hilbert.g_lane[2].filter.level1[3][29] | Hilbert | processing of pulse 4 | 12: 5 to 15, a phantom 16, plus unknown | The same. |
| hilbert.g_lane[4].filter.level1[2][29] | Hilbert | pulse 10 | 7: 10 to 15 and a phantom 16 | The same. |
| hilbert.flat[356] | Hilbert | pulse 11 | 6: 11 to 15 and a phantom 16 | The same. |

113 upsets left flops different when the run ended without changing more
than one record. As before, most are held data that this stimulus never
rewrites: the drainer's queue front (9), the Ethernet receive head and
descriptor (9), the descriptor crossing's held data (7), the transmit
descriptor (7), the Ethernet buffer release (5), the register agent's held
request (5) and the segment writer's push entry (3). Larger ones are the
segment writer's address (364 and 394 flops), two-entry FIFO pointers (88 to
542 flops) and the record manager's header data (355). 10 of the 113 also
spoiled one record.

## Not run or not checked

- The chip-level RAM scope (`ram_chip`).
- The trigger changes of row D51, which were not in these sources.
- A double upset of two pointer copies was made once, by hand, for one bit.
  The testbench applies only the first of two flips scheduled at the same
  instant, so the two flips were placed 0.5 ns apart.
- The stimulus has no Ethernet receive or register traffic after set-up, no
  freeze, no clock loss and no retraining, and effects later than 16 pulses
  are not seen. An upset in the last interval has only the rest of that
  interval to settle.
- Long-lived registers and units are picked by name, and the pointer copies
  by netlist connectivity.
- `tests/faults/test_netlist_model.py` and `test_judges.py` are in no CI
  list.
