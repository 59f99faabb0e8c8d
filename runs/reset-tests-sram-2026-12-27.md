# Reset tests of the SRAM controller, 2026-12-27

The RTL is that of 1021b31 and was not changed. The test sources are those
of 270c406 (SRAM unit bench), b3eed50 (top-level case and its plant) and
873c68e (reset sweep); every run below was made from a working tree whose
files equal those commits. No synthesis, place and route, directed suite,
coverage run or upset campaign was run for this record.

## The fault

In `rtl/sram/sram_queue.sv`, the reset branch of the read tag pipeline
clears `tag_read`. With that one assignment replaced by an empty statement,
`make ci` of 1021b31 passes. The tags then hold through an sram_clk reset,
and the reads in flight when it asserts are returned after it, to a readout
that was reset with the queue. No bench of 1021b31 reset the controller
while a readout read was in flight: the SRAM unit bench reset it at start
and in a drain, and the top-level reset cases reset sram_clk between
pulses, in a drain and across a leading edge. Dropped reset assignments are
invisible at power-up in Verilator, whose flops start at zero by default.

## SRAM unit bench (`tests/unit/sram/run.sh`)

The stimulus resets the controller eight times while the readout counts a
record, 0 to 7 edges after its third read grant, then seven times 0 to 6
edges after a scrub read grant. Each readout reset loses the record being
counted and is followed by a record that must arrive whole. A new check
counts the readout and scrub reads granted and returned since each reset.

Committed RTL: `222 packets, 206035 checks, 0 errors`, PASS; breaks 1 to 23
each caught. The bench's log gives the reads in flight at each reset:

    1631225000 reset for 8 cycles, 0 edges after a readout read, with 4 in flight
    ...
    1875035000 reset for 8 cycles, 7 edges after a readout read, with 7 in flight
    1892775000 reset for 8 cycles, 0 edges after a scrub read, with 1 in flight
    ...
    1893765000 reset for 8 cycles, 6 edges after a scrub read, with 1 in flight

With `tag_read <= '0;` dropped (sweep row `sram_queue_211` below):
`FAIL returns: read word 1 returned after the reset, with 0 reads granted
since it`. A first version of the stimulus, with one reset, also failed on
it in the records after the reset (`pulse51.0: 24 bytes differ`).

Mutation row M04 (`tests/mutation/table.csv`) drops the same line and
requires `tests/run_unit.py --only sram` to fail. `run_mutants.py` on the
first version of the stimulus: `4 caught, 0 survived, 0 not applicable` in
90 s. CI runs it on every stop.

## Top-level case `reset_sram_read`

Two ordinary pulses (`r1_holdoff --pulses 2`) at SEG_LOG2 6. The sram_clk
reset is forced at the sram_clk edge after the readout's third read grant
of pulse 0's record; the judge is the reset cases' judge, pulse 0's record
lost and pulse 1's judged against the model.

Committed RTL, 440 s:

    TB 2699706000 ps resets: 2 readout reads in the SRAM queue's tag pipeline
    TB 2699706000 ps resets: sram reset asserted at sample 195612
    reset_sram_read: PASS in 440 s
      pulse 0 from sample 12801: no record expected
      pulse 1 from sample 716804: judged against the model
      records: 3 expected packets, 3 received

With `tests/cases/resets/queue_read_tags_kept.patch` applied, 434 s:

    reset_sram_read: FAIL in 434 s
      packet 1 (samples of pulse 1, segment 0, packet 0): sample 508: expected -1557, got 0; sample 509: expected -882, got 0; ...
      packet 2 (samples of pulse 1, segment 1, packet 0): sample 508: expected -137, got 0; sample 509: expected -77, got 0; ...

An earlier run with three pulses took 671 s on the committed RTL and 652 s
on the patched one, with the same four samples of every sample packet after
the reset at zero. `make tb-plant-read-tags` runs the patched case in CI and
passes only if those packets are reported.

## Reset sweep (`make reset-sweep`)

Every one-line assignment in a reset branch of `sram_queue.sv`,
`sram_readout.sv`, `record_manager.sv` and `header_store.sv`, dropped alone,
judged by the SRAM unit bench of 270c406; 11 minutes on 8 jobs. The
unchanged sources pass. Of 122 mutants, 12 are caught and 110 pass:

