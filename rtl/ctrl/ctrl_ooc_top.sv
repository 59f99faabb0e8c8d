// Control copies for out-of-context timing

module ctrl_ooc_top
  import algedi_pkg::*;
  import ctrl_pkg::*;
(
  input  logic           ctrl_clk,
  input  logic           dp_clk,
  input  logic           por,
  input  logic           a_clock_toggle,
  input  logic           b_clock_toggle,
  input  logic [5:0]      capture_slip,
  input  logic           pll_locked,
  input  logic           postmortem_in,
  input  logic           fiducial_in,
  input  detect_t        detect,
  input  train_result_t  train_result,
  input  logic           loss_seal_ack,
  input  logic           req_valid,
  input  reg_req_t       req,
  output logic           rsp_valid,
  output logic [31:0]    rsp_data,
  output logic [7:0]     rsp_status,
  output trigger_t       trigger,
  output dp_settings_t   dp_settings,
  output align_t         align,
  output logic           train_start,
  output logic           reapply,
  output sram_settings_t sram_settings,
  output net_word_t      net_word,
  output logic           pulse_info_valid,
  output pulse_info_t    pulse_info,
  output logic           loss_seal_req,
  output logic           adc_hold,
  output logic           clock_stop,
  output logic           clock_div_reset,
  output logic           permit,
  output logic [3:0]     led
);

  logic [CTRL_VOTED_BITS-1:0] ctrl_state [3];
  logic [TRIG_VOTED_BITS-1:0] trig_state [3];
  logic [SCRUB_BITS-1:0]      ctrl_scrub [3];
  logic [SCRUB_BITS-1:0]      trig_scrub [3];
  logic [2:0]                 copy_rsp_valid, copy_train_start, copy_reapply, copy_pulse_info_valid;
  logic [2:0]                 copy_seal_req, copy_adc_hold, copy_clock_stop, copy_div_reset, copy_permit;
  logic [31:0]                copy_rsp_data [3];
  logic [7:0]                 copy_rsp_status [3];
  trigger_t                   copy_trigger [3];
  dp_settings_t               copy_dp_settings [3];
  align_t                     copy_align [3];
  sram_settings_t             copy_sram_settings [3];
  net_word_t                  copy_net_word [3];
  pulse_info_t                copy_pulse_info [3];
  logic [3:0]                 copy_led [3];

  for (genvar copy = 0; copy < 3; copy++) begin : g_copy
    localparam int NEXT = (copy + 1) % 3;
    localparam int LAST = (copy + 2) % 3;

    (* keep_hierarchy *)
    ctrl_copy #(.COPY(copy)) control (
      .ctrl_clk         (ctrl_clk),
      .dp_clk           (dp_clk),
      .por              (por),
      .ctrl_state       (ctrl_state[copy]),
      .ctrl_state_next  (ctrl_state[NEXT]),
      .ctrl_state_last  (ctrl_state[LAST]),
      .trig_state       (trig_state[copy]),
      .trig_state_next  (trig_state[NEXT]),
      .trig_state_last  (trig_state[LAST]),
      .ctrl_scrub       (ctrl_scrub[copy]),
      .ctrl_scrub_next  (ctrl_scrub[NEXT]),
      .ctrl_scrub_last  (ctrl_scrub[LAST]),
      .trig_scrub       (trig_scrub[copy]),
      .trig_scrub_next  (trig_scrub[NEXT]),
      .trig_scrub_last  (trig_scrub[LAST]),
      .a_clock_toggle   (a_clock_toggle),
      .b_clock_toggle   (b_clock_toggle),
      .capture_slip     (capture_slip),
      .pll_locked       (pll_locked),
      .postmortem_in    (postmortem_in),
      .fiducial_in      (fiducial_in),
      .detect           (detect),
      .train_result     (train_result),
      .loss_seal_ack    (loss_seal_ack),
      .req_valid        (req_valid),
      .req              (req),
      .rsp_valid        (copy_rsp_valid[copy]),
      .rsp_data         (copy_rsp_data[copy]),
      .rsp_status       (copy_rsp_status[copy]),
      .trigger          (copy_trigger[copy]),
      .dp_settings      (copy_dp_settings[copy]),
      .align            (copy_align[copy]),
      .train_start      (copy_train_start[copy]),
      .reapply          (copy_reapply[copy]),
      .sram_settings    (copy_sram_settings[copy]),
      .net_word         (copy_net_word[copy]),
      .pulse_info_valid (copy_pulse_info_valid[copy]),
      .pulse_info       (copy_pulse_info[copy]),
      .loss_seal_req    (copy_seal_req[copy]),
      .adc_hold         (copy_adc_hold[copy]),
      .clock_stop       (copy_clock_stop[copy]),
      .clock_div_reset  (copy_div_reset[copy]),
      .permit           (copy_permit[copy]),
      .led              (copy_led[copy])
    );
  end

  // vote the outputs as the consumers do
  assign rsp_valid = vote_bit(copy_rsp_valid[0], copy_rsp_valid[1], copy_rsp_valid[2]);
  assign train_start = vote_bit(copy_train_start[0], copy_train_start[1], copy_train_start[2]);
  assign reapply = vote_bit(copy_reapply[0], copy_reapply[1], copy_reapply[2]);
  assign pulse_info_valid = vote_bit(copy_pulse_info_valid[0], copy_pulse_info_valid[1], copy_pulse_info_valid[2]);
  assign loss_seal_req = vote_bit(copy_seal_req[0], copy_seal_req[1], copy_seal_req[2]);
  assign adc_hold = vote_bit(copy_adc_hold[0], copy_adc_hold[1], copy_adc_hold[2]);
  assign clock_stop = vote_bit(copy_clock_stop[0], copy_clock_stop[1], copy_clock_stop[2]);
  assign clock_div_reset = vote_bit(copy_div_reset[0], copy_div_reset[1], copy_div_reset[2]);
  assign permit = vote_bit(copy_permit[0], copy_permit[1], copy_permit[2]);

  vote3 #(.WIDTH(32)) rsp_data_vote (.a(copy_rsp_data[0]), .b(copy_rsp_data[1]), .c(copy_rsp_data[2]), .y(rsp_data));
  vote3 #(.WIDTH(8)) rsp_status_vote (.a(copy_rsp_status[0]), .b(copy_rsp_status[1]), .c(copy_rsp_status[2]),
                                      .y(rsp_status));
  vote3 #(.WIDTH($bits(trigger_t))) trigger_vote (.a(copy_trigger[0]), .b(copy_trigger[1]), .c(copy_trigger[2]),
                                                  .y(trigger));
  vote3 #(.WIDTH($bits(dp_settings_t))) dp_settings_vote (.a(copy_dp_settings[0]), .b(copy_dp_settings[1]),
                                                          .c(copy_dp_settings[2]), .y(dp_settings));
  vote3 #(.WIDTH($bits(align_t))) align_vote (.a(copy_align[0]), .b(copy_align[1]), .c(copy_align[2]), .y(align));
  vote3 #(.WIDTH($bits(sram_settings_t))) sram_settings_vote (.a(copy_sram_settings[0]), .b(copy_sram_settings[1]),
                                                              .c(copy_sram_settings[2]), .y(sram_settings));
  vote3 #(.WIDTH($bits(net_word_t))) net_word_vote (.a(copy_net_word[0]), .b(copy_net_word[1]),
                                                    .c(copy_net_word[2]), .y(net_word));
  vote3 #(.WIDTH($bits(pulse_info_t))) pulse_info_vote (.a(copy_pulse_info[0]), .b(copy_pulse_info[1]),
                                                        .c(copy_pulse_info[2]), .y(pulse_info));
  vote3 #(.WIDTH(4)) led_vote (.a(copy_led[0]), .b(copy_led[1]), .c(copy_led[2]), .y(led));

endmodule
