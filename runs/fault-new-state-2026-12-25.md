# Upsets in the new control state and the port B FIFO pointers, 2026-12-25

Commit b74ff51 adds voted state to the control copies (the run setting
carried apart from the run state, the trigger part's recording level and
the window's numbered level) and widens the port B FIFO pointers to four
bits with a lap bit per entry. Two netlist scopes of the fault campaign
were run on it. Neither is part of CI.

## Control copies, new state only

```
python3 tests/faults/campaign.py --scope control --jobs 2 --build-jobs 2 --keep \
  --match 'recording|window_numbered|bus_record|settings.record|settings.enable|\.enabled'
```

The expression matched 12 of the block's 6,603 flops: `trig_q.recording`,
`trig_q.window_numbered`, `trig_q.enabled` and `ctrl_q.bus_record` of each
copy. The held settings bits (`settings.enable`, `settings.record`) carry
other names in the netlist and were not matched, so they were not hit.

```
control: clean run: leads 10 trails 8 trips 1 permit_rises 4 losses 1 infos 11 trainings 3 reloads 3
control: the RTL under the same testbench gives the same outputs (trace hash equal)
control: 12 runs, verdicts {'masked': 12}, 599 s
control: repair: 12 runs had every flop equal to the clean netlist again, checked every 100 to 200 ns; latency median 100 ns, max 3900 ns
```

A random sample of 1,000 of the 6,603 flops of the copies was then upset
on the same sources (6c14f6d, whose control sources are those of b74ff51),
one upset a run at a random one of 78 injection times:

```
python3 tests/faults/campaign.py --scope control --jobs 5 --build-jobs 4 --keep --limit 1000
control: 1000 runs, verdicts {'masked': 1000}, 1677 s
control: runs_per_phase: {'registers': 86, 'power_up': 79, 'pulse_normal': 82, 'reset': 71, 'freeze': 69, 'tripped': 65, 'clock_loss': 80, 'glitch': 70, 'pulse_excursion': 82, 'clock_return': 80, 'retrain': 84, 'recovered': 74, 'pulse_spike': 78}
control: repair: 1000 runs had every flop equal to the clean netlist again, checked every 100 to 200 ns; latency median 100 ns, max 5300 ns
```

The full control scope (every flop once) was not run on b74ff51. Its last
full run is on the control sources of release-1.0
(`runs/fault-control-2026-12-24.md`).

## Port B FIFO pointers

The scope's bench gives the capture a trained alignment without running a
training, and released the port B writer and the reader together. With the
lap bits that made every read stale, and the first run stopped on its own
stimulus check:

```
capture_fifo: clean run: valid_words 0
capture_fifo: the stimulus did not do its job: only 0 valid sample words
```

The bench now releases the reader three clocks after the writer, the
spacing that a training leaves, as the capture's tap reload unit bench does.

```
python3 tests/faults/campaign.py --scope capture_fifo --jobs 1 --build-jobs 1 --keep
capture_fifo: 1389 flops, 19 memories in the netlist, 24 upset targets
capture_fifo: 144 runs, verdicts {'masked': 144}, 138 s
capture_fifo: runs_per_phase: {'reset': 30, 'running': 30, 'reapply': 30, 'hold': 30, 'restarted': 24}
capture_fifo: repair: 144 runs had every flop equal to the clean netlist again, checked every 100 to 200 ns; latency median 100 ns, max 100 ns
```

Not run: the RAM scope on the new lap-bit memory of the FIFO, and the
datapath scope. The datapath scope's bench also gives the copies a training
answer without a capture training, so the FIFO pointers start without the
trained spacing. A start of it on 70ebf9c (`--scope datapath --limit 12`)
stopped on its clean run, as expected:

```
datapath: 44720 flops, 150 memories in the netlist, 38573 upset targets
datapath: clean run: valid_words 0 stream_errors 0 stream_offset -1 trainings 1 permit_rises 1
datapath: the stimulus did not do its job: the capture does not deliver the sample stream; 0 records for 16 pulses
```

Its bench must set the spacing, for example by starting the port B writer
ahead of the reader as the capture bench now does, before the scope can run
again.
