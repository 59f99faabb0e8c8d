// Record readout

module sram_readout (
  input  logic        sram_clk,
  input  logic        sram_rst,

  // records, claims and dumps
  input  logic        record_valid,
  input  logic [5:0]  record_entry,
  input  logic        claim_valid,
  input  logic [5:0]  claim_entry,
  input  logic        dump_event,
  input  logic [4:0]  dump_slot,
  input  logic        release_event,

  // header store reads
  output logic        store_read,
  output logic [8:0]  store_addr,
  input  logic        store_return,
  input  logic [71:0] store_code,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] store_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        store_uncorrectable,

  // SRAM reads through the command queue
  output logic        read_req,
  output logic [18:0] read_addr,
  input  logic        read_grant,
  input  logic        read_valid,
  input  logic [71:0] read_data,
  input  logic [3:0]  read_uncorrectable,

  // record stream
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [31:0] rec_data,
  output logic        rec_last,
  output logic [15:0] rec_bytes,

  // readouts cut and queued records dropped by a claim
  output logic        claim_cut,
  output logic        claim_drop
);

  typedef enum logic [3:0] {
    READOUT_IDLE,
    READOUT_SNAP,
    READOUT_COUNT,
    READOUT_HEAD,
    READOUT_FILL,
    READOUT_PACKET_HEAD,
    READOUT_SETUP,
    READOUT_SEND
  } readout_state_t;

  localparam int QUEUE_DEPTH = 4;
  localparam logic [7:0] HEAD_BASE = 8'd128;

  function automatic logic [2:0] ones(logic [3:0] bits);
    return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  // header store word behind each header packet word, 8 for computed words
  function automatic logic [3:0] head_source(logic [4:0] index);
    if (index < 5'd4) return {2'b0, index[2:1]};
    if (index == 5'd4 || index == 5'd17) return 4'd8;
    return 4'((index - 5'd1) >> 1);
  endfunction

  // word picked for each header packet word: first, counts, last, else the
  // high or low half of the header store word
  function automatic logic [3:0] head_pick_of(logic [4:0] index);
    return {index == 5'd0, index == 5'd4, index == 5'd17, index < 5'd4 ? !index[0] : index[0]};
  endfunction

  // record queue
  logic [QUEUE_DEPTH-1:0][5:0] queue_entry;
  logic [QUEUE_DEPTH-1:0]      queue_live;
  logic [1:0]                  queue_read;
  logic [1:0]                  queue_write;
  logic [2:0]                  queue_count;
  logic                        queue_pop;
  logic                        dump_pending;
  logic                        dump_start;
  logic                        dump_last;
  logic [4:0]                  dump_entry;

  readout_state_t state;
  logic [5:0]     entry;
  logic           dump;
  logic           aborted;
  logic           cut;
  logic [3:0]     snap_issue;
  logic [3:0]     snap_return;
  logic [31:0]    pulse_number;
  logic           live;
  logic [1:0][12:0] length;
  logic [1:0]     lost;
  logic [1:0]     present;
  logic [1:0]     present_now;
  logic [7:0]     packets_total;
  logic [7:0]     snap_bad;
  logic [1:0]     segment_bad;

  logic           segment;
  logic [13:0]    issue_word;
  logic [13:0]    issue_end;
  logic           request_at_end;
  logic           request_step_end;
  logic           request_hold;
  logic           request_step;
  logic           request_hold_q;
  logic           request_step_q;
  logic           grant_q;
  logic [3:0]     outstanding;
  logic [13:0]    words_left;
  logic [6:0]     packet;
  logic [7:0]     packet_words;
  logic [7:0]     fill_count;
  logic [16:0]    record_uncorrectable;
  logic [2:0]     record_increment;
  logic [9:0]     packet_uncorrectable;

  logic [4:0]     out_index;
  logic           pick_first;
  logic           pick_counts;
  logic           pick_last;
  logic           pick_high;
  logic [3:0]     loaded;
  logic [3:0]     out_source;
  logic           send_last;
  logic           more_packets;
  logic [1:0]     wait_count;
  logic [7:0]     send_word;
  logic           send_half;
  logic           fetching;
  logic           head_fetch;

  // packet buffer: sample codewords below HEAD_BASE, header words from it
  logic [71:0]    packet_buffer [256];
  logic           buffer_write;
  logic [7:0]     buffer_write_addr;
  logic [71:0]    buffer_write_data;
  logic [7:0]     buffer_read_addr;
  logic [71:0]    buffer_q;
  logic [71:0]    buffer_q2;
  logic [63:0]    head_fixed;
  logic [63:0]    head_data;
  logic           head_uncorrectable;
  logic           head_bad;
  logic           head_bad_new;
  logic           head_check;
  // corrections on the way out are not counted
  /* verilator lint_off UNUSEDSIGNAL */
  logic           head_corrected;
  logic [3:0]     lane_corrected;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][11:0] lane_data;
  logic [3:0]     lane_uncorrectable;
  logic [3:0][15:0] lane_sample;
  logic [1:0][31:0] pair_sample;

  logic           out_free;
  logic           out_load;
  logic [31:0]    out_data;
  logic           out_last;
  logic [15:0]    out_bytes;
  logic [15:0]    record_count;
  logic           claim_hit;

  assign present_now[0] = !entry[5] && !live && !lost[0] && length[0] != '0;
  assign present_now[1] = !entry[5] && !live && !lost[1] && length[1] != '0;
  // The header word behind the next output word is kept in a register, so
  // that the output FIFO's load does not wait for the index arithmetic.
  assign head_fetch = out_source != 4'd8 && out_source != loaded;
  assign claim_hit = claim_valid && claim_entry == entry && state != READOUT_IDLE;
  // a full record has 2 x 64 sample packets, one more than 7 bits hold
  assign packets_total = (present[0] ? 8'((length[0] + 13'd63) >> 6) : 8'd0)
                       + (present[1] ? 8'((length[1] + 13'd63) >> 6) : 8'd0);
  assign record_count = record_uncorrectable[16] ? 16'hFFFF : record_uncorrectable[15:0];

  // one adder for the header, sample and buffer counts of the record
  always_comb begin
    record_increment = '0;
    if (state == READOUT_SNAP && store_return) record_increment = 3'(store_uncorrectable);
    if (state == READOUT_COUNT && read_valid) record_increment = ones(read_uncorrectable);
    if (state == READOUT_HEAD && head_check && head_bad_new) record_increment = 3'd1;
  end

  // take dumps and queued records in turn, so repeated dumps never hold
  // back a live record
  assign dump_start = state == READOUT_IDLE && dump_pending && !(dump_last && queue_count != '0);

  // record queue: a claimed entry is skipped, a full queue drops the record
  assign queue_pop = state == READOUT_IDLE && !dump_start && queue_count != '0;

  // count a claimed record when it is skipped, and a cut when it is claimed
  always_ff @(posedge sram_clk or posedge sram_rst) begin
    if (sram_rst) begin
      claim_cut <= 1'b0;
      claim_drop <= 1'b0;
    end else begin
      claim_cut <= claim_hit;
      claim_drop <= queue_pop && !queue_live[queue_read];
    end
  end

  always_ff @(posedge sram_clk or posedge sram_rst) begin
    if (sram_rst) begin
      queue_entry <= '0;
      queue_live <= '0;
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
      dump_pending <= 1'b0;
      dump_last <= 1'b0;
      dump_entry <= '0;
    end else begin
      for (int slot = 0; slot < QUEUE_DEPTH; slot++)
        if (claim_valid && queue_entry[slot] == claim_entry) queue_live[slot] <= 1'b0;
      if (record_valid && queue_count != 3'(QUEUE_DEPTH)) begin
        queue_entry[queue_write] <= record_entry;
        queue_live[queue_write] <= 1'b1;
        queue_write <= queue_write + 1'b1;
      end
      if (queue_pop) queue_read <= queue_read + 1'b1;
      queue_count <= queue_count + 3'(record_valid && queue_count != 3'(QUEUE_DEPTH)) - 3'(queue_pop);

      if (dump_event) begin
        dump_pending <= 1'b1;
        dump_entry <= dump_slot;
      end else if (release_event || dump_start) begin
        dump_pending <= 1'b0;
      end
      if (dump_start) dump_last <= 1'b1;
      else if (queue_pop) dump_last <= 1'b0;
    end
  end

  // header store reads of the snapshot
  assign store_read = state == READOUT_SNAP && snap_issue < 4'd8;
  assign store_addr = {entry, snap_issue[2:0]};

  // SRAM reads of the count pass and of each packet
  assign read_addr = {entry[4:0], segment, issue_word[12:0]};

  // The request runs across the die into the queue's grant, so it is
  // registered a cycle early in two forms, with and without a grant in this
  // cycle, and the registered grant picks one. The terms below must follow
  // the record sequence's transitions of state, aborted, issue_word and
  // issue_end exactly, which the readout-request target of the formal
  // checks proves.
  assign request_at_end = issue_word == issue_end;
  assign request_step_end = issue_word + 1'b1 == issue_end;

  always_comb begin
    request_hold = 1'b0;
    request_step = 1'b0;
    case (state)
      READOUT_SNAP: begin
        request_hold = snap_return == 4'd8 && present_now != '0;
        request_step = request_hold;
      end
      READOUT_COUNT, READOUT_FILL: begin
        if (state == READOUT_COUNT && request_at_end && !segment && present[1]) begin
          request_hold = length[1] != '0;
          request_step = request_hold;
        end else begin
          request_hold = !request_at_end;
          request_step = !request_step_end && !(request_at_end && outstanding == '0);
        end
      end
      READOUT_SETUP: begin
        request_hold = words_left != '0;
        request_step = request_hold;
      end
      default: ;
    endcase
    if (aborted || claim_hit) begin
      request_hold = 1'b0;
      request_step = 1'b0;
    end
  end

  always_ff @(posedge sram_clk or posedge sram_rst) begin
    if (sram_rst) begin
      request_hold_q <= 1'b0;
      request_step_q <= 1'b0;
      grant_q <= 1'b0;
    end else begin
      request_hold_q <= request_hold;
      request_step_q <= request_step;
      grant_q <= read_grant;
    end
  end

  assign read_req = grant_q ? request_step_q : request_hold_q;

  // packet buffer
  always_comb begin
    buffer_write = 1'b0;
    buffer_write_addr = fill_count;
    buffer_write_data = read_data;
    if (state == READOUT_SNAP && store_return) begin
      buffer_write = 1'b1;
      buffer_write_addr = HEAD_BASE + 8'(snap_return);
      buffer_write_data = store_code;
    end else if (state == READOUT_FILL && read_valid) begin
      buffer_write = 1'b1;
    end
  end

  always_ff @(posedge sram_clk) begin
    if (buffer_write) packet_buffer[buffer_write_addr] <= buffer_write_data;
    buffer_q <= packet_buffer[buffer_read_addr];
    buffer_q2 <= buffer_q;
    head_data <= head_fixed;
    head_bad <= head_uncorrectable;
  end

  // check the header words and the samples again on their way out
  secded_dec #(.DATA_BITS(64)) head_decoder (
    .code          (buffer_q2),
    .data          (head_fixed),
    .corrected     (head_corrected),
    .uncorrectable (head_uncorrectable)
  );

  // A header word that failed in the store was counted by the snapshot and
  // is still uncorrectable in the buffer, so only new failures add here.
  assign head_bad_new = head_bad && !snap_bad[loaded[2:0]];

  // The pulse number and the segment's descriptor are copied from the
  // snapshot into every sample packet, so their failures are counted there.
  assign segment_bad = 2'(snap_bad[0]) + 2'(segment ? snap_bad[7] : snap_bad[6]);

  // Decode both pairs of a buffer word and register them, so the decoder
  // and the half select stay off the output FIFO's inputs. A word is sent
  // three clocks after its address for this.
  for (genvar lane = 0; lane < 4; lane++) begin : g_sample
    secded_dec #(.DATA_BITS(12)) sample_decoder (
      .code          (buffer_q2[18*lane +: 18]),
      .data          (lane_data[lane]),
      .corrected     (lane_corrected[lane]),
      .uncorrectable (lane_uncorrectable[lane])
    );

    assign lane_sample[lane] = lane_uncorrectable[lane] ? 16'h8000 : {{4{lane_data[lane][11]}}, lane_data[lane]};
  end

  always_ff @(posedge sram_clk) begin
    pair_sample[0] <= {lane_sample[0], lane_sample[1]};
    pair_sample[1] <= {lane_sample[2], lane_sample[3]};
  end

  // next output word
  always_comb begin
    out_load = 1'b0;
    out_data = '0;
    out_last = 1'b0;
    out_bytes = 16'd72;
    case (state)
      READOUT_HEAD: begin
        out_load = out_free && !fetching && !head_fetch;
        out_last = pick_last;
        if (pick_first) out_data = {16'hA1DE, 8'h01, head_data[39:32] | {3'b0, dump, 4'b0}};
        else if (pick_counts) out_data = {3'b0, pulse_number[4:0], 8'h0, 8'h0, packets_total};
        else if (pick_last) out_data = {record_count, 16'h0};
        else out_data = pick_high ? head_data[63:32] : head_data[31:0];
      end
      READOUT_PACKET_HEAD: begin
        out_load = out_free;
        out_bytes = 16'd16 + {5'b0, packet_words, 3'b0};
        case (out_index[1:0])
          2'd0: out_data = {16'hA1DE, 8'h02, 7'h0, segment};
          2'd1: out_data = pulse_number;
          2'd2: out_data = {9'h0, packet, 6'h0, packet_words, 2'b0};
          default: out_data = {6'h0, packet_uncorrectable, 16'h0};
        endcase
      end
      READOUT_SEND: begin
        out_load = out_free && wait_count == '0;
        out_bytes = 16'd16 + {5'b0, packet_words, 3'b0};
        out_data = pair_sample[send_half];
        out_last = send_half && send_last;
      end
      default: out_load = 1'b0;
    endcase
  end

  // The record FIFO's ready comes from its full compare across the die, so a
  // two-entry FIFO takes the words and keeps that ready off the state enables.
  stream_fifo2 #(.WIDTH(49)) out_fifo (
    .clk       (sram_clk),
    .rst       (sram_rst),
    .in_valid  (out_load),
    .in_ready  (out_free),
    .in_data   ({out_last, out_bytes, out_data}),
    .out_valid (rec_valid),
    .out_ready (rec_ready),
    .out_data  ({rec_last, rec_bytes, rec_data})
  );

  // record sequence
  always_ff @(posedge sram_clk or posedge sram_rst) begin
    if (sram_rst) begin
      state <= READOUT_IDLE;
      entry <= '0;
      dump <= 1'b0;
      aborted <= 1'b0;
      cut <= 1'b0;
      snap_issue <= '0;
      snap_return <= '0;
      pulse_number <= '0;
      live <= 1'b0;
      snap_bad <= '0;
      length <= '0;
      lost <= '0;
      present <= '0;
      segment <= 1'b0;
      issue_word <= '0;
      issue_end <= '0;
      outstanding <= '0;
      words_left <= '0;
      packet <= '0;
      packet_words <= '0;
      fill_count <= '0;
      record_uncorrectable <= '0;
      packet_uncorrectable <= '0;
      out_index <= '0;
      {pick_first, pick_counts, pick_last, pick_high} <= head_pick_of(5'd0);
      loaded <= 4'd8;
      out_source <= '0;
      send_last <= 1'b0;
      more_packets <= 1'b0;
      wait_count <= '0;
      send_word <= '0;
      send_half <= 1'b0;
      fetching <= 1'b0;
      head_check <= 1'b0;
      buffer_read_addr <= '0;
    end else begin
      if (wait_count != '0) wait_count <= wait_count - 1'b1;
      head_check <= 1'b0;
      record_uncorrectable <= record_uncorrectable + 17'(record_increment);
      if (claim_hit) begin
        if (state == READOUT_SNAP || state == READOUT_COUNT || state == READOUT_SETUP || state == READOUT_FILL)
          aborted <= 1'b1;
        else cut <= 1'b1;
      end
      if (read_grant) issue_word <= issue_word + 1'b1;
      // keep the grant out of the carry chain, it arrives late
      if (read_grant && !read_valid) outstanding <= outstanding + 1'b1;
      else if (!read_grant && read_valid) outstanding <= outstanding - 1'b1;

      case (state)
        READOUT_IDLE: begin
          aborted <= 1'b0;
          cut <= 1'b0;
          snap_issue <= '0;
          snap_return <= '0;
          record_uncorrectable <= '0;
          snap_bad <= '0;
          loaded <= 4'd8;
          if (dump_start) begin
            entry <= {1'b0, dump_entry};
            dump <= 1'b1;
            state <= READOUT_SNAP;
          end else if (queue_count != '0 && queue_live[queue_read]) begin
            entry <= queue_entry[queue_read];
            dump <= 1'b0;
            state <= READOUT_SNAP;
          end
        end

        // copy the header entry, so a new pulse may overwrite it from now on
        READOUT_SNAP: begin
          if (store_read) snap_issue <= snap_issue + 1'b1;
          if (store_return) begin
            snap_return <= snap_return + 1'b1;
            snap_bad[snap_return[2:0]] <= store_uncorrectable;
            case (snap_return[2:0])
              3'd0: begin
                pulse_number <= store_data[31:0];
                live <= store_data[32];
              end
              3'd6: begin
                length[0] <= store_data[60:48];
                lost[0] <= store_data[0];
              end
              3'd7: begin
                length[1] <= store_data[60:48];
                lost[1] <= store_data[0];
              end
              default: ;
            endcase
          end
          if (snap_return == 4'd8) begin
            present <= present_now;
            segment <= !present_now[0];
            issue_word <= '0;
            issue_end <= present_now[0] ? {length[0], 1'b0} : present_now[1] ? {length[1], 1'b0} : 14'd0;
            state <= readout_state_t'(aborted ? READOUT_IDLE : READOUT_COUNT);
          end
        end

        // count the uncorrectable codewords of the whole record first
        READOUT_COUNT: begin
          if (aborted) begin
            if (outstanding == '0) state <= READOUT_IDLE;
          end else if (issue_word == issue_end) begin
            if (!segment && present[1]) begin
              segment <= 1'b1;
              issue_word <= '0;
              issue_end <= {length[1], 1'b0};
            end else if (outstanding == '0) begin
              out_index <= '0;
              {pick_first, pick_counts, pick_last, pick_high} <= head_pick_of(5'd0);
              out_source <= head_source(5'd0);
              fetching <= 1'b0;
              state <= READOUT_HEAD;
            end
          end
        end

        READOUT_HEAD: begin
          if (head_fetch && wait_count == '0 && !fetching) begin
            buffer_read_addr <= HEAD_BASE + 8'(out_source);
            wait_count <= 2'd3;
            fetching <= 1'b1;
          end else if (fetching && wait_count == '0) begin
            loaded <= out_source;
            fetching <= 1'b0;
            // count the word a cycle later, off the fetch path
            head_check <= 1'b1;
          end

          if (out_load) begin
            out_index <= out_index + 1'b1;
            {pick_first, pick_counts, pick_last, pick_high} <= head_pick_of(out_index + 5'd1);
            out_source <= head_source(out_index + 5'd1);
            if (pick_last) begin
              segment <= !present[0];
              packet <= '0;
              words_left <= present[0] ? {length[0], 1'b0} : {length[1], 1'b0};
              state <= readout_state_t'((present == '0 || cut) ? READOUT_IDLE : READOUT_SETUP);
            end
          end
        end

        READOUT_SETUP: begin
          packet_words <= words_left > 14'd128 ? 8'd128 : words_left[7:0];
          more_packets <= words_left > 14'd128;
          issue_word <= {packet, 7'b0};
          issue_end <= {packet, 7'b0} + (words_left > 14'd128 ? 14'd128 : words_left);
          fill_count <= '0;
          packet_uncorrectable <= 10'(segment_bad);
          state <= readout_state_t'(aborted ? READOUT_IDLE : READOUT_FILL);
        end

        // read one packet into the buffer, counting its uncorrectable codewords
        READOUT_FILL: begin
          if (read_valid) begin
            fill_count <= fill_count + 1'b1;
            packet_uncorrectable <= packet_uncorrectable + 10'(ones(read_uncorrectable));
          end
          if (aborted) begin
            if (outstanding == '0) state <= READOUT_IDLE;
          end else if (issue_word == issue_end && outstanding == '0) begin
            out_index <= '0;
            state <= READOUT_PACKET_HEAD;
          end
        end

        READOUT_PACKET_HEAD: begin
          if (out_load) begin
            out_index <= out_index + 1'b1;
            if (out_index[1:0] == 2'd3) begin
              send_word <= '0;
              send_last <= packet_words == 8'd1;
              send_half <= 1'b0;
              buffer_read_addr <= '0;
              wait_count <= 2'd3;
              state <= READOUT_SEND;
            end
          end
        end

        READOUT_SEND: begin
          if (out_load) begin
            send_half <= !send_half;
            if (send_half) begin
              send_word <= send_word + 1'b1;
              send_last <= send_word + 8'd2 == packet_words;
              buffer_read_addr <= send_word + 1'b1;
              wait_count <= 2'd3;
              if (send_last) begin
                words_left <= words_left - 14'(packet_words);
                packet <= packet + 1'b1;
                if (cut) begin
                  state <= READOUT_IDLE;
                end else if (more_packets) begin
                  state <= READOUT_SETUP;
                end else if (!segment && present[1]) begin
                  segment <= 1'b1;
                  packet <= '0;
                  words_left <= {length[1], 1'b0};
                  state <= READOUT_SETUP;
                end else begin
                  state <= READOUT_IDLE;
                end
              end
            end
          end
        end

        default: state <= READOUT_IDLE;
      endcase
    end
  end

`ifdef FORMAL
  // check the registered request against the decode of the current state
  logic formal_reset_seen = 1'b0;

  always_ff @(posedge sram_clk) formal_reset_seen <= formal_reset_seen || sram_rst;

  always_comb
    if (formal_reset_seen && !sram_rst)
      assert (read_req == ((state == READOUT_COUNT || state == READOUT_FILL) && !aborted && issue_word != issue_end));
`endif

endmodule
