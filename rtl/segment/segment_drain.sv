// Segment buffer drain side

module segment_drain
  import algedi_pkg::*;
  import segment_pkg::*;
#(
  parameter int EDGE = 0,
  parameter int SEG_LOG2 = 12,
  parameter int SCRUB_LOG2 = 6
) (
  input  logic                  sram_clk,
  input  logic                  sram_rst,

  // trigger entries from the crossing, decoded
  input  logic                  entry_valid,
  output logic                  entry_ready,
  input  seg_entry_t            entry,
  input  logic                  entry_corrected,
  input  logic                  entry_uncorrectable,
  input  seg_entry_copy_t       entry_copy,
  output logic                  fifo_hold,

  // levels from the write side, already synchronized
  input  logic [SEG_LOG2+1:0]   count_gray_seen,
  input  logic [1:0]            claim_seen,
  input  logic [1:0]            blanked_seen,
  output logic [1:0]            grant,
  output logic [1:0]            drained,

  input  logic                  loss_seal_req,
  output logic                  loss_seal_ack,

  // second port of the lane memories
  output logic                  port_read,
  output logic [LANES-1:0]      port_write,
  output logic [SEG_LOG2:0]     port_addr,
  output code_t [LANES-1:0]     port_data,
  input  code_t [LANES-1:0]     port_q,

  // descriptors and samples
  output logic                  desc_valid,
  input  logic                  desc_ready,
  output seg_desc_t             desc,
  output logic                  drain_valid,
  input  logic                  drain_ready,
  output logic [71:0]           drain_data,
  output logic                  drain_last,

  output logic [15:0]           corrected_gray,
  output logic [15:0]           uncorrectable_gray,
  output logic [15:0]           lost_gray
);

  localparam int SIZE = 1 << SEG_LOG2;
  localparam int QUEUE = 8;
  localparam int LINES = 4;

  // entry queue
  seg_entry_t          queue [QUEUE];
  logic [QUEUE-1:0]    queue_bad;
  logic [2:0]          queue_head;
  logic [2:0]          queue_tail;
  logic [3:0]          queue_count;
  logic                queue_pop;
  logic                absorbing;
  seg_entry_t          queue_front;
  logic [1:0]          pending;
  seg_entry_t          entry_kept;

  // An uncorrectable entry is queued with the fields of its plain copy and the
  // rest cleared, and its segment is reported lost. Its half is still waited
  // for and released, because the write side may have sealed it.
  always_comb begin
    entry_kept = entry;
    if (entry_uncorrectable) begin
      entry_kept = '0;
      entry_kept.stored = entry_copy.stored;
      entry_kept.half = entry_copy.half;
      entry_kept.pulse = entry_copy.pulse;
      entry_kept.pulse_parity = entry_copy.pulse_parity;
      entry_kept.triggers = entry_copy.triggers;
    end
  end

  // The crossing is only read while at least six places are free, so on a
  // clock loss its whole content (four entries and two output registers)
  // always fits here.
  assign entry_ready = !fifo_hold && (absorbing ? queue_count != 4'(QUEUE) : queue_count < 4'(QUEUE - 6));

  always_ff @(posedge sram_clk or posedge sram_rst) begin
    if (sram_rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      queue_bad <= '0;
      for (int i = 0; i < QUEUE; i++) queue[i] <= '0;
    end else begin
      if (entry_valid && entry_ready) begin
        queue[queue_tail] <= entry_kept;
        queue_bad[queue_tail] <= entry_uncorrectable;
        queue_tail <= queue_tail + 1'b1;
      end
      if (queue_pop) queue_head <= queue_head + 1'b1;
      queue_count <= queue_count + 4'(entry_valid && entry_ready) - 4'(queue_pop);
    end
  end

  // half ownership and loss seal
  typedef enum logic [1:0] {LOSS_NONE, LOSS_ABSORB, LOSS_ACK} loss_state_t;

  loss_state_t         loss_state;
  logic [2:0]          quiet;
  logic [SEG_LOG2+1:0] loss_count;
  logic [1:0]          sealed_seen;
  logic [1:0]          loss_sealed;
  logic                loss_active;
  logic [SEG_LOG2+1:0] count_seen;
  logic                scrub_busy;
  logic                scrub_half;
  logic [1:0]          drain_done;

  assign loss_active = loss_state != LOSS_NONE;
  assign absorbing = loss_state == LOSS_ABSORB;
  assign loss_seal_ack = loss_state == LOSS_ACK;
  assign fifo_hold = loss_state == LOSS_ACK;

  // Each binary bit is the XOR of the Gray bits at and above it, formed on
  // its own so that synthesis builds a shallow tree per bit. Written as a
  // ripple from the top bit it became a chain of 14 LUTs between the
  // synchronizer and loss_count.
  always_comb begin
    for (int b = 0; b <= SEG_LOG2 + 1; b++) count_seen[b] = ^(count_gray_seen >> b);
  end

  always_ff @(posedge sram_clk or posedge sram_rst) begin
    if (sram_rst) begin
      loss_state <= LOSS_NONE;
      quiet <= '0;
      loss_count <= '0;
      grant <= '0;
      pending <= '0;
      sealed_seen <= '0;
      loss_sealed <= '0;
    end else begin
      // grant a claimed half that holds nothing to drain and is not being scrubbed
      for (int h = 0; h < 2; h++) begin
        grant[h] <= !loss_active && claim_seen[h]
                 && (grant[h] || (!pending[h] && !(scrub_busy && scrub_half == 1'(h))));

        // the write side gives a half up only by sealing it
        if (grant[h] && !claim_seen[h] && !loss_active) sealed_seen[h] <= 1'b1;
        if (entry_valid && entry_ready && entry_kept.stored && entry_kept.half == 1'(h)) pending[h] <= 1'b1;
        if (drain_done[h]) begin
          pending[h] <= 1'b0;
          sealed_seen[h] <= 1'b0;
          loss_sealed[h] <= 1'b0;
        end
      end

      // On a loss the write clock has stopped, so the crossing and the
      // count are stable: take every entry, seal the open half at the last
      // count, then acknowledge and hold the crossing until the request ends.
      case (loss_state)
        LOSS_NONE: begin
          quiet <= '0;
          if (loss_seal_req) loss_state <= LOSS_ABSORB;
        end
        LOSS_ABSORB: begin
          quiet <= entry_valid ? '0 : quiet + 1'b1;
          if (quiet == 3'd7) begin
            loss_count <= count_seen;
            for (int h = 0; h < 2; h++)
              if (!sealed_seen[h] && pending[h]) loss_sealed[h] <= 1'b1;
            loss_state <= LOSS_ACK;
          end
        end
        default: begin
          if (!loss_seal_req) loss_state <= LOSS_NONE;
        end
      endcase
    end
  end

  // drain sequence
  typedef enum logic [2:0] {DRAIN_IDLE, DRAIN_LOST, DRAIN_WAIT, DRAIN_DESC, DRAIN_DATA, DRAIN_DONE} drain_state_t;

  drain_state_t        state;
  seg_entry_t          current;
  logic                current_bad;
  logic                usable;
  logic [15:0]         lost_index;
  logic [SEG_LOG2:0]   length;
  logic                short_seg;
  logic                blanked_seg;
  logic [31:0]         desc_pulse;
  logic [SEG_LOG2:0]   issued;
  logic [SEG_LOG2:0]   delivered;
  logic [SEG_LOG2+1:0] loss_span;
  logic                issue;
  logic                scrub_issue;
  logic                scrub_write;
  logic [2:0]          line_count;
  logic [2:0]          in_flight;
  logic                word_pop;
  logic                upper;

  assign queue_pop = state == DRAIN_IDLE && queue_count != '0;
  assign queue_front = queue[queue_head];
  assign usable = current.stored && !current_bad;
  assign loss_span = loss_count - (SEG_LOG2 + 2)'(current.start_count);

  // The descriptor is built over two registered stages, the pulse number's
  // add and then its parity, and is offered from the second clock after its
  // inputs last changed, so neither reaches the slice's inputs.
  seg_desc_t desc_next;
  logic      desc_state, desc_settled, desc_take, desc_half_settled;
  logic      stored_parity;

  // Form the parity of a held run's later numbers again, carrying over any
  // parity error of the stored number.
  always_ff @(posedge sram_clk or posedge sram_rst) begin
    if (sram_rst) begin
      desc_pulse <= '0;
      stored_parity <= 1'b0;
    end else begin
      desc_pulse <= current.pulse + (current.stored ? 32'd0 : 32'(lost_index));
      stored_parity <= current.pulse_parity ^ (^current.pulse);
    end
  end

  always_comb begin
    desc_next = '{
      desc_pulse,
      1'(EDGE),
      !usable,
      usable && short_seg,
      lost_index == '0 ? current.lane : 3'd0,
      usable ? current.offset : 13'd0,
      usable ? 13'(length) : 13'd0,
      usable ? current.pre_valid : 13'd0,
      usable && blanked_seg,
      current_bad,
      stored_parity ^ (^desc_pulse)
    };
  end

  assign desc_state = state == DRAIN_LOST || state == DRAIN_DESC;
  assign desc_valid = desc_state && desc_settled;
  assign desc_take = desc_valid && desc_ready;

  always_ff @(posedge sram_clk or posedge sram_rst) begin
    if (sram_rst) begin
      desc <= '0;
      desc_half_settled <= 1'b0;
      desc_settled <= 1'b0;
    end else begin
      desc <= desc_next;
      // inputs change on entry to the two states and on each taken descriptor
      desc_half_settled <= desc_state && !desc_take;
      desc_settled <= desc_half_settled && desc_state && !desc_take;
    end
  end

  // read the segment in clock order while the line buffer has room
  assign issue = state == DRAIN_DATA && issued != length && !scrub_issue && !scrub_write
              && 4'(line_count) + 4'(in_flight) < 4'(LINES);

  always_ff @(posedge sram_clk or posedge sram_rst) begin
    if (sram_rst) begin
      state <= DRAIN_IDLE;
      current <= '0;
      current_bad <= 1'b0;
      lost_index <= '0;
      length <= '0;
      short_seg <= 1'b0;
      blanked_seg <= 1'b0;
      issued <= '0;
      delivered <= '0;
      drained <= '0;
      drain_done <= '0;
    end else begin
      drain_done <= '0;
      case (state)
        DRAIN_IDLE: begin
          lost_index <= '0;
          issued <= '0;
          delivered <= '0;
          if (queue_pop) begin
            current <= queue_front;
            current_bad <= queue_bad[queue_head];
            if (queue_front.stored) state <= DRAIN_WAIT;
            else state <= DRAIN_LOST;
          end
        end
        DRAIN_LOST: begin
          if (desc_take) begin
            lost_index <= lost_index + 1'b1;
            if (lost_index + 1'b1 >= current.triggers) state <= DRAIN_IDLE;
          end
        end
        DRAIN_WAIT: begin
          blanked_seg <= blanked_seen[current.half];
          if (sealed_seen[current.half]) begin
            length <= current_bad ? '0 : (SEG_LOG2 + 1)'(SIZE);
            short_seg <= 1'b0;
            state <= DRAIN_DESC;
          end else if (loss_sealed[current.half]) begin
            length <= current_bad ? '0
                    : loss_span >= (SEG_LOG2 + 2)'(SIZE) ? (SEG_LOG2 + 1)'(SIZE) : (SEG_LOG2 + 1)'(loss_span);
            short_seg <= loss_span < (SEG_LOG2 + 2)'(SIZE);
            state <= DRAIN_DESC;
          end
        end
        DRAIN_DESC: begin
          if (desc_take && length == '0) state <= DRAIN_DONE;
          else if (desc_take) state <= DRAIN_DATA;
        end
        DRAIN_DATA: begin
          if (issue) issued <= issued + 1'b1;
          if (word_pop && upper) delivered <= delivered + 1'b1;
          if (word_pop && upper && delivered + 1'b1 == length) state <= DRAIN_DONE;
        end
        default: begin
          drained[current.half] <= !drained[current.half];
          drain_done[current.half] <= 1'b1;
          state <= DRAIN_IDLE;
        end
      endcase
    end
  end

  // scrubber: one address of a half nobody writes every 2^SCRUB_LOG2 clocks
  logic [SCRUB_LOG2-1:0] scrub_timer;
  logic                  scrub_due;
  logic [SEG_LOG2:0]     scrub_addr;
  logic [3:0]            scrub_pipe;
  logic                  scrub_free;
  logic [LANES-1:0]      fix_lanes;
  code_t [LANES-1:0]     fix_codes;

  assign scrub_half = scrub_addr[SEG_LOG2];
  assign scrub_free = !grant[scrub_half] && !claim_seen[scrub_half] && !loss_active;
  assign scrub_issue = scrub_due && !scrub_busy && scrub_free;
  assign scrub_write = fix_lanes != '0;

  // memory port, registered: scrub read or write first, else the next drain line
  code_t [LANES-1:0]     line_raw;
  code_t [LANES-1:0]     line_fixed;
  logic [LANES-1:0]      lane_corrected;
  logic [LANES-1:0]      lane_uncorrectable;
  logic [3:0]            drain_pipe;
  logic [3:0]            last_pipe;
  logic [SEG_LOG2-1:0]   read_addr;

  always_ff @(posedge sram_clk or posedge sram_rst) begin
    if (sram_rst) begin
      scrub_timer <= '0;
      scrub_due <= 1'b0;
      scrub_addr <= '0;
      scrub_busy <= 1'b0;
      scrub_pipe <= '0;
      fix_lanes <= '0;
      fix_codes <= '0;
      port_read <= 1'b0;
      port_write <= '0;
      port_addr <= '0;
      port_data <= '0;
      line_raw <= '0;
      drain_pipe <= '0;
      last_pipe <= '0;
      read_addr <= '0;
    end else begin
      scrub_timer <= scrub_timer + 1'b1;
      if (scrub_timer == '1) scrub_due <= 1'b1;

      // a half that is written is skipped as a whole
      if (scrub_due && !scrub_busy && !scrub_free) begin
        scrub_addr <= {!scrub_half, {SEG_LOG2{1'b0}}};
        scrub_due <= 1'b0;
      end
      if (scrub_issue) begin
        scrub_due <= 1'b0;
        scrub_busy <= 1'b1;
      end

      // write back only the corrected codewords, then free the half
      fix_lanes <= '0;
      if (scrub_pipe[3]) begin
        fix_lanes <= lane_corrected;
        fix_codes <= line_fixed;
        if (lane_corrected == '0) begin
          scrub_busy <= 1'b0;
          scrub_addr <= scrub_addr + 1'b1;
        end
      end
      if (scrub_write) begin
        scrub_busy <= 1'b0;
        scrub_addr <= scrub_addr + 1'b1;
      end

      port_read <= scrub_issue || issue;
      port_write <= fix_lanes;
      port_data <= fix_codes;
      port_addr <= scrub_issue || scrub_write ? scrub_addr : {current.half, read_addr};
      if (state == DRAIN_DESC) read_addr <= SEG_LOG2'(current.start);
      else if (issue) read_addr <= read_addr + 1'b1;

      line_raw <= port_q;
      scrub_pipe <= {scrub_pipe[2:0], scrub_issue};
      drain_pipe <= {drain_pipe[2:0], issue};
      last_pipe <= {last_pipe[2:0], issue && issued + 1'b1 == length};
    end
  end

  // check every codeword and pass it on corrected
  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    logic [ADC_BITS-1:0] data, checked_data;
    logic                corrected, uncorrectable;
    logic                checked_corrected, checked_uncorrectable;
    code_t               checked_raw, code;

    secded_dec #(.DATA_BITS(ADC_BITS)) decoder (
      .code          (line_raw[lane]),
      .data          (data),
      .corrected     (corrected),
      .uncorrectable (uncorrectable)
    );

    // register the check ahead of the encoder and the scrub decision
    always_ff @(posedge sram_clk or posedge sram_rst) begin
      if (sram_rst) begin
        checked_raw <= '0;
        checked_data <= '0;
        checked_corrected <= 1'b0;
        checked_uncorrectable <= 1'b0;
      end else begin
        checked_raw <= line_raw[lane];
        checked_data <= data;
        checked_corrected <= corrected;
        checked_uncorrectable <= uncorrectable;
      end
    end

    secded_enc #(.DATA_BITS(ADC_BITS)) encoder (.data(checked_data), .code(code));

    assign lane_corrected[lane] = checked_corrected;
    assign lane_uncorrectable[lane] = checked_uncorrectable;
    assign line_fixed[lane] = checked_uncorrectable ? checked_raw : code;
  end

  // line buffer between the memory and the drain stream
  code_t [LANES-1:0] lines [LINES];
  logic [LINES-1:0]  line_last;
  logic [1:0]        line_head;
  logic [1:0]        line_tail;

  assign in_flight = 3'(drain_pipe[0]) + 3'(drain_pipe[1]) + 3'(drain_pipe[2]) + 3'(drain_pipe[3]);
  assign drain_valid = line_count != '0;
  assign drain_data = upper ? lines[line_head][7:4] : lines[line_head][3:0];
  assign drain_last = upper && line_last[line_head];
  assign word_pop = drain_valid && drain_ready;

  always_ff @(posedge sram_clk or posedge sram_rst) begin
    if (sram_rst) begin
      for (int i = 0; i < LINES; i++) lines[i] <= '0;
      line_last <= '0;
      line_head <= '0;
      line_tail <= '0;
      line_count <= '0;
      upper <= 1'b0;
    end else begin
      if (drain_pipe[3]) begin
        lines[line_tail] <= line_fixed;
        line_last[line_tail] <= last_pipe[3];
        line_tail <= line_tail + 1'b1;
      end
      if (word_pop) upper <= !upper;
      if (word_pop && upper) line_head <= line_head + 1'b1;
      line_count <= line_count + 3'(drain_pipe[3]) - 3'(word_pop && upper);
    end
  end

  // error and loss counters
  logic [3:0] corrected_events;
  logic [3:0] uncorrectable_events;

  // The trigger entry's flags are counted a cycle after its handshake, which
  // keeps the entry FIFO's valid and the queue's ready out of the sums.
  logic entry_corrected_seen;
  logic entry_uncorrectable_seen;

  always_ff @(posedge sram_clk or posedge sram_rst) begin
    if (sram_rst) begin
      entry_corrected_seen <= 1'b0;
      entry_uncorrectable_seen <= 1'b0;
    end else begin
      entry_corrected_seen <= entry_valid && entry_ready && entry_corrected;
      entry_uncorrectable_seen <= entry_valid && entry_ready && entry_uncorrectable;
    end
  end

  always_comb begin
    corrected_events = 4'(entry_corrected_seen);
    uncorrectable_events = 4'(entry_uncorrectable_seen);
    if (drain_pipe[3] || scrub_pipe[3]) begin
      for (int lane = 0; lane < LANES; lane++) corrected_events += 4'(lane_corrected[lane]);
    end
    if (drain_pipe[3]) begin
      for (int lane = 0; lane < LANES; lane++) uncorrectable_events += 4'(lane_uncorrectable[lane]);
    end
  end

  logic [3:0] corrected_seen;
  logic [3:0] uncorrectable_seen;

  always_ff @(posedge sram_clk or posedge sram_rst) begin
    if (sram_rst) begin
      corrected_seen <= '0;
      uncorrectable_seen <= '0;
    end else begin
      corrected_seen <= corrected_events;
      uncorrectable_seen <= uncorrectable_events;
    end
  end

  event_counter corrected_counter (
    .clk(sram_clk), .rst(sram_rst), .events(corrected_seen), .count_gray(corrected_gray)
  );

  event_counter uncorrectable_counter (
    .clk(sram_clk), .rst(sram_rst), .events(uncorrectable_seen), .count_gray(uncorrectable_gray)
  );

  event_counter #(.EVENT_BITS(1)) lost_counter (
    .clk(sram_clk), .rst(sram_rst), .events((state == DRAIN_LOST || current_bad) && desc_take), .count_gray(lost_gray)
  );

endmodule
