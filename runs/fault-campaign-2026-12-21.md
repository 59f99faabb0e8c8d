# Netlist upset campaign, 2026-12-21

The campaign checks the requirement that, in the synthesized netlist, an
upset of any protected register bit or a single-bit error in a sampled RAM
word changes no record and no interlock output, and that a double-bit error
in one word is flagged. Protected state is defined in the specification,
section Triplicated control. A full-chip gate-level simulation per upset is
far too slow, so each protected block is synthesized on its own and its
netlist is simulated twice in lockstep: a clean copy and a copy that takes
one upset. Both copies see the same inputs in every cycle, and every output
of the block is compared before every edge of every clock of the block. The
block outputs are all that the rest of the chip sees of the block, so an
upset that changes none of them in any cycle changes no record and no
interlock output.

Every run was made with `python3 tests/faults/campaign.py --scope NAME`
(scopes `control`, `sram_tmr`, `capture_fifo`, `ram_words`). The script
synthesizes the block with yosys (`read_slang --best-effort-hierarchy`,
`synth_ecp5 -nowidelut`), lists the flops and RAM cells from the netlist,
builds one Verilator simulation with the installed ECP5 cell models, runs the
stimulus once without an upset, and then runs one simulation per upset with
the target and time selected by plusargs, at most six at a time. Results go
to `build/faults/<scope>/results.json`.

## How an upset is judged

| Verdict | Meaning | Counts as |
|---|---|---|
| masked | no output differed in any cycle | pass |
| output | an output differed in some cycle (printed with flop name, time and cycle) | failure |
| unrepaired | no output differed, but at the end some flop of the upset netlist still differs from the clean one | failure |
| flagged | a double error showed only as an uncorrectable count, a 0x8000 sample or a codeword that fails its check | pass |
| unobserved | a double error that no reader met before the run ended | neither |
| corrupt | a RAM upset changed record bytes that no flag covers | failure |
| error | the simulation crashed, timed out or printed no result | failure |

A flop upset inverts the state of one `TRELLIS_FF` through a hierarchical
reference at a time that lies 3.3 ns after a multiple of 10 ns, clear of
every clock edge. After the upset the full flop state of both netlists is
compared every 100 ns (200 ns for the SRAM controller). Once every flop
is equal again the run ends early, since identical state and identical
inputs give identical outputs from then on. A RAM upset inverts one or two
bits of one word in the simulation model's array.

Each testbench is also built on the RTL, and the run without an upset must
give the same outputs: a hash over every output sampled at every edge for the
control copies, and over the record stream or the drained words for the
other blocks. This check passed for every netlist reported here, so the
netlists, the ECP5 cell models and the testbench behave as the RTL does.
It did catch one testbench fault on the way: inputs set with a non-blocking
assignment on the clock edge were seen a cycle early by the netlist flops,
whose clocks pass through a cell-internal wire. The testbenches now apply
every input 1 ns after the edge.

The installed `cells_sim.v` declares `DP16KD` as a black box, so block RAM
is simulated with a behavioural model written for this campaign
(`tests/faults/dp16kd_model.v`, read ahead of the cell library). It covers
the widths 9, 18 and 36 with no output register, which is every mode the
netlists use, and stops the simulation on any other setting. The RTL
reference check above covers it too. LUT RAM (`TRELLIS_DPR16X4`) uses the
installed model.

## Results

Times are wall-clock times on the shared machine, including synthesis and
the simulation build, except for the port B FIFO, which reused the capture
build. The source hash is the SHA-256 of every file that was
synthesized (first 16 digits). "Plus edits" means that some of those files
differed from the commit at the time of the run, because their owners were
still working on them.

