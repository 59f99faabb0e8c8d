# RAM scope aimed at stored block RAM bits, 2026-12-24

The RAM scope on the Ethernet receive buffer observed only 7 of 20 double
errors in the Ethernet record FIFO, below the scope's minimum of 10. The
FIFO keeps each 40-bit codeword in two DP16KD cells in the 36-bit mode. The
first cell stores bits 0 to 35, and the second stores bits 36 to 39 on
DIA0 to DIA3 and nothing else. The aim of every block RAM but the receive
buffer drew its bits from all 18 bits of a storage word, so most upsets in
the second cell landed in bits that are never written or read.

## Fix

The scope now takes the stored bits of every DP16KD from the data inputs
that the netlist drives, for each width the netlist uses, and indexes them
as the EBR model of the campaign does. A 36-bit word takes an even storage
word (DIA) and the odd one after it (DIB), an 18-bit word takes one storage
word (DIA or DIB), and a 9-bit storage word holds two words in its bits 0
to 8 and 9 to 17. A cell's share of the RAM word follows from its slice
number in the name that yosys gives it (`<memory>.<row>.<slice>`). The
scope lists, for each block RAM, the width of the RTL word and the bits that
stay inside one SECDED codeword in every use of the word:

| Memory | RTL word | Codeword groups | Cells in the netlist | Stored bits |
|---|---|---|---|---|
| Ethernet receive buffer | 13 bits | 13 bits (one byte) | 2, 9-bit | 9 and 4 of each half |
| Ethernet record FIFO | 40 bits | 40 bits | 2, 36-bit | 36 and 4 |
| header store | 72 bits | 72 bits | 2, 36-bit | 36 and 36 |
| readout packet buffer | 72 bits | 18 bits | 2, 36-bit | 36 and 36 |
| fit trace buffer 0 and 1 | 36 bits | 36 bits | 2 each, 18-bit | 18 and 18 |
| segment 0 and 1 halves | 18 bits | 18 bits | 8 each, 18-bit | 18 |

A packet buffer word holds either one 72-bit header codeword or four 18-bit
sample codewords, so its groups are the 18-bit lanes. The fit trace
buffers' second cells leave the encoder's seven zero data bits open on
port A, but the scrub port B writes all 18, so they count as stored. Every
stored bit of these cells has a connected read output.

A single error now goes to a stored bit. Both bits of a double error go to
stored bits of one codeword group in one storage word, and in a 9-bit cell
the half is drawn first, as before. The receive buffer's 40 upsets are
therefore those of the record of the RAM scope on the Ethernet receive
buffer (same cells, words, bits and times). The scope stops before any run, with a message that names the
memory, on a block RAM without a listed layout, a cell whose name has no
slice number, a cell that stores a bit beyond the RTL word, cells that do
not store the top bit of the word, a cell with a width other than 9, 18
or 36, and a cell with no two stored bits in one codeword. The LUT RAMs
(port B FIFO, fit event queue, trigger entry FIFOs) keep their aim over all
four bits of a cell.

On the synthesized netlist the scope printed, for example:

    ram_chip: Ethernet record FIFO: 2 block RAM cells store 40 of the 40 bits of a word, in codewords of 40 bits
    ram_chip: readout packet buffer: 2 block RAM cells store 72 of the 72 bits of a word, in codewords of 18 bits

All 320 block RAM upsets that the run placed were compared with the
netlist's driven inputs after placement: none hit an unstored bit, and no
double error spans two codeword groups. 29 of the record FIFO's 40 upsets
went to the second cell (14 double errors).

