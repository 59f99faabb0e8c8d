// Segment buffer write side

module segment_write
  import algedi_pkg::*;
  import segment_pkg::*;
#(
  parameter int EDGE = 0,
  parameter int SEG_LOG2 = 12
) (
  input  logic                     dp_clk,
  input  logic                     dp_rst,
  input  sample_word_t             smp_word,
  input  logic                     smp_valid,
  input  trigger_t                 trigger_a,
  input  trigger_t                 trigger_b,
  input  trigger_t                 trigger_c,
  // only the pretrigger field is used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  dp_settings_t             settings_a,
  input  dp_settings_t             settings_b,
  input  dp_settings_t             settings_c,
  /* verilator lint_on UNUSEDSIGNAL */

  // lane memories, registered
  output logic                     ram_write,
  output logic [SEG_LOG2:0]        ram_addr,
  output code_t [LANES-1:0]        ram_data,

  // half ownership, levels from the drain side already synchronized
  output logic [1:0]               claim,
  output logic [1:0]               blanked,
  input  logic [1:0]               grant_seen,
  input  logic [1:0]               drained_seen,

  // trigger entries, registered
  output logic                     entry_valid,
  input  logic                     entry_ready,
  output seg_entry_t               entry,
  output logic [SEG_LOG2+1:0]      count_gray
);

  localparam int SIZE = 1 << SEG_LOG2;
  localparam int LATENCY = TRIGGER_LATENCY;

  // The drain side grants the next half when a trigger is taken, which
  // takes a few clocks, so the capture after the trigger word is kept at
  // least GRANT_MARGIN clocks long by limiting the pretrigger length.
  localparam int GRANT_MARGIN = 16;
  localparam int PRE_MAX = SIZE - LATENCY - 1 - GRANT_MARGIN;

  // voted trigger and settings
  logic        arm_voted;
  logic        edge_voted;
  logic [2:0]  lane_voted;
  logic [31:0] pulse_voted;
  logic [11:0] pre_voted;

  assign arm_voted = vote_bit(trigger_a.arm, trigger_b.arm, trigger_c.arm);
  assign edge_voted = EDGE == 0 ? vote_bit(trigger_a.lead, trigger_b.lead, trigger_c.lead)
                                : vote_bit(trigger_a.trail, trigger_b.trail, trigger_c.trail);
  assign lane_voted = (trigger_a.lane & trigger_b.lane) | (trigger_a.lane & trigger_c.lane)
                    | (trigger_b.lane & trigger_c.lane);
  assign pulse_voted = (trigger_a.pulse & trigger_b.pulse) | (trigger_a.pulse & trigger_c.pulse)
                     | (trigger_b.pulse & trigger_c.pulse);
  assign pre_voted = (settings_a.pretrigger & settings_b.pretrigger) | (settings_a.pretrigger & settings_c.pretrigger)
                   | (settings_b.pretrigger & settings_c.pretrigger);

  // encode the samples
  code_t [LANES-1:0] code_next;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_encode
    secded_enc #(.DATA_BITS(ADC_BITS)) encoder (
      .data (smp_valid ? smp_word[lane] : '0),
      .code (code_next[lane])
    );
  end

  // stage 0: register the word with its trigger
  logic              armed;
  logic              armed_last;
  logic              edge_seen;
  logic [2:0]        edge_lane;
  logic [31:0]       edge_pulse;
  logic [31:0]       edge_pulse_copy;
  logic [12:0]       pre;
  code_t [LANES-1:0] code;
  logic              code_valid;

  // Keep each unit's stage 0 apart. Both units vote the same triggers and take
  // the same samples, and synthesis would otherwise merge their registers into
  // one set near one unit's block RAM rows.
  (* keep *)
  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      armed <= 1'b0;
      armed_last <= 1'b0;
      edge_seen <= 1'b0;
      edge_lane <= '0;
      edge_pulse <= '0;
      edge_pulse_copy <= '0;
    end else begin
      armed <= arm_voted;
      armed_last <= armed;
      edge_seen <= edge_voted;
      edge_lane <= lane_voted;
      edge_pulse <= pulse_voted;
      edge_pulse_copy <= pulse_voted;
    end
  end

  // Reload settings and samples every clock, in reset too. The samples need
  // no reset because the write enable is reset, which keeps the load of the
  // write side's reset small.
  (* keep *)
  always_ff @(posedge dp_clk) begin
    pre <= 13'(pre_voted) > 13'(PRE_MAX) ? 13'(PRE_MAX) : 13'(pre_voted);
    code <= code_next;
    code_valid <= smp_valid;
  end

  // stage 1: write the word, take or lose the trigger
  logic                   ring_half;
  logic [SEG_LOG2-1:0]    ring_addr;
  logic [SEG_LOG2:0]      written;
  logic                   capturing;
  logic [SEG_LOG2-1:0]    remaining;
  logic [SEG_LOG2+1:0]    write_count;
  logic [1:0]             sealed;
  logic [1:0]             drained_last;
  logic                   run_active;
  seg_entry_t             run;
  logic [1:0]             owned;
  logic                   room;
  logic                   push;
  seg_entry_t             push_entry;

  logic                   other;
  logic                   arm_rise;
  logic [SEG_LOG2-1:0]    addr_now;
  logic [SEG_LOG2:0]      written_now;
  logic                   writing;
  logic                   take;
  logic                   lose;
  logic                   last_write;
  logic [SEG_LOG2-1:0]    capture_length;
  seg_entry_t             stored_entry;
  seg_entry_t             lost_entry;
  logic [SEG_LOG2+1:0]    count_next;
  logic [SEG_LOG2-1:0]    start_addr;
  logic [SEG_LOG2+1:0]    start_count;
  logic                   pulse_parity;
  logic [SEG_LOG2:0]      since_blank;
  logic                   blank_before;

  // The pulse number's parity comes from a second register of the voted
  // number, so an upset in either register shows in the descriptor.
  assign pulse_parity = ^edge_pulse_copy;

  // a word written without the valid flag within the pretrigger span
  assign blank_before = !code_valid || since_blank < (SEG_LOG2 + 1)'(LATENCY) + (SEG_LOG2 + 1)'(pre);

  // the segment starts LATENCY + pre words before the word written now
  assign start_addr = addr_now - SEG_LOG2'(LATENCY) - SEG_LOG2'(pre);
  assign start_count = write_count - (SEG_LOG2 + 2)'(LATENCY) - (SEG_LOG2 + 2)'(pre);

  assign other = !ring_half;
  assign arm_rise = armed && !armed_last && !capturing;
  assign addr_now = arm_rise ? '0 : ring_addr;
  assign written_now = arm_rise ? '0 : written;
  assign writing = owned[ring_half] && grant_seen[ring_half] && (armed || capturing);
  assign room = !entry_valid || entry_ready;

  // A trigger is taken only if its word and the pretrigger span can be
  // in this half and the other half is free to take the ring afterwards.
  assign take = edge_seen && writing && !capturing && written_now >= (SEG_LOG2 + 1)'(LATENCY)
             && !sealed[other] && !owned[other] && !grant_seen[other] && room && !run_active;
  assign lose = edge_seen && !take;

  // words still to come after the trigger word's cycle
  assign capture_length = SEG_LOG2'(SIZE - LATENCY - 1) - SEG_LOG2'(pre);
  assign last_write = writing && (capturing ? remaining == '0 : take && capture_length == '0);

  always_comb begin
    stored_entry = '0;
    stored_entry.stored = 1'b1;
    stored_entry.pulse = edge_pulse;
    stored_entry.lane = edge_lane;
    stored_entry.half = ring_half;
    stored_entry.start = ADDR_BITS'(start_addr);
    stored_entry.start_count = COUNT_BITS'(start_count);
    stored_entry.offset = pre;
    stored_entry.pre_valid = 13'(written_now - (SEG_LOG2 + 1)'(LATENCY)) < pre
                           ? 13'(written_now - (SEG_LOG2 + 1)'(LATENCY)) : pre;
    stored_entry.triggers = 16'd1;
    stored_entry.pulse_parity = pulse_parity;

    lost_entry = '0;
    lost_entry.pulse = edge_pulse;
    lost_entry.lane = edge_lane;
    lost_entry.triggers = 16'd1;
    lost_entry.pulse_parity = pulse_parity;
  end

  // one entry a clock: a taken trigger, a lost one, or the held run of lost ones
  always_comb begin
    push = 1'b0;
    push_entry = lost_entry;
    if (take) begin
      push = 1'b1;
      push_entry = stored_entry;
    end else if (lose && !run_active && room) begin
      push = 1'b1;
    end else if (run_active && !edge_seen && room) begin
      push = 1'b1;
      push_entry = run;
    end
  end

  assign count_next = write_count + 1'b1;

  always_ff @(posedge dp_clk) begin
    ram_data <= code;
  end

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      ring_half <= 1'b0;
      ring_addr <= '0;
      written <= '0;
      capturing <= 1'b0;
      remaining <= '0;
      write_count <= '0;
      count_gray <= '0;
      owned <= 2'b01;
      claim <= 2'b01;
      sealed <= '0;
      entry_valid <= 1'b0;
      entry <= '0;
      ram_write <= 1'b0;
      ram_addr <= '0;
      drained_last <= '0;
      run_active <= 1'b0;
      run <= '0;
      since_blank <= '1;
      blanked <= '0;
    end else begin
      ring_addr <= addr_now + 1'b1;
      written <= written_now;

      // Count the words written since the last one without the valid flag,
      // and flag a segment that holds such a word (a tap reload or a capture
      // word dropped for an uncorrectable codeword).
      if (last_write) since_blank <= '1;
      else if (writing && !code_valid) since_blank <= '0;
      else if (arm_rise) since_blank <= '1;
      else if (writing && since_blank != '1) since_blank <= since_blank + 1'b1;
      if (take) blanked[ring_half] <= blank_before;
      else if (capturing && writing && !code_valid) blanked[ring_half] <= 1'b1;

      // Write through a register stage. The Gray count and the claim move a
      // clock later, with the memory write, so the drain side never sees a
      // word counted or a half given up before it is in the memory.
      ram_write <= writing;
      ram_addr <= {ring_half, addr_now};
      count_gray <= write_count ^ (write_count >> 1);
      claim <= owned;
      if (writing) begin
        write_count <= count_next;
        if (written_now != (SEG_LOG2 + 1)'(SIZE)) written <= written_now + 1'b1;
      end

      // pass one entry a clock to the crossing
      if (room) begin
        entry_valid <= push;
        entry <= push_entry;
      end

      // capture after a taken trigger, then seal and move to the other half
      if (take) begin
        owned[other] <= 1'b1;
        capturing <= 1'b1;
        remaining <= capture_length - 1'b1;
      end else if (capturing && writing) begin
        remaining <= remaining - 1'b1;
      end
      if (last_write) begin
        capturing <= 1'b0;
        owned[ring_half] <= 1'b0;
        sealed[ring_half] <= 1'b1;
        ring_half <= other;
        written <= '0;
      end

      // the drain side hands a half back by toggling its level
      drained_last <= drained_seen;
      for (int h = 0; h < 2; h++)
        if (drained_seen[h] != drained_last[h]) sealed[h] <= 1'b0;

      // hold lost triggers that find the entry queue full
      if (lose && (run_active || !room)) begin
        if (!run_active) begin
          run_active <= 1'b1;
          run <= lost_entry;
        end else if (run.triggers != 16'hFFFF) begin
          run.triggers <= run.triggers + 1'b1;
        end
      end else if (run_active && !edge_seen && room) begin
        run_active <= 1'b0;
      end
    end
  end


endmodule
