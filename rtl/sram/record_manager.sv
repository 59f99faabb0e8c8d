// Record manager

module record_manager
  import algedi_pkg::*;
(
  input  logic             sram_clk,
  input  logic             sram_rst,

  // pulse start from the control copies
  input  logic             pulse_valid,
  input  pulse_info_t      pulse,

  // segment descriptors and drain streams
  input  logic [1:0]       desc_valid,
  output logic [1:0]       desc_ready,
  input  seg_desc_t        desc [2],
  input  logic [1:0]       drain_valid,
  output logic [1:0]       drain_ready,
  input  logic [71:0]      drain_data [2],
  input  logic [1:0]       drain_last,

  // fit results
  input  logic             fit_valid,
  output logic             fit_ready,
  input  fit_result_t      fit,

  // voted freeze level and first frozen pulse
  input  logic             frozen,
  input  logic [31:0]      freeze_pulse,

  // header store writes
  output logic             store_write,
  output logic [8:0]       store_addr,
  output logic [63:0]      store_data,

  // drain writes into the command queue
  output logic [1:0]       queue_active,
  output logic [1:0]       queue_req,
  output logic [1:0][18:0] queue_addr,
  output logic [1:0][71:0] queue_data,
  input  logic [1:0]       queue_grant,

  // records for the readout
  output logic             claim_valid,
  output logic [5:0]       claim_entry,
  output logic             record_valid,
  output logic [5:0]       record_entry
);

  typedef enum logic [3:0] {
    WRITE_IDLE,
    WRITE_CLOSE,
    WRITE_OPEN,
    WRITE_FLAGS,
    WRITE_DESC_WAIT,
    WRITE_DESC_MATCH,
    WRITE_DESC,
    WRITE_FIT_WAIT,
    WRITE_FIT_MATCH,
    WRITE_FIT
  } write_state_t;

  localparam logic [63:0] FIT_DEFAULT_HIGH = 64'h0000_0200_0000_0000;
  localparam logic [63:0] DESC_DEFAULT = 64'h1;

  // record flags from pulse flags; bit 0 comes from the freeze decision and
  // bit 4 from the readout
  function automatic logic [7:0] record_flags(logic [7:0] flags);
    return {2'b0, flags[PULSE_RELOAD], 1'b0, flags[PULSE_NO_TRAIL], flags[PULSE_INTERLOCK], flags[PULSE_CLOCK_LOSS],
            1'b0};
  endfunction

  // a pulse is frozen if it started at or after the first frozen pulse
  function automatic logic frozen_at(logic level, logic [31:0] number, logic [31:0] first);
    logic signed [31:0] difference;
    difference = number - first;
    return level && difference >= 0;
  endfunction

  // An item for a pulse up to 15 numbers past the newest report waits for
  // that report. Any other item is taken, and one whose pulse is not open
  // belongs to a closed pulse and is dropped. Such a number lies in the
  // newest number's block of 16 above it, or in the next block below it.
  // The next block's number is kept in a register, so the test needs two
  // equality compares and no subtraction.
  function automatic logic ahead_of(logic known, logic [31:0] number, logic [31:0] newest, logic [27:0] next_block);
    return !known || (number[31:4] == newest[31:4] && number[3:0] > newest[3:0])
                  || (number[31:4] == next_block && number[3:0] < newest[3:0]);
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [63:0] desc_word(seg_desc_t item);
    return {3'b0, item.length, 3'b0, item.trigger_offset, 3'b0, item.pre_valid,
            5'b0, item.lane, 4'b0, item.entry_uncorrectable, item.blanked, item.short_seg, item.lost};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // open pulses, indexed by the low bit of the pulse number
  logic [1:0]       open_valid;
  logic [1:0][31:0] open_pulse;
  logic [1:0][63:0] open_time;
  logic [1:0]       open_seen;
  logic [1:0][7:0]  open_flags;
  logic [1:0]       got_desc [2];
  logic [1:0]       drained [2];
  logic [1:0]       got_fit [2];
  logic [1:0][5:0]  open_entry;
  logic [1:0]       entry_load;
  logic [5:0]       entry_next;
  logic [1:0]       complete;
  logic [1:0]       behind;
  logic [31:0]      newest_pulse;
  logic [27:0]      newest_next_block;
  logic             newest_known;
  logic             table_quiet;
  logic             idle_cycle;

  logic             pending_valid;
  pulse_info_t      pending;
  logic [2:0]       pending_age;
  logic             pending_ready;
  logic             pending_index;
  logic             pending_frozen;
  logic             pending_repeat;
  logic             pending_same;
  logic [1:0]       repeat_of;
  logic [1:0]       same_as;
  logic [1:0]       follows;
  logic             pending_restart;
  logic             resend;
  logic [1:0]       unit_frozen;
  logic             desc_frozen;
  logic [1:0]       frozen_seen;

  write_state_t     write_state;
  logic [2:0]       write_count;
  logic             write_index;
  // pulse and edge of the held items are not stored again
  /* verilator lint_off UNUSEDSIGNAL */
  seg_desc_t        held_desc;
  logic             held_unit;
  fit_result_t      held_fit;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [1:0]       offer_valid;
  logic [1:0]       offer_ready;
  seg_desc_t [1:0]  offered;
  logic             fit_offer_valid;
  logic             fit_offer_ready;
  fit_result_t      fit_offer;
  logic [1:0]       desc_steady;
  logic             fit_early;
  logic             fit_steady;
  logic             fit_take;
  logic [32:0]      fit_number;
  logic [1:0]       desc_bad;
  logic             fit_bad;
  logic             accept_desc;
  logic             accept_unit;
  logic [1:0]       desc_candidate;
  seg_desc_t        accept_item;
  logic             desc_index;
  logic             desc_match, desc_match_now;
  logic             desc_data, desc_data_now;
  logic [5:0]       desc_entry;
  logic             accept_fit;
  logic             item_steady;
  logic             fit_index;
  logic             fit_edge;
  logic             held_edge;
  logic             fit_match, fit_match_now;
  logic             complete_any;
  logic             complete_index;

  // Refuse transfers in reset from a local flag, because a reset net read by
  // logic runs from its one synchronizer flop across the die. Keep each flag,
  // which synthesis would otherwise merge with every other one.
  logic running;

  (* keep *)
  always_ff @(posedge sram_clk or posedge sram_rst) begin
    if (sram_rst) running <= 1'b0;
    else running <= 1'b1;
  end

  // drain engines, one per unit
  logic [1:0]       drain_busy;
  logic [1:0]       drain_track;
  logic [1:0]       drain_index;
  logic [1:0][13:0] drain_offset;
  logic [1:0]       target_load;
  logic [1:0][5:0]  target_next;
  logic [1:0][5:0]  target;
  logic [1:0]       drain_write;
  logic [1:0]       drain_take;
  logic [1:0]       drain_done;
  logic [1:0]       drain_flush;
  logic [1:0]       drain_stray;
  logic [1:0]       drain_odd;
  logic [1:0][7:0]  drain_stall;

  for (genvar index = 0; index < 2; index++) begin : g_open
    // a complete pulse waits while the pulse before it is open
    assign complete[index] = open_valid[index] && !behind[index]
                          && got_desc[index][0] && drained[index][0] && got_fit[index][0]
                          && (open_flags[index][3] || (got_desc[index][1] && drained[index][1] && got_fit[index][1]));

    // header entry of the pulse: bit 5 marks the frozen ring and stops the drain
    sram_tmr #(.WIDTH(6)) entry_copies (
      .sram_clk (sram_clk),
      .sram_rst (sram_rst),
      .load     (entry_load[index]),
      .d        (entry_next),
      .voted    (open_entry[index])
    );
  end

  // Decide the freeze from the voted settings twice, at intake and when a
  // drain starts, each into its own triplicated register. The report's
  // frozen flag can only add a freeze, because it crosses in one register.
  // It keeps a pulse that started frozen live after a release.
  sram_tmr #(.WIDTH(1)) pending_frozen_copies (
    .sram_clk (sram_clk),
    .sram_rst (sram_rst),
    .load     (1'b1),
    .d        (frozen_at(frozen, pending.pulse, freeze_pulse) || pending.flags[PULSE_FROZEN]),
    .voted    (pending_frozen)
  );

  // Take each descriptor stream and the fit result into a FIFO of its own,
  // so the acceptance reaches no slice in the core and the offered items are
  // compared from these FIFOs' flops. The descriptors are read through a
  // packed copy, because Icarus cannot select a member of an unpacked array
  // element.
  for (genvar unit = 0; unit < 2; unit++) begin : g_desc_in
    seg_desc_t item;

    stream_fifo2 #(.WIDTH($bits(seg_desc_t))) desc_fifo (
      .clk       (sram_clk),
      .rst       (sram_rst),
      .in_valid  (desc_valid[unit]),
      .in_ready  (desc_ready[unit]),
      .in_data   (desc[unit]),
      .out_valid (offer_valid[unit]),
      .out_ready (offer_ready[unit]),
      .out_data  (item)
    );

    assign offered[unit] = item;
  end

  stream_fifo2 #(.WIDTH($bits(fit_result_t))) fit_fifo (
    .clk       (sram_clk),
    .rst       (sram_rst),
    .in_valid  (fit_valid),
    .in_ready  (fit_ready),
    .in_data   (fit),
    .out_valid (fit_offer_valid),
    .out_ready (fit_offer_ready),
    .out_data  (fit_offer)
  );

  assign unit_frozen[0] = frozen_at(frozen, offered[0].pulse, freeze_pulse);
  assign unit_frozen[1] = frozen_at(frozen, offered[1].pulse, freeze_pulse);

  sram_tmr #(.WIDTH(1)) desc_frozen_copies (
    .sram_clk (sram_clk),
    .sram_rst (sram_rst),
    .load     (write_state == WRITE_IDLE),
    .d        (frozen_seen[accept_unit]),
    .voted    (desc_frozen)
  );

  // act on a pulse report only after it has waited eight cycles, so a freeze
  // set before the pulse started has reached the voted settings
  assign pending_ready = pending_valid && pending_age == 3'd7;

  // A restart flag on a report that continues the numbering is an upset and
  // is ignored. The decision is kept in three copies, because one wrong
  // restart closes both open pulses.
  sram_tmr #(.WIDTH(1)) restart_copies (
    .sram_clk (sram_clk),
    .sram_rst (sram_rst),
    .load     (1'b1),
    .d        (pending.flags[PULSE_RESTART] && !(newest_known && pending.pulse == newest_pulse + 1'b1)),
    .voted    (pending_restart)
  );
  assign pending_index = pending.pulse[0];
  assign pending_repeat = repeat_of[pending_index];
  assign pending_same = same_as[pending_index];
  assign entry_next = {pending_frozen, pending.pulse[4:0]};
  assign complete_any = complete != '0;
  assign complete_index = !complete[0];

  // choose this cycle's intake: pulse, completion, descriptor, fit
  always_comb begin
    entry_load = '0;
    if (write_state == WRITE_IDLE && pending_ready && !open_valid[pending_index])
      entry_load[pending_index] = 1'b1;
  end

  // Classify the offered descriptors and fit a cycle ahead, off the ready
  // path. The class is used only if the item and the table were both held
  // still over that cycle.
  assign table_quiet = write_state == WRITE_IDLE && !pending_ready && !complete_any;

  // An item whose pulse number fails its parity is taken at once and matches
  // no pulse, because an upset number must not wait for a later pulse.
  assign desc_bad[0] = ^{offered[0].pulse, offered[0].pulse_parity};
  assign desc_bad[1] = ^{offered[1].pulse, offered[1].pulse_parity};
  assign fit_bad = ^fit_number;

  // An item is steady if it was offered in an idle cycle that took nothing,
  // had no pulse report waiting or arriving and no pulse to complete. It is
  // still offered, because its FIFO keeps its valid until it is taken, and
  // the table is still idle. The unit, the fit's turn and the acceptance are
  // picked from these registered terms and the state alone, which keeps the
  // FIFOs' flops and the table's completion logic out of the ready and the
  // table enables.
  assign idle_cycle = table_quiet && !pending_valid && !pulse_valid && !accept_desc && !accept_fit;

  always_ff @(posedge sram_clk or posedge sram_rst) begin
    if (sram_rst) begin
      desc_steady <= '0;
      desc_candidate <= '0;
      frozen_seen <= '0;
      fit_number <= '0;
      fit_early <= 1'b0;
      fit_steady <= 1'b0;
      fit_take <= 1'b0;
    end else begin
      // Register the drain's busy and flush flags into the candidate too, so
      // the unit to accept comes from a flop. Neither flag can rise while
      // the descriptor is steady, so the candidate lags a drain's end by one
      // cycle at most.
      for (int unit = 0; unit < 2; unit++) begin
        desc_steady[unit] <= offer_valid[unit] && idle_cycle;
        desc_candidate[unit] <= offer_valid[unit] && idle_cycle && !drain_busy[unit] && !drain_flush[unit]
                             && (desc_bad[unit] || !ahead_of(newest_known, offered[unit].pulse, newest_pulse, newest_next_block));
        frozen_seen[unit] <= unit_frozen[unit];
      end

      // Copy the fit's pulse number into flops of its own, which are placed
      // at the compare and not with the wide fit entries at the header
      // store. It is classified a cycle later, so the fit must be offered
      // in two idle cycles in a row to be steady.
      fit_number <= {fit_offer.pulse, fit_offer.pulse_parity};
      fit_early <= fit_offer_valid && idle_cycle;
      fit_steady <= fit_early && fit_offer_valid && idle_cycle;
      fit_take <= fit_bad || !ahead_of(newest_known, fit_number[32:1], newest_pulse, newest_next_block);
    end
  end

  assign accept_unit = !desc_candidate[0];

  always_comb begin
    accept_desc = 1'b0;
    if (running && write_state == WRITE_IDLE)
      accept_desc = desc_candidate[0] || desc_candidate[1];
  end

  // Match a held descriptor or fit against the open pulses in the cycle
  // after intake, and act on the registered result a cycle later. Nothing
  // writes the table or the held items in between.
  assign accept_item = offered[accept_unit];
  assign desc_index = held_desc.pulse[0];
  assign desc_match_now = open_valid[desc_index] && open_pulse[desc_index] == held_desc.pulse
                       && !got_desc[desc_index][held_unit] && !(^{held_desc.pulse, held_desc.pulse_parity});
  assign desc_data_now = !held_desc.lost && held_desc.length != '0;

  always_ff @(posedge sram_clk or posedge sram_rst) begin
    if (sram_rst) begin
      desc_match <= 1'b0;
      desc_data <= 1'b0;
      fit_match <= 1'b0;
    end else begin
      desc_match <= desc_match_now;
      desc_data <= desc_data_now;
      fit_match <= fit_match_now;
    end
  end
  assign desc_entry = open_entry[desc_index];
  assign offer_ready = {accept_desc && accept_unit, accept_desc && !accept_unit};

  assign accept_fit = running && write_state == WRITE_IDLE && desc_candidate == '0 && fit_steady && fit_take;
  assign fit_edge = fit_offer.edge_type;
  assign fit_index = held_fit.pulse[0];
  assign fit_match_now = open_valid[fit_index] && open_pulse[fit_index] == held_fit.pulse
                      && !got_fit[fit_index][held_edge] && !(^{held_fit.pulse, held_fit.pulse_parity});
  assign fit_offer_ready = accept_fit;

  // A steady item holds back the report and completion branches, which then
  // need no acceptance term, so the table's wide enables start at flops. A
  // waiting report clears the steady flags, so a ready report never waits
  // for this.
  assign item_steady = desc_steady != '0 || fit_steady;

  // pulse intake and table
  always_ff @(posedge sram_clk or posedge sram_rst) begin
    if (sram_rst) begin
      pending_valid <= 1'b0;
      pending <= '0;
      pending_age <= '0;
      newest_pulse <= '0;
      newest_next_block <= 28'd1;
      newest_known <= 1'b0;
      behind <= '0;
      open_valid <= '0;
      open_pulse <= '0;
      open_time <= '0;
      open_seen <= '0;
      open_flags <= '0;
      repeat_of <= '0;
      same_as <= '0;
      follows <= '0;
      resend <= 1'b0;
      // Clear the unpacked tables element by element, because Icarus cannot
      // evaluate an array pattern in a nonblocking assignment.
      got_desc[0] <= '0;
      got_desc[1] <= '0;
      drained[0] <= '0;
      drained[1] <= '0;
      got_fit[0] <= '0;
      got_fit[1] <= '0;
      write_state <= WRITE_IDLE;
      write_count <= '0;
      write_index <= 1'b0;
      held_desc <= '0;
      held_unit <= 1'b0;
      held_fit <= '0;
      held_edge <= 1'b0;
      claim_valid <= 1'b0;
      claim_entry <= '0;
      record_valid <= 1'b0;
      record_entry <= '0;
      drain_busy <= '0;
      drain_flush <= '0;
      drain_track <= '0;
      drain_index <= '0;
      drain_offset <= '0;
    end else begin
      claim_valid <= 1'b0;
      record_valid <= 1'b0;

      if (pulse_valid) begin
        pending_valid <= 1'b1;
        pending <= pulse;
        pending_age <= '0;
      end else if (pending_valid && pending_age != 3'd7) begin
        pending_age <= pending_age + 1'b1;
      end

      // Compare the report with both table entries while it waits, and pick
      // its own index after the registers, so the wide compares start from
      // flops and not from the index select.
      for (int index = 0; index < 2; index++) begin
        repeat_of[index] <= open_seen[index] && open_pulse[index] == pending.pulse;
        same_as[index] <= open_time[index] == pending.timestamp;
        follows[index] <= open_pulse[index] == pending.pulse - 1'b1;
      end

      case (write_state)
        WRITE_IDLE: begin
          // Hold the offered fit and descriptor in every idle cycle. They are
          // read only in the states that their acceptance leads to, and
          // loading them without it keeps the handshakes off their enables.
          held_fit <= fit_offer;
          held_edge <= fit_edge;
          held_desc <= accept_item;
          held_unit <= accept_unit;
          // An accepted item goes first, because its slice has let it go. A
          // steady item means no report was waiting, and a completed pulse
          // waits for the next idle cycle. The acceptance needs a steady
          // item, so the branches below never meet an accepted one.
          if (accept_desc) write_state <= WRITE_DESC_WAIT;
          if (accept_fit) write_state <= WRITE_FIT_WAIT;
          if (pending_ready && !item_steady) begin
            write_index <= pending_index;
            if (pending_repeat && (pending_same || !pending_restart)) begin
              // A second report adds its flags to the header. After the
              // record has left, it is sent again with them. A report whose
              // timestamp differs carries an upset and is dropped, unless
              // the copies restarted their numbering.
              pending_valid <= pulse_valid;
              if (pending_same) begin
                open_flags[pending_index] <= open_flags[pending_index] | (record_flags(pending.flags) & 8'hFE);
                resend <= !open_valid[pending_index];
                write_state <= WRITE_FLAGS;
              end
            end else if (open_valid[pending_index]) begin
              // the pulse two back is still open: close it with what it has
              if (!got_desc[pending_index][1] || !got_fit[pending_index][1])
                open_flags[pending_index] <= open_flags[pending_index] | 8'h08;
              for (int unit = 0; unit < 2; unit++)
                if (drain_index[unit] == pending_index) drain_track[unit] <= 1'b0;
              write_state <= WRITE_CLOSE;
            end else if (pending_restart && open_valid[!pending_index]) begin
              // close the other open pulse too when the numbering restarts
              write_index <= !pending_index;
              if (!got_desc[!pending_index][1] || !got_fit[!pending_index][1])
                open_flags[!pending_index] <= open_flags[!pending_index] | 8'h08;
              for (int unit = 0; unit < 2; unit++)
                if (drain_index[unit] == !pending_index) drain_track[unit] <= 1'b0;
              write_state <= WRITE_CLOSE;
            end else begin
              open_valid[pending_index] <= 1'b1;
              open_pulse[pending_index] <= pending.pulse;
              open_time[pending_index] <= pending.timestamp;
              open_seen[pending_index] <= 1'b1;
              if (pending_restart) open_seen[!pending_index] <= 1'b0;
              newest_pulse <= pending.pulse;
              newest_next_block <= pending.pulse[31:4] + 1'b1;
              newest_known <= 1'b1;
              behind[pending_index] <= open_valid[!pending_index] && follows[!pending_index];
              open_flags[pending_index] <= record_flags(pending.flags) | 8'(pending_frozen);
              got_desc[pending_index] <= '0;
              drained[pending_index] <= '0;
              got_fit[pending_index] <= '0;
              claim_valid <= 1'b1;
              claim_entry <= entry_next;
              pending_valid <= pulse_valid;
              write_count <= '0;
              write_state <= WRITE_OPEN;
            end
          end else if (complete_any && !item_steady) begin
            open_valid[complete_index] <= 1'b0;
            behind[!complete_index] <= 1'b0;
            record_valid <= 1'b1;
            record_entry <= open_entry[complete_index];
          end
        end
        WRITE_DESC_WAIT: write_state <= WRITE_DESC_MATCH;
        WRITE_DESC_MATCH: begin
          write_index <= desc_index;
          write_state <= write_state_t'(desc_match ? WRITE_DESC : WRITE_IDLE);
          if (desc_match) begin
            got_desc[desc_index][held_unit] <= 1'b1;
            if (!desc_data) drained[desc_index][held_unit] <= 1'b1;
          end
          if (desc_data) begin
            drain_busy[held_unit] <= 1'b1;
            drain_track[held_unit] <= desc_match;
            drain_index[held_unit] <= desc_index;
            drain_offset[held_unit] <= '0;
          end
        end
        WRITE_FIT_WAIT: write_state <= WRITE_FIT_MATCH;
        WRITE_FIT_MATCH: begin
          write_index <= fit_index;
          write_count <= '0;
          write_state <= write_state_t'(fit_match ? WRITE_FIT : WRITE_IDLE);
          if (fit_match) got_fit[fit_index][held_edge] <= 1'b1;
        end
        WRITE_FLAGS: begin
          if (resend) begin
            record_valid <= 1'b1;
            record_entry <= open_entry[write_index];
          end
          write_state <= WRITE_IDLE;
        end
        WRITE_CLOSE: begin
          open_valid[write_index] <= 1'b0;
          behind[!write_index] <= 1'b0;
          record_valid <= 1'b1;
          record_entry <= open_entry[write_index];
          write_state <= WRITE_IDLE;
        end
        WRITE_OPEN: begin
          write_count <= write_count + 1'b1;
          if (write_count == 3'd7) write_state <= WRITE_IDLE;
        end
        WRITE_FIT: begin
          write_count <= write_count + 1'b1;
          if (write_count == 3'd1) write_state <= WRITE_IDLE;
        end
        default: write_state <= WRITE_IDLE;
      endcase

      // drain word transfers
      for (int unit = 0; unit < 2; unit++) begin
        if (drain_take[unit]) begin
          drain_offset[unit] <= drain_offset[unit] + 1'b1;
          if (drain_last[unit]) begin
            drain_busy[unit] <= 1'b0;
            drain_flush[unit] <= 1'b0;
            if (drain_track[unit] && drain_busy[unit]) drained[drain_index[unit]][unit] <= 1'b1;
          end
        end

        // repair the busy flag
        if (drain_stray[unit]) drain_flush[unit] <= 1'b1;
        if (drain_stall[unit] == 8'hFF) begin
          drain_busy[unit] <= 1'b0;
          drain_flush[unit] <= 1'b0;
        end
      end
    end
  end

  // header store words
  always_comb begin
    store_write = 1'b0;
    store_addr = {open_entry[write_index], 3'd0};
    store_data = {24'h0, open_flags[write_index], open_pulse[write_index]};
    case (write_state)
      WRITE_OPEN: begin
        store_write = 1'b1;
        store_addr[2:0] = write_count;
        case (write_count)
          3'd0: store_data = {24'h0, open_flags[write_index], open_pulse[write_index]};
          3'd1: store_data = pending.timestamp;
          3'd3, 3'd5: store_data = FIT_DEFAULT_HIGH;
          3'd6, 3'd7: store_data = DESC_DEFAULT;
          default: store_data = '0;
        endcase
      end
      WRITE_CLOSE, WRITE_FLAGS: store_write = 1'b1;
      WRITE_DESC: begin
        store_write = 1'b1;
        store_addr[2:0] = {2'b11, held_unit};
        store_data = desc_word(held_desc);
      end
      WRITE_FIT: begin
        store_write = 1'b1;
        store_addr[2:0] = 3'd2 + {1'b0, held_edge, 1'b0} + {2'b0, write_count[0]};
        store_data = write_count[0]
          ? {held_fit.overshoot, held_fit.status, 8'h0, 5'h0, held_fit.blocks, 16'h0}
          : {held_fit.final_freq, 8'h0, held_fit.settling};
      end
      default: store_write = 1'b0;
    endcase
  end

  // Repair a busy flag that disagrees with the drain stream, because it is a
  // single flop and an upset in it, or in a slice's valid or last flag, would
  // otherwise stop the unit for good or start its next drain with words of
  // the last one. A drain word is offered only after its descriptor, so a
  // word offered with neither is left over: flush it and the rest of its
  // drain without a write. A drain word follows its descriptor within a few
  // cycles, so clear a busy or flush flag that sees no word for 255 cycles.
  for (genvar unit = 0; unit < 2; unit++) begin : g_repair
    assign drain_stray[unit] = drain_valid[unit] && !drain_busy[unit] && !drain_flush[unit] && !offer_valid[unit]
                            && !((write_state == WRITE_DESC_WAIT || write_state == WRITE_DESC_MATCH)
                                 && held_unit == 1'(unit));
    assign drain_odd[unit] = (drain_busy[unit] || drain_flush[unit]) && !drain_valid[unit];

    always_ff @(posedge sram_clk or posedge sram_rst) begin
      if (sram_rst) drain_stall[unit] <= '0;
      else drain_stall[unit] <= drain_odd[unit] && drain_stall[unit] != 8'hFF ? drain_stall[unit] + 1'b1 : '0;
    end
  end

  // drain target: slot and write enable are triplicated, so no single upset
  // can turn a dropped frozen drain into a write or move it to another slot
  for (genvar unit = 0; unit < 2; unit++) begin : g_drain
    // clear the target a cycle after the last word, off the grant path
    always_ff @(posedge sram_clk or posedge sram_rst) begin
      if (sram_rst) drain_done[unit] <= 1'b0;
      else drain_done[unit] <= drain_take[unit] && drain_last[unit];
    end

    assign target_load[unit] = (write_state == WRITE_DESC_MATCH && held_unit == unit) || drain_done[unit];
    assign target_next[unit] = (write_state == WRITE_DESC_MATCH && held_unit == unit)
      ? {desc_match && desc_data && !desc_entry[5] && !desc_frozen, desc_entry[4:0]}
      : 6'd0;

    sram_tmr #(.WIDTH(6)) target_copies (
      .sram_clk (sram_clk),
      .sram_rst (sram_rst),
      .load     (target_load[unit]),
      .d        (target_next[unit]),
      .voted    (target[unit])
    );

    // words past the end of the segment are dropped, never written elsewhere
    assign drain_write[unit] = target[unit][5] && !drain_offset[unit][13];
    assign queue_active[unit] = drain_busy[unit];
    assign queue_req[unit] = drain_busy[unit] && drain_write[unit] && drain_valid[unit];
    assign queue_addr[unit] = {target[unit][4:0], 1'(unit), drain_offset[unit][12:0]};
    assign queue_data[unit] = drain_data[unit];
    assign drain_ready[unit] = running && (drain_busy[unit] ? (drain_write[unit] ? queue_grant[unit] : 1'b1)
                                                            : drain_flush[unit]);
    assign drain_take[unit] = drain_valid[unit] && drain_ready[unit];
  end

endmodule
