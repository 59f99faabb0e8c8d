// Control netlist upset testbench

`timescale 1ns / 1ps

module fault_control_tb;
  import algedi_pkg::*;
  import ctrl_pkg::*;

  // clocks: ctrl_clk 50 MHz, dp_clk and port B 80 MHz, the ADC clocks can stop
  logic ctrl_clk = 1'b0;
  logic dp_clk = 1'b0;
  logic b_clk = 1'b0;
  bit   dp_running = 1'b1;

  always #10 ctrl_clk = !ctrl_clk;

  always begin
    #6.25;
    if (dp_running) dp_clk = !dp_clk;
  end

  initial begin
    #3;
    forever begin
      #6.25;
      if (dp_running) b_clk = !b_clk;
    end
  end

  // Ethernet clocks, 125 MHz, the receive clock 1.5 ns behind
  logic eth_tx_clk = 1'b0;
  logic eth_rx_clk = 1'b0;

  always #4 eth_tx_clk = !eth_tx_clk;

  initial begin
    #1.5;
    forever #4 eth_rx_clk = !eth_rx_clk;
  end

  // never-reset dividers on the port clocks
  logic [3:0] a_divider = '0;
  logic [3:0] b_divider = '0;

  always @(posedge dp_clk) a_divider <= a_divider + 4'd1;
  always @(posedge b_clk) b_divider <= b_divider + 4'd1;

  // inputs shared by both netlists
  logic          por = 1'b1;
  logic          eth_rst = 1'b1;
  logic          pll_locked = 1'b1;
  logic          postmortem = 1'b0;
  logic          fiducial = 1'b0;
  detect_t       detect = '0;
  train_result_t train_result = '0;
  logic          seal_ack = 1'b0;
  logic          req_valid = 1'b0;
  reg_req_t      req = '0;

  // voted outputs of one netlist, as one vector for the comparison
  typedef struct packed {
    logic           rsp_valid;
    logic [31:0]    rsp_data;
    logic [7:0]     rsp_status;
    trigger_t       trigger;
    dp_settings_t   dp_settings;
    align_t         align;
    logic           train_start;
    logic           reapply;
    sram_settings_t sram_settings;
    net_settings_t  net_tx;
    logic [79:0]    local_rx;
    logic           pulse_info_valid;
    pulse_info_t    pulse_info;
    logic           loss_seal_req;
    logic           adc_hold;
    logic           clock_stop;
    logic           clock_div_reset;
    logic           permit;
    logic [3:0]     led;
  } outputs_t;

  outputs_t clean, upset;

  fault_control_block golden (
    .ctrl_clk, .dp_clk, .eth_tx_clk, .eth_rx_clk, .por, .eth_tx_rst(eth_rst), .eth_rx_rst(eth_rst),
    .a_clock_toggle(a_divider[3]), .b_clock_toggle(b_divider[3]), .capture_slip(6'b0), .pll_locked,
    .postmortem_in(postmortem), .fiducial_in(fiducial), .detect, .train_result, .loss_seal_ack(seal_ack),
    .req_valid, .req, .rsp_valid(clean.rsp_valid), .rsp_data(clean.rsp_data), .rsp_status(clean.rsp_status),
    .trigger(clean.trigger), .dp_settings(clean.dp_settings), .align(clean.align),
    .train_start(clean.train_start), .reapply(clean.reapply), .sram_settings(clean.sram_settings),
    .net_tx(clean.net_tx), .local_rx(clean.local_rx), .pulse_info_valid(clean.pulse_info_valid), .pulse_info(clean.pulse_info),
    .loss_seal_req(clean.loss_seal_req), .adc_hold(clean.adc_hold), .clock_stop(clean.clock_stop),
    .clock_div_reset(clean.clock_div_reset), .permit(clean.permit), .led(clean.led)
  );

  fault_control_block faulty (
    .ctrl_clk, .dp_clk, .eth_tx_clk, .eth_rx_clk, .por, .eth_tx_rst(eth_rst), .eth_rx_rst(eth_rst),
    .a_clock_toggle(a_divider[3]), .b_clock_toggle(b_divider[3]), .capture_slip(6'b0), .pll_locked,
    .postmortem_in(postmortem), .fiducial_in(fiducial), .detect, .train_result, .loss_seal_ack(seal_ack),
    .req_valid, .req, .rsp_valid(upset.rsp_valid), .rsp_data(upset.rsp_data), .rsp_status(upset.rsp_status),
    .trigger(upset.trigger), .dp_settings(upset.dp_settings), .align(upset.align),
    .train_start(upset.train_start), .reapply(upset.reapply), .sram_settings(upset.sram_settings),
    .net_tx(upset.net_tx), .local_rx(upset.local_rx), .pulse_info_valid(upset.pulse_info_valid), .pulse_info(upset.pulse_info),
    .loss_seal_req(upset.loss_seal_req), .adc_hold(upset.adc_hold), .clock_stop(upset.clock_stop),
    .clock_div_reset(upset.clock_div_reset), .permit(upset.permit), .led(upset.led)
  );

  // generated per netlist: flip_flop, state_mismatches, list_mismatches
  `include "flip_table.svh"

  // cycle counts
  longint dp_cycle = 0;
  longint ctrl_cycle = 0;

  always @(posedge dp_clk) dp_cycle <= dp_cycle + 1;
  always @(posedge ctrl_clk) ctrl_cycle <= ctrl_cycle + 1;

  // compare every voted output before every clock edge
  int     differences = 0;

  function automatic string output_field(outputs_t a, outputs_t b);
    string names;
    names = "";
    if (a.rsp_valid != b.rsp_valid) names = {names, " rsp_valid"};
    if (a.rsp_data != b.rsp_data) names = {names, " rsp_data"};
    if (a.rsp_status != b.rsp_status) names = {names, " rsp_status"};
    if (a.trigger != b.trigger) names = {names, " trigger"};
    if (a.dp_settings != b.dp_settings) names = {names, " dp_settings"};
    if (a.align != b.align) names = {names, " align"};
    if (a.train_start != b.train_start) names = {names, " train_start"};
    if (a.reapply != b.reapply) names = {names, " reapply"};
    if (a.sram_settings != b.sram_settings) names = {names, " sram_settings"};
    if (a.net_tx != b.net_tx) names = {names, " net_tx"};
    if (a.local_rx != b.local_rx) names = {names, " local_rx"};
    if (a.pulse_info_valid != b.pulse_info_valid) names = {names, " pulse_info_valid"};
    if (a.pulse_info != b.pulse_info) names = {names, " pulse_info"};
    if (a.loss_seal_req != b.loss_seal_req) names = {names, " loss_seal_req"};
    if (a.adc_hold != b.adc_hold) names = {names, " adc_hold"};
    if (a.clock_stop != b.clock_stop) names = {names, " clock_stop"};
    if (a.clock_div_reset != b.clock_div_reset) names = {names, " clock_div_reset"};
    if (a.permit != b.permit) names = {names, " permit"};
    if (a.led != b.led) names = {names, " led"};
    return names;
  endfunction

  logic [63:0] trace_hash = 64'hCBF2_9CE4_8422_2325;

  function automatic logic [63:0] fold(outputs_t value);
    logic [63:0] folded;
    folded = '0;
    for (int i = 0; i < $bits(outputs_t); i += 64) folded ^= 64'(value >> i);
    return folded;
  endfunction

  task automatic compare(string edge_name);
    trace_hash = (trace_hash ^ fold(clean)) * 64'h100_0000_01B3;
    if (clean != upset) begin
      differences++;
      if (differences <= 5)
        $display("DIFF %0.1f ns before %s, dp cycle %0d ctrl cycle %0d:%s", $realtime, edge_name, dp_cycle,
                 ctrl_cycle, output_field(clean, upset));
    end
  endtask

  always @(posedge ctrl_clk) compare("ctrl_clk rise");
  always @(negedge ctrl_clk) compare("ctrl_clk fall");
  always @(posedge dp_clk) compare("dp_clk rise");
  always @(negedge dp_clk) compare("dp_clk fall");
  always @(posedge eth_tx_clk) compare("eth_tx_clk rise");
  always @(posedge eth_rx_clk) compare("eth_rx_clk rise");

  // capture model: training answers 40 clocks after its start
  int trainings = 0;
  int train_timer = 0;

  always @(posedge dp_clk) begin
    train_result.done <= 1'b0;
    if (clean.adc_hold) begin
      train_timer <= 0;
    end else if (clean.train_start) begin
      train_timer <= 40;
    end else if (train_timer > 0) begin
      train_timer <= train_timer - 1;
      if (train_timer == 1) begin
        train_result.done <= 1'b1;
        train_result.ok <= 1'b1;
        for (int lane = 0; lane < 24; lane++) begin
          train_result.result.taps[lane] <= 7'((lane * 5 + trainings * 3) % 128);
          train_result.result.word_offset[lane] <= 2'(lane + trainings);
        end
        train_result.result.pairing <= 2'(trainings + 1);
        train_result.result.fifo_fill <= 3'd4;
        train_result.result.trained <= 1'b1;
        trainings <= trainings + 1;
      end
    end
  end

  // sram_clk side of the clock-loss seal, acknowledging after eight cycles
  int seal_timer = 0;

  always @(posedge ctrl_clk) begin
    if (!clean.loss_seal_req) begin
      seal_ack <= 1'b0;
      seal_timer <= 0;
    end else if (seal_timer == 8) begin
      seal_ack <= 1'b1;
    end else begin
      seal_timer <= seal_timer + 1;
    end
  end

  // fiducial input
  always #700 fiducial = !fiducial;

  // stimulus record for the campaign
  int leads = 0, trails = 0, trips = 0, permit_rises = 0, losses = 0, infos = 0;
  bit show_infos = $test$plusargs("show_infos");
  int statuses [4] = '{0, 0, 0, 0};
  logic permit_last = 1'b0, loss_last = 1'b0;

  int     reloads = 0;
  longint reload_cycle = 0;

  always @(negedge dp_clk) begin
    if (clean.trigger.lead) leads++;
    if (clean.trigger.trail) trails++;
    if (clean.reapply) begin
      reloads++;
      reload_cycle = dp_cycle;
    end
  end

  always @(negedge ctrl_clk) begin
    if (clean.permit && !permit_last) permit_rises++;
    if (!clean.permit && permit_last && clean.led[3]) trips++;
    if (clean.loss_seal_req && !loss_last) losses++;
    if (clean.pulse_info_valid) infos++;
    if (clean.pulse_info_valid && show_infos)
      $display("INFO %0t ps pulse %0d flags %08b", $time, clean.pulse_info.pulse, clean.pulse_info.flags);
    permit_last = clean.permit;
    loss_last = clean.loss_seal_req;
  end

  // settings changes seen by the frame builders
  int tx_changes = 0, rx_changes = 0;
  net_settings_t tx_last = '0;
  logic [79:0]   rx_last = '0;

  always @(negedge eth_tx_clk) begin
    if (clean.net_tx != tx_last) tx_changes++;
    tx_last = clean.net_tx;
  end

  always @(negedge eth_rx_clk) begin
    if (clean.local_rx != rx_last) rx_changes++;
    rx_last = clean.local_rx;
  end

  task automatic phase(string name);
    $display("PHASE %s %0.1f", name, $realtime);
  endtask

  // register access as the router presents it: strobe, then the request held

  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] data, input bit corrupt);
    int wait_cycles;
    @(negedge ctrl_clk);
    req_valid = 1'b1;
    req.write = write;
    req.addr = addr;
    req.data = data;
    req.check = request_check(write, addr, data) ^ (corrupt ? 16'h0400 : 16'h0000);
    @(negedge ctrl_clk);
    req_valid = 1'b0;
    wait_cycles = 0;
    while (!clean.rsp_valid && wait_cycles < 20) begin
      @(negedge ctrl_clk);
      wait_cycles++;
    end
    if (clean.rsp_valid) statuses[clean.rsp_status[1:0]]++;
    repeat (2) @(negedge ctrl_clk);
  endtask

  task automatic write_reg(input logic [15:0] addr, input logic [31:0] data);
    access(1'b1, addr, data, 1'b0);
  endtask

  task automatic read_reg(input logic [15:0] addr);
    access(1'b0, addr, 32'h0, 1'b0);
  endtask

  task automatic wait_ctrl(input int cycles);
    repeat (cycles) @(negedge ctrl_clk);
  endtask

  task automatic wait_permit(input int limit);
    for (int i = 0; i < limit && !clean.permit; i++) @(negedge ctrl_clk);
    if (!clean.permit) $display("STIMULUS permit never rose");
  endtask

  // detect words, one per dp_clk cycle, with a fixed noise sequence
  logic [15:0] noise = 16'hACE1;

  task automatic word(input int freq, input int mag, input bit lead, input bit trail, input int lane);
    @(negedge dp_clk);
    noise = {noise[14:0], noise[15] ^ noise[13] ^ noise[12] ^ noise[10]};
    detect.valid = 1'b1;
    detect.freq = CLK_FREQ_BITS'(freq + int'(noise[6:0]) - 64);
    detect.mag = 16'(mag + int'(noise[15:8]));
    detect.gate = mag >= 2000;
    detect.lead = lead;
    detect.trail = trail;
    detect.lane = 3'(lane);
  endtask

  task automatic quiet(input int words);
    for (int k = 0; k < words; k++) word(0, 100, 1'b0, 1'b0, 0);
  endtask

  // wait out the 1,023-clock window after the last tap reload
  task automatic quiet_past_reload();
    while (dp_cycle < reload_cycle + 1100) word(0, 100, 1'b0, 1'b0, 0);
  endtask

  // one pulse: flat top at freq, an optional excursion from first to last word
  task automatic pulse(input int length, input int freq, input int lane, input int exc_first, input int exc_last,
                       input int exc_freq, input int exc_mag);
    for (int k = 0; k < length; k++) begin
      if (k >= exc_first && k < exc_last) word(exc_freq, exc_mag, k == 0, 1'b0, lane);
      else word(freq, 20000, k == 0, k == length - 1, lane);
    end
  endtask

  // a pulse with a false trailing and leading edge in its middle
  task automatic pulse_glitch(input int length, input int freq, input int lane, input int at);
    for (int k = 0; k < length; k++) word(freq, 20000, k == 0 || k == at + 1, k == at || k == length - 1, lane);
  endtask

  int    inject_index = -1;
  real   inject_time = 0.0;
  bit    early_exit = 1'b0;

  initial begin
    void'($value$plusargs("flip=%d", inject_index));
    void'($value$plusargs("at=%f", inject_time));
    early_exit = $test$plusargs("early_exit");
  end

  // one upset in the faulty netlist, then watch for repair
  initial begin
    if (inject_index >= 0) begin
      #(inject_time);
      flip_flop(inject_index);
      $display("FLIP %0d at %0.1f ns, dp cycle %0d ctrl cycle %0d", inject_index, $realtime, dp_cycle, ctrl_cycle);
      if (early_exit) begin
        forever begin
          #100;
          if (state_mismatches() == 0) begin
            $display("REPAIRED by %0.1f ns", $realtime);
            finish();
          end
        end
      end
    end
  end

  task automatic finish();
    int left;
    left = state_mismatches();
    $display("STIMULUS leads %0d trails %0d trips %0d permit_rises %0d losses %0d infos %0d trainings %0d reloads %0d",
             leads, trails, trips, permit_rises, losses, infos, trainings, reloads);
    $display("STIMULUS status ok %0d check %0d address %0d refused %0d", statuses[0], statuses[1], statuses[2],
             statuses[3]);
    $display("STIMULUS settings tx_changes %0d rx_changes %0d", tx_changes, rx_changes);
    $display("STIMULUS trace_hash %0d end %0.1f", trace_hash[62:0], $realtime);
    if (left != 0) list_mismatches();
    $display("RESULT differences %0d unrepaired %0d", differences, left);
    $finish;
  endtask

  // Write the network settings from a process of their own, because the build
  // of Verilator 5.046 lost a fork's sync variable when the main sequence grew.
  event network_writes, network_written;
  int   network_pass = 0;

  initial begin
    @(negedge por);
    wait_ctrl(2);
    #1 eth_rst = 1'b0;
  end

  initial forever begin
    @(network_writes);
    if (network_pass == 0) begin
      write_reg(REG_LOCAL_MAC_LO, 32'hDE00_0042);
      write_reg(REG_DEST_MAC_HI, 32'h0000_0200);
      write_reg(REG_DEST_MAC_LO, 32'h0000_0099);
      write_reg(REG_DEST_IP, 32'hC0A8_0114);
    end else begin
      write_reg(REG_DEST_PORT, 32'd50001);
    end
    network_pass++;
    -> network_written;
  end

  initial begin
    phase("reset");
    wait_ctrl(10);
    por = 1'b0;
    wait_ctrl(5);

    // settings while the ADC domains are held
    phase("registers");
    write_reg(REG_CLOCK_WAIT, 32'd120);
    read_reg(REG_ID);
    write_reg(REG_EXC_HOLDOFF, 32'd24);
    write_reg(REG_PULSE_END, 32'd130);
    write_reg(REG_EXC_AVERAGE, 32'd3);
    write_reg(REG_EXC_PERSIST, 32'd10);
    write_reg(REG_EXC_FREQ_LOW, -32'sd3000);
    write_reg(REG_EXC_FREQ_HIGH, 32'd3000);
    write_reg(REG_EXC_MAG_LOW, 32'd8000);
    write_reg(REG_EXC_MAG_HIGH, 32'd60000);
    access(1'b1, REG_MAG_ON, 32'd1234, 1'b1);
    read_reg(16'h0013);
    write_reg(REG_PULSE_COUNT, 32'd5);
    write_reg(REG_PRETRIGGER, 32'd300);
    write_reg(REG_FIT_BAND, 32'd40);
    -> network_writes;
    @(network_written);

    // restart, training, run
    phase("power_up");
    wait_permit(3000);
    read_reg(REG_STATUS);
    fork
      quiet(60);
      read_reg(REG_TRAIN_STATUS);
    join

    // first pulse inside the reload window that follows the training
    phase("pulse_normal");
    pulse(160, 500, 3, 0, 0, 0, 0);
    quiet(80);

    // freeze by the post-mortem input, a pulse while frozen, release and dump
    phase("freeze");
    postmortem = 1'b1;
    quiet(10);
    postmortem = 1'b0;
    quiet(10);
    pulse(160, 700, 6, 30, 34, 700, 5000);
    quiet(80);
    write_reg(REG_CONTROL, 32'h5);
    write_reg(REG_DUMP_SLOT, 32'd7);
    fork
      quiet(40);
      write_reg(REG_MAG_GATE, 32'd2500);
    join

    // a lead of three words with no RF behind it, then a false edge pair inside a pulse
    phase("glitch");
    word(500, 20000, 1'b1, 1'b0, 4);
    word(500, 20000, 1'b0, 1'b0, 4);
    word(500, 20000, 1'b0, 1'b1, 4);
    quiet(80);
    pulse_glitch(160, 450, 2, 60);
    quiet(80);

    // a pulse with a single-clock frequency spike, checked in full
    phase("pulse_spike");
    quiet_past_reload();
    pulse(160, -800, 5, 60, 61, 40000, 20000);
    quiet(80);

    // a real excursion trips the interlock
    phase("pulse_excursion");
    fork
      pulse(160, 400, 1, 50, 120, 9000, 20000);
      begin
        wait_ctrl(40);
        read_reg(REG_PULSE_COUNT);
      end
    join
    quiet(40);
    phase("tripped");
    read_reg(REG_TRIPS);
    read_reg(REG_STATUS);
    write_reg(REG_CONTROL, 32'h9);
    fork
      quiet(60);
      wait_permit(100);
    join
    quiet(20);

    // a training command cuts the pulse in progress
    phase("retrain");
    fork
      pulse(160, 550, 0, 0, 0, 0, 0);
      begin
        wait_ctrl(30);
        write_reg(REG_CONTROL, 32'h3);
      end
    join
    fork
      quiet(40);
      wait_permit(1000);
    join
    read_reg(REG_TRAIN_STATUS);

    // the port clocks stop in a pulse and return
    phase("clock_loss");
    for (int k = 0; k < 40; k++) word(600, 20000, k == 0, 1'b0, 2);
    @(negedge dp_clk);
    dp_running = 1'b0;
    detect = '0;
    wait_ctrl(300);
    phase("clock_return");
    dp_running = 1'b1;
    fork
      quiet(30);
      wait_permit(3000);
    join
    phase("recovered");
    quiet(30);
    -> network_writes;
    @(network_written);
    pulse(160, 300, 7, 0, 0, 0, 0);
    quiet(30);
    read_reg(REG_CLOCK_LOSSES);
    read_reg(REG_PULSE_COUNT);
    quiet(60);
    // An upset in a kept settings byte lasts until that byte comes again, up
    // to 256 ctrl_clk cycles, so the run goes on long enough to see it repaired.
    phase("end");
    wait_ctrl(300);
    finish();
  end

endmodule
