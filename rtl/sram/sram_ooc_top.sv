// SRAM controller and its input slices for out-of-context timing

module sram_ooc_top
  import algedi_pkg::*;
(
  input  logic           sram_clk,
  input  logic           sram_rst,

  // segment units
  input  logic [1:0]     seg_desc_valid,
  output logic [1:0]     seg_desc_ready,
  input  seg_desc_t      seg_desc [2],
  input  logic [1:0]     seg_drain_valid,
  output logic [1:0]     seg_drain_ready,
  input  logic [71:0]    seg_drain_data [2],
  input  logic [1:0]     seg_drain_last,

  // settling fit
  input  logic           fit_out_valid,
  output logic           fit_out_ready,
  input  fit_result_t    fit_out,

  // control copies
  input  logic           pulse_valid,
  input  pulse_info_t    pulse,
  input  sram_settings_t settings_a,
  input  sram_settings_t settings_b,
  input  sram_settings_t settings_c,

  // record stream
  output logic           rec_valid,
  input  logic           rec_ready,
  output logic [31:0]    rec_data,
  output logic           rec_last,
  output logic [15:0]    rec_bytes,

  // SRAM bus, write data and enable a clock ahead of the pins
  output logic [18:0]    sram_addr,
  output logic           sram_we_n,
  output logic           sram_ce_n,
  output logic           sram_adv_ld,
  output logic           sram_oe_n,
  output logic           sram_cke_n,
  output logic [71:0]    sram_dq_out,
  output logic           sram_dq_oe,
  input  logic [71:0]    sram_dq_in,

  // status
  output logic [15:0]    corrected_gray,
  output logic [15:0]    uncorrectable_gray,
  output logic [15:0]    records_gray,
  output logic [15:0]    cuts_gray,
  output logic [15:0]    drops_gray
);

  logic        fit_valid, fit_ready;
  fit_result_t fit_result;
  logic [1:0]  desc_valid, desc_ready;
  seg_desc_t   desc [2];
  logic [1:0]  drain_valid, drain_ready, drain_last;
  logic [71:0] drain_data [2];

  // fit result slice
  stream_fifo2 #(.WIDTH($bits(fit_result_t))) fit_slice (
    .clk       (sram_clk),
    .rst       (sram_rst),
    .in_valid  (fit_out_valid),
    .in_ready  (fit_out_ready),
    .in_data   (fit_out),
    .out_valid (fit_valid),
    .out_ready (fit_ready),
    .out_data  (fit_result)
  );

  // drain and descriptor slices, as in the core
  for (genvar unit = 0; unit < 2; unit++) begin : g_segment
    logic        mid_valid, mid_ready;
    logic [72:0] mid_word;
    seg_desc_t   desc_word;

    stream_slice #(.WIDTH(73)) drain_out_slice (
      .clk       (sram_clk),
      .rst       (sram_rst),
      .in_valid  (seg_drain_valid[unit]),
      .in_ready  (seg_drain_ready[unit]),
      .in_data   ({seg_drain_last[unit], seg_drain_data[unit]}),
      .out_valid (mid_valid),
      .out_ready (mid_ready),
      .out_data  (mid_word)
    );

    stream_fifo2 #(.WIDTH(73)) drain_in_slice (
      .clk       (sram_clk),
      .rst       (sram_rst),
      .in_valid  (mid_valid),
      .in_ready  (mid_ready),
      .in_data   (mid_word),
      .out_valid (drain_valid[unit]),
      .out_ready (drain_ready[unit]),
      .out_data  ({drain_last[unit], drain_data[unit]})
    );

    stream_fifo2 #(.WIDTH($bits(seg_desc_t))) desc_slice (
      .clk       (sram_clk),
      .rst       (sram_rst),
      .in_valid  (seg_desc_valid[unit]),
      .in_ready  (seg_desc_ready[unit]),
      .in_data   (seg_desc[unit]),
      .out_valid (desc_valid[unit]),
      .out_ready (desc_ready[unit]),
      .out_data  (desc_word)
    );

    assign desc[unit] = desc_word;
  end

  sram_ctrl sram (
    .sram_clk           (sram_clk),
    .sram_rst           (sram_rst),
    .desc_valid         (desc_valid),
    .desc_ready         (desc_ready),
    .desc               (desc),
    .drain_valid        (drain_valid),
    .drain_ready        (drain_ready),
    .drain_data         (drain_data),
    .drain_last         (drain_last),
    .fit_valid          (fit_valid),
    .fit_ready          (fit_ready),
    .fit                (fit_result),
    .pulse_valid        (pulse_valid),
    .pulse              (pulse),
    .settings_a         (settings_a),
    .settings_b         (settings_b),
    .settings_c         (settings_c),
    .rec_valid          (rec_valid),
    .rec_ready          (rec_ready),
    .rec_data           (rec_data),
    .rec_last           (rec_last),
    .rec_bytes          (rec_bytes),
    .sram_addr          (sram_addr),
    .sram_we_n          (sram_we_n),
    .sram_ce_n          (sram_ce_n),
    .sram_adv_ld        (sram_adv_ld),
    .sram_oe_n          (sram_oe_n),
    .sram_cke_n         (sram_cke_n),
    .sram_dq_out        (sram_dq_out),
    .sram_dq_oe         (sram_dq_oe),
    .sram_dq_in         (sram_dq_in),
    .corrected_gray     (corrected_gray),
    .uncorrectable_gray (uncorrectable_gray),
    .records_gray       (records_gray),
    .cuts_gray          (cuts_gray),
    .drops_gray         (drops_gray)
  );

endmodule
