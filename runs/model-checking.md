# Protocol model checking

Two Murphi models in `formal/` are checked with rumur before the protocol RTL
is complete. `make model` (or `make -C formal`) generates each verifier,
compiles it with `cc -O2 -mcx16 -lpthread`, runs it with two threads under a
300 s limit and fails on any error, deadlock, unparsed report or time-out.
`make -C formal planted` plants each bug listed below in a scratch copy under
`build/formal/` and fails unless the checker reports it with the expected
message. Neither target runs in CI.

## Ownership model

`formal/ownership.m` follows the messages that pass segment halves, trace
buffers, SRAM slots, header entries and register requests between the
capture, the fit engine, the record manager, the drain, the scrubber, the
readout, the freeze, the clock-loss sequence and the register path. Every
step is one rule, so each crossing can be overtaken by any other. A message
that its receiver does not expect in its state ends the run with an error.

The model is checked in four parts selected by the constant `PART`, because
the product of all four ran past the limit (more than 18 million states at
212 s and still growing). Parts 1, 3 and 4 keep the segment, slot and
record path and each adds one source of collisions. Part 2 holds only the
register path, whose one effect on the rest, a release of the freeze, part
1 allows at any step.

| Part | Target | Adds | States | Rules fired | Time |
|---|---|---|---|---|---|
| 1 | `ownership` | freeze and release at any step | 9,274,560 | 45,110,048 | 99 s |
| 2 | `registers` | register requests, lossy network, retries, timeouts | 2,086 | 7,347 | 0 s |
| 3 | `clock-loss` | port clocks stop and return at any step | 16,708,868 | 99,445,729 | 175 s |
| 4 | `scrub` | scrub read-modify-write of halves | 1,982,544 | 10,923,734 | 21 s |

All four parts and the pipeline model pass. The whole `make -C formal` took
5 min 38 s of wall time with two verifier threads, and the slowest part
(clock loss) stays 125 s inside its limit:

```
ownership: passed, 9274560 states, 45110048 rules, 99 s
clock_loss: passed, 16708868 states, 99445729 rules, 175 s
scrub: passed, 1982544 states, 10923734 rules, 21 s
registers: passed, 2086 states, 7347 rules, 0 s
sram_pipeline: passed, 261648 states, 2722536 rules, 16 s
```

Sizes: two pulses in flight, two slots, two live header entries, pulse
numbers modulo 4, two halves in the leading segment unit, one trace buffer
per edge type, report, descriptor and fit queues two deep, one completed
record waiting for readout, one register request at a time with a one-bit
sequence number, and a network two requests deep.

The checks are:

- ownership: the capture writes only the ring half it armed, a drain owns the
  half it reads, the scrubber never writes a half that the capture owns, no
  drain writes a slot for a pulse that started while frozen, and no drain
  writes a slot that the readout is reading;
- data: every slot header, live header and stored segment read out carries
  the tag of the pulse whose record is being sent, and every register reply
  carries the status of the one execution of its request;
- order: each unit's descriptors arrive in trigger order, and records complete
  in pulse order;
- deadlock: from every state the environment can go quiet (no new pulse,
  clock stop, freeze, scrub or request), and every quiet state must reach
  the idle state, in which every half is free or armed, every queue is
  empty and the register path is idle. The verifier runs with
  `--deadlock-detection stuck` and only the idle state may rest.

The model leaves out the following:

- the trailing unit's halves, whose protocol repeats the leading unit's, so
  trailing segments are always lost in the model and the trailing drain is
  not exercised;
- the trace buffers in part 1 (fit results are reported at the trigger) and
  the freeze in parts 3 and 4, so clock loss, freeze and scrub never meet in
  one run;
- the readout's steps in part 1, where a record is sent in one step (parts 3
  and 4 keep them), and the DUMP_SLOT command;
- timing: segment length, pulse period and timeouts are replaced by free
  interleaving, with the one timing assumption named in decision 11;
- the sram_clk reset, which appears only as an acknowledge that can be late
  without bound, and the eth_rx_clk reset;
- sample data, SECDED and uncorrectable words, which are checked in the
  pipeline model and the testbenches.

## SRAM pipeline model

