# Top-level testbench

The testbench drives `algedi_top` at its pins in Verilator with timing. An ADC model sends the scenario's samples on the 24 LVDS lanes, bit by bit on both DCO edges, with a fixed skew per lane, a phase offset and a word offset between the two ports, and a frequency offset against the 50 MHz oscillator. An RGMII PHY model sends the register requests and checks every frame the analyzer transmits. Two SRAM models, a configuration flash model and behavioural models of the ECP5 I/O primitives complete the board. `run_tb.py` builds the model, writes each scenario with `scripts/make_scenario.py`, runs it and compares every record packet with the bit-exact model.

## Running

| Target | Cases |
|---|---|
| `make tb-smoke` | CI: short segments (SEG_LOG2 6), register rules and traffic, bad check and bad FCS, a clock loss, a short stop of port B, a drift of port B's phase across port A's edges and drifting clocks, and an sram_clk reset while the readout reads a record from the SRAM (`reset_sram_read`) |
| `make tb-directed` | Review findings R1, R2, R6, R7, R9, D2, D5, D7 to D10, RF loss, freeze and dump, model counterexamples, short port stops, port phase drifts, a port A stop with a trace write pending, and the resets suite |
| `make tb-resets` | Each domain's reset forced at its synchronizer: alone, in traffic, and with a transfer waiting at its end |
| `make tb-plant-read-tags` | CI: passes only if `reset_sram_read` reports the records after the reset as spoiled when the SRAM queue's read tags are left out of reset (`tests/cases/resets/queue_read_tags_kept.patch`) |
| `make tb-plant-resets` | `tb-plant-read-tags`, then passes only if the port monitor catches a record FIFO whose write side is left out of reset |
| `make tb-plant-order` | Passes only if the write order checks catch a segment write count and a record FIFO pointer that are published a clock before their memory writes |
| `make tb-full` | Release: SEG_LOG2 12, four pulses 400 us (`full_fits`) and 250 us (`full_rate`) apart, with per-record times in `times.txt` |
| `make tb-netlist` | The smoke cases on the synthesized netlist (`tests/tb/netlist/`), and a planted mismatch that must fail |
| `make tb-coverage` | Smoke and directed cases with line coverage of `rtl/` |
| `make tb-models` | Eye of the DELAYF and IDDRX2F models at three skews |
| `make tb-plant` | Passes only if the comparison fails on a planted mismatch |

You can run single cases with `python3 tests/tb/run_tb.py --case NAME`, list them with `--list`, and judge an earlier run again with `--judge-only`. `--build-dir` puts the models and runs in another folder. Line coverage counts every line of every file in the design, fully covered files included. The model is built once per source hash into `build/tb/obj_*`. Each run leaves its files in `build/tb/runs/NAME`: `sim.log`, `tb_log.txt`, `records.txt` (one hex payload a line, UDP source port 41001), `responses.txt`, `requests_sent.txt`, `frames.txt`, `interlock.txt` (time in ps and pin level), `flash.txt` and `summary.txt`.

## Checks

A run fails on any testbench error, a crash, a time-out, a missing, extra, reordered or different record packet, or a wrong register response. Header packets are compared without their timestamp bytes (8 to 15). Where the model cannot predict a record because it depends on the analyzer's timing (the pulse during which the ADC clock stops, the live pulse while frozen), only the header's pulse number and the record flags that must be set are checked. Mismatches are printed by field name.

Checks bound into the design (`tb_write_order.sv`) watch every count, pointer and finished flag that another clock reads beside a memory written in the writer's clock: the trigger entry and fit event FIFOs, the port B FIFO, the segment write count and half claims, the fit trace buffers' block counts and closed flags, the record FIFO's word pointers and packet counts, and the receive buffer's frame descriptor. At each edge of the writer's clock, the value that the previous edge left may cover only words that the memory has already taken. A packet count may step, and a finished flag or a descriptor may be raised, only while no write waits, because the writer's clock can stop after any edge. A violation fails the run.

The ADC model compares the analyzer's capture output (`core.smp_word`) with the scenario word by word and reports a word that differs or a clock without `smp_valid` after the scenario starts. Until the analyzer's word boundary is known, the ADC sends the small marker pattern (n mod 8) + 1 in normal mode instead of zeros, and the scenario starts in the lane that the marker shows as lane 0. The interlock latency is measured from the pin time of the event sample minus the ADC's assumed 100 ns, and must not exceed 2 us.

