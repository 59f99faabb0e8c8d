# Upsets in the capture slip watches, 2026-12-25

The capture slip of dcccb00 and c90f462 adds voted state to the port B FIFO: the
spacing watch in dp_clk, the reader watch in adc_b_clk, and the three
synchronized copies of the port B slip flag with the flop that takes its
rise. The control copies synchronize the two slip flags in
`ctrl_input_sync`, in c90f462 each of the three latch flops of both
flags on its own. Netlist campaigns upset this state on the sources of
dcccb00 and of c90f462, beside the release runs of those commits.

The capture scope now upsets the pointer copies as before and every flop
of the new state. After synthesis the watch copies carry the names of the
next-state nets that feed their voters, so the scope's pattern takes
`watch_next_LUT4` and `reader_next_LUT4` names, `g_reader_slip` and
`reader_slipped`. The bench compares the slip flags with the clean netlist
as well as the sample words and the valid flag.

On c90f462, where the capture gives the copies the latch flops and the
bench compares the flags voted as the copies vote them:

```
python3 tests/faults/campaign.py --scope capture_fifo --jobs 2 --build-jobs 2 --keep
capture_fifo: sources at commit c90f462, changed files none, hash 31d06f176409591e
capture_fifo: 1506 flops, 19 memories in the netlist, 103 upset targets
capture_fifo: clean run: valid_words 580
capture_fifo: the RTL under the same testbench gives the same outputs (trace hash equal)
capture_fifo: 618 runs, verdicts {'masked': 618}, 107 s
capture_fifo: repair: 618 runs had every flop equal to the clean netlist again, checked every 100 to 200 ns; latency median 100 ns, max 100 ns
```

On dcccb00:

```
python3 tests/faults/campaign.py --scope capture_fifo --jobs 3 --build-jobs 2 --keep
capture_fifo: 1506 flops, 19 memories in the netlist, 114 upset targets
capture_fifo: clean run: valid_words 580
capture_fifo: the RTL under the same testbench gives the same outputs (trace hash equal)
capture_fifo: 684 runs, verdicts {'masked': 684}, 105 s
capture_fifo: runs_per_phase: {'reset': 138, 'running': 138, 'reapply': 138, 'hold': 138, 'restarted': 132}
capture_fifo: repair: 684 runs had every flop equal to the clean netlist again, checked every 100 to 200 ns; latency median 100 ns, max 200 ns
```

A first run with the pattern widened only to `watch_copy` and
`reader_copy` found 27 targets, 3 more than the 24 pointer flops, because
the copies are not named so after synthesis. Its 162 runs were all masked,
and the pattern was corrected before the run above.

The capture bench gives the capture its alignment directly and never
starts the training, so the spacing watch never learns and is upset only
while idle. Its learning, armed and latched states are not reached by any
upset run. The reader watch arms in every run, because it needs only the
read pointer to move.

The control scope upset every flop of the copies' input synchronizers,
which now carry the slip flags, with the bench holding the flags low. An
upset there shows one copy a slip for a cycle, which the other two
outvote. On 32a7347, whose RTL is that of c90f462:

```
python3 tests/faults/campaign.py --scope control --match ctrl_input_sync --jobs 2 --build-jobs 2 --keep
control: sources at commit 32a7347, changed files none, hash ac7ce99068d449c0
control: 6639 flops, 0 memories in the netlist, 6639 upset targets
control: the RTL under the same testbench gives the same outputs (trace hash equal)
control: 608 runs, verdicts {'masked': 608}, 1963 s
control: repair: 608 runs had every flop equal to the clean netlist again, checked every 100 to 200 ns; latency median 100 ns, max 5300 ns
```

The same run on dcccb00, with two slip bits a copy, gave 544 of 544
masked (1,349 s). The control bench never raises a slip, so a copy that
handles a real slip is not upset by these runs; the top-level short stop
cases cover that sequence without upsets.

Not run: the datapath scope, whose bench gives no capture training (see
the README), and the RAM scope.