`formal/sram_pipeline.m` follows the command queue of the SRAM controller
cycle by cycle, one rule per sram_clk cycle with that cycle's new requests. It
contains every table of `sram_queue.sv`: the drain, scrub and readout
requests, the arbiter, the hazard table of the last two commands, the
command pipeline from grant to decoded data (five stages), the bus drive
pipelines and the scrub state machine with its stale flag. Memory is two
words of one data bit and a corrupted flag. Upsets and scrub ticks arrive
between any two cycles.

| Target | Words | States | Time |
|---|---|---|---|
| `pipeline` | 2 | 261,648 | 16 s |

The checks are: the scrub never writes back a value other than the last one
drained into the word, a readout read returns the last value drained into
the word before the read was granted, memory holds the last drained value
whenever no write to the word is in flight, no cycle has both a read and a
write data transfer on the bus, and from every state the queue can empty
(a rumur liveness property).

The model assumes that the SRAM samples its array in the cycle the read
command is at the pins and writes the array at the end of the write's data
cycle. Both drain units share one request port, because the arbiter serves
one command a cycle and the round-robin choice between the units does not
affect the checked properties. Two drain ports ran past the limit in the
liveness phase (2.1 million states, more than 300 s). The first version,
which also took upsets and scrub ticks as inputs of the cycle rule, fired 450
rules a state and was stopped after 30 minutes.

The stall and bypass rules are those of `rtl/sram/sram_queue.sv` as it stood
during this run. The ordering note for that folder was not present, so the
RTL itself was modelled. The RTL has one rule that the interface document
does not give: a scrub read or readout read waits while either of the last
two issued commands is a write to the same word. Without it the interface
document's cancel rule is not sufficient (counterexample P2 below).

## Decisions the specification must state

| No. | Rule | Model check that needs it |
|---|---|---|
| 1 | Every trigger queues exactly one descriptor at the trigger, in trigger order. A stored segment's descriptor is passed on only when its half is sealed, and a lost one waits behind it. | descriptor order |
| 2 | The record manager takes a descriptor or fit result only for an open pulse. One that arrives before its pulse report waits in its queue. | planted bug 1 |
| 3 | A pulse report claims its header entry. The claim cuts a readout of that entry in progress and drops a record of that entry waiting in the readout queue, and both are counted. | counterexample C2, planted bug 6 |
| 4 | A live pulse uses header entry 32 + pulse number mod 32. A release of the freeze does not move live entries. | counterexample C3 |
| 5 | Records complete in pulse order. A complete pulse waits while the pulse before it is open. | planted bug 5 |
| 6 | The freeze state is sampled at the leading trigger and carried with the pulse report. A live pulse's drain reads and releases its halves and writes no SRAM word. | planted bug 3 |
| 7 | The copies stop ECLKSYNCB when they enter clock loss and keep it stopped until the restart, so a port clock that returns during the seal cannot clock dp_clk. | planted bug 2 |
| 8 | After a seal timeout the ADC domain reset is asserted, but the seal request stays raised until it is acknowledged. A half in post-trigger capture is left for the sram_clk side to seal. The restart waits until the acknowledge has returned to zero. | deadlock, order |
| 9 | The ADC domain reset frees the half that the ring was writing and never a sealed or draining half. A pulse cut before its trailing trigger is reported again with the no-trailing-edge flag and gets no trailing descriptor or fit. | counterexample C1 |
| 10 | The scrubber sweeps only sealed and draining halves. A drained half is released only after any scrub read-modify-write to it has finished. | planted bug 4 |
| 11 | The responder never gives up on a request that the agent holds. The agent times out after 2^10 ctrl_clk cycles (20.5 us) and the responder after 2^17 eth_rx_clk cycles (1.05 ms), which must stay the longer with the crossings added. A response refused by the agent timeout is stored like any other. | planted bug 7 |
| 12 | The register bus protects only against a repeat of the last executed sequence number. The host sends a new request only after the reply to the previous one. A duplicate of an older request that arrives after a newer one is executed again. The model's network keeps request order. | assumption |
| 13 | Drain writes have priority over scrub write-backs, scrub reads and readout reads, one command a cycle. | pipeline |
| 14 | A scrub read or readout read of a word waits while either of the last two commands issued is a write to that word. | counterexamples P2, P3 |
| 15 | A drain write granted to the scrub's word in any cycle from the scrub read's grant to its write-back cancels the write-back. | counterexample P1 |
| 16 | Read data and write data are both on the bus two cycles after the command is at the pins, so reads and writes can alternate every cycle. | counterexample P4 |

