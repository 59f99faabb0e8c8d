# Chip-level RAM fault campaign on the record marks, 2026-12-23

The `ram_chip` scope ran on the netlist of commit 50906c0 (source hash
f748f51c0ff9642a, Yosys 0.69+post, Verilator 5.046, 43,745 flops). This
RTL adds fit status bit 6 for uncorrectable trace words, dropped capture
words and event queue entries, the plain copy of each event queue entry,
and the record FIFO's marks (0x8000 samples, a packet with a bad header
word ended with TX_ER). The judge of be95e67 compares every record packet
with the clean run's, accepts only a mark listed for the memory, aims each
upset at a word that the clean run writes and reads again in the same
interval, and fails a memory with fewer than 10 observed single or double
errors.

```
python3 tests/faults/campaign.py --scope ram_chip --jobs 5 --build-jobs 4 --stop-after 8400 --keep
```

The clean run sent 48 frames of 16 records, and the RTL under the same
testbench sent the same 48. The 444 upsets ran in 340 runs and 223 single
reruns, 4,206 s in all, with the release routes and benches on the machine.
Every run started.

| Memory | Single: masked | Single: counted as corrected | Double: flagged | Double: counted, record unchanged | Double: not flagged | Double: unobserved |
|---|---|---|---|---|---|---|
| external SRAM | 20 | 2 | 20 | 0 | 0 | 0 |
| readout packet buffer | 20 | 0 | 20 | 0 | 0 | 0 |
| port B FIFO | 20 | 0 | 17 | 2 | 0 | 1 |
| fit trace buffer 0 | 20 | 10 | 15 | 0 | 5 | 0 |
| fit event queue | 20 | 8 | 4 | 6 | 0 | 10 |
| Ethernet record FIFO | 20 | 7 | 10 | 1 | 0 | 9 |
| header store | 20 | 1 | 7 | 2 | 11 | 0 |
| segment 0 halves | 20 | 12 | 6 | 0 | 0 | 14 |
| segment 1 halves | 20 | 13 | 1 | 0 | 0 | 19 |
| segment 0 trigger entry FIFO | 20 | 20 | 0 | 6 | 14 | 0 |
| segment 1 trigger entry FIFO | 20 | 19 | 0 | 6 | 14 | 0 |
| fit trace buffer 1 | no upset | | | | | |
| Ethernet receive buffer | no upset | | | | | |
| total | 220 | 92 | 100 | 23 | 44 | 53 |

Every single error was masked and observed, and no upset changed the
interlock pin. The scope fails, on the rows below.

## Failures

- The trigger entry FIFOs (28 double errors) have no mark in the record
  format. A double error in an entry changes the segment descriptor or
  loses the record (up to 61 packets of one record), and only counter 4 or
  7 tells of it. This stays open.
- The header store (11). Ten changed a fit or a segment flag of one record
  and raised that record's uncorrectable count. The judge of this run
  asked a changed fit for status bit 6 alone. The header store holds the
  fits and flags, and the interface counts its words in the record's
  count, so commit 44c7438 lets a raised count mark them; these ten were
  not run again under that rule. The eleventh changed pulse 3's number to
  134,217,731: the record left under the wrong number with its count
  raised, and the record of pulse 3 is missing.
- Fit trace buffer 0 (5). The header of each carries status bit 6, but
  its sample packets are judged both missing and not in the clean run. The
  packets were not compared byte by byte, so whether they changed or the
  judge keyed them differently is not known.
- Segment halves (6 and 1 observed double errors of 20) and the two
  memories without an upset: the stimulus reads only the words of a
  drained segment, so most double errors in a segment half fall on words
  never drained; the second fit trace buffer is only scrubbed in this
  stimulus, and the stimulus has no receive traffic.

Against the run of 0854207, the fit trace buffer's 20 unmarked double
errors are now marked (15 pass, 5 as above), the port B FIFO's 15 unmarked
drops are marked by the blanked flag or status bit 6, the record FIFO's
unmarked samples are sent as 0x8000, and the event queue no longer spoils
the following fits.
