// Control copies four-state check

`timescale 1ns / 1ps

module ctrl_xcheck_tb;
  import algedi_pkg::*;
  import ctrl_pkg::*;

  logic       ctrl_clk = 1'b0;
  logic       dp_clk = 1'b0;
  logic       por = 1'b1;
  logic [2:0] divider = '0;
  logic       toggle = 1'b0;

  always #10 ctrl_clk = !ctrl_clk;
  always #6.25 dp_clk = !dp_clk;

  // never-reset divider standing in for both port clocks
  always @(posedge dp_clk) begin
    divider <= divider + 3'd1;
    if (divider == 3'd7) toggle <= !toggle;
  end

  // idle datapath and register inputs
  detect_t                   detect;
  train_result_t             train_result;
  reg_req_t                  req;
  logic [COUNTERS-1:0][15:0] counters_gray;
  logic                      rsp_valid, flash_req_valid, train_start, reapply, pulse_info_valid;
  logic                      loss_seal_req, adc_hold, clock_stop, clock_div_reset, permit, trip;
  logic [31:0]               rsp_data;
  logic [7:0]                rsp_status;
  reg_req_t                  flash_req;
  trigger_t                  trigger;
  dp_settings_t              dp_settings;
  align_t                    align;
  sram_settings_t            sram_settings;
  net_word_t                 net_word;
  pulse_info_t               pulse_info;
  logic [3:0]                led;
  logic [2047:0]             observe;
  int                        timer = 0;

  initial begin
    detect = '0;
    req = '0;
    counters_gray = '0;
    train_result = '0;
  end

  // training answers 20 clocks after its start
  always @(posedge dp_clk) begin
    train_result.done <= 1'b0;
    if (train_start) timer <= 20;
    else if (timer > 0) begin
      timer <= timer - 1;
      if (timer == 1) begin
        train_result.done <= 1'b1;
        train_result.ok <= 1'b1;
      end
    end
  end

  ctrl_harness #(.CLOCK_WAIT(24'd100)) dut (
    .ctrl_clk(ctrl_clk), .dp_clk(dp_clk), .por(por), .a_clock_toggle(toggle), .b_clock_toggle(toggle), .capture_slip(6'b0),
    .pll_locked(1'b1), .postmortem_in(1'b0), .fiducial_in(1'b0), .detect(detect), .train_result(train_result),
    .loss_seal_ack(1'b0), .req_valid(1'b0), .req(req), .rsp_valid(rsp_valid), .rsp_data(rsp_data),
    .rsp_status(rsp_status), .flash_req_valid(flash_req_valid), .flash_req(flash_req), .flash_rsp_valid(1'b0),
    .flash_rsp_data(32'd0), .flash_rsp_status(8'd0), .counters_gray(counters_gray), .trigger(trigger),
    .dp_settings(dp_settings), .align(align), .train_start(train_start), .reapply(reapply),
    .sram_settings(sram_settings), .net_word(net_word), .pulse_info_valid(pulse_info_valid),
    .pulse_info(pulse_info), .loss_seal_req(loss_seal_req), .adc_hold(adc_hold), .clock_stop(clock_stop),
    .clock_div_reset(clock_div_reset), .permit(permit), .led(led), .trip(trip), .observe(observe)
  );

  // count cycles with an unknown output from the first cycle after reset
  int  unknown = 0;
  bit  wrong = 1'b0;

  initial begin
    wrong = $test$plusargs("wrong=xcheck");
    repeat (10) @(negedge ctrl_clk);
    por = 1'b0;
    repeat (4) @(negedge ctrl_clk);
    for (int i = 0; i < 1000; i++) begin
      @(negedge ctrl_clk);
      if ($isunknown(observe)) unknown++;
    end
    $display("xcheck: %0d cycles with an unknown output, permit %b", unknown, permit);
    if ((unknown == 0 && permit === 1'b1) == wrong) begin
      $display("FAIL xcheck");
      $fatal(1, "unknown outputs after reset");
    end
    $display("PASS: no unknown output after reset");
    $finish;
  end

endmodule