After a short stop of one port the capture check goes on until the training starts again. Every word that carries the valid flag and differs from the scenario is counted, and more than 8 fail the run, because only the words between the stop and its detection may pass (`+stop_word_max` sets the limit).

## sram_clk reset in a readout read

`reset_sram_read` (smoke and resets suites) runs two ordinary pulses 1.1 ms apart. From the start of the first pulse the testbench waits for the third SRAM read that the readout is granted while it counts that pulse's record, and forces the sram_clk reset at the next sram_clk edge, with reads in the SRAM queue's command stages and read pipeline; the log names how many. By the specification's reset table the record of the first pulse is lost and the second must match the model. The judge is that of the other reset cases. The case expects three record packets fewer than the model gives, so the run ends once the second pulse's packets have arrived rather than after the 1.5 ms quiet time.

A queue that kept its read tags through the reset returns the words of the reads in flight after it, and the readout, which was reset with the queue, counts them against its outstanding reads. In the run of such a queue the last four samples of both sample packets of the second pulse read zero. `make tb-plant-read-tags` runs the case on such a queue and passes only if those packets are reported. The SRAM unit bench resets the controller with a readout read and then with a scrub read in each stage of the command stages, the read pipeline and the queue's return registers (`reset_in_read`), and checks that the queue returns no word for a readout or scrub read it did not grant since the last reset.

## Short port stops

The event `short_stop` holds the DCO of port A or port B at a given level for a number of half periods while the other port runs on. The held port's lanes keep their last bit, and when its DCO toggles again it carries the ADC's current samples, so the samples of the held half periods never arrive. The ADC model counts the lanes as untrained from the stop on, so the scenario waits for the analyzer to train and align again, as after a return of both clocks.

`smoke_b_short_stop` holds port B for 7 half periods 400 us after the first pulse starts. `b_short_stop_860ns`, `a_short_stop_480ns` and `a_short_stop_1us` hold port B for 275 and port A for 154 and 320 half periods at the same point, all shorter than the 1.28 us loss detection. Each case reads CLOCK_LOSSES before the stop and expects, 10 us after it, the permit low and one loss counted, and CLOCK_LOSSES must still read 1 at the end. The first pulse and the step pulse after the training must match the model, and the step must trip the interlock within 2 us. `b_short_stop_in_pulse` holds port B for 40 half periods 7 us into the second of three pulses 3.1 ms apart. That pulse's header must carry flags 0x0A, and the third pulse must match the model.

`b_stop_4_half` and `a_stop_4_half` hold port B low and port A high for 4 half periods, the shortest stop that removes an edge of the divided clock and so moves the FIFO spacing by one word. `b_stop_4_half_edge` holds port B in the same way with its DCO edges 0.01 ns before port A's, where dp_clk samples the write pointer as it changes. The three cases expect what the 7-half-period case expects.

## Port phase drift

The event `b_phase` moves port B's DCO and its lanes together by a number of ps. The edge that the port is waiting for keeps its time, and every later edge and lane change moves, so each lane keeps its sample on the same DCO edge and no slot is lost or sent twice.

The drift cases run three 5 us pulses of about 1,200 codes at the 160 MHz IF, 1.1 ms apart, with the settings after reset, CLOCK_WAIT 300, no lane skew and no frequency offset. 400 us after the first pulse starts, port B moves by 25 ps eight times, 2 us apart. A drift of the port phase is not a clock loss, so each case reads CLOCK_LOSSES before the drift and after the last record, and CLOCK_LOSSES and STATUS 10 us after the last step. CLOCK_LOSSES must read 0 each time, STATUS must show state 6 (run) with the permit set, the permit must stay high for the whole run, and every pulse must match the model.

| Case | Suite | Port B edges against port A's |
|---|---|---|
| `drift_b_later` | smoke | 0.11 ns before to 0.09 ns after |
| `drift_b_earlier` | directed | 0.11 ns after to 0.09 ns before |
| `drift_b_far` | directed | 1.56 ns after to 1.76 ns after |

## Stop with a trace write pending

