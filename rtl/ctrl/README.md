# Triplicated control

The control plane is three instances of `ctrl_copy` (`g_copy[0..2].control` in the core) and one `reg_router`. Each copy holds the configuration registers, the control sequencer, the trigger part, the excursion check, the pulse counter and timestamp, the freeze state and the interlock latch. All of a copy's flops, except its synchronizers, the request register that takes `req` every cycle and the network settings word, sit in two state vectors, `ctrl_q` on ctrl_clk (751 bits) and `trig_q` on dp_clk (959 bits). The dynamic part of each (350 and 240 bits, ports `ctrl_state` and `trig_state`) is voted bitwise every cycle, so a single upset there is gone one clock later. The held part (the configuration, the trigger settings and the lane alignment, 401 and 396 bits) is voted one 32-bit slice a cycle through the ports `ctrl_scrub` and `trig_scrub`, selected by a one-hot pointer in the dynamic part, so an upset there is gone within two passes of 13 cycles. The excursion history (323 bits) is not voted, because every entry leaves the voted running sum once within 16 clocks.

| Module | Function |
|---|---|
| `ctrl_copy` | One copy, kept as its own module (`keep_hierarchy`) |
| `ctrl_pkg` | State vectors, configuration layout, defaults, request check |
| `reg_router` | Routes register requests, votes the copies' answers, reads the status counters |
| `ctrl_ooc_top` | Three copies and their output voters, for out-of-context timing only |

Each copy has its own reset synchronizers: `por` for the ctrl_clk part, and `por` or its own `adc_hold` flop for the trigger part. It also has its own two-flop synchronizer on every input it uses from another domain. The edge detectors behind the synchronizers (one flop each) are part of the synchronizer and are not voted, so the copies' views of an event differ by at most one cycle, and two of the three always agree.

You must read the design with `read_slang --keep-hierarchy` or `--best-effort-hierarchy`. Plain `read_slang` flattens the hierarchy, the `keep_hierarchy` attribute is lost, and synthesis then merges the three copies' voters into one.

## Registers

A request reaches the copies one cycle after the router takes it, and the copies answer in the next cycle, so the router answers three cycles after `req_valid`. Counter reads are answered by the router itself in the first cycle. The router holds `copy_req` until the next request, and the copies read it there. One request is in flight at a time; a request that arrives meanwhile is dropped. The copy timeout is 15 cycles and the flash timeout 511 cycles, below the Ethernet agent's 1,024.

Every copy checks the CRC-16/CCITT-FALSE over op, address and data and answers status 1 on a mismatch, for reads as well as writes. A write to a read-only register answers 3. A write to a trigger setting (0x0004 to 0x000F, or a change of the run bit) also answers 3 while the previous settings transfer into dp_clk is in flight, which lasts about ten ctrl_clk cycles. A request is a frame of its own on the network, at least 672 ns or 33 cycles after the previous one, so a refusal can only follow a transfer that the sequencer started (a change of mode or a recovery), and you should repeat the write.

| Register | Held as | Reset value |
|---|---|---|
| CONTROL | run bit, commands in bits 1 to 4 | run 1 |
| MAG_ON, MAG_OFF, MAG_GATE | 16 bits | 4000, 3000, 2000 |
| PRETRIGGER | 12 bits | 512 |
| EXC_FREQ_LOW, EXC_FREQ_HIGH | 20 bits signed, writes saturate | -524,288 and 524,287 (open window) |
| EXC_MAG_LOW, EXC_MAG_HIGH | 16 bits | 0 and 65,535 (open window) |
| EXC_AVERAGE | 3 bits, writes above 4 read 4 | 4 (L = 16) |
| EXC_PERSIST | 6 bits, writes above 48 read 48 | 28 |
| EXC_HOLDOFF, PULSE_END | 16 bits, clocks | 400 and 16,000 |
| FIT_BAND, FIT_SMOOTH | 16 and 4 bits | 33 (10 kHz) and 2 |
| CLOCK_WAIT | 24 bits, ctrl_clk cycles | 50,000 (1 ms) |
| LOCAL_MAC, LOCAL_IP | 48 and 32 bits | 02:00:A1:DE:00:01, 192.168.1.10 |
| DEST_MAC, DEST_IP, DEST_PORT | 48, 32 and 16 bits | broadcast, 255.255.255.255, 41001 |
| DUMP_SLOT | 5 bits, a write toggles `dump_toggle` | 0 |

The excursion window opens fully after reset, so the instrument runs and triggers without ever tripping until you set the window.