| Scope | Netlist sources | Flops in netlist | Upset targets | Upset runs | Injection times | Failures | Time |
|---|---|---|---|---|---|---|---|
| control | 2542af2 plus edits, e2c18a7325d6dc56 | 4,911 | 4,911 flops | 5,241 | 66 | 0 | 84 min |
| control, repeat on later sources | 78acb7e plus edits, e0644af6b2eeb2e8 | 5,097 | random 500 of 5,427 | 500 | 66 | 0 | 18 min |
| control, slice voting of the held state | 525e7b0, 88539b7cfe03fc27 | 5,118 | 5,118 flops | 5,503 | 66 | 0 | 68 min |
| control, slice pointer gated | dfca2d7, 138cd66848c5e8f8 | 5,118 | random 1,000 of 5,503 | 1,000 | 66 | 0 | 24 min |
| control, request register in each copy | a7579f1, 994d6bf779c66992 | 5,313 | random 1,000 | 1,000 | 66 | 0 | 27 min |
| sram_tmr | 2542af2, db800a6e93a8607d | 2,685 | 225 flops, 4 times each | 900 | 96 | 0 | 23 min |
| sram_tmr, repeat on later sources | 0f691f5 plus edits, 5307460d91b9cdbe | 2,717 | 225 flops, 2 times each | 450 | 138 | 0 | 20 min |
| capture_fifo | 78acb7e, 92609abcb1f9922b | 1,102 | 18 flops, 6 times each | 108 | 30 | 0 | 8 min |
| ram_words, SRAM controller | 13533ab plus edits, 29766d8878d43737 | 2,717 | 660 upsets in 3 memories | 660 | 132 | 7 | 48 min |
| ram_words, port B FIFO | eed0fcd, b1e2f203ec5bb067 | 1,102 | 300 upsets in 18 LUT RAM cells | 300 | 30 | 135 | 6 s |
| ram_words, segment buffer | eed0fcd, 7295023b42ee2876 | 3,220 | 220 upsets in 8 EBRs | 220 | 32 | 0 | 4 min |

Every netlist was synthesized by Yosys 0.69+post (git sha1 v0.69) and
simulated with Verilator 5.046. The first `sram_tmr` run is kept in the table
because the repeat on later sources used two upsets per flop instead of four.

## Control copies

The wrapper `tests/faults/fault_control_block.sv` instantiates the three
`ctrl_copy` modules (COPY 0, 1 and 2) and their voters exactly as the core
does: the permit, ADC hold, clock restart and seal request pins, the pulse
information and its strobe, the register answers, and the triggers,
settings and alignment that the datapath consumers vote. The seal request is
compared before the core's sram_clk synchronizer, which is one stage
stricter. Each copy stays a module of its own in the netlist, and every
`TRELLIS_FF` under the three copies was upset once, 1,637 per copy in the
main run. Names are given as the register and field the flop holds, for
example `g_copy[1].control/trig_q.settings.freq_high[9]`.

The stimulus, about 33 us long, has these phases, and the upset times were
spread over them, six times per phase: reset, register set-up while the ADC
domains are held, restart and training, a normal pulse, a pulse with a
single-clock frequency spike, a pulse with a real frequency excursion,
interlock reset after the trip, freeze by the post-mortem input with a pulse
while frozen and a release, a clock loss inside a pulse, and the clock
return with recovery and one more pulse. The run without an upset gave 6
lead and 6 trail triggers, one trip, 3 permit rises, one clock loss, 7 pulse
information words and 26 register answers, among them one bad check, one
bad address and one refused write. The 30 synchronizer and reset
synchronizer flops of copy 0 were upset once more in every phase, 330 runs.

No upset changed any voted output in any cycle, and in every run the upset
netlist's flops were all equal to the clean netlist's again, so no upset was
left latent. Most were repaired by the next clock edge (median within the
first 100 ns check). All 248 repairs that took longer than 500 ns (at most
3.9 us) were upsets during the clock loss, nearly all of dp_clk flops, which
stay wrong, outvoted, until the clock returns.

The control sources changed three times during the work (10:30, 10:41 and
11:07 to 11:26 on the file clock). The main run used the netlist of the
sources as they were at about 10:37. The repeat ran a random 500 of the 5,427
upsets on the sources of about 11:40, which had grown to 5,097 flops.
`rtl/ctrl/ctrl_pkg.sv` changed again at 11:45 and was not run again.

