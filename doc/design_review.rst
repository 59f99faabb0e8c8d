Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: rates, buffer depths, clock crossings, resources and pins. Each
row below is a fault that a case showed, its severity, the fix that was made
to the plan and the specification or the reason for none, and the test or
run that covers it. Top-level cases are those of ``tests/tb/run_tb.py``,
unit benches are run by ``tests/unit/<unit>/run.sh``, and the two protocol
models by ``make model``. A row whose test does not exist says not built
yet. A row whose fix says open is a fault that the RTL still has.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 36 7 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The excursion check trips on every ordinary pulse. A 400 ns rise keeps
       the magnitude below a 0.9 M window for 32 clocks, and a 300 kHz, 1 us
       settling tail keeps the averaged frequency outside a 30 kHz window for
       2.3 us.
     - high
     - The check is armed a configured holdoff after the leading trigger. An
       excursion that begins during the holdoff is timed from its end.
     - Top-level cases ``r1_holdoff``, ``r1_short`` and
       ``smoke_clock_loss``, and ``full_r1`` at release. Control unit bench,
       excursion cases from the trigger model.
   * - R2
     - A station trip loses the record of the pulse that tripped. The ADC
       clock stops 10 us after the leading edge, the half is never sealed and
       the fit never runs.
     - high
     - The write address crosses to sram_clk as a Gray count and the sram_clk
       side seals a short half on clock loss. The fit runs on sram_clk from
       the trace buffers.
     - Top-level case ``r2_stop_mid_pulse`` (stop 10 us into a pulse with
       post-mortem set). Segment unit bench (clock loss in a capture, exact
       seal length). Fit unit bench (stop and seal). Stops at 40 and 300 us
       not built yet.
   * - R3
     - One upset in long-lived capture or ring state (port B FIFO pointer,
       pairing select, slot pointer, freeze flag) spoils every record until
       the next clock loss or overwrites a frozen pulse.
     - high
     - Trained offsets, taps, pairing and FIFO spacing are voted state. The
       slot is the voted pulse number modulo 32 and the freeze state is
       voted.
     - Netlist fault campaign (``tests/faults/campaign.py``), scopes
       ``control``, ``capture_fifo`` and ``sram_tmr``. A top-level campaign
       with ring dumps not built yet.
   * - R4
     - One reset synchronizer drives all three copies, so one upset in it
       clears all three at once.
     - high
     - Each copy has its own reset synchronizers in ctrl_clk and in its
       trigger part.
     - Control unit bench (an upset in every state bit of every copy).
       Netlist fault campaign, scope ``control``.
   * - R5
     - One datapath upset switches the interlock pin. A flip of bit 16 of the
       unwrap accumulator reads as 5 MHz over a 16-clock average for 200 ns.
     - high
     - The running average and the persistence count live in the control
       copies, and the persistence count has a floor above the longest
       glitch a single upset can cause (see C4 below).
     - Control unit bench (excursion cases, state upsets). Netlist campaign
       on the datapath flops not built yet.
   * - R6
     - IDDRX2F ALIGNWD is not connected by the nextpnr packer, so word
       alignment fails on about three of four starts.
     - high
     - Word slip in fabric, 4 of the last 8 bits per lane, ALIGNWD tied low.
     - Capture unit bench (cases ``a0_b0`` to ``a3_b3`` over every word
       phase of both ports, ``clock_return``). Top-level cases
       ``r6_phase0`` to ``r6_phase3`` and ``r6_return``.
       ``scripts/check_alignwd.py`` on the synthesized netlist.
   * - R7
     - The frozen ring leaves no header entry for live pulses, so within
       0.64 s every frozen header is replaced.
     - high
     - A 64-entry header store, 32 entries for slots and 32 for live pulses.
     - SRAM unit bench (freeze with live pulses, dump, release). Top-level
       case ``freeze_dump``. A run with 40 live pulses not built yet.
   * - R8
     - Clock recovery deadlocks because the presence toggles come from
       domains that the loss holds in reset.
     - medium
     - The toggles come from dividers on each port clock that are never
       reset.
     - Top-level cases ``smoke_clock_loss`` and ``r6_return`` (both DCOs
       stop for 100 us and return at a new phase). Capture unit bench
       ``clock_return``. Control unit bench (clock return).
   * - R9
     - Two edges of one type closer than the capture or the fit corrupt
       records without a flag, and an edge soon after arming gets stale
       pre-trigger data.
     - medium
     - An edge whose trace buffer or segment unit is busy is skipped and
       flagged, and the record gives the valid pre-trigger length.
     - Top-level cases ``r9_dropout``, ``r9_close`` and ``r9_arming``.
       Segment unit bench (trigger soon after arming, lost segments).
   * - R10
     - Out-of-context timing cannot pack a unit that contains I/O
       primitives.
     - medium
     - The I/O primitives sit in a thin shell, and unit cores are timed out
       of context.
     - ``make ooc``

Cases from the second review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 36 7 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A loss of RF in mid-pulse gives a trailing edge, which disarmed the
       excursion check, so the permit stayed on. A single upset in the
       detector that fakes a trailing edge left the rest of the pulse
       unguarded in the same way.
     - high
     - The check is disarmed at a configured pulse-end time counted in the
       triplicated trigger part, never at a detected trailing edge. A
       magnitude below its window before that time is an excursion.
     - Top-level case ``rf_loss``. Control unit bench, excursion cases.
   * - C2
     - Restoring the port B FIFO fill at pulse start from a synchronized
       fill reading breaks a correct pairing when the sampled fill alternates
       by one at some port phases.
     - high
     - The FIFO pointers are triplicated and voted in each clock domain, and
       their spacing is set only during training. No fill reading ever
       corrects it.
     - Capture unit bench, cases ``a0_b0``, ``a1_b1``, ``a2_b2`` and
       ``a3_b3``, in which the sampled fill alternates.
   * - C3
     - The ramp pattern cannot train bit 0 of either port, because it is
       constant within a port, so training passes with that lane anywhere.
     - high
     - Delays and word offsets are trained on the ADC's PRBS-7 pattern,
       which toggles every lane. The ramp is kept for pairing. See D4 for
       how the PRBS-7 checks are split.
     - Capture unit bench, ``stuck_lane_b0`` must fail training.
       ``tests/unit/capture/check_prbs_masks.py``.
   * - C4
     - A flip in a held capture setting, such as the MSB lane's word offset,
       lasts until the next pulse start and trips the interlock. The 47-tap
       filter also spreads one bad sample over seven clocks.
     - high
     - Word offsets and pairing are applied every clock straight from the
       voted state, the FIFO pointers are voted, and the persistence floor is
       the average length plus 12 clocks.
     - Capture unit bench (upsets of the FIFO pointers and the training
       state). Control unit bench. Netlist fault campaign, scopes
       ``capture_fifo`` and ``control``.
   * - C5
     - The clock-loss reset clears the dp_clk write address before the
       sram_clk side has sealed the segment, so the post-mortem pulse gets a
       wrong length and start.
     - high
     - On clock loss the control copies first request the seal. The
       segment buffers and the fit capture their state and acknowledge, and
       only then is the ADC domain reset asserted. A timeout asserts it
       anyway and flags the record, and the seal request stays raised until
       the acknowledge comes.
     - Control unit bench (seal before hold, acknowledge late and missing,
       request held to the acknowledge after the timeout).
       Segment and fit unit benches. Top-level case ``r2_stop_mid_pulse``.
   * - C6
     - One upset in the SRAM address output flop writes four samples of the
       new pulse into the previous slot. Both codewords stay valid.
     - high
     - The SRAM address and write-control registers are triplicated and
       voted at the pins with no flop after the voter.
     - SRAM unit bench (bus protocol checked cycle by cycle). Netlist fault
       campaign, scope ``sram_tmr``.

