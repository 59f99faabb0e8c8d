# Control fault campaign, full scope on the release control, 2026-12-24

The control scope was run in full, every flop of the netlist once, on
commit b3d6564. Its control sources (the three control copies, their
voters, the two network settings stores of the Ethernet side and the
block that wraps them) are those of release-1.0 (8bc394c): between the two
commits only the record FIFO, the fit engine, the settling fit and the SRAM
readout changed, none of which the scope reads. The stimulus is the one
described in the record of 2026-12-23 (49 us, 14 phases, 78 upset times).

Command, from a clean worktree of b3d6564:

    python3 tests/faults/campaign.py --scope control --jobs 3 --build-jobs 2 --keep

| Scope | Netlist sources | Flops in netlist | Upset runs | Injection times | Masked | Failures | Time |
|---|---|---|---|---|---|---|---|
| control, every flop once | b3d6564, 3bff4348fb697cac | 6,567 | 7,061 | 78 | 7,061 | 0 | 19,013 s (5.3 h) on three processes, plus 108 s synthesis and 1,669 s build |

Lines of the campaign's log:

    control: 6567 flops, 0 memories in the netlist, 6567 upset targets
    control: clean run: leads 10 trails 8 trips 1 permit_rises 4 losses 1 infos 13 trainings 3 reloads 3
    control: clean run: status ok 30 check 1 address 1 refused 1
    control: clean run: settings tx_changes 21 rx_changes 11
    control: the RTL under the same testbench gives the same outputs (trace hash equal)
    control: 7061 runs, verdicts {'masked': 7061}, 19013 s
    control: runs_per_phase: {'reset': 548, 'registers': 548, 'power_up': 545, 'pulse_normal': 542, 'freeze': 542, 'glitch': 542, 'pulse_spike': 542, 'pulse_excursion': 542, 'tripped': 542, 'retrain': 542, 'clock_loss': 542, 'clock_return': 542, 'recovered': 542}
    control: repair: 7061 runs had every flop equal to the clean netlist again, checked every 100 to 200 ns; latency median 100 ns, max 5400 ns
    PASS

All 6,567 flops were upset at least once: 1,851 runs on the flops of each
of copies 1 and 2, 2,345 on copy 0 (its flops and its input synchronizer
stages in every phase), 651 on the transmit and 363 on the receive
settings store. Every run left the outputs equal to the run without an
upset and ended with every flop equal to it. Of the 929 repairs that took
longer than 500 ns, 298 were upsets during the clock loss, where the dp_clk
flops stay outvoted until the clock returns, and 580 were bytes of the two
settings stores (396 transmit, 184 receive), which are rewritten when their
byte comes again. The other 51 were copy state (30, 9 and 12 in copies 0 to
2): 28 of them the ctrl_clk reset synchronizer of a copy, whose upset
resets that copy's ctrl_clk state until its held configuration is repaired
one slice a clock (the mechanism described in the record of 2026-12-23),
and 23 single flops of the settings, trigger and response state, whose
repair path was not traced.

The planted voter breaks (`--broken state_voter`, `--broken
output_voter`) were not repeated on this netlist; their runs on 0854207
are in the record of 2026-12-23, and the voters and the wrapper have not
changed since.

## The copies with phantom-lead numbering

Main after release-1.0 numbers a pulse when its window is confirmed (review
row D51), which adds the `numbered`, `number_step`, `number_ended`,
`enabled` and `lead_takes_count` flops to each copy. On these sources the
run without an upset sends 11 pulse reports instead of 13, because neither
the three-word lead of the glitch phase nor the false lead inside the glitch
pulse takes a number (the testbench lists the reports with `+show_infos`),
and the stimulus minimum was set to 11 to match. Two parts were run on one
netlist (6,585 flops), synthesized from commit 9ae30c8 (source hash
66b730452463ebfe) and reused from e2589c8 (hash 79199faa8021d0df), whose
scope sources differ only by the unused event counter in the common list:
every
flop of the new state and of the pulse count, its Gray counts and the
copies' held count, and a random sample of the whole scope.

    python3 tests/faults/campaign.py --scope control --jobs 3 --build-jobs 2 --keep \
        --match 'numbered|number_step|number_ended|enabled|lead_takes_count|pulse_count|lead_gray|trail_gray|cut_gray'
    python3 tests/faults/campaign.py --scope control --jobs 3 --build-jobs 2 --keep --reuse --limit 1500

| Part | Upset runs | Masked | Failures | Repair, median and longest | Time |
|---|---|---|---|---|---|
| new state and pulse counts of the three copies | 225 | 225 | 0 | 100 ns, 3.8 us | 815 s |
| random sample of the scope | 1,500 | 1,500 | 0 | 100 ns, 5.3 us | 4,699 s |

The sample drew 492, 388 and 402 runs on copies 0 to 2 and 142 and 76 on
the transmit and receive settings stores. The two parts upset 1,616 of the
6,585 flops; the full scope was not run on these sources. The netlist
simulation was built from the testbench before `+show_infos` was added,
which changes no stimulus or check.

## Not covered

- The full scope on main's copies, as said above.
- The tap reload that follows a trailing edge by 8,192 clocks never fires
  in the stimulus, so the upper bits of `reload_count` never count.
- A dp_clk reset that the copies did not order (row D41) cannot be made at
  the block's ports.
- The block has no frame path: the network settings stores are compared at
  the settings the frame builders read, and no frame was built.