Two judge tests were added. The first draws 400 upsets in each of eight
planted DP16KD cells (the record FIFO's two 36-bit cells with one open
input, fit trace buffer 0 as two 18-bit cells with the seven zero bits
open, the packet buffer's two 36-bit cells with two open inputs and the
receive buffer's two 9-bit cells) and maps every bit back through the
DP16KD model's indexing to its driven input and codeword. On the previous
aim 684 of the 3,200 draws hit an unstored bit. With the half draw of a
9-bit cell removed, 227 double errors spanned the two bytes of one storage
word. The second test plants a block RAM without a layout, a record FIFO
cell storing bit 40, a record FIFO without its second cell and a cell name
without a slice number, and expects the scope to stop on each. With the
top-bit check taken out, the record FIFO without its second cell went
through, and the test failed.

## Run

The netlist was synthesized from 8b7ae57 (sources hash e5a2feb734c31b49,
no RTL change) with the change above uncommitted in the scope and judge
tests: 44,495 flops and 149 memories, synthesis 608 s and build 1,660 s.
The clean run sent 64 frames and 16 records and answered 16 of 16 echo
requests.

    python3 tests/faults/campaign.py --scope ram_chip --jobs 3 --build-jobs 2 --keep --build-only
    python3 tests/faults/campaign.py --scope ram_chip --jobs 3 --build-jobs 2 --keep --reuse --stop-after 10200

The second command placed 520 upsets in 144 runs. All 144 interval runs
finished, but most upsets leave a correction counter or a record count
changed at the check, so they are run again as single full-length runs,
which took about 110 s each on the shared machine (three processes beside
place-and-route and another campaign). At 1.6 runs a minute the 262 queued
single runs would have ended after the time allowed, and the two Ethernet
memories came last in the queue. The invocation was stopped after 3,844 s
with 261 upsets judged. Its saved run logs were judged again with the
scope's own judge, which gave the verdicts of its log for all 261 and the
counters that the table needs. The rest was run in further invocations of
the same netlist and the same placed upsets, selected by `--match`:

    python3 tests/faults/campaign.py --scope ram_chip --jobs 3 --build-jobs 2 --keep --reuse --match "^Ethernet" --results ram_chip_ethernet
    python3 tests/faults/campaign.py --scope ram_chip --jobs 3 --build-jobs 2 --keep --reuse --skip-reference --match "<names of the double errors not yet judged>" --results ram_chip_doubles

The invocations are A (the second command, stopped, 3,844 s), B (Ethernet
memories, 3,103 s) and C (double errors, 4,613 s). B also ran the RTL
reference, which sent the same 64 frames as the clean netlist. An upset
judged in two invocations (the 20 receive buffer single errors, in A and B)
is counted once, with the same verdict in both.

| Memory | Single errors | Masked | Counted as corrected | Double errors | Flagged | Counted, record unchanged | Not flagged | Unobserved | Time |
|---|---|---|---|---|---|---|---|---|---|
| Ethernet receive buffer | 20 | 20 | 0 | 20 | 20 | 0 | 0 | 0 | A, B |
| Ethernet record FIFO | 20 | 20 | 20 | 20 | 20 | 0 | 0 | 0 | B |
| external SRAM | 18 of 20 | 18 | 0 | 20 | 20 | 0 | 0 | 0 | A, C |
| fit event queue | 12 of 20 | 12 | 0 | 20 | 6 | 7 | 0 | 7 | A, C |
| fit trace buffer 0 | 5 of 20 | 5 | 0 | 20 | 20 | 0 | 0 | 0 | A, C |
| fit trace buffer 1 | 19 of 20 | 19 | 0 | 20 | 18 | 0 | 0 | 2 | A, C |
| header store | 16 of 20 | 16 | 0 | 20 | 17 | 2 | 1 | 0 | A, C |
| port B FIFO | 20 | 20 | 0 | 20 | 18 | 2 | 0 | 0 | A, C |
| readout packet buffer | 20 | 20 | 0 | 20 | 20 | 0 | 0 | 0 | A |
| segment 0 halves | 0 of 20 | | | 20 | 20 | 0 | 0 | 0 | C |
| segment 0 trigger entry FIFO | 5 of 20 | 5 | 2 | 20 | 15 | 1 | 0 | 4 | A, C |
| segment 1 halves | 18 of 20 | 18 | 18 | 20 | 20 | 0 | 0 | 0 | A, C |
| segment 1 trigger entry FIFO | 20 | 20 | 15 | 20 | 15 | 0 | 0 | 5 | A |
| total | 193 of 260 | 193 | 55 | 260 | 229 | 12 | 1 | 18 | 11,560 s |

Every double error was judged. Every single error that was judged was
masked, and no upset changed the interlock pin. The record FIFO now
observes 20 of 20 double errors (7 before): 19 left a sample as 0x8000
and one ended its packet with tx_er, 14 of them in the second cell. Every
memory has at least 13 observed double errors. 67 single errors were placed
but not run, because their single runs came last in the queue of A.

One double error was not flagged, in the header store (cell 145, word 48,
bits 4 and 16, before the read of pulse 3). The record left with the raised
record count, but under pulse number 65,555 (0x10013) instead of 3, and its
slot byte read 0x13 instead of 0x03. The judge pairs a renumbered record
with the missing clean record by its timestamp and slot, and here the slot
was changed by the same codeword, so it found the record of pulse 3 missing
and an extra one of pulse 65,555:

    ram_chip: not_flagged: header store cell 145 word 48 bits [4, 16] (header store) at 547343.3 ns (before a read of pulse 3) 3 of 6 changes without a mark of this memory (packet count, record count), first pulse 3 header: missing, marks none

Whether a record under a wrong number and slot, marked only by its count,
meets the requirement was not decided, and the verdict stays a failure.

Final lines of each invocation (the rows outside a `--match` report
`few_observed` with 0 of 0, 22 lines in B and 19 in C, not repeated here):

    A: ram_chip: 209 runs done, 258 upsets judged, 0 failures, 262 runs left, 3844 s
    B: ram_chip: the RTL under the same testbench sends the same 64 frames
    B: ram_chip: 102 upsets judged, verdicts {'masked': 40, 'flagged': 40, 'few_observed': 22}, 3103 s
    B: FAIL
    C: ram_chip: 151 upsets judged, verdicts {'flagged': 119, 'counted': 12, 'not_flagged': 1, 'few_observed': 19}, 4613 s
    C: FAIL

## Not run

- 67 single errors (20 in segment 0 halves, 15 in fit trace buffer 0, 15
  in segment 0 trigger entry FIFO, 8 in the fit event queue, 4 in the
  header store, 2 in the external SRAM, 2 in segment 1 halves and 1 in fit
  trace buffer 1) were never run. Segment 0 halves therefore have no single
  error, and fit trace buffer 0 and segment 0 trigger entry FIFO have 5 each,
  below the scope's minimum of 10.
- The scope was not run in one invocation, so no single invocation ends
  with the scope's own PASS or FAIL over every memory.
- The LUT RAMs keep the aim over all four bits of a cell, although some of
  their cells hold constant inputs. The trigger entry FIFOs' unobserved
  double errors (4 and 5) and the fit event queue's 7 were not traced.
- The renumbered header store record above is not resolved.