The network settings leave each copy as `net_word`, one byte with its index every eight ctrl_clk cycles, taken from the copy's own timestamp bits 7 to 3. Bytes 0 to 21 are the settings from the top of `net_settings_t` (LOCAL_MAC first, DEST_PORT last), and indices 22 to 31 carry no byte, so every byte is sent again within 256 cycles. The word is registered, so it changes once per byte. On the Ethernet side `eth_settings_sync` synchronizes each copy's word on its own and keeps its bytes in a store of its own, taking a byte after three equal reads. The transmit side's stores hold all 22 bytes and the receive side's the first ten. The frame builders latch the vote of the three stores once per frame, so an upset in one word or one store changes no frame. The store is rewritten when that byte is sent again, at most 5.12 us later.

| STATUS bits | Meaning |
|---|---|
| 0 | permit |
| 1 | interlock tripped |
| 2 | frozen |
| 3 | trained |
| 4, 5 | port A clock present, port B clock present |
| 6 | PLL locked |
| 7 | ADC domains held |
| 8 | clock-loss seal requested |
| 9 | last training failed |
| 10 | fiducial input |
| 11 | run |
| 14 to 12 | sequencer mode: 0 hold, 1 restart, 2 settle, 3 train, 4 check, 5 failed, 6 run, 7 loss |

| TRAIN_STATUS bits | Meaning |
|---|---|
| 0 | trained |
| 1 | training in progress |
| 2 | last training failed |
| 15 to 8 | trainings completed, modulo 256 |

## Sequencer

After reset the ADC domains are held. Once both port clocks have toggled for CLOCK_WAIT cycles, the copies restart the clock dividers, release the ADC domains, request a training and go to run when it reports success. A failed training is retried after CLOCK_WAIT cycles or on the train command. The permit is high only in run, with the lanes trained, both clocks present and the interlock not tripped; the run bit does not affect it.

| Step | ctrl_clk cycles |
|---|---|
| Clock declared lost, no toggle seen | 64 |
| Restart: `clock_stop` high, with `clock_div_reset` high in cycles 2 to 7 | 12 of 16 |
| Settle after the release, then training request | 64 |
| Training result checked after its done event | 4 |
| Seal wait: at least, then hold on the acknowledge | 32 |
| Seal timeout, hold without the acknowledge | 50,000 (1 ms) |
| Training timeout, request again | 16,777,215 |

When a clock is lost, the copies drop the permit, report the pulse in progress with `PULSE_CLOCK_LOSS` and `PULSE_NO_TRAIL`, raise `loss_seal_req` and `clock_stop` on the same edge, and stop triggers through the settings transfer. Only after `loss_seal_ack` (or the timeout) do they assert `adc_hold`, so the sram_clk side seals before the dp_clk side is reset. Pulse numbers carry on through the hold, because the trigger part reloads its counter from the ctrl_clk part's count before it arms again.

The seal is a four-phase handshake, and the copies keep to these rules:

- `adc_hold` rises only while `loss_seal_req` is high (apart from configuration).
- `loss_seal_req` falls only after `adc_hold` has been high for a cycle and the acknowledge is seen. After a timeout the request therefore stays up, with the ADC domains held, until the acknowledge comes.
- The restart waits until the acknowledge has returned to zero.
- `clock_stop` stays high from the loss until the acknowledge has returned to zero, so a port clock that returns during the seal cannot run dp_clk or the port B clock.

The stop is lifted in the hold, before the restart, because the clock watchdogs count a divider on the divided port clocks, behind ECLKSYNCB. With the stop held until the restart, no toggle would reach them and the copies would wait in the hold for ever. The ADC domains are still held in reset while the clocks run again. The restart then stops the clocks once more and resets the dividers.

The training request is a four-phase handshake: the copies hold it until the trigger part acknowledges it, and clear it while the ADC domains are held. A request pending at a dp_clk reset is taken when the reset ends, and no training starts unasked. A trigger part that restarts without the hold (its reset sets `restarted`, which the next training start clears) is handled as a clock loss.

## Pulse reports

`pulse_info_valid` pulses once for each pulse when it takes its number, with the number, the timestamp at which the number reached ctrl_clk and `PULSE_FROZEN` if the ring was frozen. A pulse takes its number when its excursion window is confirmed (`number_now` in the trigger part), and the count and the Gray counts step a clock later (`number_step`), so a phantom lead that is never confirmed is not reported and its triggers carry the number of the next confirmed pulse. A lead that the confirmed window does not take carries the number of the lead before it. A pulse that later gains a flag is reported a second time with the same number and timestamp: `PULSE_INTERLOCK` on a trip, `PULSE_CLOCK_LOSS` with `PULSE_NO_TRAIL` on a clock loss in the pulse, and `PULSE_NO_TRAIL` when a stop or a training cuts the pulse off. `PULSE_RELOAD` (bit 4, declared in `ctrl_pkg`) marks a pulse whose leading trigger came within 1,023 dp_clk cycles after a tap reload was issued (`lead_reload`, taken at the lead and held until the next one), whose segment and fit window can miss samples. `PULSE_RESTART` (bit 5) is set in every report of pulse 0, so that the record manager accepts a numbering that starts again after a reset of the copies. A second report follows its first by at least 16 cycles.

