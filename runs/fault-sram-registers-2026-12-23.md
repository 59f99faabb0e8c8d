# SRAM register fault campaign on the command stage, 2026-12-23

The `sram_tmr` scope was run again on commit b484fe4. Since commit 8da0bf6
the SRAM address and command pins are driven by `sram_tmr_staged`, whose
three stage copies are loaded from the queue's decision in every cycle and
each feed their own pin copy, so a command reaches the pins one clock later
than before. Write data and read tags follow one clock later with it. The
scope upsets every flop of every `sram_tmr_copy` in the synthesized `sram_ctrl`,
which now gives 291 targets in a netlist of 3,211 flops.

## Why the testbench sent no packet

On b484fe4 the campaign synthesized and built the netlist, and the RTL gave
the same record stream, but the stimulus check stopped it:

    sram_tmr: clean run: packets_ok 0 packets_bad 98 packets_missing 83 bus_errors 0
    sram_tmr: the stimulus did not do its job: only 0 of the unit test's expected packets were sent

The segment descriptor and the fit result carry a parity bit over the pulse
number (`pulse_parity`), and the record manager takes an item whose number
fails its parity at once and matches it to no pulse. The netlist testbench
cleared every field it did not know, so each descriptor and fit of a pulse
number with odd parity was dropped. Pulse 32, the first record of the
stimulus, is one of them, and since packets are compared in order, no packet
matched after it.

With the parity set, 38 packets matched and 23 were never sent. The
testbench ended an `idle` step after 200 cycles without `rec_valid`, but
the readout can take longer than that between two records (425 cycles
before the header of pulse 43). The step before the mid-traffic reset
therefore ended before records 44 to 47 and the dump behind the stalled
stream were sent, and the reset lost them. The old minimum of 30 packets
let this pass.

## Changes to the testbench and the scope

The RTL was not changed. `tests/faults/fault_sram_tb.sv` now does the
following.

- It sends `pulse_parity` and `blanked` with every descriptor and fit, and
  applies the upset pulse numbers of the stimulus after the parity, as the
  unit test does.
- It connects and compares `cuts_gray` and `drops_gray`, which were left
  open.
- It holds `rec_ready` low for the stimulus's `stall` steps and raises a
  drain's last flag early for its `early_last` step.
- Its `idle` step waits until every record the controller owes has been
  sent in full. A record is owed when `records_gray` counts it or a dump is
  asked for, less the records counted by `drops_gray` and `cuts_gray`, and
  it is sent when the sample packets announced in its header have followed.
- It checks a record that the unit test labels spoiled (`any87`, `any99`)
  for its length only, as the unit test does.
- It names the unit test's probes of internal signals that it skips, and
  stops on any other unknown stimulus line instead of ignoring it.

`tests/faults/scopes.py` asks the clean run for every expected packet
except those of the two records whose header store and packet buffer words
the unit test flips, that is at least 172 of 181 packets unchanged, none
missing and no bus error. The new cases in `tests/faults/test_judges.py`
show the check failing on the two clean runs above, and the old check
passed the second. The options `--broken state_voter` and `--broken
output_voter` now plant their break in this scope too. Before, the scope
ignored the option and synthesized the intact sources.
`tests/faults/campaign.py` prints the commit and source hash for this scope
as it already did for the interval scopes.

## Results

The run was made with
`python3 tests/faults/campaign.py --scope sram_tmr --jobs 2 --rounds 2 --keep`,
with the simulation build held to two compile jobs instead of the script's
three.

    sram_tmr: sources at commit b484fe4, changed files none, hash cd5f434aae852575
    sram_tmr: clean run: packets_ok 174 packets_bad 7 packets_missing 0 bus_errors 0 probes_skipped 41
    sram_tmr: the RTL under the same testbench gives the same outputs (trace hash equal)
    sram_tmr: clean run 54.6 s, 38 phases, 216 injection times
    sram_tmr: 582 runs, verdicts {'masked': 582}, 6160 s

The seven packets that differ are the header and the five sample packets of
pulse 83 and the header of pulse 84, whose RAM words the unit test flips
through hierarchical references. The stimulus is 1,367 us long, against
about 300 us in the runs of 2026-12-21, because it now includes the stalled
record stream of 20,000 cycles, the claim that cuts a record and drops
another, the early last flag, the upset pulse numbers and the numbering
restart.

