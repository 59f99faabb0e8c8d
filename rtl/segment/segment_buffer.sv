// Segment buffer

module segment_buffer
  import algedi_pkg::*;
  import segment_pkg::*;
#(
  parameter int EDGE = 0,
  parameter int SEG_LOG2 = SEG_CLOCKS_LOG2_FULL,
  parameter int SCRUB_LOG2 = 6
) (
  input  logic          dp_clk,
  input  logic          dp_rst,
  input  sample_word_t  smp_word,
  input  logic          smp_valid,
  input  trigger_t      trigger_a,
  input  trigger_t      trigger_b,
  input  trigger_t      trigger_c,
  input  dp_settings_t  settings_a,
  input  dp_settings_t  settings_b,
  input  dp_settings_t  settings_c,

  input  logic          sram_clk,
  input  logic          sram_rst,
  input  logic          loss_seal_req,
  output logic          loss_seal_ack,
  output logic          desc_valid,
  input  logic          desc_ready,
  output seg_desc_t     desc,
  output logic          drain_valid,
  input  logic          drain_ready,
  output logic [71:0]   drain_data,
  output logic          drain_last,
  output logic [15:0]   corrected_gray,
  output logic [15:0]   uncorrectable_gray,
  output logic [15:0]   lost_gray
);

  localparam int ENTRY_BITS = $bits(seg_entry_t);
  localparam int ENTRY_CODE_BITS = ENTRY_BITS + secded_pkg::check_bits(ENTRY_BITS) + 1;
  localparam int COPY_BITS = $bits(seg_entry_copy_t);

  // write side
  logic                    ram_write;
  logic [SEG_LOG2:0]       ram_addr;
  code_t [LANES-1:0]       ram_data;
  logic [1:0]              claim, claim_seen;
  logic [1:0]              blanked, blanked_seen;
  logic [1:0]              grant, grant_seen;
  logic [1:0]              drained, drained_seen;
  logic                    entry_in_valid, entry_in_ready;
  seg_entry_t              entry_in;
  logic [SEG_LOG2+1:0]     count_gray, count_gray_seen;

  // An sram_clk reset alone also resets the write side and the dp_clk side of
  // the entry FIFO, because a FIFO read side reset on its own would read
  // stale entries and a half sealed for the drain would never come back.
  logic sram_rst_dp, write_rst;

  reset_sync sram_reset_dp (.clk(dp_clk), .rst_in(sram_rst), .rst_out(sram_rst_dp));
  assign write_rst = dp_rst | sram_rst_dp;

  segment_write #(.EDGE(EDGE), .SEG_LOG2(SEG_LOG2)) writer (
    .dp_clk       (dp_clk),
    .dp_rst       (write_rst),
    .smp_word     (smp_word),
    .smp_valid    (smp_valid),
    .trigger_a    (trigger_a),
    .trigger_b    (trigger_b),
    .trigger_c    (trigger_c),
    .settings_a   (settings_a),
    .settings_b   (settings_b),
    .settings_c   (settings_c),
    .ram_write    (ram_write),
    .ram_addr     (ram_addr),
    .ram_data     (ram_data),
    .claim        (claim),
    .blanked      (blanked),
    .grant_seen   (grant_seen),
    .drained_seen (drained_seen),
    .entry_valid  (entry_in_valid),
    .entry_ready  (entry_in_ready),
    .entry        (entry_in),
    .count_gray   (count_gray)
  );

  // crossings
  logic                       fifo_hold;
  logic                       fifo_rd_rst;
  logic [ENTRY_CODE_BITS-1:0] entry_code_in, entry_code_out;
  logic                       entry_out_valid, entry_out_ready;
  logic                       stage_valid, stage_ready;
  seg_entry_t                 entry_out;
  logic                       entry_corrected, entry_uncorrectable;
  seg_entry_copy_t            copy_in, copy_out, raw_copy, stage_copy, entry_copy;
  logic [COPY_BITS+ENTRY_CODE_BITS-1:0] fifo_in, fifo_out;

  sync_bits #(.WIDTH(SEG_LOG2 + 2)) count_sync (.clk(sram_clk), .rst(sram_rst), .d(count_gray), .q(count_gray_seen));
  // A half's blanked flag settles no later than its claim falls, so it is read
  // through the claim's synchronizer.
  sync_bits #(.WIDTH(4)) claim_sync (.clk(sram_clk), .rst(sram_rst), .d({blanked, claim}), .q({blanked_seen, claim_seen}));
  sync_bits #(.WIDTH(2)) grant_sync (.clk(dp_clk), .rst(write_rst), .d(grant), .q(grant_seen));
  sync_bits #(.WIDTH(2)) drained_sync (.clk(dp_clk), .rst(write_rst), .d(drained), .q(drained_seen));

  // entries carry SECDED through the crossing memory
  secded_enc #(.DATA_BITS(ENTRY_BITS)) entry_encoder (.data(entry_in), .code(entry_code_in));

  // The pulse number, half and trigger count also pass in plain beside the
  // codeword. The drain takes them from there when the codeword is
  // uncorrectable, so that the segment is still reported under its pulse and
  // its half is released.
  assign copy_in = '{entry_in.stored, entry_in.half, entry_in.pulse, entry_in.pulse_parity, entry_in.triggers};
  assign fifo_in = {copy_in, entry_code_in};
  assign {copy_out, entry_code_out} = fifo_out;

  // The read side is held in reset after a loss seal, while the write side is
  // reset. It also follows the write side's reset, because an ADC domain reset
  // without the seal (a reset of the control copies) would otherwise leave it
  // reading stale entries. The synchronizer is voted, because an upset in one
  // of its stages would reset the read side alone, which then takes the stale
  // entries again and falls out of step with the write side's halves.
  logic write_rst_sram;

  reset_sync #(.VOTED(1'b1)) write_reset_sram (.clk(sram_clk), .rst_in(write_rst), .rst_out(write_rst_sram));

  // Take the sram_clk reset into the read side through a voted synchronizer
  // placed with the unit. Read as logic, the domain reset leaves its primary
  // network at the synchronizer flop beside the SRAM pins and cannot reach
  // the read side's LSR pins within one clock from there. This copy releases
  // on the third edge, before write_rst_sram, so the read side still
  // releases with write_rst_sram.
  logic sram_rst_read;

  reset_sync #(.VOTED(1'b1)) read_reset (.clk(sram_clk), .rst_in(sram_rst), .rst_out(sram_rst_read));
  assign fifo_rd_rst = sram_rst_read | fifo_hold | write_rst_sram;

  async_fifo #(.WIDTH(COPY_BITS + ENTRY_CODE_BITS), .DEPTH_LOG2(2)) entry_fifo (
    .wr_clk   (dp_clk),
    .wr_rst   (write_rst),
    .wr_valid (entry_in_valid),
    .wr_ready (entry_in_ready),
    .wr_data  (fifo_in),
    .rd_clk   (sram_clk),
    .rd_rst   (fifo_rd_rst),
    .rd_valid (entry_out_valid),
    .rd_ready (entry_out_ready),
    .rd_data  (fifo_out)
  );

  // Check the entry across three registers. The word read from the crossing
  // memory is taken as it is, because the read pointer and the memory are
  // placed apart. Its syndrome and parity go into the second register and
  // the correction into the third.
  localparam int ENTRY_CHECK_BITS = secded_pkg::check_bits(ENTRY_BITS);

  logic [ENTRY_CODE_BITS-1:0]  raw_code;
  logic                        raw_valid, raw_ready;
  logic [ENTRY_BITS-1:0]       stage_data;
  logic [ENTRY_CHECK_BITS-1:0] stage_syndrome, syndrome_next;
  logic                        stage_parity;
  seg_entry_t                  entry_decoded;
  logic                        check_valid, check_ready;

  for (genvar c = 0; c < ENTRY_CHECK_BITS; c++) begin : g_syndrome
    localparam logic [ENTRY_BITS-1:0] MASK = ENTRY_BITS'(secded_pkg::check_mask(ENTRY_BITS, c));
    assign syndrome_next[c] = raw_code[ENTRY_BITS+c] ^ (^(raw_code[ENTRY_BITS-1:0] & MASK));
  end

  for (genvar i = 0; i < ENTRY_BITS; i++) begin : g_correct
    localparam logic [ENTRY_CHECK_BITS-1:0] POSITION = ENTRY_CHECK_BITS'(secded_pkg::data_position(i));
    assign entry_decoded[i] = stage_data[i] ^ (stage_parity && stage_syndrome == POSITION);
  end

  assign entry_out_ready = !raw_valid || raw_ready;
  assign raw_ready = !stage_valid || check_ready;
  assign check_ready = !check_valid || stage_ready;

  always_ff @(posedge sram_clk or posedge fifo_rd_rst) begin
    if (fifo_rd_rst) begin
      raw_valid <= 1'b0;
      raw_code <= '0;
      raw_copy <= '0;
      stage_valid <= 1'b0;
      stage_data <= '0;
      stage_syndrome <= '0;
      stage_parity <= 1'b0;
      stage_copy <= '0;
      check_valid <= 1'b0;
      entry_out <= '0;
      entry_copy <= '0;
      entry_corrected <= 1'b0;
      entry_uncorrectable <= 1'b0;
    end else begin
      if (entry_out_ready) begin
        raw_valid <= entry_out_valid;
        raw_code <= entry_code_out;
        raw_copy <= copy_out;
      end
      if (raw_ready) begin
        stage_valid <= raw_valid;
        stage_data <= raw_code[ENTRY_BITS-1:0];
        stage_syndrome <= syndrome_next;
        stage_parity <= ^raw_code;
        stage_copy <= raw_copy;
      end
      if (check_ready) begin
        check_valid <= stage_valid;
        entry_out <= entry_decoded;
        entry_copy <= stage_copy;
        entry_corrected <= stage_parity;
        entry_uncorrectable <= !stage_parity && stage_syndrome != '0;
      end
    end
  end

  // lane memories, both halves in one memory per lane
  logic                    port_read;
  logic [LANES-1:0]        port_write;
  logic [SEG_LOG2:0]       port_addr;
  code_t [LANES-1:0]       port_data;
  code_t [LANES-1:0]       port_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    segment_ram #(.ADDR_BITS(SEG_LOG2 + 1)) memory (
      .write_clk    (dp_clk),
      .write_enable (ram_write),
      .write_addr   (ram_addr),
      .write_data   (ram_data[lane]),
      .port_clk     (sram_clk),
      .port_read    (port_read),
      .port_write   (port_write[lane]),
      .port_addr    (port_addr),
      .port_data    (port_data[lane]),
      .port_q       (port_q[lane])
    );
  end

  // drain side
  segment_drain #(.EDGE(EDGE), .SEG_LOG2(SEG_LOG2), .SCRUB_LOG2(SCRUB_LOG2)) drainer (
    .sram_clk            (sram_clk),
    .sram_rst            (sram_rst),
    .entry_valid         (check_valid),
    .entry_ready         (stage_ready),
    .entry               (entry_out),
    .entry_corrected     (entry_corrected),
    .entry_uncorrectable (entry_uncorrectable),
    .entry_copy          (entry_copy),
    .fifo_hold           (fifo_hold),
    .count_gray_seen     (count_gray_seen),
    .claim_seen          (claim_seen),
    .blanked_seen        (blanked_seen),
    .grant               (grant),
    .drained             (drained),
    .loss_seal_req       (loss_seal_req),
    .loss_seal_ack       (loss_seal_ack),
    .port_read           (port_read),
    .port_write          (port_write),
    .port_addr           (port_addr),
    .port_data           (port_data),
    .port_q              (port_q),
    .desc_valid          (desc_valid),
    .desc_ready          (desc_ready),
    .desc                (desc),
    .drain_valid         (drain_valid),
    .drain_ready         (drain_ready),
    .drain_data          (drain_data),
    .drain_last          (drain_last),
    .corrected_gray      (corrected_gray),
    .uncorrectable_gray  (uncorrectable_gray),
    .lost_gray           (lost_gray)
  );

endmodule
