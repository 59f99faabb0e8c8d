// Control copies, router and voters as wired in the core

module ctrl_harness
  import algedi_pkg::*;
  import ctrl_pkg::*;
#(
  parameter logic [23:0] CLOCK_WAIT = 24'd200
) (
  input  logic                      ctrl_clk,
  input  logic                      dp_clk,
  input  logic                      por,
  input  logic                      a_clock_toggle,
  input  logic                      b_clock_toggle,
  input  logic [5:0]                 capture_slip,
  input  logic                      pll_locked,
  input  logic                      postmortem_in,
  input  logic                      fiducial_in,
  input  detect_t                   detect,
  input  train_result_t             train_result,
  input  logic                      loss_seal_ack,

  input  logic                      req_valid,
  input  reg_req_t                  req,
  output logic                      rsp_valid,
  output logic [31:0]               rsp_data,
  output logic [7:0]                rsp_status,
  output logic                      flash_req_valid,
  output reg_req_t                  flash_req,
  input  logic                      flash_rsp_valid,
  input  logic [31:0]               flash_rsp_data,
  input  logic [7:0]                flash_rsp_status,
  input  logic [COUNTERS-1:0][15:0] counters_gray,

  output trigger_t                  trigger,
  output dp_settings_t              dp_settings,
  output align_t                    align,
  output logic                      train_start,
  output logic                      reapply,
  output sram_settings_t            sram_settings,
  output net_word_t                 net_word,
  output logic                      pulse_info_valid,
  output pulse_info_t               pulse_info,
  output logic                      loss_seal_req,
  output logic                      adc_hold,
  output logic                      clock_stop,
  output logic                      clock_div_reset,
  output logic                      permit,
  output logic [3:0]                led,
  output logic                      trip,
  output logic [2047:0]             observe
);

  logic [CTRL_VOTED_BITS-1:0] ctrl_state [3];
  logic [TRIG_VOTED_BITS-1:0] trig_state [3];
  logic [SCRUB_BITS-1:0]      ctrl_scrub [3];
  logic [SCRUB_BITS-1:0]      trig_scrub [3];
  logic [2:0]                 copy_rsp_valid, copy_train_start, copy_reapply, copy_pulse_info_valid;
  logic [2:0]                 copy_seal_req, copy_adc_hold, copy_clock_stop, copy_div_reset, copy_permit;
  logic [2:0]                 copy_trip;
  logic [31:0]                copy_rsp_data [3];
  logic [7:0]                 copy_rsp_status [3];
  trigger_t                   copy_trigger [3];
  dp_settings_t               copy_dp_settings [3];
  align_t                     copy_align [3];
  sram_settings_t             copy_sram_settings [3];
  net_word_t                  copy_net_word [3];
  pulse_info_t                copy_pulse_info [3];
  logic [3:0]                 copy_led [3];
  logic                       ctrl_rst;
  logic                       copy_req_valid;
  reg_req_t                   copy_req;

  reset_sync ctrl_reset (.clk(ctrl_clk), .rst_in(por), .rst_out(ctrl_rst));

  for (genvar copy = 0; copy < 3; copy++) begin : g_copy
    localparam int NEXT = (copy + 1) % 3;
    localparam int LAST = (copy + 2) % 3;

    ctrl_copy #(.COPY(copy), .CLOCK_WAIT_DEFAULT(CLOCK_WAIT)) control (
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
      .req_valid        (copy_req_valid),
      .req              (copy_req),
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

    assign copy_trip[copy] = control.trig_q.trip;
  end

  reg_router router (
    .ctrl_clk          (ctrl_clk),
    .ctrl_rst          (ctrl_rst),
    .req_valid         (req_valid),
    .req               (req),
    .rsp_valid         (rsp_valid),
    .rsp_data          (rsp_data),
    .rsp_status        (rsp_status),
    .copy_req_valid    (copy_req_valid),
    .copy_req          (copy_req),
    .copy_rsp_valid    (copy_rsp_valid),
    .copy_rsp_data_a   (copy_rsp_data[0]),
    .copy_rsp_data_b   (copy_rsp_data[1]),
    .copy_rsp_data_c   (copy_rsp_data[2]),
    .copy_rsp_status_a (copy_rsp_status[0]),
    .copy_rsp_status_b (copy_rsp_status[1]),
    .copy_rsp_status_c (copy_rsp_status[2]),
    .flash_req_valid   (flash_req_valid),
    .flash_req         (flash_req),
    .flash_rsp_valid   (flash_rsp_valid),
    .flash_rsp_data    (flash_rsp_data),
    .flash_rsp_status  (flash_rsp_status),
    .counters_gray     (counters_gray)
  );

  // vote the outputs as the consumers do
  assign train_start = vote_bit(copy_train_start[0], copy_train_start[1], copy_train_start[2]);
  assign reapply = vote_bit(copy_reapply[0], copy_reapply[1], copy_reapply[2]);
  assign pulse_info_valid = vote_bit(copy_pulse_info_valid[0], copy_pulse_info_valid[1], copy_pulse_info_valid[2]);
  assign loss_seal_req = vote_bit(copy_seal_req[0], copy_seal_req[1], copy_seal_req[2]);
  assign adc_hold = vote_bit(copy_adc_hold[0], copy_adc_hold[1], copy_adc_hold[2]);
  assign clock_stop = vote_bit(copy_clock_stop[0], copy_clock_stop[1], copy_clock_stop[2]);
  assign clock_div_reset = vote_bit(copy_div_reset[0], copy_div_reset[1], copy_div_reset[2]);
  assign permit = vote_bit(copy_permit[0], copy_permit[1], copy_permit[2]);
  assign trip = vote_bit(copy_trip[0], copy_trip[1], copy_trip[2]);
  assign trigger = (copy_trigger[0] & copy_trigger[1]) | (copy_trigger[0] & copy_trigger[2])
                 | (copy_trigger[1] & copy_trigger[2]);
  assign dp_settings = (copy_dp_settings[0] & copy_dp_settings[1]) | (copy_dp_settings[0] & copy_dp_settings[2])
                     | (copy_dp_settings[1] & copy_dp_settings[2]);
  assign align = (copy_align[0] & copy_align[1]) | (copy_align[0] & copy_align[2]) | (copy_align[1] & copy_align[2]);
  assign sram_settings = (copy_sram_settings[0] & copy_sram_settings[1])
                       | (copy_sram_settings[0] & copy_sram_settings[2])
                       | (copy_sram_settings[1] & copy_sram_settings[2]);
  assign net_word = (copy_net_word[0] & copy_net_word[1]) | (copy_net_word[0] & copy_net_word[2])
                  | (copy_net_word[1] & copy_net_word[2]);
  assign pulse_info = (copy_pulse_info[0] & copy_pulse_info[1]) | (copy_pulse_info[0] & copy_pulse_info[2])
                    | (copy_pulse_info[1] & copy_pulse_info[2]);
  assign led = (copy_led[0] & copy_led[1]) | (copy_led[0] & copy_led[2]) | (copy_led[1] & copy_led[2]);

  // every voted output in one vector for the lockstep comparison
  assign observe = 2048'({rsp_valid, rsp_data, rsp_status, flash_req_valid, flash_req, trigger, dp_settings, align,
                          train_start, reapply, sram_settings, net_word, pulse_info_valid, pulse_info,
                          loss_seal_req, adc_hold, clock_stop, clock_div_reset, permit, led, trip});

endmodule