| Scope | Netlist sources | Flops in netlist | Upset targets | Upset runs | Injection times | Masked | Failures | Time |
|---|---|---|---|---|---|---|---|---|
| sram_tmr | b484fe4, cd5f434aae852575 | 3,211 | 291 flops, 2 times each | 582 | 216 | 582 | 0 | 103 min |

| Registers | Instances | Flops | Upset runs |
|---|---|---|---|
| SRAM address, stage and pin copies | `queue.address_copies` | 114 | 228 |
| SRAM `ce_n` and `we_n`, stage and pin copies | `queue.control_copies` | 12 | 24 |
| SRAM scrub address | `queue.scrub_address_copies` | 57 | 114 |
| Header store scrub address | `headers.scrub_address_copies` | 27 | 54 |
| Header entries of the two open pulses | `manager.g_open[*].entry_copies` | 36 | 72 |
| Drain targets of the two units | `manager.g_drain[*].target_copies` | 36 | 72 |
| Freeze flags of the pending pulse and the descriptor, restart flag | `manager.*_frozen_copies`, `manager.restart_copies` | 9 | 18 |

No upset changed any output of the block in any cycle, and in every run the
upset netlist's flops were equal to the clean netlist's again at the first
check, 200 ns after the upset. The netlist was synthesized by Yosys 0.69+post
(git sha1 v0.69) and simulated with Verilator 5.046. The time includes
synthesis (33 s), the simulation build (373 s) and the runs without an
upset on the netlist and the RTL.

## The campaign seen to fail

Each break was planted in a copy of `sram_tmr.sv` under the build folder.

| Break | Runs | Result |
|---|---|---|
| The SRAM address and command pins follow copy 0 alone (`--broken output_voter`) | random 10 upsets of copy 0 and stage 0 of the pin registers | 7 output failures, 3 masked |
| Copy 0 of every held register reloads its own value (`--broken state_voter`) | random 20 upsets of copy 0 flops | 20 masked, not caught |
| The same break | copy 0 of the entry and flag registers, 15 flops twice each | 1 unrepaired, 29 masked |

    sram_tmr: FAIL output: queue.address_copies.g_stage[0].register/g_sync.held[6] at 222143.3 ns (pulse_11)
        222150.0 ns, cycle 22215: sram_addr
    sram_tmr: FAIL output: queue.control_copies.g_stage[0].register/g_sync.held[1] at 966733.3 ns (pulse_39)
        966740.0 ns, cycle 96674: sram_ce_n
    sram_tmr: FAIL unrepaired: manager.g_open[0].entry_copies.g_copy[0].register/q[3] at 1346573.3 ns (pulse_53)
        flop 1258 manager.g_open[0].entry_copies.g_copy[0].register/q[3]

With the output voter broken, synthesis removes pin copies 1 and 2 and
their stages, so that netlist has 207 targets. Every upset of stage copy 0
reached the pins. The three upsets of pin copy 0 were masked, because an
upset lands 1.7 ns before a rising edge of `sram_clk` and a pin copy is
reloaded at that edge, before the comparison in the middle of the cycle. The
same pin copy upset 3 ns later, 1.3 ns after the edge, was reported as an
`sram_addr` difference.

With the state voter broken, the repair took up to 238.8 us (median 1 us)
instead of 200 ns, but every register was loaded again before the end of
the run, so the scope saw no failure. The entry and flag registers are
loaded least often, and their copy 0 was run again on its own. Only the
upset in the last phase of the stimulus was left in the state at the end
(`--match '(frozen|restart|entry)_copies\.g_copy\[0\]'`). The other 29 were
repaired by the next load, after 18 us (median) and at most 61 us.

## Not covered

- Pin copy upsets cannot be seen by this scope. Upset times lie 1.7 ns
  before a rising edge of `sram_clk`, and the 126 runs on the pin copies of
  `queue.address_copies` and `queue.control_copies` were overwritten at that
  edge. They are counted as masked above.
- The scope judges the repair only at the end of a run, so a copy that
  stays wrong until its register is loaded again passes. A broken state
  voter was caught only by an upset in the last phase of the stimulus.
- The unit test's 41 probes and checks of internal signals (scrub and header
  store probes, header store and packet buffer flips, drain-busy upsets,
  SRAM word checks) were skipped, and the records that depend on them were
  not checked for their contents.
- Each flop was upset twice, at 216 injection times over 38 phases, not at
  every time.
- The `ram_words_sram` scope reads the same testbench and was not run again
  with these changes.