## Counterexamples found during development

**C1, trailing descriptors skip a pulse cut by clock loss.** The first order
check expected a trailing descriptor for every pulse number. In the trace,
pulse 0 triggers, the clocks stop before its trailing edge, the seal times
out, capture restarts, and pulse 1 runs to its trailing trigger. Pulse 1's
trailing descriptor then arrives while pulse 0 has none. The design was
right and the check was wrong. The rule is decision 9, and the check now
compares with the older open pulse unless that pulse is flagged with no
trailing edge. Test: `tests/cases/protocol/clock_loss_cuts_pulse.txt`.

**C2, a claim overwrites the header of a record waiting for readout.**
Record 0 completes and waits in the readout queue. Pulse 2 triggers, and its
report claims slot 0 before the readout takes record 0, so the readout sent
pulse 2's header as record 0 ("slot header holds another pulse", 21 rules
deep). The claim only cut a readout in progress. The fix is decision 3,
which matches `sram_readout.sv`. Test: `claim_drops_queued_record.txt`.

**C3, a release reuses an open live entry.** Ring frozen, live pulses 0 and 1
trigger, pulse 0's report takes live entry 0, the release resets the live
index, and pulse 1's report, still marked frozen, takes live entry 0 again
("live header holds another pulse", 19 rules). The record manager RTL resets
its live index on release in the same way. The fix is decision 4. Test:
`release_with_live_pulse_open.txt`.

The first run of the combined ownership model, and then of part 1 with
freeze and scrub together, ran past the limit. The model was split into
parts, the slot and live headers keep only the ring round, sent live headers
and completed pulses' freeze flags are forgotten, and rumur's liveness
check was replaced by the quiet-state deadlock check, whose phase alone ran
at about 10,000 states a second.

## Planted bugs

Each row is made by `make -C formal planted` (54 s in all) in a scratch copy,
and every one was caught. The counterexample is left in
`build/formal/<name>.log`.

| No. | Name | Bug | Part | Reported | Trace |
|---|---|---|---|---|---|
| 1 | planted_descriptor_early | descriptor taken before its pulse report | 1 | descriptor before its pulse is open | 3 rules |
| 2 | planted_clock_runs_in_loss | ECLKSYNCB not stopped during clock loss | 3 | invariant "capture writes only its own half" | 6 rules |
| 3 | planted_freeze_overwrite | a live pulse's drain writes its slot | 1 | drain writes a slot while frozen | 7 rules |
| 4 | planted_release_under_scrub | drained half released under scrub | 4 | scrub writes a half that capture owns | 11 rules |
| 5 | planted_records_any_order | records complete in any order | 1 | records out of pulse order | 18 rules |
| 6 | planted_no_claim_cut | a claim does not cut the readout | 4 | slot header holds another pulse | 21 rules |
| 7 | planted_responder_abandons | responder times out while the agent holds the request | 2 | request executed twice | 12 rules |
| P1 | planted_no_cancel | drain write does not cancel the scrub write-back | pipeline | scrub writes back an older value | 11 cycles |
| P2 | planted_no_scrub_stall | scrub read not stalled after a write to its word | pipeline | scrub writes back an older value | 12 steps |
| P3 | planted_no_read_stall | no read stalled after a write to its word | pipeline | readout returns a stale value | 3 cycles |
| P4 | planted_read_latency | read data one cycle earlier than write data | pipeline | bus conflict | 4 cycles |

The short traces read as follows.

- 1: the leading trigger sends its pulse report and descriptors; the trailing
  descriptor (lost) is taken before the report arrives. With PRETRIGGER at
  4095 the sealed descriptor can do the same, and the record manager RTL
  then drops the segment's words. Test: `descriptor_before_pulse_report.txt`.