After the held state (configuration, trigger settings, lane alignment)
became voted one slice a clock and the excursion history unvoted, the
scope was run again on every flop. All 5,503 upsets were masked and every
run ended with the two netlists' flops equal, at most 3.9 us after the
upset (median within the first 100 ns check). Before that full run, the
same scope on a copy whose copy 0 keeps its own state in all four voters
(`--broken state_voter`, 60 random upsets) failed as it must: 8 runs left
the flops unequal. The later change that gates the slice pointer on a write
was run on a random 1,000 upsets, all masked, and so was commit a7579f1,
which adds a request register to each copy (5,313 flops), again all
masked.

## SRAM address and write-control registers

The SRAM controller (`sram_ctrl`) was synthesized with its production
scrub intervals. The targets are every flop of every `sram_tmr_copy` in the
netlist: the SRAM address, chip enable and write enable registers, the SRAM
and header store scrub addresses, and the record manager's entry, target
and freeze registers, 225 flops. The stimulus is the one the controller's
unit test generates (`tests/unit/sram/sram_cases.py`), read by a testbench
of its own that skips the unit test's probes of internal signals and paces
the streams with a fixed pseudo-random sequence. It covers drains of both
units, fits, readout of live records, a freeze with a dump and a release,
and a reset in mid-traffic. Every output of the block was compared in every
cycle: the SRAM pins (address, we_n, ce_n, the other control pins, dq_out
while driven, dq_oe), the record stream, the ready signals and the counters.

All 900 upsets, and all 450 of the repeat on later sources, were masked, and
every flop was equal again at the first check 200 ns later.

## Port B FIFO pointers

The capture (`adc_capture`) netlist was driven with a fixed trained
alignment, sample patterns on both ports, port B on its own clock 3.1 ns
from dp_clk, one reload of the taps and one hold of the ADC domains. The
training engine was not run. The FIFO pointer copies keep no names of their
own after synthesis, so they were found as the flops feeding the pointer
voters, 9 for the write pointer and 9 for the read pointer. One write copy
bit was merged by synthesis with the MSB of the Gray-coded write pointer
(`write_gray[2]`), which has the same next-state function, so an upset there
also hits that pointer. All 108 upsets were masked and repaired within 100
ns, with `smp_word`, `smp_valid` and every other output compared before
every edge of dp_clk, the port B clock and ctrl_clk.

## RAM words

Single upsets invert one bit of a word. Double upsets invert two bits of
one 18-bit codeword (for the header store, two bits of one 18-bit slice of
its 72-bit word). The words were taken from those the run without an upset
wrote and later read, and each was upset after its write.

| Memory | Words upset | Single: masked | Single: counted as corrected | Double: flagged | Double: unobserved | Failures |
|---|---|---|---|---|---|---|
| External SRAM (SRAM model) | 218 | 110 of 110 | 4 | 88 | 22 | 0 |
| Header store (2 EBRs) | 80 | 110 of 110 | 108 | 98 | 7 | 5 corrupt |
| Readout packet buffer (2 EBRs) | 83 | 110 of 110 | 0 | 10 | 98 | 2 corrupt |
| Segment buffer halves (8 EBRs, 256 clocks a half) | 217 | 110 of 110 | 108 | 109 | 1 | 0 |
| Port B FIFO (18 LUT RAM cells) | 32 of 32 | 150 of 150 | no counter | none | 15 | 135 not flagged |

Every single upset left the records, the drained words or the samples
unchanged. The corrected count rose in 4 of the 110 SRAM runs, only where the
SRAM scrubber met the word, because the readout corrects without counting
and the scrubber reaches only the first 1,500 or so words in the 0.3 ms of
the run. It rose in 108 of 110 header store runs and in 108 of 110 segment
runs. The readout packet buffer and the port B FIFO have no corrected
count.

The unit test's stimulus plants single and double errors in its segment
words and in the SRAM, which turns an added upset into a triple error that
SECDED cannot see. The first attempt showed this as miscorrected samples.
For this scope every planted error was removed from the stimulus before the
run, so each upset starts from clean words.

Three results fail the requirement that double-bit errors be flagged.