| Mutant (file, line) | Dropped assignment | First failure |
|---|---|---|
| sram_queue 211 | `tag_read <= '0;` | returns: read word 1 returned after the reset, with 0 reads granted since it |
| sram_queue 212 | `tag_scrub <= '0;` | scrub returns: scrub word 5 returned after the reset, with 4 scrub reads granted since it |
| sram_queue 213 | `return_read <= 1'b0;` | returns: read word 1 returned after the reset, with 0 reads granted since it |
| sram_queue 214 | `return_scrub <= 1'b0;` | scrub returns: scrub word 1 returned after the reset, with 0 scrub reads granted since it |
| sram_queue 242 | `decoded_read <= 1'b0;` | returns: read word 1 returned after the reset, with 0 reads granted since it |
| sram_queue 243 | `decoded_scrub <= 1'b0;` | scrub returns: scrub word 1 returned after the reset, with 0 scrub reads granted since it |
| sram_queue 308 | `scrub_state <= SCRUB_IDLE;` | timeout |
| sram_readout 213 | `queue_read <= '0;` | timeout |
| sram_readout 214 | `queue_write <= '0;` | timeout |
| sram_readout 408 | `state <= READOUT_IDLE;` | read_reset0: 41 bytes differ |
| sram_readout 424 | `outstanding <= '0;` | timeout |
| record_manager 408 | `open_valid <= '0;` | early42: 43 bytes differ |
| record_manager 436 | `drain_busy <= '0;` | pulse41.0: 998 bytes differ |

Passing the bench (line numbers of 1021b31):

- `sram_queue.sv` (9): 159 `drain_turn`, 160 `last_write`, 161
  `read_last`, 271 `scrub_tick`, 272 `scrub_owed`, 273 `scrub_read_taken`,
  309 `scrub_stale`, 310 `scrub_corrected`, 311 `scrub_uncorrectable`.
- `sram_readout.sv` (45): 201 `claim_cut`, 202 `claim_drop`, 211
  `queue_entry`, 212 `queue_live`, 215 `queue_count`, 216 to 218 the dump
  request, 288 to 290 the registered read request, and 409 to 442 every
  other register of the record sequence.
- `record_manager.sv` (46): 324 to 330 the input steadiness and fit take
  flags, 373 to 375 the matches, 401 to 407 the pending item and newest
  pulse, 409 to 416 the open pulses' fields, 419 to 424 the received and
  drained flags, 425 to 435 the write state, held items and the claim and
  record strobes, 437 to 440 the drain flush and tracking.
- `header_store.sv` (10): every reset assignment (123 to 126, 145, 146,
  168 to 171).

These were not analysed one by one. By reading, many are values that are
loaded before any use after a reset (the readout's snapshot fields, the
held items), or only delay a grant (`last_write`, `read_last`). Some would
show at the ports if a reset met their window, and no bench places a reset
there: the record manager's `record_valid` and `claim_valid` strobes, one
clock wide, and the readout's `queue_count` with a record queued behind the
one being read. The header store's read pipeline is a few clocks deep, and
by reading its stray returns after a reset would come before the readout
can take a header word (a dump waits for a settle count of seven clocks, a
record for a new pulse); no bench places a reset there either.

## Netlist fault bench

`tests/faults/campaign.py --scope sram_tmr --clean-only`: the synthesized
controller under the new stimulus gives the same trace as the RTL, and the
stimulus check passes. The clean run, run again from its kept build:

    STIMULUS packets_ok 215 packets_bad 7 packets_missing 0 bus_errors 0 probes_skipped 41

No upset was run.

## Other stimulus seeds

The SRAM unit bench's stimulus was generated with seeds 1 to 8
(`sram_cases.py --seed N`) and run on the committed RTL. Seeds 1, 2, 4 and
8 pass. Seeds 3, 5, 6 and 7 fail review case D8 only:

| Seed | First failures | Header of pulse 86 after the second planted upset |
|---|---|---|
| 3 | `busy86.1: 485 bytes differ` | 3.66 us |
| 5 | `busy86.1: 990 bytes differ`, `busy86.2: 525 bytes differ` | 5.22 us |
| 6 | `busy86.1: 811 bytes differ` | 4.32 us |
| 7 | `busy86.1: 421 bytes differ` | 4.09 us |

On the passing seeds pulse 86's last packet leaves before the second upset
(the leading unit's drain-busy flag cleared in pulse 87's drain). On the
failing ones the record has not left, and its trailing sample packets
differ. Seeds 3, 5 and 6 fail in the same way with the stimulus generator
of 1021b31.
The cause was not traced, and CI runs seed 1.

## CI

`bash .ci/run` on a clean clone of 873c68e with an empty HOME passed in
843 s. In it, `reset_sram_read` passed in 447 s, the planted queue failed
it in 483 s and `tb-plant-read-tags` reported the spoiled records, the
SRAM unit suite passed in 67 s, and the mutation stage caught M01 to M04.