- 2: the clocks stop after the trailing trigger, clock loss is entered, the
  clocks return, and the sram_clk side seals the half that the capture is
  still writing. Test: `clock_return_during_seal.txt`.
- 4: the scrubber reads the draining half, the drain ends and releases it,
  the ring takes it and captures a new segment, and the scrub write-back
  lands in it. Test: `release_half_under_scrub.txt`.
- 7: the host sends a request and retries it, the responder issues it, gives
  up, the copies execute it, the retry is issued and executed again. Test:
  `register_retry_after_timeout.txt`.
- P2: a drain write of 1 to word 0, a scrub read of word 0 in the next cycle
  (before the write data reaches the SRAM) reads the old 0 with an upset, and
  the write-back of the corrected 0 is not cancelled because the drain was
  granted before the scrub read. Test: `scrub_read_after_drain_write.txt`.
- P1, P3 and P4: tests `scrub_cancel_by_drain.txt`,
  `readout_read_after_drain_write.txt` and `bus_data_cycles.txt`.
- 3, 5 and 6: tests `freeze_during_drain.txt`, `records_in_pulse_order.txt`
  and `readout_cut_by_claim.txt`.

## Differences from the RTL

These were read from the RTL as it stood during this run and are where it
differs from the rules above. They were not simulated.

| Rule | RTL | File |
|---|---|---|
| 2 | A descriptor that matches no open pulse is accepted and its drain words are dropped. | `rtl/sram/record_manager.sv` |
| 4 | The live index counts frozen pulses and is reset by the release. | `rtl/sram/record_manager.sv` |
| 5 | Whichever open pulse is complete is recorded first. | `rtl/sram/record_manager.sv` |
| 7 | ECLKSYNCB is stopped only in the first 12 steps of the restart. | `rtl/ctrl/ctrl_copy.sv` |
| 8 | The seal request is raised only in clock-loss mode, so it drops at the timeout; a stale acknowledge is kept out by a 32-step minimum. | `rtl/ctrl/ctrl_copy.sv` |
| 14 | Present in the RTL (two-command hazard), absent from the interface document. | `rtl/sram/sram_queue.sv` |

Nothing else was run. The counterexample tests are descriptions for the
testbench and have not been run against the RTL.

## Numbering at confirmation, 2026-12-24

The ownership model now numbers a pulse when its excursion window is
confirmed, as the control copies do, so a phantom lead takes no number. To
keep every target decided, the model shifts all stored pulse numbers down
by two when the count reaches two (numbers n and n+2 name the same slot and
header entry), forgets a slot's header once its record has left, keeps the
fit queue sorted, and stops the clock and enters clock loss in one step.
Part 3 sends a record in one step, and part 4 keeps the readout steps and
the claim that cuts a readout. The clock-loss part is split in two:
`clock-loss` stops the clocks, as often as it likes, only while no lead
waits for its number, and `clock-loss-cut-lead` stops them once, while a
lead waits. The pair leaves out a run in which a lead is cut and the clocks
then stop again. Without the split, part 3 still had 2.1 million states
queued after 931 s.

`make -k -C formal all`, two threads, 300 s limit, on the RTL of this
change (10 min 27 s wall, on a machine shared with place and route):

| Target | States | Time | Result |
|---|---|---|---|
| `ownership` | 857,296 | 15 s | pass |
| `phantoms` | 1,519,678 | 30 s | pass |
| `clock-loss` | 8,914,578 | 175 s | pass |
| `clock-loss-cut-lead` | 10,443,496 | 207 s | pass |
| `scrub` | 2,191,460 | 44 s | pass |
| `registers` | 2,086 | 0 s | pass |
| `pipeline` | 261,648 | 20 s | pass |
| `training` | 16,310 | 3 s | pass |
| `training-restart` | | 0 s | fails: training started without a request (F2, open) |
| `training-free-clocks` | | 0 s | fails: training request withdrawn without a start (F1, open) |

All 16 planted bugs were caught with their expected messages, among them
the new `planted_stale_items`, which removes the guard that keeps a lead's
items within two numbers of the count. `make -C formal ci` took 5 min 46 s
on the shared machine, most of it compiling 20 verifiers. The two
clock-loss targets end 125 and 93 s inside their limit, a thin margin on a
loaded machine.