Findings during design
----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 36 7 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A toggle handshake whose source is reset alone while a toggle is
       pending delivers a word of zeros to the far side.
     - medium
     - Every handshake crossing is four-phase. A source reset drops the
       request, which the far side sees as no transfer.
     - Common-cell bench ``tb_crossings``
   * - D2
     - A quasi-static setting sampled in another domain while it changes can
       be read as a mix of old and new bits for one cycle.
     - low
     - Settings that the datapath consumes cross with a handshake into
       dp_clk. Network destinations are latched once per packet. A mixed
       value can spoil at most one record.
     - not built yet
   * - D3
     - The pulse information of one pulse is voted from three copies whose
       strobes may be one ctrl_clk cycle apart after their own
       synchronizers.
     - low
     - Each copy's strobe lasts one cycle and two of three always coincide,
       so the majority gives exactly one strobe.
     - Control unit bench
   * - D4
     - The intra-sample PRBS-7 check ``b[t] = b[t-6] xor b[t-7]``, t = 7 to
       11, contains no bit 5, so lane 5 of either port passes one word out
       of place. It also cannot tell which lane failed while one lane's
       taps are scanned.
     - high
     - The eye of each lane is scanned on its own recurrence, each word
       offset is fixed by a relation to lane 0 of its port, and the
       intra-sample check is kept as the final verification.
     - ``tests/unit/capture/check_prbs_masks.py`` (every relation unique,
       lane 5 outside the intra-sample equations). Capture unit bench.
   * - D5
     - A pre-trigger length above 2^SEG_LOG2 - 34 lets the ring overwrite
       the start of the segment before the trigger is seen, 33 clocks after
       its word.
     - medium
     - The pre-trigger length is clamped to 2^SEG_LOG2 - 50, which also
       keeps 16 clocks for the grant of the next half.
     - not built yet
   * - D6
     - A write issued in the cycle after a read drives DQ 1.6 ns before the
       SRAM releases it (3.5 - (2.5 + 2.6) with the assumed figures).
     - high
     - No write command is issued in the cycle after a read. The margin
       becomes 8.4 ns, and the drain is lengthened by at most a third.
     - SRAM unit bench, which asserts that DQ is never driven in the cycle
       after the SRAM drove read data and prints the drain rate.
   * - D7
     - The pulse report crosses into sram_clk in single registers. With the
       ring frozen, one upset in the pulse number of a live pulse's report
       can make it look older than the freeze, so the record manager claims
       and rewrites the header entry of a frozen slot. Its SRAM data stay,
       because the descriptors then match no open pulse. A late second
       report that reopens a closed pulse rewrites its slot's header in the
       same way.
     - high
     - Fixed. The copies set the report's ``PULSE_FROZEN`` flag on every
       pulse that starts while the ring is frozen, and the flag can add a
       freeze at intake but never remove one, so a pulse number made to
       look older still takes a live entry. A report counts as a second
       report only if its number and timestamp equal those of the last
       pulse opened at its index. It adds its flags, and if the record has
       already been queued, header word 0 is rewritten and the record is
       queued and sent whole again. A report with that number and another
       timestamp is dropped. Only a new pulse claims an entry, so a late
       report never rewrites a header with defaults.
     - SRAM unit bench, case ``late`` (second record with the flag, dump of
       the slot, a report with a changed timestamp dropped), which fails on
       the RTL before the fix
   * - D8
     - One upset that sets a drain-busy flag of the record manager, which
       is not triplicated, stops it taking descriptors of that unit. The
       unit's halves are never handed back, and every later segment of that
       edge type is lost until an sram_clk reset.
     - high
     - Fixed. A drain word offered while its unit has neither a drain nor a
       descriptor waiting is flushed with the rest of its drain without a
       write, and a busy or flush flag that sees no word for 255 cycles is
       cleared. An upset setting the flag delays the next descriptor by at
       most 2.55 us, and one clearing it spoils only its drain's record.
       The flush flag is a single flop, so an upset setting it while a
       descriptor waits spoils that record.
     - SRAM unit bench, case ``busy`` (flag set between pulses, cleared in a
       drain), which fails on the RTL before the fix
   * - D9
     - The pulse number of a descriptor is held in datapath flops of the
       segment write side before its SECDED crossing. One upset there gives
       a descriptor that matches no open pulse, so it and its drain are
       dropped, and the record shows a lost segment. Since early items
       wait, a number turned into one 1 to 15 ahead of the newest report
       instead waits for that report and holds the unit's later
       descriptors behind it. It is then taken as the later pulse's
       descriptor, so more than one record can be spoiled. The pulse number
       of a fit event is exposed in the same way.
     - medium
     - Fixed. The number is registered twice at the voted trigger and the
       parity of the second copy travels with it through the entry, the
       drain side and the descriptor, and the fit carries the parity from
       the decoded event to its result. The record manager takes an item
       that fails its parity at once and matches it to no pulse, so only
       its own record is spoiled. A drain still cannot write a frozen slot.
       Open: the run count and index of a held run of lost edges are not
       protected, and an upset there can add or remove descriptors of the
       run.
     - Segment unit bench (stage 0 number upset shows as a parity error),
       SRAM unit bench, case ``number`` (descriptor numbered one ahead, fit
       numbered two ahead), both failing on the RTL before the fix
   * - D10
     - An sram_clk reset alone, which a PLL unlock gives, resets the read
       side of the trigger entry and fit event FIFOs while their write side
       keeps its pointer, so the entries in flight are garbled.
     - medium
     - Fixed. The segment write sides, the fit window writers and the dp_clk
       side of both FIFOs follow the sram_clk reset through a reset
       synchronizer in dp_clk, so both sides restart empty. Records open or
       queued at the reset are lost, and every pulse after it gives a whole
       record.
     - Segment unit bench, sram_clk reset alone in a drain with an entry
       already read, which fails on the RTL before the fix
   * - D11
     - The tap reload at every leading trigger sets each DELAYF to zero and
       walks it back to its voted count, which holds the valid flag low for
       up to about 660 clocks (8.3 us) right after the leading edge. The
       leading segment and the leading fit window lose the start of the
       settling.
     - high
     - Fixed. The reload is issued after a training and 8,192 dp_clk cycles
       after a trailing trigger or a cut pulse, once the trailing segment
       and the trailing fit window have ended. A leading trigger cancels a
       pending reload. A leading edge inside a reload is still triggered
       and reported with ``PULSE_RELOAD`` (pulse flag 4), which the record
       carries as record flag bit 5, and every segment that holds a word
       written without the valid flag carries segment flag bit 2.
     - Control unit bench, tap reload cases (none at a leading trigger, one
       8,192 cycles after the trailing trigger, cancelled by a new pulse, a
       lead inside a reload flagged). Top-level case ``smoke_pulses``, whose
       ADC model reports every clock without the valid flag.
   * - D12
     - A pulse report claims the header entry of a record that is still
       waiting in the readout queue, so the readout sends the new pulse's
       header as the old record.
     - high
     - The claim drops a queued record of its entry and cuts a readout in
       progress. Status counter 17 counts the cuts and counter 18 the drops.
     - Ownership model (counterexample C2 of the run record). SRAM unit
       bench, case with a claim of an entry whose record waits in the
       readout queue, and case ``claims`` (both counters checked).
   * - D13
     - With the ring frozen and two live pulses in flight, a release taken
       before the second pulse's report restarts the live entries at 32,
       and the second pulse takes the entry that the first still holds.
     - medium
     - Fixed. A pulse uses header entry ``{frozen, pulse[4:0]}``, so a live
       pulse takes entry 32 plus its pulse number modulo 32. The live index
       and the release input of the record manager are gone.
     - Ownership model (counterexample C3 of the run record). SRAM unit
       bench, case with a release between two live pulses.
   * - D14
     - A scrub write-back after a drain write to the same word puts the old
       corrected value back, and a read right after a write to its word
       misses the write still in the SRAM pipeline.
     - high
     - A drain write to the word under scrub cancels the write-back, and a
       read is issued only after two cycles without a write.
     - SRAM pipeline model (counterexamples P1 to P3). SRAM unit bench
       (scrub write-backs dropped against drain writes).
   * - D15
     - ECLKSYNCB is stopped only during the restart. A port clock that
       returns while the seal is pending clocks the dp_clk side before the
       ADC domains are held, so the write side can go on writing the half
       that the sram_clk side is sealing.
     - medium
     - Fixed. The copies raise ``clock_stop`` with the seal request and
       keep it until the acknowledge has returned to zero. They lift it
       in the hold, with the ADC domains still in reset, so that the
       presence dividers behind ECLKSYNCB can show the clock's return, and
       the restart stops the clocks again.
     - Ownership model (planted bug 2 of the run record shows the
       failure). Control unit bench, clock-loss case with the port clocks
       returning during the seal (no dp_clk edge while they return).
   * - D16
     - A pulse that waits for a missing part stays open while later pulses
       complete, so records leave out of pulse order. The ownership model
       requires pulse order.
     - low
     - Fixed. A complete pulse waits while the pulse just before it is
       open.
     - Ownership model (planted bug 5 of the run record). SRAM unit bench,
       case in which the later pulse completes first and waits.
   * - D17
     - The control copies took the training result in every cycle while
       the capture held its done flag high. The capture's result registers
       are not protected, so one upset in them would be copied into all
       three copies.
     - high
     - Fixed. The copies take the result only in the cycle in which done
       rises.
     - Control unit bench
   * - D18
     - A training request left set while the ADC domains were held started
       a stray training as soon as the hold ended, because the trigger
       part's edge detector restarts from zero with its reset.
     - medium
     - Fixed. The copies clear the training request while they hold the
       ADC domains.
     - Control unit bench, clock-loss case (one training per recovery)

   * - D19
     - The control copies in three strips four columns apart leave the
       nets between the outer copies to cross the middle strip. Every
       state bit goes to both other copies, so the router found tens of
       thousands of overused wires over the strips, and a triangle moved
       the overuse to its centre.
     - high
     - The regions are three full-width bands four rows apart, which
       spreads the crossing nets over every column. The plan's four
       columns become four rows. The bands are now eight rows high (D23),
       and the design still does not route.
     - Place-and-route record of 2026-12-21, attempts 2 to 4
   * - D20
     - Voting every state bit of a copy every clock takes 1,648 bits from
       each copy to both others. With the copies in separate regions the
       router found no room for those nets in any of four layouts.
     - high
     - The held state (configuration, trigger settings, lane alignment) is
       voted one 32-bit slice a clock through a one-hot pointer, and the
       excursion history is not voted, so 618 bits a copy cross. An upset
       in held state is outvoted at every consumer until its slice's turn.
     - Control unit bench, an upset in every state bit of every copy with
       the state compared after 40 ctrl_clk cycles. Netlist fault campaign,
       scope ``control``.
   * - D21
     - An upset in a held slice whose turn coincides with a register write
       survives that pass, because the write takes precedence. The unit
       bench found 3 of 5,022 upsets still present after 24 ctrl_clk cycles.
     - low
     - None needed. The correction comes on the next pass, so an upset in
       held state is gone within 26 clocks, and the specification states
       that bound.
     - Control unit bench (the comparison waits 40 cycles)
   * - D22
     - An upset in one copy's slice pointer selects two slices. That copy
       writes the voted slice into both, so one slice of its own held
       state is wrong until that slice's next turn, 13 clocks later.
     - low
     - None needed. Only the upset copy is wrong, its outputs are outvoted,
       and the pointer itself is dynamic state, voted every clock.
     - Control unit bench (the pointer bits are among the upset bits)
   * - D23
     - Left free, the placer spread each segment unit's 64 block RAMs over
       all four block RAM rows and most of the width, and the Hilbert
       multipliers over all three multiplier rows, so their shared address
       and data nets crossed the die. In eleven-row bands the placer packed
       each copy at full density into half its band. Either way the router
       kept thousands of wires overused.
     - high
     - The floorplan in the specification keeps those block RAMs and
       multipliers to chosen rows and holds each copy in an eight-row band
       at about 58 % of its LUT sites. Six- and seven-row bands, with other
       logic placed in them as well, left the copy rows near 90 % full and
       more wires overused.
     - Place-and-route record of 2026-12-21, floorplan attempts
   * - D24
     - A few LUTs read a domain reset as data. With the resets on primary
       clock networks, a LUT input on a global net left other inputs of its
       tile without a route, and router2 stopped at its first pass on three
       placements.
     - high
     - After synthesis, every DCCA load other than a clock, LSR or CE pin
       is connected to the DCCA's input net on fabric.
     - Place-and-route record of 2026-12-21, band density and router reach
   * - D25
     - The fit engine sampled the ctrl_clk vote of its band and smoothing
       settings in sram_clk without a synchronizer.
     - high
     - Each copy's fit settings pass their own synchronizer before the
       vote, and the fit takes the vote after three equal reads.
     - Crossing check's netlist trace (no endpoint rejected on commit
       44c9429), fit unit suite
   * - D26
     - The fit writers' busy and closed flags were decoded from state flops
       and could glitch into their synchronizer, and the AND of the three
       seal acknowledges fed each copy's synchronizer from logic.
     - medium
     - Both flags and the AND are registered in their own clock domain
       first. The closed flag still rises two dp_clk cycles after the last
       count change.
     - Crossing check's netlist trace, fit unit suite, smoke and directed
       top-level cases
   * - D27
     - Each copy sent its 176 network settings bits to a voter and
       synchronizer on the Ethernet side. Those nets, the synchronizers
       and the copies' configuration logic met in one area about thirty
       tiles wide over the copy bands, where the router left most of its
       overused wires.
     - high
     - Each copy sends one byte and its index every eight ctrl_clk cycles
       (13 wires). The Ethernet side synchronizes each copy's word on its
       own and keeps the bytes in one store per copy (768 bits), and the
       frame builders latch the bitwise vote of the three stores once per
       frame, so an upset in one word or store changes no packet.
     - Ethernet unit checks 43 to 48 (an upset in one store, failing on the
       single store before), control fault campaign with the stores in its
       scope, smoke and directed top-level cases
   * - D28
     - The static placer adds no filler cells above 70 % LUT use, and the
       design uses 71 %. Each copy's configuration and trigger logic packed
       at 95 % or more into some twenty columns of its band, where router2
       kept between 1,470 and 3,950 wires overused.
     - high
     - Two rows of each band are left to other logic between x 40 and 100,
       and the router's present-congestion weight grows by 1.08 a pass.
       The seed 2 placement then routed.
     - Place-and-route record of 2026-12-22
   * - D29
     - The routing step reads the placed netlist back, and nextpnr then
       keeps none of the clock targets it derived in packing. The router and
       the timing report saw every clock at 12 MHz, so the summary would
       have reported every clock as met.
     - high
     - The timing summary judges each clock's routed frequency against the
       target of the specification's clock table and fails on a clock
       without a target or missing from the report. The crossing check
       takes its bounds from the same table. The router still does not
       work towards the targets.
     - Timing summary cases in the model suite, place-and-route record of
       2026-12-22
   * - D30
     - On the routed seed 2, 561 sram_clk endpoints failed on one path from a
       segment unit's drain side through the record manager to the command
       queue, across the die (14.90 ns against 10 ns).
     - high
     - Each drain stream passes two register slices and each descriptor
       stream one. An upset in a slice's valid or last flag can end a drain
       early, and its remaining words then start the unit's next drain, so
       two records can be spoiled. The line buffer of the drain side had
       that exposure already. The record manager now flushes the words left
       over from a drain ended early, so such an upset spoils one record.
     - Stream slice bench in the common unit suite, SRAM unit bench, case
       ``slice`` (last flag 20 words early), smoke and directed top-level
       cases
   * - D31
     - The held-state slice of each copy's trigger part went from one band
       through the other copies' voters into their slice write within one
       dp_clk cycle. It was the worst dp_clk path of the routed seed 2
       (14.69 ns against 12.5 ns).
     - medium
     - Each copy sends its slice from a flop and corrects the slice of the
       previous clock's pointer one clock later, unless the held state was
       written in either clock. An upset in held trigger state is gone
       within 27 clocks instead of 26.
     - Control unit bench, smoke and directed top-level cases
   * - D32
     - The capture's slip and pairing multiplexers, the port B FIFO decoder
       and the DELAYF arrival compare each took the copies' vote or the
       training engine's state in the same dp_clk cycle, with the engine
       and the read pointers near port A and the FIFO storage near port B.
       Forty-six dp_clk endpoints of the routed seed 2 failed there.
     - medium
     - The voted offsets and pairing are registered every clock, the FIFO
       entry under the read pointer is registered before decoding, and
       the arrival of each lane is registered against the next clock's
       position. Port A is delayed one clock more to meet port B, which
       adds eight samples of latency.
     - Capture unit bench, smoke and directed top-level cases
   * - D33
     - The RGMII receiver's frame-start enable, which loads about 120 flops,
       took the preamble and start-of-frame compares of the input byte in
       the same cycle. Forty endpoints of the routed seed 2 failed at
       125 MHz.
     - medium
     - Both compares are registered with the input byte.
     - Ethernet unit bench, smoke and directed top-level cases
   * - D34
     - Router2 did not converge on the netlist with the fixes of rows D30 to
       D33. Its overused wires fell to between 2,967 and 11,735 on fourteen
       placements and three floorplan variants and then rose again, and it
       still routed without the clock targets.
     - high
     - The routing step uses router1, timing-driven, with the clock targets
       set again by a pre-route script. Router1 routed the first placement
       it was given, and three clocks that had missed met their targets.
     - Place-and-route record of the timing work of 2026-12-22
   * - D35
     - On the router1 route, the worst sram_clk paths started at the sram_clk
       reset flop, which ready and grant logic read as data across the die,
       and the worst dp_clk paths ran from one segment unit's first stage to
       the other's, because synthesis merged the two units' identical
       registers into one set.
     - medium
     - Each stream slice, FIFO side, command queue, record manager and
       header store refuses transfers from a local flag that is cleared in
       reset and kept apart by a keep attribute. The first stage of each
       segment unit is kept apart too. Words are refused for one more clock
       after a reset.
     - Stream slice bench (planted ungated ready caught), common, SRAM,
       segment, fit and Ethernet unit suites, smoke top-level cases. The
       routed effect was not measured before this landing.
   * - D36
     - On the router1 routes of seeds 2 and 3 of the D35 netlist, every
       failing sram_clk endpoint lay in the drain slices at the SRAM end, the
       fit engine and the scrub pace. The record manager's drain ready, which
       depends on the voted drain target and the command queue's grant,
       enabled the 146 data flops of a slice, the fit result's ready ran from
       the record manager at the left edge of the die into the fit engine's
       state enables 80 columns away, the fit's error counts read the event
       decoder's flags from the event queue 70 columns away, the overshoot
       scan compared the 42-bit amplitude within its state, and the scrub's
       owed count took the late read grant into its carry chain.
     - medium
     - The last stage of each drain stream and the fit result pass through a
       two-entry FIFO whose entries load on the input handshake alone. The
       decoder flags are counted from their registered copies, which hold
       the same values when the head is popped. The amplitude sign and zero
       and the window compare are registered, several states before they are
       read. The owed count is lowered a clock after the grant, when the
       scrub has already left its idle state.
     - Two-entry FIFO bench (a planted input-to-ready path and a lost word
       caught), common, SRAM, segment and fit unit suites, smoke cases
   * - D37
     - On the routed seeds of commit b9ffdb4, dp_clk, ctrl_clk, eth_tx_clk
       and the RGMII receive clock had no routing at all. nextpnr gives a net
       with LSR, block RAM, multiplier or PLL clock loads one of primary
       networks 0 to 7 and skips it without a message when none is left; the
       six reset buffers, sram_clk and the 90-degree transmit clock took the
       eight. Timing analysis uses ideal clocks and did not notice.
     - high
     - Only the sram_clk reset keeps a DCCA, so one reset and five clocks
       need six of the eight networks. The three clocks without such loads
       still take the lowest free network in nextpnr's order, so the six
       fit only while at most two of them come first, as on the release
       route. ``scripts/check_globals.py`` fails a routed netlist with a
       DCCA net without routing, so a netlist whose order changes fails the
       flow instead of losing a clock.
     - Clock network check in ``make pnr`` (fails on seed 3 of b9ffdb4, 4 of
       13 networks unrouted), its unit tests
   * - D38
     - The static placer left 280 to 454 cells of the copies outside their
       regions on every placement of commit b9ffdb4, up to 13 rows away and
       up to 30 in another copy's band, so two copies could share a tile.
     - high
     - ``flow/region_repair.py`` moves every stray to the nearest legal free
       site of its region before routing. Carry chain and LUT-RAM cells are
       left in place and counted. The region check judges the routed
       netlist.
     - Region check in ``make pnr`` and its unit tests
   * - D39
     - A reset of all three copies restarts their pulse numbers at 0 while
       the record manager keeps its table. The rule of row D7 then drops
       the next reports, whose numbers are known with new timestamps, so
       the next pulses give no record.
     - medium
     - The copies set ``PULSE_RESTART`` (pulse flag bit 5) in the reports
       of pulse 0. A report with the flag whose number does not continue
       the newest makes the record manager close both open pulses with what
       they have, open the reported pulse and forget the pulse last opened
       at the other index. A flag on a report that continues the numbering
       is an upset and is ignored. The flag's decision is kept in three
       voted copies (``restart_copies``), because one wrong decision closes
       two open pulses early.
     - SRAM unit bench, case ``restart``. Top-level cases
       ``reset_ctrl_alone``, ``reset_ctrl_request`` and
       ``reset_ctrl_first``: ``reset_ctrl_alone`` gave no record on 902b243,
       and with this fix alone failed on stale trigger entries (row D48)
   * - D40
     - A training request crosses into dp_clk as a toggle, and a dp_clk
       reset clears the last value seen. A request made during the reset is
       lost and the permit never returns, and a toggle left set starts an
       unrequested training when the reset ends. This contradicts row D1.
     - medium
     - The training request is a four-phase handshake. The copies hold the
       request until the trigger part acknowledges it, and the acknowledge,
       which a dp_clk reset clears, falls after the request. A request
       pending at a reset is taken when it ends, and no training starts
       that was not requested.
     - Control unit bench, checks ``request_kept`` and
       ``training_restart``. Top-level case ``reset_dp_first`` fails on
       902b243 and passes with the fix
   * - D41
     - A dp_clk reset that the copies did not order (forced at its
       synchronizer) restarts the lead count at 0, the copies report a
       phantom pulse, and the first pulse after the retraining gives no
       record.
     - low
     - The trigger part's reset sets a restart flag that the next training
       start clears. Seen in train, check, failed or run with no training
       request pending, it is handled as a clock loss: the pulse in progress
       is reported again with the clock-loss and no-trailing-edge flags, the
       sram_clk side seals, the ADC domains are held and trained again, and
       CLOCK_LOSSES counts it. Trigger counts and the training done toggle
       are ignored while the flag is set. The flag and the Gray counts leave
       the same reset through one synchronizer, so a count bit that resolves
       a clock before the flag could still count a step in every copy; no
       metastability model covers it.
     - Control unit bench, checks ``restart_loss``, ``restart_report``,
       ``restart_recovery``, ``restart_count`` and ``restart_continuity``.
       Top-level case ``reset_dp_alone`` fails on 902b243 and passes with
       the fix
   * - D42
     - An eth_tx_clk reset in the middle of a record packet lets the
       readout write the rest of its packet, and a 1,040-byte record packet
       without the 0xA1DE magic is sent.
     - medium
     - The record FIFO's sram_clk side follows the packet boundaries of the
       record stream on the sram_clk reset alone. After an eth_tx_clk reset
       it takes the rest of a packet that the readout was writing and drops
       it, so only whole packets are sent.
     - Top-level case ``reset_eth_tx_packet`` fails on 902b243 and passes
       with the fix
   * - D43
     - At 250 us spacing the trailing fit of a pulse still holds its trace
       buffer when the next trailing edge comes, so that fit is skipped as
       the specification says. The fits take 19,830 cycles for 203 blocks
       and 5,700 to 10,600 for 18, against the model's 56 cycles a block
       plus 1,700, so the model predicts fits that the design skips.
     - low
     - open in the model's fit time. The design keeps 50 pulses a second
       with 18.56 ms to spare.
     - Full-length case ``full_rate`` fails on two records
   * - D44
     - The datapath fault campaign at full block size could not be built:
       the lockstep netlist bench reached 14 GB and 2,111 C++ files in
       Verilator.
     - medium
     - The bench runs one flat copy of the netlist against a clean run
       stored at 17 check points and loads the clean state where they
       differ. It builds in 21 minutes and runs at 51 us a second. Its
       findings are rows D51 to D53.
     - Datapath scope, 1,149 upsets on the netlist of 482313a
   * - D45
     - A pulse whose leading edge falls inside a tap reload is triggered at
       the first valid word, up to 615 clocks late. Its excursion window
       moved with the trigger, so the pulse's own fall was checked and
       tripped the interlock: a 10 us pulse starting 150 words after the
       reload point dropped the permit, with record flags 0x24.
     - high
     - A leading trigger taken in the reload window ends its check
       ``pulse_end`` words after the reload was issued, which is no later
       than the true edge's end. The check still starts ``holdoff`` words
       after the trigger, so it can be empty for such a pulse, which carries
       record flag bit 5. The rule keys on the 1,023-clock reload window, so
       a lead that comes in time late in that window also gets a shortened
       check.
     - Top-level case ``reload_lead`` (fails on 902b243, passes with the fix)
   * - D46
     - The tap reload blanks 20 clocks plus 5 a tap of the largest voted
       count, at most 615 clocks (7.7 us) for a trained count, once a pulse:
       0.038 % of the stream at 50 pulses a second. A fixed centred delay
       without training or reload leaves -0.308 ns a side for a lane 0.4 bit
       from the DCO, as the ADC interface allows, so no gap-free scheme
       holds on the specification's figures.
     - medium
     - none. Training and the reload stay, the reload is confined to the
       time after the trailing windows, and its flags reach every record it
       touches. The gap is a missed target.
     - Specification, Fixed delays; tap reload unit bench
       (``tests/unit/capture/tb_tap_reload.sv``, not yet in the capture
       suite)
   * - D47
     - A new leading edge within 8,192 clocks of a trailing trigger cancels
       the reload, so at pulse spacings below that an upset in a DELAYF tap
       during one pulse also spoils the next record.
     - medium
     - open
     - not built yet
   * - D48
     - A reset of the control copies, or an unordered dp_clk reset, resets
       the dp_clk side of the trigger entry FIFO while its sram_clk read side
       keeps its pointer. The read side takes up to three old entries again,
       and after a renumbering from 0 they match the new pulse 0, whose
       record then carries other segments.
     - medium
     - The read side also takes the write side's reset through a reset
       synchronizer in sram_clk. In the ordered hold this adds nothing,
       because the seal already holds the read side. This change came after
       the routed snapshot of this round.
     - Top-level cases ``reset_ctrl_alone``, ``reset_ctrl_request`` and
       ``reset_ctrl_first`` fail without it and pass with it
   * - D49
     - On the route of seed 3 of 902b243 sram_clk reached 88.7 MHz. The
       worst path ran inside a segment unit's event counter, whose saturating
       add the placer spread over 40 columns. The 26 failing readout
       endpoints were state enables behind the record FIFO's ready, which
       the FIFO takes from its full compare across the die. The descriptor
       slices' data flops were enabled by the record manager's ready, and
       the fit took the pulse number's parity after the event word's
       correction.
     - medium
     - The event counters register their events, and the segment counter
       drops events while its backlog is above 223 instead of clamping the
       sum. The readout hands its words to the record FIFO through a
       two-entry FIFO, and each descriptor stream passes a two-entry FIFO.
       The fit takes the parity from the raw bits and the flipped position.
     - Event counter bench (five planted expectations and a wrapping
       counter caught), parity proof in the fit suite (a missing position
       caught), SRAM, segment and common unit suites, smoke and directed
       cases
   * - D50
     - The static placer stalled in its refinement on seeds 2 and 4 of
       902b243. The refinement moves a cell at most three tiles, with its
       place clamped into its region's bounding box, and retries without end
       when no site of the region lies there. The segment RAM and Hilbert
       multiplier regions held part of a row, so a cell on the far end of
       that row had no site in reach.
     - high
     - Every unit region takes whole rows, and ``flow/pnr.sh`` fails a
       placement that runs past ``PLACE_TIMEOUT`` (3,600 s since the
       stalls of 1ec1e26 in the strict legalisation, row D60).
     - Seeds 2 and 4 of 902b243 placed in about 24 minutes with whole rows
   * - D51
     - A single upset in a Hilbert or CORDIC pipeline flop or a capture
       sample register trips the voted interlock about 1 us later: 24 of
       461 upsets in those units, for example
       ``hilbert.g_lane[7].filter.level3[0][26]``. The excursion check reads
       the single datapath. One bad sample lifted one lane over ``mag_on``,
       the detector gave a leading edge, and the copies armed a whole window
       with no RF, so M stayed under ``mag_low`` and the check tripped. A
       glitch inside a pulse gave a trail and a new lead, which restarted
       the window over the pulse's fall.
     - high
     - The trigger part arms a window only after M has been at or above
       ``mag_on`` for 8 consecutive clocks, one more than the 7 that one
       upset can reach. A confirmed window takes a new leading edge only
       after 64 clocks below ``mag_on``, and the window takes leading edges
       whatever the sequencer's in-pulse state. The check starts no earlier
       than 10 clocks after the lead. A pulse shorter than 8 clocks above
       ``mag_on``, or one that starts within 64 clocks of a checked pulse's
       fall, gets no window of its own. A pulse takes its number when its
       window is confirmed, so a phantom lead takes none: its items carry the
       next confirmed pulse's number and spoil that one record, and later
       records keep their numbers. The ownership model numbers at
       confirmation too.
     - Top-level cases ``d51_idle_glitch`` and ``d51_pulse_glitch`` fail
       before the change and pass with it. Control unit scenarios
       ``phantom_idle``, ``phantom_no_trail``, ``glitch_in_pulse``,
       ``quiet_short``, ``quiet_long`` and ``confirm_arming``. A sweep of
       the model over 167,008 single upsets of one sample gave 26,397 trips
       before and none after. Datapath scope on 0854207: none of 1,204
       sampled and 49 listed upsets changed the interlock pin (21 and 24
       before), and 29 sampled and 44 listed upsets spoil 2 to 16 records
       through the phantom's number, which the numbering at confirmation
       removes. Top-level case ``d51_idle_numbering`` and the Murphi targets
       ``phantoms``, ``clock-loss`` and ``clock-loss-cut-lead`` for the
       numbering. Datapath scope on e2589c8: of 1,212 upsets none renumbered
       later records and none changed the interlock pin.
   * - D52
     - A single upset in a pointer or pointer synchronizer of an
       asynchronous FIFO that lives across pulses (the segment trigger entry
       FIFOs, the Ethernet record FIFO, the fit event queue) loses or shifts
       every later record: ``g_segment[1].segment.entry_fifo.wr_ptr_sync``
       bit 2 in pulse 0 spoiled all 16 records. A DSP upset in a pulse can
       also add a phantom edge and one more record. 27 upsets spoiled 2 to
       16 records.
     - high
     - The three FIFOs keep their pointers and packet counts in three
       copies, each copy through its own synchronizer, voted on the far side
       and reloaded from its side's vote each clock. The phantom edge is
       left open.
     - Datapath scope on 277c3ad: 263 upsets of pointer copies and
       synchronizer stages, 198 of them aimed, all masked; two copies of one
       bit flipped at once spoil records, so the copies are hit. Common unit
       suite (``tb_crossings``), Ethernet and segment unit suites, smoke
       cases
   * - D53
     - 143 single upsets (113 on 277c3ad, 111 on 0854207) left flops
       different up to 15 pulses later without changing a record: the receive head, the drainer's queue front, skid
       buffers, held data of crossings, grant and address registers. The
       statement that the datapath clears its state between pulses does not
       hold for them.
     - low
     - open
     - Datapath scope
   * - D54
     - On the four routes of 44047d6 dp_clk reached 74.9 to 78.4 MHz against
       80, one endpoint a copy, in the trigger state's pulse count. Synthesis
       had folded the lead select into the count's increment, so each result
       bit waited for the one below it, across the copy's region.
       sram_clk reached 86.0 to 93.6 MHz: readout state enables waited for
       the output FIFO's ready, combined at the FIFO across the die, the
       header store's held fit was enabled by the fit FIFO's handshake, the
       drainers counted the entry FIFO's flags in the same clock, and the
       event counters' backlog step waited for a compare. RGMII receive
       reached 115.9 MHz on seed 1 through the frame descriptor crossing's
       ready, which read the reset net, and eth_tx_clk missed by 0.03 ns on
       the dropped-frame counter's enable.
     - medium
     - The incremented pulse count is a kept net of its own, so the lead
       only selects it. The reload flag is decided from the present window,
       which was a first, misread attempt at the same path. The two-entry
       FIFO's ready is a flop loaded from its next state, the held fit loads
       in every idle cycle, the entry flags are counted a clock later, the
       backlog's non-zero flag is a flop and the Gray value is taken from the
       count register. The crossing refuses from a local running flag, and
       the Ethernet counters register their events. After the route of
       277c3ad the record manager picks its descriptor unit and the fit's
       turn from registered terms, compares a waiting pulse report with both
       table entries before selecting one, and the transmitter loads its
       record choice in every idle cycle.
     - Common, segment, SRAM, Ethernet and control unit suites, smoke
       cases, out-of-context timing of the control copy, segment buffer,
       fit and SRAM controller
   * - D55
     - The protocol model of the training request found five faults of the
       handshake and restart rules. A request raised again while the
       acknowledge of the previous one is still high is withdrawn without a
       start, which the training time covers at the design's clocks (F1).
       An unordered dp_clk reset within about one ctrl_clk cycle of a start
       lets the trigger part start again as the copies withdraw the request
       (F2). A reset before the copies see the acknowledge gives a second
       start for the same request, which the rule "a pending request is
       taken when the reset ends" implies (F3). After a reset of the copies
       alone, the trigger part took the capture's held result again, so the
       permit could rise while the engine retrained (F4). A lead taken less
       than one ctrl_clk cycle before an unordered reset is never reported
       (F5). A lead in the same ctrl_clk cycle as a clock loss was reported
       without the loss flags.
     - medium
     - F4 is fixed: the trigger part's reset marks the held result as seen.
       The lead reported in the cycle of a loss carries the clock-loss and
       no-trail flags. F1, F2, F3 and F5 are open.
     - Protocol model ``training.m``: target ``training`` passes;
       ``training-restart`` fails on F2 and ``training-free-clocks`` on F1
   * - D56
     - On the routes of d9f6057 sram_clk reached 94.8, 81.4 and 91.2 MHz
       on seeds 1, 2 and 4. The fit engine's result registers were enabled
       by the decode of every state that can finish a fit, and the buffer
       state was selected by the edge under way from a flop placed at the
       event FIFO. The record manager accepted a descriptor on the slice's
       valid, placed with its segment unit. Out of context the fit then
       lost 1 ns on the multiplier loop's 36-bit zero test. On the routes
       of df45872 (87.0, 93.0 and 92.6 MHz) the acceptance still waited for
       the completion and report flags, the frozen decision for its pulse
       compare, the descriptor register for the pulse number's add, and the
       segment entry word for the read pointer, the LUT RAM and the parity
       tree in one clock. Seed 2 of df45872 missed the SRAM read data setup
       (-0.208 ns) with 3.2 ns from pad to register.
     - medium
     - The finishing states note their outcome and a state of its own loads
       the results. The buffer selects are registered. The multiplier adds
       on the low bit alone. A descriptor or fit is accepted from registered
       terms (offered in an idle cycle that took nothing, with no report
       waiting or arriving and no pulse to complete) and goes before a
       completed pulse. The descriptor match, the frozen decision, the
       descriptor in two stages, the readout's decoded samples and the
       entry word are registered. The read data registers are kept within
       two tiles of their pads. An upset in a steady flag now makes the
       manager take the slice's held item once. That item has already
       matched and matches nothing, which the datapath scope is to show.
     - Fit, SRAM, segment and Ethernet unit suites, smoke cases,
       out-of-context timing of the fit
   * - D57
     - A single upset in state that lives across pulses spoils 2 to 16
       records: the two-entry FIFOs of the descriptor, drain and readout
       streams (5 upsets on 0854207), the record FIFO's prefetch count (2,
       no record leaves afterwards), a drain grant flop (1) and the fit
       engine's sequencing flops (3, every later record two pulses late).
     - high
     - The fit trace buffers are swept between pulses: once the engine has
       been idle with an empty event queue for 64 sram_clk cycles, every
       held buffer and every closed window is given back to its writer. In
       the fit bench an inverted ``edge_now`` in the second of four pulses
       made the leading fits of every later pulse read "not fitted" before,
       and 8 of 16 candidate flops spoiled later pulses; after the sweep all
       16 pass. The two-entry FIFOs keep their read pointer, output valid,
       input ready and entry load flags in three copies, each reloaded from
       the vote every clock. The record FIFO's read-side queue pointers,
       counts, room flag, head valid and in-flight flags are kept in three
       voted copies, and the queue follows its own voted flag for the word
       leaving the decoder. The drain grant loss came from an upset in a
       stage of the trigger entry FIFO's read-side reset synchronizer, which
       reset that side alone; it and the two record FIFO reset
       synchronizers are now three chains kept apart and voted. Open: a data
       upset in the header bit of a queued record FIFO word skews the
       packet counts until the next reset, the segment's dp_clk reset
       synchronizer of the sram_clk reset is single, and an upset in the
       last-word flag of a held drain entry ends a drain early. On e2589c8
       the datapath scope found four more: the fit's dp_clk synchronizer of
       the sram_clk reset (6 records), the segment writer's ring half (6),
       the readout's queue read flop (3) and the fit engine's pulse number
       (2).
     - Fit unit bench upset command ``U`` (case with ``edge_now``
       inverted); common unit bench ``tb_stream_fifo2`` (800 upsets per
       width masked), Ethernet readout checks 90 to 96 and segment bench
       plant ``stage``, each failing on the RTL before the fix; datapath
       scope on the 48 upsets of ``tests/cases/faults/d57_upsets.txt``, all
       masked
   * - D58
     - The chip-level RAM scope on 0854207 masked all 220 single errors. A
       detected double error in fit trace buffer 0 (20 of 20) or a port B
       codeword dropped inside a fit window (7 of 15) changes the fit with
       no flag in the record, because the fit status has no bit for it. A
       record FIFO double error left one sample wrong and unmarked (2), and
       an event queue double error made 13 trailing fits read "not fitted"
       (1). 112 double errors were never read again, and fit trace buffer 1
       and the Ethernet receive buffer got no upset. The RAM judge reads
       neither the segment flags nor the fit status.
     - high
     - Fit status bit 6 is set when a fit reads an uncorrectable trace
       word, when its window takes a detect word within three words of a
       dropped capture word, or when its event queue entry is
       uncorrectable. Each event queue entry keeps a plain copy beside its
       codeword, which the engine uses when the codeword is uncorrectable,
       so later fits are unaffected. The record FIFO carries each word's
       uncorrectable flag to the transmitter, which sends the samples of
       such a word as 0x8000 and ends a packet with a bad header word with
       TX_ER, counted at counters 13 and 15. The RAM judge accepts only a
       mark listed for the memory, aims every upset at a word that is read
       again, and fails a memory with fewer than 10 observed single or
       double errors. On 50906c0 the chip-level scope masked all 220
       single errors and found 100 double errors flagged. Each trigger
       entry FIFO word now keeps a plain copy of its stored flag, half,
       pulse number with parity and run count beside the codeword. When the
       codeword is uncorrectable the drain takes the copy, hands the half
       back unread and reports the segment lost with segment flag bit 3
       under its own pulse number, so the record still leaves. The judge
       pairs a record sent under a wrong pulse number with the missing
       clean record of the same timestamp and slot and judges it by its
       raised count. The 5 trace buffer verdicts were a judge fault: the
       fit read the buffer longer, so the record's packets left after the
       check that its header came before. They were byte for byte the clean
       run's, and the judge now compares all judged intervals together.
       Segment half errors are aimed at drain reads only, and the scope's
       pulses get a tail so that trailing fits use buffer 1. On 9e67ca3
       the scope masked all 240 single errors in twelve memories and
       flagged 194 double errors, counted 11 with the record unchanged and
       left none unflagged. An uncorrectable byte of the Ethernet receive
       buffer in an echo reply now ends the reply with tx_er and is counted
       in status counter 19, and the scope sends echo requests: 20 single
       errors masked and 20 double errors flagged in the buffer. Open: a
       double error in a record FIFO word's header flag, which leaves the
       read side's packet count one off until a reset, and the aim of the
       other block RAMs, which still draws bits that the second RAM cell of
       the record FIFO does not store (7 of 20 double errors observed).
     - Fit unit bench pulses 5 to 9 (15 results differ on the earlier
       RTL), Ethernet readout bench checks 49 to 65 (9 fail on the earlier
       RTL), Ethernet readout bench checks 84 to 89 (the receive buffer),
       segment bench entry double error of pulse 11, SRAM bench record
       ``entry99``, judge tests in ``test_judges.py`` with
       ``fit_unflagged.log``, ``fit_flagged.log``, ``blanked.log``,
       ``ram_reads.log``, ``entry_flagged.log``, ``header_renumbered.log``,
       ``header_renumbered_uncounted.log``, ``late_packets.log`` and
       ``segment_reads.log``
   * - D59
     - On seed 2 of 613ae93 sram_clk reached 94.1 MHz and eth_tx_clk
       106.1 MHz. The placer put the SRAM command stage beside the pin
       copies, so the queue's decision still crossed to the left edge in
       one clock. The drain handshake runs from the segment slice's give
       flop through the record manager's write state, the queue's
       arbitration and the slice's give logic back into the write state
       enable (10.63 ns). The readout's output FIFO enables missed by
       0.13 ns. The record FIFO's packet-ready flag voted the read count
       copies, added one and compared in one clock. Out of context the
       Ethernet unit misses its aim on the empty compare into ``read_en``.
       Seeds 1, 3 and 4 did not finish routing within the time-out beside
       the release benches.
     - high
     - The packet-ready flag compares a voted next count (ce7712f). The
       drain grant is built from flops alone (the turn, the busy units and
       the last read), so a drain FIFO's valid no longer reaches its own
       pointers or the manager's take through the arbitration. The command
       path has two triplicated stages before the pin copies. A two-entry
       FIFO loads its free entry in every cycle, so its data enables come
       from flops. The record FIFO reads on a vote of three registered
       not-empty flags, each from one pointer copy and its own
       synchronizer, and the transmitter registers its gap, length and drop
       flags a cycle ahead.
     - Ethernet unit bench checks 66 to 83, SRAM unit bench with the drain
       cone check (``drain_cone.sh``), out-of-context timing of the SRAM
       controller with its drain FIFOs and of the Ethernet unit
   * - D60
     - On the route of 1ec1e26 seeds 1 and 4 stayed in the static placer's
       strict legalisation for 50 minutes, a step that took seconds on
       seeds 2 and 3, and were stopped. The legalisation searches random
       sites around a cell's place with a growing radius and may rip up
       and requeue a cell of another region, so it can circle. Seed 2
       routed with eth_tx_clk at 139.9 MHz and sram_clk at 77.6 MHz, on
       the queue's read arbitration into the command stage, which the
       placer again put beside the pins (x 2, y 42).
       On 7a5b545 seeds 2 and 3 stalled in the same step. Placed again,
       seed 2 stalled again with the SRAM pad boxes of five by five tiles,
       and seeds 2 and 3 both passed the step in minutes with boxes of
       seven by seven. This points to a pad cell whose small box had no
       legal site left, which the legalisation retries without end.
     - high
     - The SRAM read data registers, command voters and their copies are
       kept within three tiles of their pads (boxes of seven by seven
       tiles). ``PLACE_TIMEOUT`` is 3,600 s, twice the longest placement
       seen beside the release benches, so a stalled seed fails sooner.
     - Placement of seeds 2 and 3 of 7a5b545 with both box sizes, route
       records of each round
   * - D61
     - On seed 4 of 7a5b545 every clock met, the first full route to do so
       (sram_clk 102.3, dp_clk 80.4, eth_tx_clk 148.9 MHz). dp_clk met by
       0.06 ns on the fit event queue's ready, two votes and a full compare
       ahead of a 5.28 ns route to the trace window writer's enables. The
       worst sram_clk path still ends at a first command stage copy placed
       2.99 ns of route from the arbitration.
     - medium
     - Each asynchronous FIFO copy keeps a registered room or fill flag,
       compared with the far pointer from its own synchronizer, and the
       handshake votes the three flags (8300968).
     - Common, fit and segment unit suites, out-of-context timing of the
       fit
   * - D62
     - Status counters 0 and 1 (fit trace and event queue errors) add two
       events in one sram_clk cycle and counter 16 (port B FIFO codewords)
       up to four in one dp_clk cycle, yet each crosses into ctrl_clk as a
       Gray code. Two double errors in one FIFO entry moved counter 16's
       Gray code from 0006 to 0005, two bits in one clock, so a register
       read at that moment can return a count the counter never held.
     - low
     - The three counters take the queued event counter of the segment
       drain, which counts one event a clock and keeps the rest in a
       backlog of up to 223.
     - Capture unit bench (a Gray monitor and two double errors in one
       entry, failing before the fix), fit unit bench (the same monitor;
       the bench never gives the fit two events in one clock, so it did
       not fail before the fix).
   * - D63
     - A double error in the header store's pulse number word (cell 145,
       word 48, bits 4 and 16, RAM scope aimed at stored bits on 8b7ae57)
       sent the record of pulse 3 as pulse 65,555 with slot byte 0x13. The
       record count moved, but the record carries no mark of the header
       store, so a user sees a record of a pulse that never happened.
     - medium
     - open
     - RAM scope, verdict ``not_flagged`` in its record of 2026-12-24
       (stored bits)
   * - D64
     - With the run setting off and the permit high, the excursion check
       never armed: a 34 us pulse whose magnitude halved for 60 clocks
       inside the window left the permit high and TRIPS at 0. The copies'
       dp_clk enable of the window, confirmation and arming was loaded from
       the run setting and the run state together.
     - high
     - The trigger settings carry the run state and the run setting apart.
       The window and check follow the run state with the lanes trained,
       like the permit, and the triggers and numbering follow the run
       setting. A trip marks a pulse report only when its window's pulse
       took a number.
     - Top-level case ``excursion_run_off``, control unit bench (excursion
       cases, windows closed by a quiet run), trigger model test
       ``test_run_off_arms``
   * - D65
     - When adc_b_dco stopped 8 us into a pulse, the port B FIFO's read
       pointer ran on over entries no longer written and the capture kept
       the valid flag. The detector took a trailing edge in the repeated
       words before the copies declared the loss, so the record carried
       flags 0x00, a trailing segment of stale words and a leading fit
       without FIT_CLOCK_LOSS. Holding stale words back alone is not
       enough, because the zeros that refused words put into the Hilbert
       delay line pull the magnitude of the last valid words below mag_off.
     - high
     - Each FIFO entry keeps three copies of its lap bit, and four equal
       samples of the synchronized write pointer mark every later read, so
       no stale word leaves the capture as valid. The Hilbert filter passes
       no word whose span holds a stale word, so the pulse stays open and
       is cut by the loss.
     - Top-level case ``port_b_stop_in_pulse``, capture unit bench
   * - D66
     - FLASH_STATUS bit 3 was set after a good program of one to eight
       bytes when the page buffer byte just past the buffered ones held an
       uncorrectable codeword, because the flag was taken from the
       decoder whatever byte the buffer address pointed at.
     - low
     - The flag is taken only when a buffered byte is loaded for sending.
     - Top-level case ``flash_unused_byte_error``
   * - D67
     - A stop of either port clock shorter than the copies' loss detection
       (1.28 us) moved the port B FIFO spacing by the length of the stop
       and nothing noticed. With port B stopped for 0.12 or 0.86 us every
       later read was held back as stale, so the capture gave no valid word
       while the permit stayed high. With 7 DCO half periods the port B
       samples were paired with port A samples 7 port B samples away, and
       a port A stop of 0.48 to 1.0 us left no record or a record that
       matched the ADC stream nowhere. Each state lasted until the next
       training.
     - high
     - The capture learns the spacing after each training and watches it
       in dp_clk, and watches the read pointer from adc_b_clk, each in
       three voted copies. A change of the spacing, a stopped writer or a
       stopped reader latches a slip that holds the valid flag low, and a
       copy in run handles it as a clock loss: permit dropped,
       CLOCK_LOSSES counted, the pulse in progress cut, the lanes trained
       again.
     - Top-level cases ``smoke_b_short_stop``, ``b_short_stop_860ns``,
       ``a_short_stop_480ns``, ``a_short_stop_1us`` and
       ``b_short_stop_in_pulse``, capture unit cases ``short_stops_*``
   * - D68
     - A drift of port B's DCO of 0.2 ns in 25 ps steps, taking its edges
       across the point where dp_clk sampled the write pointer, moved the
       spacing seen through that pointer by one while the true spacing
       stayed. The watch latched a slip, the permit fell, CLOCK_LOSSES
       counted one and the lanes were trained again, so pulses were lost
       with no clock stopped.
     - high
     - A second Gray copy of the write pointer, half a clock later, is
       synchronized beside the first, and the watch counts the spacing in
       half clocks as the sum of both. A drift across one sampling point
       moves the sum by one and the neighbour joins the learnt pair; a stop
       of one clock moves it by two and still latches the slip.
     - Top-level cases ``drift_b_later``, ``drift_b_earlier``,
       ``drift_b_far``, ``b_stop_4_half``, ``a_stop_4_half`` and
       ``b_stop_4_half_edge``, capture unit cases ``drift_*``
   * - D69
     - The trace writer advanced its block count on the dp_clk edge that
       set up a block's write, one edge before the trace buffer took it.
       With port A stopped 9 ns after that edge the write never happened,
       and the fit of the window cut by the loss read a word never written
       (FIT_UNCORRECTABLE, counter 1 at 1, or a block of an earlier pulse
       on the device).
     - high
     - The count steps on the edge that writes the block. Every other
       writer whose count or pointer crosses into another clock already
       published on the edge of its write, and a testbench check now
       watches all of them.
     - Top-level case ``a_stop_pending_trace_write`` and the write-order
       checks of the top-level testbench (``make tb-plant-order``)
