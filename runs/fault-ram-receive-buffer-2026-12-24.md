# RAM scope on the Ethernet receive buffer, 2026-12-24

The RAM scope failed on 9e67ca3 because the Ethernet receive buffer got no
upset (`runs/fault-ram-chip-2026-12-24.md`). The transmitter reads the
buffer only for the body of an echo reply (identifier, sequence number and
data, from frame byte 38 on); every other answer is built from the frame
descriptor. The RTL now takes the buffer decoder's registered uncorrectable
flag with its byte. An uncorrectable echo byte asserts tx_er from that byte
to the end of the FCS, so the receiver drops the reply, and is counted in
status counter 19 (address 0x0043). A corrected byte is not counted.

The scope's runs now carry four ICMP echo requests with a 36-byte payload
in each of the four upset intervals. The clean run answers all 16, and the
RTL under the same testbench sends the same 64 frames. The buffer's upsets
are aimed at reads of body words during a reply, and both bits of a double
error land in one byte's codeword, on bits that the block RAM cells store.
Echo replies are paired by sequence number: a single error must leave every
reply and record equal to the clean run, and a double error must leave the
reply unchanged or end it with tx_er. The judge tests plant a changed reply
without tx_er, which is judged `not_flagged`.

The runs were made on the synthesized netlist of 64eab51 (the RTL of
afe433b) with the receive buffer change, limited by `--match` to the named
memories. Every other memory therefore reports "0 of 0 observed" and each
invocation ends in `FAIL`; the full scope was not run.

| Memory | Single errors | Masked | Counted as corrected | Double errors | Flagged | Counted, record unchanged | Not flagged | Unobserved | Time |
|---|---|---|---|---|---|---|---|---|---|
| Ethernet receive buffer | 20 | 20 | 0 | 20 | 20 | 0 | 0 | 0 | 763 s |
| readout packet buffer | 20 | 20 | 0 | 20 | 20 | 0 | 0 | 0 | 2,676 s for the three |
| header store | 20 | 20 | 1 | 20 | 16 | 4 | 0 | 0 | |
| Ethernet record FIFO | 20 | 20 | 9 | 20 | 6 | 1 | 0 | 13 | |

Every double error of the receive buffer ended its reply with tx_er and
moved counter 19. The record FIFO row misses the scope's minimum of 10
observed double errors (7 of 20). 13 of its double errors fell in the
FIFO's second block RAM cell, which stores only 4 of its 18 data inputs,
because the aim of every memory but the receive buffer still draws bits
from all 18 of a row; the receive buffer's draws now come first from the
same random stream, so the record FIFO got other words than on 9e67ca3
(11 observed there). Aiming every block RAM at its stored bits is open.
