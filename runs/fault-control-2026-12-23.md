# Control fault campaign on the current copies, 2026-12-23

The control scope was run again on commit 0854207, whose copies carry the
four-phase training request, the restart flag, the pulse restart flag, the
window end of a lead taken in a reload window and the pulse confirmation of
row D51. The wrapper still instantiates the copies, their voters and the
two network settings stores as the core and the Ethernet readout do, and
was left unchanged.

The testbench was not. On these sources its run without an upset gave no
trip and only two permit rises, so the campaign refused to start. With the
pulse confirmation, a confirmed window takes a new leading edge only after
64 clocks below `mag_on`, and the pulses were 40 quiet words apart, so the
spike and excursion pulses got no window. Their windows would also have
fallen in the 1,023-clock reload window that follows each training, which
shortens the check to nothing. The stimulus now spaces the pulses 80 words
apart and waits out the reload window before the spike and excursion
pulses. It also adds a lead of three words with no RF, a pulse with a false
trailing and leading edge in its middle, a training command that cuts a
pulse, and a clock loss that now falls inside an open pulse (before, the
pulse had ended a word before the clock stopped). The run without an upset
gives:

    control: clean run: leads 10 trails 8 trips 1 permit_rises 4 losses 1 infos 13 trainings 3 reloads 3
    control: clean run: status ok 30 check 1 address 1 refused 1
    control: clean run: settings tx_changes 21 rx_changes 11
    control: the RTL under the same testbench gives the same outputs (trace hash equal)

A probe on the RTL under this stimulus showed each new path taken in copy
0: the request and acknowledge of three trainings, the restart flag set by
each ADC hold and cleared by the next training start, `PULSE_RESTART` on
pulse 0, leads in a reload window with check ends of 51, 19, 82 and 0
words, a phantom lead that never confirmed, a false lead inside a confirmed
pulse that did not restart the window, a cut pulse reported again with its
no-trailing-edge flag, and a pulse reported again with the clock-loss and
no-trailing-edge flags.

The stimulus is 49 us long, against 38.5 us before, and the netlist has
6,567 flops, so the full scope (7,061 runs) would have taken about 4.5 hours
on three processes of the shared machine. It was therefore run in two parts
on one netlist: every flop of the new state in all three copies together
with the copies' input synchronizers, and then a random sample of the whole
scope.

| Scope | Netlist sources | Flops in netlist | Upset targets | Upset runs | Injection times | Masked | Failures | Time |
|---|---|---|---|---|---|---|---|---|
| control, new state and input synchronizers | 0854207, 88cb6ba27c1dac53 | 6,567 | 225 flops, and 34 synchronizer flops of copy 0 in every phase | 667 | 78 | 667 | 0 | 31 min |
| control, random sample | 0854207, 88cb6ba27c1dac53 | 6,567 | random 2,500 of 7,061 runs | 2,500 | 78 | 2,500 | 0 | 106 min |

The 225 flops are `train_request`, `train_ack`, `restarted`,
`reload_window`, `reloading`, `window_end`, `mag_seen`, `mag_above`,
`run_above`, `run_length`, `confirmed` and `lead_open` of each copy, 41 a
copy, and the stages of the ctrl_clk and dp_clk input synchronizers. Every
run ended with the two netlists' flops equal. Repair took at most 5.4 us,
with a median inside the first 100 ns check. Of the 28 repairs longer than
500 ns, 18 were upsets during the clock loss, nearly all of dp_clk flops,
which stay outvoted until the clock returns. The other 10 were the flop that
ends a copy's ctrl_clk reset synchronizer (named after the input
synchronizer's reset, which it drives). Its upset resets that copy's
ctrl_clk state, and the copy's held configuration is then repaired one
slice a clock.

The random sample drew 2,500 of the scope's 7,061 runs, 2,326 of them flop
upsets (652, 667 and 677 in the three copies, 205 and 125 in the transmit
and receive settings stores) and 174 synchronizer runs. All were masked, and
every run ended with the flops equal, at most 5.3 us after the upset. Of the
310 repairs longer than 500 ns, 111 were upsets during the clock loss and
most of the others were bytes of the settings stores, which are rewritten
when their byte comes again.

    control: 2500 runs, verdicts {'masked': 2500}, 6359 s
    control: repair: 2500 runs had every flop equal to the clean netlist again, checked every 100 to 200 ns; latency median 100 ns, max 5300 ns

Together the two parts upset 2,469 of the 6,567 flops at least once, and
4,098 flops were not upset.

## The campaign seen to fail

| Break | Runs | Result |
|---|---|---|
| Copy 0 takes its own state instead of the majority (`--broken state_voter`) | random 200 upsets of copy 0 flops | 69 unrepaired, 131 masked |
| The permit pin follows copy 0 alone (`--broken output_voter`) | 18 upsets of copy 0 permit, LED, mode, trip and training flops | 1 output failure, 17 masked |

    control: FAIL unrepaired: g_copy[0].control/ctrl_q.pulse_count[16] at 6653.3 ns (pulse_normal)
        flop 407 g_copy[0].control/ctrl_q.pulse_count[16]
        flop 1580 g_copy[0].control/trig_q.pulse_count[16]
    control: FAIL output: g_copy[0].control/ctrl_q.led[0] at 24493.3 ns (tripped)
        24493.8 ns before dp_clk rise, dp cycle 1959 ctrl cycle 1225: permit

As in the earlier runs, the permit flop is merged by synthesis with
`ctrl_q.led[0]`, and only its upset reaches the broken permit pin.

## Not covered

- The full scope, every flop once, was not run on these sources. The
  flops outside the new state and the input synchronizers were upset only
  in the random sample, and 4,098 of the 6,567 flops were never upset.
- The tap reload that follows a trailing edge by 8,192 clocks never fires
  in the stimulus, whose longest quiet time after a trailing edge is about
  520 clocks. The upper bits of `reload_count` therefore never count, and
  a lead in a reload window is exercised only after the reloads that
  follow training.
- A dp_clk reset that the copies did not order (row D41) cannot be made at
  the wrapper's ports, so the restart handling through `dp_restart` was
  not exercised.
- The block has no frame path. The network settings stores are compared at
  the settings that the frame builders read, at every edge of both
  Ethernet clocks, and no frame was built.
- The stimulus checks in the campaign still ask only for the counts of
  the earlier stimulus. They do not ask for the tap reloads, the glitch
  pulses or the cut pulse.