`a_stop_pending_trace_write` runs a 5 us pulse and then one with a 24 us body. 100 us before the second pulse the testbench fills the leading trace RAM with a double-error codeword, because the RAM starts as zeros in simulation and a zero word decodes as clean. When the leading window's writer has set up its write of block 217 (`write_en` high, `write_addr` 217, count 218), the testbench holds port A's DCO for 40 half periods from the first DCO edge at least 9 ns later, which comes before the dp_clk edge that would write the block. The stop is handled as a clock loss, with the reads of the other short stop cases and counter 1 read before the pulse and at the end.

The cut record is judged as in `port_b_stop_in_pulse`. Its leading fit must also carry no uncorrectable bit (status bit 6), counter 1 must read 0 at the end, and the fit's blocks used must equal the blocks that reached the trace RAM. The testbench counts the writer's writes at the RAM's own clock edge and logs the count when the window ends.

## Model figures

| Figure | Value |
|---|---|
| IDDRX2F capture window before each ECLK edge (random bit) | 150 ps |
| DELAYF tap | 25 ps, 128 taps, DIRECTION low adds delay |
| SRAM inputs, pin to part (assumed) | 1.5 ns |
| SRAM forwarded clock, pin to part (assumed) | 1.0 ns |
| SRAM clock to output, hold, return (assumed) | 2.5 ns, 1.0 ns, 1.0 ns |
| EHXPLLL lock after the reference starts (`+pll_lock_ns`) | 20 us |
| RGMII receive data, centred between RXC edges | 2 ns |

A synchronous SRAM gives no way to stall the controller, so the stall cases stall the register path instead: back-to-back requests during record readout and a pause in reception. The PHY reset of 2^20 transmit clocks is ended after 50 us by setting the reset counter, and the clock wait is written to 5,000 cycles, so that a run does not spend 9 ms before its first pulse. Use `--phy-reset-ns -1` to keep the design's reset.

## Register bus and flash cases

The directed cases `flash_update` and `register_map` use the register bus as a host would, sending each request after the answer to the previous one, while one pulse of the smoke scenario is analyzed. `flash_update` erases the first sector of the update area, programs 16 bytes, the last 8 bytes of a page and a full page, and reads the words back. It expects refusals of a program or erase aimed at the golden image, of unknown command codes, an empty buffer, a program past the end of its page, a 257th buffered byte, and of every command, address or data write while a program runs. During the full-page program it sends twelve back-to-back requests to the updater, the control copies and the counters. `register_map` reads the identification, the network settings and the counters after reset, writes every read-only and several unmapped addresses, checks field widths and limits, and points DEST_MAC, DEST_IP and DEST_PORT at the host, whose address every record frame must then carry. After the last record it reads PULSE_COUNT, TRIPS, CLOCK_LOSSES, STATUS, TRAIN_STATUS and the counters. `flash_unused_byte_error` loads an uncorrectable codeword into the page buffer bytes just past 4 and 8 buffered bytes through a backdoor, programs them and expects FLASH_STATUS bit 3 clear and the bytes read back.

The directed case `excursion_run_off` writes CONTROL 0 with the permit high and halves a pulse's magnitude for 60 clocks inside the armed window; it expects a trip within 2 us, TRIPS 1, the latch set and no pulse numbered. `port_b_stop_in_pulse` stops port B's DCO 8 us into a weak pulse while port A runs on; the ADC model's capture check must find no stale word with the valid flag, and the pulse's record must carry flags 0x0A, the leading fit's clock-loss bit and no trailing parts.

Expected values follow the register map and the flash commands of the interface specification. The flash model holds an earlier image in every byte that has not been written (the three address bytes XORed with 0xA5), reads 0xFF after a sector erase and ANDs programmed bytes in. It reports a program or erase below 0x400000, any command but a status read while it is busy, an SCK period more than 1 % away from 80 ns, and SCK high at either edge of CS#. Counters 9 and 10 are read but not compared, because the SRAM scrubber also counts words that were never written, so their values depend on the SRAM contents at power-up.

`make tb-plant-checks` shows that these checks fail on bad input. With `--plant-checks` every response expectation and the record destination are made wrong, and a case passes only if each one is reported. With `--plant-model`, `flash_update` runs with `+flash_plant=1`, which moves every limit of the flash model, and passes only if the model reports all four checks. You can judge an earlier run with `--plant-checks --judge-only`.
