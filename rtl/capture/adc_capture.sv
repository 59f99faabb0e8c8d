// ADC capture and lane alignment

module adc_capture
  import algedi_pkg::*;
#(
  parameter int DWELL_LOG2 = 5,
  parameter int VERIFY_LOG2 = 10,
  parameter int MOVE_CYCLES = 2
) (
  input  logic              dp_clk,
  input  logic              dp_rst,
  input  logic              adc_b_clk,
  // adc_b_rst also crosses into dp_clk as a level that holds smp_valid low
  /* verilator lint_off SYNCASYNCNET */
  input  logic              adc_b_rst,
  /* verilator lint_on SYNCASYNCNET */
  input  logic              ctrl_clk,
  input  logic              ctrl_rst,

  input  logic [11:0][3:0]  a_bits,
  input  logic [11:0][3:0]  b_bits,
  output logic [11:0]       a_delay_load_n,
  output logic [11:0]       a_delay_move,
  output logic [11:0]       a_delay_direction,
  output logic [11:0]       b_delay_load_n,
  output logic [11:0]       b_delay_move,
  output logic [11:0]       b_delay_direction,
  output logic              a_clock_toggle,
  output logic              b_clock_toggle,

  input  align_t            align_a,
  input  align_t            align_b,
  input  align_t            align_c,
  input  logic [2:0]        train_start,
  input  logic [2:0]        reapply,
  output train_result_t     train_result,

  output sample_word_t      smp_word,
  output logic              smp_valid,
  output logic              smp_dropped,
  output logic              smp_stale,
  output logic [2:0]        slip,
  output logic [2:0]        b_slip,
  output logic [15:0]       fifo_uncorrectable_gray,

  output logic              spi_sclk,
  output logic              spi_csn,
  output logic              spi_sdio_out,
  output logic              spi_sdio_oe,
  input  logic              spi_sdio_in,
  output logic              adc_reset_n
);

  // port A clocks of delay that match the port B FIFO path
  localparam int A_DELAY = 4;
  localparam int FIFO_SPACING = 1;
  localparam int VALID_HOLDOFF = 15;

  typedef sample_t [3:0] port_samples_t;

  align_t            align_voted;
  logic              train_go;
  logic              reapply_go;
  logic              train_busy;
  logic [3:0]        holdoff;
  logic              port_b_reset;
  logic              quiet;

  logic [11:0][3:0]  a_word [A_DELAY + 2];
  logic [11:0][3:0]  b_raw;
  logic [11:0][3:0]  b_previous;
  logic [3:0]        b_bad;
  logic [3:0]        b_bad_previous;
  logic [3:0][11:0]  b_bad_lanes;
  logic [3:0]        b_slipped_bad;
  logic [3:0]        b_sample_bad;
  logic [3:0]        b_sample_previous_bad;
  logic [4:0]        b_coarse_bad;
  logic [3:0]        b_paired_bad;
  logic              word_bad;
  logic              b_stale;
  logic [2:0]        b_stale_history;
  logic              word_stale;
  logic              slipped;
  logic [2:0]        fifo_uncorrectable_events;
  logic [23:0][1:0]  offsets;
  logic [1:0]        pairing;
  port_samples_t     a_sample;
  port_samples_t     b_sample;
  port_samples_t     b_sample_previous;
  port_samples_t     b_paired;
  sample_t [4:0]     b_coarse;
  logic [3:0][11:0]  a_slipped;
  logic [3:0][11:0]  b_slipped;
  sample_word_t      interleaved;

  logic              spacing_load;
  logic              spacing_shift;
  logic signed [2:0] shift_words;
  logic [2:0]        write_seen;
  logic [2:0]        fill;

  logic              spi_request;
  logic [7:0]        spi_mode;
  logic              spi_ready;
  logic              spi_done_toggle;

  logic              delay_zero;
  logic              delay_step;
  logic              delay_down;
  logic              delay_reload;
  logic [23:0]       delay_lanes;
  logic              delay_busy;
  logic              delay_direction;
  logic [23:0]       delay_load_n;
  logic [23:0]       delay_move;

  // vote the three control copies every clock
  assign align_voted = (align_a & align_b) | (align_a & align_c) | (align_b & align_c);
  assign train_go = vote_bit(train_start[0], train_start[1], train_start[2]);
  assign reapply_go = vote_bit(reapply[0], reapply[1], reapply[2]);

  // Clock presence dividers are never reset, so the watchdogs see a clock
  // return while its domain is still held in reset.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] a_divider = '0;
  logic [3:0] b_divider = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge dp_clk) a_divider <= a_divider + 1'b1;
  always_ff @(posedge adc_b_clk) b_divider <= b_divider + 1'b1;

  assign a_clock_toggle = a_divider[3];
  assign b_clock_toggle = b_divider[3];

  // port A words, delayed to meet port B out of its FIFO
  always_ff @(posedge dp_clk) begin
    a_word[0] <= a_bits;
    for (int i = 1; i < A_DELAY + 2; i++) a_word[i] <= a_word[i - 1];
  end

  // port B words into dp_clk
  capture_fifo #(.SPACING(FIFO_SPACING)) port_b_fifo (
    .adc_b_clk       (adc_b_clk),
    .adc_b_rst       (adc_b_rst),
    .b_bits          (b_bits),
    .dp_clk          (dp_clk),
    .dp_rst          (dp_rst),
    .spacing_load    (spacing_load),
    .spacing_shift   (spacing_shift),
    .shift_words     (shift_words),
    .write_seen      (write_seen),
    .fill            (fill),
    .b_raw           (b_raw),
    .b_uncorrectable (b_bad),
    .b_stale         (b_stale),
    .slipped         (slipped),
    .slip_copies     (slip),
    .b_slip_copies   (b_slip)
  );

  always_ff @(posedge dp_clk) begin
    b_previous <= b_raw;
    b_bad_previous <= b_bad;
  end

  // Take offsets and pairing from the voted settings, except while the engine
  // is trying its own. They are registered here and rewritten every clock, so
  // an upset in the register lasts one clock, and the vote and the engine's
  // state stay out of the slip paths.
  always_ff @(posedge dp_clk) begin
    offsets <= train_busy ? train_result.result.word_offset : align_voted.word_offset;
    pairing <= train_busy ? train_result.result.pairing : align_voted.pairing;
  end

  // word slip per lane from the last two words
  capture_slip port_a_slip (
    .previous (a_word[A_DELAY + 1]),
    .current  (a_word[A_DELAY]),
    .offset   (offsets[11:0]),
    .samples  (a_slipped)
  );

  capture_slip port_b_slip (
    .previous (b_previous),
    .current  (b_raw),
    .offset   (offsets[23:12]),
    .samples  (b_slipped)
  );

  always_ff @(posedge dp_clk) begin
    a_sample <= a_slipped;
    b_sample <= b_slipped;
    b_sample_previous <= b_sample;
  end

  // port B sample slip against port A, 4 of the last 8 samples
  for (genvar k = 0; k < 5; k++) begin : g_coarse
    if (k < 2) begin : g_early
      assign b_coarse[k] = pairing[1] ? b_sample_previous[k + 2] : b_sample_previous[k];
    end else if (k < 4) begin : g_middle
      assign b_coarse[k] = pairing[1] ? b_sample[k - 2] : b_sample_previous[k];
    end else begin : g_late
      assign b_coarse[k] = pairing[1] ? b_sample[k - 2] : b_sample[0];
    end
  end

  // interleave even and odd samples, lane 0 earliest
  for (genvar i = 0; i < 4; i++) begin : g_pair
    assign b_paired[i] = pairing[0] ? b_coarse[i + 1] : b_coarse[i];
    assign interleaved[2 * i] = a_sample[i];
    assign interleaved[2 * i + 1] = b_paired[i];
  end

  always_ff @(posedge dp_clk) smp_word <= interleaved;

  // Follow each uncorrectable port B codeword through the same slip and
  // pairing as its bits. A codeword holds one bit time of every lane, so a
  // sample is marked if any of its lanes took a bit from it.
  capture_slip port_b_bad_slip (
    .previous ({12{b_bad_previous}}),
    .current  ({12{b_bad}}),
    .offset   (offsets[23:12]),
    .samples  (b_bad_lanes)
  );

  for (genvar i = 0; i < 4; i++) begin : g_slipped_bad
    assign b_slipped_bad[i] = |b_bad_lanes[i];
  end

  always_ff @(posedge dp_clk) begin
    b_sample_bad <= b_slipped_bad;
    b_sample_previous_bad <= b_sample_bad;
  end

  for (genvar k = 0; k < 5; k++) begin : g_coarse_bad
    if (k < 2) begin : g_early
      assign b_coarse_bad[k] = pairing[1] ? b_sample_previous_bad[k + 2] : b_sample_previous_bad[k];
    end else if (k < 4) begin : g_middle
      assign b_coarse_bad[k] = pairing[1] ? b_sample_bad[k - 2] : b_sample_previous_bad[k];
    end else begin : g_late
      assign b_coarse_bad[k] = pairing[1] ? b_sample_bad[k - 2] : b_sample_bad[0];
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_paired_bad
    assign b_paired_bad[i] = pairing[0] ? b_coarse_bad[i + 1] : b_coarse_bad[i];
  end

  assign word_bad = |b_paired_bad;

  // Hold back every word that can carry a stale port B read. A word pairs
  // reads from up to three clocks, so any stale read among them drops it.
  // After a slip the ports stay mis-paired until the next training.
  always_ff @(posedge dp_clk) b_stale_history <= {b_stale_history[1:0], b_stale};

  assign word_stale = |b_stale_history || slipped;

  // count uncorrectable codewords read while the capture is aligned
  assign fifo_uncorrectable_events = quiet ? 3'(b_bad[0]) + 3'(b_bad[1]) + 3'(b_bad[2]) + 3'(b_bad[3]) : 3'd0;

  event_counter #(.EVENT_BITS(3)) fifo_uncorrectable_counter (
    .clk        (dp_clk),
    .rst        (dp_rst),
    .events     (fifo_uncorrectable_events),
    .count_gray (fifo_uncorrectable_gray)
  );

  // training
  capture_train #(.DWELL_LOG2(DWELL_LOG2), .VERIFY_LOG2(VERIFY_LOG2)) engine (
    .dp_clk          (dp_clk),
    .dp_rst          (dp_rst),
    .start           (train_go),
    .raw             ({b_raw, a_word[A_DELAY]}),
    .a_sample        (a_sample),
    .b_sample        (b_sample),
    .b_paired        (b_paired),
    .write_seen      (write_seen),
    .fill            (fill),
    .spacing_load    (spacing_load),
    .spacing_shift   (spacing_shift),
    .shift_words     (shift_words),
    .spi_ready       (spi_ready),
    .spi_done_toggle (spi_done_toggle),
    .spi_request     (spi_request),
    .spi_mode        (spi_mode),
    .delay_busy      (delay_busy),
    .delay_zero      (delay_zero),
    .delay_step      (delay_step),
    .delay_down      (delay_down),
    .delay_lanes     (delay_lanes),
    .busy            (train_busy),
    .result          (train_result)
  );

  capture_spi adc_spi (
    .dp_clk       (dp_clk),
    .dp_rst       (dp_rst),
    .request      (spi_request),
    .mode         (spi_mode),
    .ready        (spi_ready),
    .done_toggle  (spi_done_toggle),
    .ctrl_clk     (ctrl_clk),
    .ctrl_rst     (ctrl_rst),
    .spi_sclk     (spi_sclk),
    .spi_csn      (spi_csn),
    .spi_sdio_out (spi_sdio_out),
    .spi_sdio_oe  (spi_sdio_oe),
    .adc_reset_n  (adc_reset_n)
  );

  // DELAYF control, single lanes for the engine or a reload of the voted taps
  assign delay_reload = reapply_go && align_voted.trained && !train_busy;

  capture_delay #(.MOVE_CYCLES(MOVE_CYCLES)) delay_control (
    .dp_clk    (dp_clk),
    .dp_rst    (dp_rst),
    .zero      (delay_zero),
    .step      (delay_step),
    .down      (delay_down),
    .reload    (delay_reload),
    .lanes     (delay_lanes),
    .targets   (align_voted.taps),
    .busy      (delay_busy),
    .load_n    (delay_load_n),
    .move      (delay_move),
    .direction (delay_direction)
  );

  assign a_delay_load_n = delay_load_n[11:0];
  assign b_delay_load_n = delay_load_n[23:12];
  assign a_delay_move = delay_move[11:0];
  assign b_delay_move = delay_move[23:12];
  assign a_delay_direction = {12{delay_direction}};
  assign b_delay_direction = {12{delay_direction}};

  // port B reset as seen in dp_clk
  sync_bits port_b_reset_sync (.clk(dp_clk), .rst(dp_rst), .d(adc_b_rst), .q(port_b_reset));

  // Samples are valid from the voted settings once the pipeline holds no data
  // from a training, a reload or a port B reset. Nothing local persists here,
  // so an upset holds them back for at most the holdoff.
  assign quiet = align_voted.trained && !train_busy && !delay_busy && !port_b_reset;

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      holdoff <= '0;
      smp_valid <= 1'b0;
      smp_dropped <= 1'b0;
      smp_stale <= 1'b0;
    end else begin
      if (!quiet) holdoff <= '0;
      else if (holdoff != 4'(VALID_HOLDOFF)) holdoff <= holdoff + 1'b1;

      // drop and mark the word that carries a sample of an uncorrectable codeword
      smp_valid <= quiet && holdoff == 4'(VALID_HOLDOFF) && !word_bad && !word_stale;
      smp_dropped <= quiet && holdoff == 4'(VALID_HOLDOFF) && word_bad;
      smp_stale <= word_stale;
    end
  end

  // SDIO is only driven; the training never reads an ADC register
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  assign unused_inputs = ^{spi_sdio_in, align_voted.fifo_fill};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