1. Header store. A double error in a header word is counted in the header
   packet's uncorrectable count, but the wrong field is also copied into the
   record's sample packets, which carry no flag. Example: word 16 of
   `headers.store.0.0`, bits 14 and 5, upset at 87,033 ns. The header packet
   of the record shows the pulse number 0x00004021 instead of 0x00000001
   with an uncorrectable count of 1, and its three sample packets carry the
   same wrong pulse number with an uncorrectable count of 0. Five of 110
   double upsets did this.
2. Readout packet buffer. A header word held in `readout.packet_buffer` is
   decoded on its way out (`head_decoder` in `sram_readout.sv`), but its
   uncorrectable output is not used, so a double error goes out unflagged.
   Example: word 264 of `readout.packet_buffer.0.0`, bits 7 and 0, upset at
   145,413 ns: byte 43 of the header packet of pulse 67 (the trailing fit's
   settling time) reads 0xCD instead of 0x4C, uncorrectable count 0. Two of
   110 did this. Most double upsets in this buffer landed after the word had
   been sent.
3. Port B FIFO. The capture decodes every entry but has no uncorrectable
   output, as its own comment says, so a double error in an entry reaches
   `smp_word` without a flag. 135 of 150 double upsets did this. An entry lives for eight clocks, so the exposure is small, but
   the requirement makes no exception for it.

## The campaign seen to fail

The control scope was run on two netlists with a voter broken on purpose in
a scratch copy of the sources under the build folder.

| Break | Runs | Result |
|---|---|---|
| Copy 0 takes its own state instead of the majority (`--broken state_voter`) | 200 upsets of copy 0 flops | 67 unrepaired, 133 masked |
| The permit pin follows copy 0 alone (`--broken output_voter`) | 7 upsets of copy 0 permit, trip and mode flops | 1 output failure |

With the state voter broken, no voted output can change, since the other
two copies still outvote copy 0, and the campaign reports the upset left in
the state instead, for example:

    control: FAIL unrepaired: g_copy[0].control/ctrl_q.cfg.holdoff[7] at 6943.3 ns (pulse_normal)
        flop 375 g_copy[0].control/ctrl_q.cfg.holdoff[7]
        flop 1407 g_copy[0].control/trig_q.settings.holdoff[7]

The other 133 flops were rewritten by their own logic before the end of the
run. With the permit voter broken, the upset of copy 0's permit flop (merged
by synthesis with `ctrl_q.led[0]`) was reported as an output failure:

    control: FAIL output: g_copy[0].control/ctrl_q.led[0] at 10693.3 ns (pulse_spike)
        10693.8 ns before dp_clk rise, dp cycle 855 ctrl cycle 535: permit

## Not covered

- The fit trace buffers (`rtl/fit`) and the Ethernet record FIFO
  (`rtl/eth`) were not run, because no netlist testbench was written for
  them in this campaign.
- The segment buffer ran at 256 clocks a half (`SEG_LOG2=8`), not at the
  full 4,096, and only the leading unit (EDGE 0). Its entry FIFO in LUT RAM
  was not upset.
- The external SRAM word sample holds 218 words. The header store and the
  readout packet buffer hold only about 80 distinct words in this stimulus,
  so their 220 upsets each fell on 80 and 83 words.
- The capture training engine was not run, so the read pointer's spacing
  load during training was not exercised.
- The datapath campaign, which upsets sampled datapath flops and compares
  full-chip records, was not done.
- The register router, the core's seal request synchronizer and the
  consumers' own voters in other blocks were not part of any scope.

## Running it again

Each scope is one command, for example
`python3 tests/faults/campaign.py --scope control`. `--jobs` sets the
number of simulations (at most six, shared with any other campaign on the
machine), `--limit N` runs a random sample, `--match` keeps the upsets of
flops whose name matches, `--rounds` sets the upsets per flop for
`sram_tmr` and `capture_fifo`, and `--broken state_voter` or
`--broken output_voter` runs the control scope on a broken voter, where the
script passes only if the break is caught. `--tag` keeps a run's build
folder apart from another's. The full control scope took 84 minutes on
four processes of this machine, synthesis and build included.