`sram_settings.frozen` rises on the same edge as `freeze_pulse` takes the number of the next pulse to be numbered. A pulse counted on that edge is already included, and it is reported without `PULSE_FROZEN`. Every pulse reported with `PULSE_FROZEN` therefore has a number at or above `freeze_pulse`, and every other pulse a number below it. The release clears `frozen` and leaves `freeze_pulse`.

## Trigger part and interlock

The trigger part follows the contract. The persistence threshold is the larger of the persistence register and L + 12, but at most 48 clocks. The register write clamps to 48 as well, and the second clamp in dp_clk keeps the bound from depending on the register path. Its excursion pipeline has four registers after the trigger register: running sum, average, excursion clock and persistence count, so the trip level rises three dp_clk cycles after the trigger register takes the word that reaches the threshold, and stays up for eight cycles (five ctrl_clk cycles). The permit flop falls within three ctrl_clk edges of the trip level. The running sum is cleared when the average length changes. The history shifts every clock, and a word without `detect.valid` enters it as zero.

### Trip latency

The latency from the detect word that starts an excursion to the permit is given in the table below, for a persistence threshold of N clocks. With a frequency excursion the average must first cross the window, which adds up to L - 1 clocks in front.

| Stage | Latency |
|---|---|
| First excursion word to the word that reaches N | N - 1 dp_clk cycles |
| That word's trigger register edge to the trip level | 3 dp_clk cycles |
| Trip level to the permit flop | 2 synchronizer flops, permit on the third ctrl_clk edge, 40 to 60 ns |
| Permit flop to the pin | no flop, the voter LUT and the pad |

The first excursion word therefore reaches the trip level after N + 2 dp_clk cycles, which is 30 cycles (375 ns) at N = 28 and 50 cycles (625 ns) at the clamp of 48. With the synchronizer the permit flop follows after at most N + 6.8 dp_clk cycles (54.8 cycles, 685 ns, at N = 48). The testbench measures 50 cycles to the trip level and 695 ns to the permit at N = 48. It samples the permit at the falling ctrl_clk edge, which adds 10 ns.

### Tap reload

The trigger part issues `reapply`, which reloads every DELAYF from the voted tap counts, only when no pulse window is open. The reload sets every delay to zero and walks it up, which holds the sample valid flag low for about 660 clocks. It is issued:

- one dp_clk cycle after a successful training result, and
- 8,192 dp_clk cycles after a trailing trigger (or a pulse cut off without one), which is 2^SEG_LOG2 clocks for the trailing segment's post-trigger capture plus 4,096 clocks for the trailing fit window. A leading trigger within the delay cancels the reload, and the next trailing trigger starts the delay again.

The delay follows the module parameter `SEG_LOG2` (default 12). A leading trigger is never held back by a reload. It is issued when the detector reports the edge and is reported with `PULSE_RELOAD`. Such a trigger arms the excursion check from `holdoff` clocks after itself to `pulse_end` clocks after the reload was issued, an end kept in `window_end` from the leading trigger on, so the pulse's own fall is never checked.

The training result is taken when `train_result.done` rises, not while it is high. The capture holds done high until the next start, and its result registers are not protected, so an upset there would otherwise be copied into all three copies.

## Crossings

| From | To | Signal | Method |
|---|---|---|---|
| port clock dividers | ctrl_clk | `a_clock_toggle`, `b_clock_toggle` | synchronizer per copy |
| pins | ctrl_clk | `pll_locked`, `postmortem_in`, `fiducial_in` | synchronizer per copy |
| sram_clk | ctrl_clk | `loss_seal_ack` | synchronizer per copy |
| dp_clk | ctrl_clk | trip level, trained, settings acknowledge, training done toggle, reload window, training acknowledge, restart flag | synchronizer per copy |
| dp_clk | ctrl_clk | leading, trailing and cut-off counts | 2-bit Gray counts, synchronizer per copy |
| ctrl_clk | dp_clk | settings request | toggle, synchronizer per copy |
| ctrl_clk | dp_clk | training request | four-phase level, acknowledged by `train_ack`, synchronizer per copy |
| ctrl_clk | dp_clk | trigger settings, run enable, pulse count | held stable from one ctrl_clk cycle before the request until the acknowledge |
| ctrl_clk | dp_clk | `adc_hold` | reset synchronizer per copy |
| any | ctrl_clk | status counters | 16-bit Gray counts, synchronized in the router |

The held settings are sampled at least one ctrl_clk cycle and two dp_clk cycles after they last changed, so their routed delay must stay below 20 ns.

## Verification

`tests/unit/ctrl/run.sh` lints the RTL with `verilator -Wall`, checks that the committed excursion cases match the trigger model, runs the Verilator testbench and an Icarus four-state run, and then runs the testbench once more for every check with that check's expectation inverted, which must fail. The testbench drives two identical harnesses of three copies and a router, one of which takes the upsets, and compares every voted output at every edge of both clocks.

| Part | What is checked |
|---|---|
| Power-up | hold, clock wait, restart order, release, training, permit |
| Registers | good and bad check, bad address, refused write, clamps, defaults, latency, counters, flash routing |
| Triggers | nine cases written by the trigger model: pulse numbers, lanes, trigger cycles, trip cycles, no trip on a short excursion, a glitch or outside the window, trip after the trailing trigger |
| Interlock | latch, trip counter, `PULSE_INTERLOCK` report, reset command |
| Freeze | post-mortem input and command, `PULSE_FROZEN`, `freeze_pulse`, release toggle, dump toggle, cut-off report |
| Freeze race | 17 leading triggers swept from 8 clocks before to 8 after the post-mortem input, one of them counted on the freeze edge: `freeze_pulse` agrees with `PULSE_FROZEN`, `frozen` and `freeze_pulse` change on one edge only, release |
| Tap reload | reload one cycle after each training result, none at a leading trigger, one 8,192 cycles after the trailing trigger, cancelled by a new pulse, a leading trigger inside a reload issued and flagged |
| Persistence clamp | 63 forced into every copy and 63 written to the register: threshold 48, no trip after 47 excursion clocks, trip after 48 |
| Clock loss | permit drop, clock stop with the seal request, no dp_clk edge while the port clocks return during the seal, hold on the acknowledge and on the timeout, request held to the acknowledge after the timeout, no restart before the acknowledge returns to zero, one training per recovery, report, recovery order, pulse numbering |
| Upsets | one flip in each of the 1,648 state bits of each copy in turn (4,944 flips), under traffic; outputs unchanged and all state equal again 8 cycles later |

The testbench gates both port clocks with the voted `clock_stop`, as ECLKSYNCB does. It does not model metastability, so it does not show the one-cycle spread between copies; that rests on the synchronizer arrangement above. The synchronizer flops are not flipped.

## Out of context

`flow/ooc_ctrl.sh` synthesizes `ctrl_ooc_top` and places and routes it with `flow/regions.py`, dp_clk at 107 MHz and ctrl_clk at 67 MHz (a third above 80 and 50 MHz), seed 1 only. The runs below were made when `flow/regions.py` confined each copy to a strip 13 columns wide and 87 rows high (8,320 LUT sites), four columns apart, and every state bit of a copy ran to both other copies. It now holds each copy in a full-width band of eight rows, as the specification's Floorplan section gives, and the out-of-context run has not been repeated with the bands.

| Figure | Each copy |
|---|---|
| LUT4 | 3,885 |
| CCU2C | 295 |
| LUT sites (LUT4 plus two per CCU2C) | 4,475 |
| Flops | 1,670 |

The plan's estimate was 2,800 LUTs a copy. Most of the 1,648 state bits need a majority vote and a load or increment path, which takes two LUT4s a bit without wide LUT muxes.

| Run | Change | dp_clk MHz | ctrl_clk MHz | Result |
|---|---|---|---|---|
| 1 | regions 24 columns by 40 rows | | | stopped: the router still had 41,000 arcs to route after 22,000 iterations |
| 2 | regions 13 columns by 87 rows | 103.5 | 78.4 | dp_clk missed: voter, average shift and window compare in one clock |
| 3 | average registered in its own stage | 97.6 | 75.8 | dp_clk missed: sum tap select and two adders in one clock |
| 4 | leaving value of the sum and persistence threshold registered a clock ahead | 130.2 | 73.9 | met |
| 5 | cut-off count, 1 ms seal timeout, final RTL | 132.9 | 80.2 | met |

`flow/ooc.py --units ctrl_copy --seed 1` times one copy alone, without regions, at the same clock targets. It was run before and after the tap reload, seal handshake and threshold clamp changes. `flow/ooc_ctrl.sh` was not run again after them, so the three-copy figures above are from the earlier RTL.

| Run | LUT4 | CCU2C | Flops | dp_clk MHz | ctrl_clk MHz |
|---|---|---|---|---|---|
| before | 3,899 | 287 | 1,670 | 167.6 | 90.4 |
| after | 4,033 | 299 | 1,699 | 130.2 | 90.6 |

The dp_clk critical path after the change runs from the voted trigger enable setting through `enable` and `lead_now` into the reload delay counter (7.68 ns of the 9.37 ns period).
