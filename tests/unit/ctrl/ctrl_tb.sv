// Control copies testbench

`timescale 1ns / 1ps

module ctrl_tb;
  import algedi_pkg::*;
  import ctrl_pkg::*;

  localparam logic [23:0] CLOCK_WAIT = 24'd200;
  localparam realtime CTRL_PERIOD = 20.0;
  localparam longint  RELOAD_DELAY = 8192;
  localparam longint  RELOAD_WINDOW = 1023;

  // checks: a named expectation can be inverted with +wrong=<name> to see it fail
  string wrong_name = "";
  int    errors = 0;
  int    passes [string];

  function automatic void check(string name, bit ok, string message);
    if (name == wrong_name) ok = !ok;
    if (!ok) begin
      errors++;
      $display("[%0t] FAIL %s: %s", $time, name, message);
      if (wrong_name != "") $fatal(1, "check %s failed as intended", name);
    end else begin
      passes[name] = passes.exists(name) ? passes[name] + 1 : 1;
    end
  endfunction

  // clocks: ctrl_clk 50 MHz, dp_clk and port B clock 80 MHz, both of which can stop
  logic ctrl_clk = 1'b0;
  logic dp_clk = 1'b0;
  logic b_clk = 1'b0;
  bit   dp_running = 1'b1;
  bit   b_running = 1'b1;
  logic edge_stop;

  always #10 ctrl_clk = !ctrl_clk;

  // the voted clock_stop gates both port clocks as ECLKSYNCB does
  always begin
    #6.25;
    if (dp_running && edge_stop !== 1'b1) dp_clk = !dp_clk;
  end

  initial begin
    #3;
    forever begin
      #6.25;
      if (b_running && edge_stop !== 1'b1) b_clk = !b_clk;
    end
  end

  // never-reset dividers on the port clocks
  logic [2:0] a_divider = '0;
  logic [2:0] b_divider = '0;
  logic       a_toggle = 1'b0;
  logic       b_toggle = 1'b0;

  always @(posedge dp_clk) begin
    a_divider <= a_divider + 3'd1;
    if (a_divider == 3'd7) a_toggle <= !a_toggle;
  end

  always @(posedge b_clk) begin
    b_divider <= b_divider + 3'd1;
    if (b_divider == 3'd7) b_toggle <= !b_toggle;
  end

  // stimulus shared by both harnesses
  logic                      por = 1'b1;
  logic                      pll_locked = 1'b1;
  logic                      postmortem = 1'b0;
  logic                      fiducial = 1'b0;
  detect_t                   detect = '0;
  train_result_t             train_result = '0;
  logic                      seal_ack = 1'b0;
  logic                      req_valid = 1'b0;
  reg_req_t                  req = '0;
  logic                      flash_rsp_valid = 1'b0;
  logic [31:0]               flash_rsp_data = '0;
  logic [7:0]                flash_rsp_status = '0;
  logic [COUNTERS-1:0][15:0] counters_gray;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    localparam logic [15:0] COUNT = 16'(i * 1013 + 7);
    assign counters_gray[i] = COUNT ^ (COUNT >> 1);
  end

  // reference harness and the one that takes the upsets
  logic           rsp_valid, f_rsp_valid, flash_req_valid, f_flash_req_valid;
  logic [31:0]    rsp_data, f_rsp_data;
  logic [7:0]     rsp_status, f_rsp_status;
  reg_req_t       flash_req, f_flash_req;
  trigger_t       trigger, f_trigger;
  dp_settings_t   dp_settings, f_dp_settings;
  align_t         align, f_align;
  logic           train_start, f_train_start, reapply, f_reapply;
  sram_settings_t sram_settings, f_sram_settings;
  net_word_t      net_word, f_net_word;
  logic           pulse_info_valid, f_pulse_info_valid;
  pulse_info_t    pulse_info, f_pulse_info;
  logic           loss_seal_req, f_loss_seal_req, adc_hold, f_adc_hold;
  logic           clock_stop, f_clock_stop, clock_div_reset, f_clock_div_reset;
  logic           permit, f_permit, trip, f_trip;
  logic [3:0]     led, f_led;
  logic [2047:0]  observe, f_observe;

  assign edge_stop = clock_stop;

  ctrl_harness #(.CLOCK_WAIT(CLOCK_WAIT)) golden (
    .ctrl_clk, .dp_clk, .por, .a_clock_toggle(a_toggle), .b_clock_toggle(b_toggle), .capture_slip(6'b0), .pll_locked,
    .postmortem_in(postmortem), .fiducial_in(fiducial), .detect, .train_result, .loss_seal_ack(seal_ack),
    .req_valid, .req, .rsp_valid, .rsp_data, .rsp_status, .flash_req_valid, .flash_req, .flash_rsp_valid,
    .flash_rsp_data, .flash_rsp_status, .counters_gray, .trigger, .dp_settings, .align, .train_start, .reapply,
    .sram_settings, .net_word, .pulse_info_valid, .pulse_info, .loss_seal_req, .adc_hold, .clock_stop,
    .clock_div_reset, .permit, .led, .trip, .observe
  );

  ctrl_harness #(.CLOCK_WAIT(CLOCK_WAIT)) faulty (
    .ctrl_clk, .dp_clk, .por, .a_clock_toggle(a_toggle), .b_clock_toggle(b_toggle), .capture_slip(6'b0), .pll_locked,
    .postmortem_in(postmortem), .fiducial_in(fiducial), .detect, .train_result, .loss_seal_ack(seal_ack),
    .req_valid, .req, .rsp_valid(f_rsp_valid), .rsp_data(f_rsp_data), .rsp_status(f_rsp_status),
    .flash_req_valid(f_flash_req_valid), .flash_req(f_flash_req), .flash_rsp_valid, .flash_rsp_data,
    .flash_rsp_status, .counters_gray, .trigger(f_trigger), .dp_settings(f_dp_settings), .align(f_align),
    .train_start(f_train_start), .reapply(f_reapply), .sram_settings(f_sram_settings),
    .net_word(f_net_word), .pulse_info_valid(f_pulse_info_valid), .pulse_info(f_pulse_info),
    .loss_seal_req(f_loss_seal_req), .adc_hold(f_adc_hold), .clock_stop(f_clock_stop),
    .clock_div_reset(f_clock_div_reset), .permit(f_permit), .led(f_led), .trip(f_trip), .observe(f_observe)
  );

  // capture model: training answers 40 clocks after its start
  int  train_timer = 0;
  bit  train_ok = 1'b1;
  int  trainings = 0;
  realtime train_done_time = 0;
  longint  train_done_cycle = -1;

  bit  dp_reset_forced = 1'b0;

  always @(posedge dp_clk) begin
    train_result.done <= 1'b0;
    if (adc_hold || dp_reset_forced) begin
      train_timer <= 0;
    end else if (train_start) begin
      train_timer <= 40;
    end else if (train_timer > 0) begin
      train_timer <= train_timer - 1;
      if (train_timer == 1) begin
        train_result.done <= 1'b1;
        train_result.ok <= train_ok;
        for (int lane = 0; lane < 24; lane++) begin
          train_result.result.taps[lane] <= 7'((lane * 5 + trainings) % 128);
          train_result.result.word_offset[lane] <= 2'(lane + trainings);
        end
        train_result.result.pairing <= 2'(trainings);
        train_result.result.fifo_fill <= 3'd4;
        train_result.result.trained <= 1'b1;
        trainings <= trainings + 1;
        train_done_time <= $realtime;
        train_done_cycle <= dp_cycle + 1;
      end
    end
  end

  // sram_clk side of the clock-loss seal
  bit seal_enable = 1'b1;

  always @(posedge ctrl_clk) begin
    if (!loss_seal_req) seal_ack <= 1'b0;
    else if (seal_enable) seal_ack <= 1'b1;
  end

  // flash updater answering after a few cycles
  int flash_timer = 0;

  always @(posedge ctrl_clk) begin
    flash_rsp_valid <= 1'b0;
    if (flash_req_valid) flash_timer <= 6;
    else if (flash_timer > 0) begin
      flash_timer <= flash_timer - 1;
      if (flash_timer == 1) begin
        flash_rsp_valid <= 1'b1;
        flash_rsp_data <= {16'hF1A5, flash_req.addr};
        flash_rsp_status <= 8'd0;
      end
    end
  end

  // cycle counts
  longint dp_cycle = 0;
  longint ctrl_cycle = 0;

  always @(posedge dp_clk) dp_cycle <= dp_cycle + 1;
  always @(posedge ctrl_clk) ctrl_cycle <= ctrl_cycle + 1;

  // record triggers, trips and pulse information
  typedef struct {
    bit     trail;
    longint cycle;
    int     lane;
    longint pulse;
  } trigger_event_t;

  typedef struct {
    longint pulse;
    int     flags;
    longint timestamp;
  } info_event_t;

  trigger_event_t triggers_seen [$];
  longint         trips_seen [$];
  info_event_t    infos_seen [$];
  bit             trip_last = 1'b0;
  realtime        trip_time = 0;
  longint         last_lead_pulse = -1;

  always @(negedge dp_clk) begin
    if (trigger.lead || trigger.trail) begin
      triggers_seen.push_back('{trail: trigger.trail, cycle: dp_cycle, lane: int'(trigger.lane),
                                pulse: longint'(trigger.pulse)});
      if (trigger.lead) last_lead_pulse = longint'(trigger.pulse);
    end
    if (trip && !trip_last) begin
      trips_seen.push_back(dp_cycle);
      trip_time = $realtime;
    end
    trip_last = trip;
  end

  always @(negedge ctrl_clk) begin
    if (pulse_info_valid)
      infos_seen.push_back('{pulse: longint'(pulse_info.pulse), flags: int'(pulse_info.flags),
                             timestamp: longint'(pulse_info.timestamp)});
  end

  // record every tap reload
  longint reapply_cycles [$];

  always @(negedge dp_clk) begin
    if (reapply) reapply_cycles.push_back(dp_cycle);
  end

  // expected reload flag of a leading trigger: 0, 1, or 2 within a few clocks of a window edge
  function automatic int reload_expected(longint cycle);
    int expected;
    expected = 0;
    foreach (reapply_cycles[i]) begin
      if (cycle >= reapply_cycles[i] && cycle <= reapply_cycles[i] + RELOAD_WINDOW - 1) expected = 1;
    end
    foreach (reapply_cycles[i]) begin
      if ((cycle - reapply_cycles[i] >= -3 && cycle - reapply_cycles[i] <= 3)
          || (cycle - reapply_cycles[i] - RELOAD_WINDOW >= -3 && cycle - reapply_cycles[i] - RELOAD_WINDOW <= 3))
        expected = 2;
    end
    return expected;
  endfunction

  // the hold rises only under the seal request, and the request falls only after the hold
  int seal_order_errors = 0;
  int hold_rises = 0;
  int seal_falls = 0;
  logic order_hold_last = 1'b1, order_seal_last = 1'b0;

  always @(negedge ctrl_clk) begin
    if (!por) begin
      if (adc_hold && !order_hold_last) begin
        hold_rises++;
        if (!loss_seal_req) begin
          seal_order_errors++;
          $display("[%0t] ADC domains held without the seal request", $time);
        end
      end
      if (!loss_seal_req && order_seal_last) begin
        seal_falls++;
        if (!(adc_hold && order_hold_last)) begin
          seal_order_errors++;
          $display("[%0t] seal request dropped before the hold", $time);
        end
      end
      if ((loss_seal_req || seal_ack) && !clock_stop) begin
        seal_order_errors++;
        $display("[%0t] edge clocks running during the seal", $time);
      end
      if (clock_div_reset && seal_ack) begin
        seal_order_errors++;
        $display("[%0t] restart before the acknowledge returned to zero", $time);
      end
    end
    order_hold_last = adc_hold;
    order_seal_last = loss_seal_req;
  end

  // dp_clk and port B clock edges during a seal
  int seal_edges = 0;

  always @(posedge dp_clk) if (loss_seal_req || seal_ack) seal_edges++;
  always @(posedge b_clk) if (loss_seal_req || seal_ack) seal_edges++;

  // the freeze level and the first frozen pulse change on the same edge, and only then
  int    freeze_errors = 0;
  int    freeze_rises = 0;
  int    freeze_coincide = 0;
  logic        freeze_frozen_last = 1'b0;
  logic [31:0] freeze_pulse_last = '0;

  always @(negedge ctrl_clk) begin
    if (!por) begin
      if (golden.g_copy[0].control.lead_event && golden.g_copy[0].control.freeze_event
          && !golden.g_copy[0].control.ctrl_voted.frozen)
        freeze_coincide++;
      if (sram_settings.frozen && !freeze_frozen_last) begin
        freeze_rises++;
        if (sram_settings.freeze_pulse != golden.g_copy[0].control.ctrl_q.pulse_count) begin
          freeze_errors++;
          $display("[%0t] freeze_pulse %0d, next pulse %0d", $time, sram_settings.freeze_pulse,
                   golden.g_copy[0].control.ctrl_q.pulse_count);
        end
      end else if (sram_settings.freeze_pulse != freeze_pulse_last) begin
        freeze_errors++;
        $display("[%0t] freeze_pulse changed without the freeze rising", $time);
      end
    end
    freeze_frozen_last = sram_settings.frozen;
    freeze_pulse_last = sram_settings.freeze_pulse;
  end

  // a stop that cuts a pulse in the ctrl_clk cycle in which its number arrives
  int cut_coincide = 0;

  always @(negedge ctrl_clk)
    if (!por && golden.g_copy[0].control.lead_event && golden.g_copy[0].control.cut_event) cut_coincide++;

  // record the sequencer edges
  realtime stop_rise = 0, stop_fall = 0, div_rise = 0, div_fall = 0, hold_rise = 0, hold_fall = 0;
  realtime seal_rise = 0, seal_fall = 0, ack_rise = 0, ack_fall = 0, permit_rise = 0, permit_fall = 0, train_rise = 0;
  logic    stop_last = 0, div_last = 0, hold_last = 1, seal_last = 0, ack_last = 0, permit_last = 0, train_last = 0;

  always @(negedge ctrl_clk) begin
    if (clock_stop && !stop_last) stop_rise = $realtime;
    if (!clock_stop && stop_last) stop_fall = $realtime;
    if (clock_div_reset && !div_last) div_rise = $realtime;
    if (!clock_div_reset && div_last) div_fall = $realtime;
    if (adc_hold && !hold_last) hold_rise = $realtime;
    if (!adc_hold && hold_last) hold_fall = $realtime;
    if (loss_seal_req && !seal_last) seal_rise = $realtime;
    if (!loss_seal_req && seal_last) seal_fall = $realtime;
    if (seal_ack && !ack_last) ack_rise = $realtime;
    if (!seal_ack && ack_last) ack_fall = $realtime;
    if (permit && !permit_last) permit_rise = $realtime;
    if (!permit && permit_last) permit_fall = $realtime;
    stop_last = clock_stop;
    div_last = clock_div_reset;
    hold_last = adc_hold;
    seal_last = loss_seal_req;
    ack_last = seal_ack;
    permit_last = permit;
  end

  int train_starts = 0;

  always @(negedge dp_clk) begin
    if (train_start && !train_last) begin
      train_rise = $realtime;
      train_starts++;
    end
    train_last = train_start;
  end

  // the harness with upsets must match the reference at every edge
  int lockstep_mismatches = 0;

  always @(negedge ctrl_clk) begin
    if (!por && observe != f_observe) begin
      lockstep_mismatches++;
      if (lockstep_mismatches <= 5) $display("[%0t] outputs differ at ctrl_clk", $time);
    end
  end

  always @(negedge dp_clk) begin
    if (!por && observe != f_observe) begin
      lockstep_mismatches++;
      if (lockstep_mismatches <= 5) $display("[%0t] outputs differ at dp_clk", $time);
    end
  end

  // CRC-16/CCITT-FALSE, byte by byte
  function automatic logic [15:0] crc_bytes(input byte unsigned message [], input int count);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int b = 0; b < count; b++) begin
      crc = crc ^ {message[b], 8'h00};
      for (int i = 0; i < 8; i++) crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
    end
    return crc;
  endfunction

  function automatic logic [15:0] request_crc(bit write, logic [15:0] addr, logic [31:0] data);
    byte unsigned message [];
    message = new [7];
    message[0] = {7'b0, write};
    message[1] = addr[15:8];
    message[2] = addr[7:0];
    message[3] = data[31:24];
    message[4] = data[23:16];
    message[5] = data[15:8];
    message[6] = data[7:0];
    return crc_bytes(message, 7);
  endfunction

  // register access through the router
  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] data, input bit corrupt,
                            output logic [31:0] value, output logic [7:0] status, output int latency);
    @(negedge ctrl_clk);
    req_valid = 1'b1;
    req.write = write;
    req.addr = addr;
    req.data = data;
    req.check = request_crc(write, addr, data) ^ (corrupt ? 16'h0400 : 16'h0000);
    @(negedge ctrl_clk);
    req_valid = 1'b0;
    latency = 1;
    while (!rsp_valid && latency < 300) begin
      @(negedge ctrl_clk);
      latency++;
    end
    value = rsp_data;
    status = rsp_status;
    repeat (2) @(negedge ctrl_clk);
  endtask

  task automatic write_reg(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] value;
    logic [7:0]  status;
    int          latency;
    status = 8'd3;
    for (int attempt = 0; attempt < 20 && status == 8'd3; attempt++) begin
      reg_access(1'b1, addr, data, 1'b0, value, status, latency);
      if (status == 8'd3) repeat (10) @(negedge ctrl_clk);
    end
    check("reg_write", status == 8'd0, $sformatf("write %h to %h answered %0d", data, addr, status));
  endtask

  task automatic read_reg(input logic [15:0] addr, output logic [31:0] value);
    logic [7:0] status;
    int         latency;
    reg_access(1'b0, addr, 32'h0, 1'b0, value, status, latency);
    check("reg_read", status == 8'd0, $sformatf("read %h answered %0d", addr, status));
  endtask

  // detect words, one per dp_clk cycle; cycle is the count at the edge that takes the word
  task automatic apply_word(input int freq, input int mag, input bit lead, input bit trail, input int lane,
                            output longint cycle);
    @(negedge dp_clk);
    detect.valid = 1'b1;
    detect.freq = CLK_FREQ_BITS'(freq);
    detect.mag = 16'(mag);
    detect.gate = 1'b1;
    detect.lead = lead;
    detect.trail = trail;
    detect.lane = 3'(lane);
    cycle = dp_cycle + 1;
  endtask

  task automatic end_words();
    @(negedge dp_clk);
    detect = '0;
  endtask

  // Valid words without RF. A pulse takes its number only once its excursion
  // window is confirmed, and a confirmed window takes a new leading edge only
  // after 64 valid clocks below mag_on, so every pulse below starts after
  // these words and its M reaches mag_on at its leading edge.
  localparam int QUIET_WORDS = 70;

  task automatic quiet_words(input int words);
    longint cycle;
    for (int k = 0; k < words; k++) apply_word(1000, 1000, 1'b0, 1'b0, 0, cycle);
  endtask

  // a quiet pulse with its edges at the given words
  task automatic apply_pulse(input int words, input int lead_word, input int trail_word);
    longint cycle;
    quiet_words(QUIET_WORDS);
    for (int k = 0; k < words; k++)
      apply_word(1000, k >= lead_word ? 20000 : 1000, k == lead_word, k == trail_word, 2, cycle);
    end_words();
  endtask

  task automatic wait_ctrl(input int cycles);
    repeat (cycles) @(negedge ctrl_clk);
  endtask

  task automatic wait_dp(input int cycles);
    repeat (cycles) @(negedge dp_clk);
  endtask

  task automatic wait_permit(input int cycles, output bit seen);
    seen = 1'b0;
    for (int i = 0; i < cycles && !seen; i++) begin
      @(negedge ctrl_clk);
      seen = permit;
    end
    wait_ctrl(2);
  endtask

  // power-up: hold, restart the clock dividers, release, train, permit
  task automatic power_up_test();
    logic [31:0] value;
    bit      seen;
    realtime por_release;
    $display("[%0t] power-up", $time);
    wait_ctrl(5);
    check("power_hold", adc_hold && !permit, "ADC domains held and permit low after reset");
    por = 1'b0;
    por_release = $realtime;
    wait_permit(int'(CLOCK_WAIT) + 800, seen);
    check("power_permit", seen, "permit after training");
    check("power_order", stop_rise > 0 && stop_rise < div_rise && div_rise < div_fall && div_fall < stop_fall
                         && stop_fall <= hold_fall && hold_fall < train_rise && train_rise < permit_rise,
          $sformatf("stop %0t div %0t-%0t stop end %0t release %0t train %0t permit %0t", stop_rise, div_rise,
                    div_fall, stop_fall, hold_fall, train_rise, permit_rise));
    check("power_wait", stop_rise - por_release >= CLOCK_WAIT * CTRL_PERIOD, "restart after the clock wait");
    check("power_align", align.trained && align.taps[3] == 7'd15 && align.fifo_fill == 3'd4,
          "training result held as alignment");
    check("reload_after_training", reapply_cycles.size() == 1 && reapply_cycles[0] == train_done_cycle + 1,
          $sformatf("%0d reloads, the first at cycle %0d, training done at %0d", reapply_cycles.size(),
                    reapply_cycles.size() > 0 ? reapply_cycles[0] : -1, train_done_cycle));
    read_reg(REG_TRAIN_STATUS, value);
    check("train_status", value == 32'h0000_0101, $sformatf("training status %h", value));
  endtask

  // register access, checks and routing
  task automatic register_test();
    logic [31:0]   value;
    logic [7:0]    status;
    int            latency;
    net_settings_t sent;
    $display("[%0t] registers", $time);
    reg_access(1'b0, REG_ID, 32'h0, 1'b0, value, status, latency);
    check("reg_id", status == 0 && value == ID_VALUE, $sformatf("ID %h status %0d", value, status));
    check("reg_latency", latency == 3, $sformatf("answer %0d cycles after the request", latency));
    write_reg(REG_MAG_GATE, 32'd2345);
    reg_access(1'b0, REG_MAG_GATE, 32'h0, 1'b0, value, status, latency);
    check("reg_write_read", status == 0 && value == 32'd2345, $sformatf("read back %0d", value));
    wait_ctrl(20);
    check("reg_dp_setting", dp_settings.mag_gate == 16'd2345, "dp_clk settings follow the register");
    reg_access(1'b1, REG_MAG_GATE, 32'd999, 1'b1, value, status, latency);
    check("reg_bad_check", status == 8'd1, $sformatf("bad check answered %0d", status));
    reg_access(1'b0, REG_MAG_GATE, 32'h0, 1'b0, value, status, latency);
    check("reg_bad_check_kept", value == 32'd2345, $sformatf("value %0d after a bad write", value));
    reg_access(1'b0, 16'h0013, 32'h0, 1'b0, value, status, latency);
    check("reg_bad_address", status == 8'd2, $sformatf("unmapped copy address answered %0d", status));
    reg_access(1'b0, 16'h0480, 32'h0, 1'b0, value, status, latency);
    check("reg_bad_address", status == 8'd2, $sformatf("address beyond the map answered %0d", status));
    reg_access(1'b1, REG_PULSE_COUNT, 32'd5, 1'b0, value, status, latency);
    check("reg_refused", status == 8'd3, $sformatf("write to a counter answered %0d", status));
    write_reg(REG_EXC_AVERAGE, 32'd9);
    reg_access(1'b0, REG_EXC_AVERAGE, 32'd0, 1'b0, value, status, latency);
    check("reg_clamp", value == 32'd4, $sformatf("average length clamped to %0d", value));
    write_reg(REG_EXC_FREQ_LOW, 32'hFFF0_0000);
    reg_access(1'b0, REG_EXC_FREQ_LOW, 32'd0, 1'b0, value, status, latency);
    check("reg_clamp", value == 32'hFFF8_0000, $sformatf("frequency limit saturated to %h", value));
    write_reg(REG_EXC_PERSIST, 32'd200);
    reg_access(1'b0, REG_EXC_PERSIST, 32'd0, 1'b0, value, status, latency);
    check("reg_clamp", value == 32'(PERSIST_MAX), $sformatf("persistence clamped to %0d", value));
    reg_access(1'b0, REG_COUNTER_BASE + 16'd5, 32'h0, 1'b0, value, status, latency);
    check("counter_read", status == 0 && value == 32'(5 * 1013 + 7) && latency == 1,
          $sformatf("counter 5 reads %0d status %0d", value, status));
    reg_access(1'b0, REG_COUNTER_BASE + 16'd15, 32'h0, 1'b1, value, status, latency);
    check("counter_read", status == 8'd1, $sformatf("counter read with a bad check answered %0d", status));
    reg_access(1'b0, REG_FLASH_STATUS, 32'h0, 1'b0, value, status, latency);
    check("flash_route", status == 0 && value == {16'hF1A5, REG_FLASH_STATUS},
          $sformatf("flash answered %h", value));
    reg_access(1'b0, REG_LOCAL_IP, 32'h0, 1'b0, value, status, latency);
    collect_net(sent);
    check("reg_default", value == 32'hC0A8010A && sent.local_ip == 32'hC0A8010A && sent.dest_port == 16'd41001,
          $sformatf("local IP %h, sent local IP %h and port %0d", value, sent.local_ip, sent.dest_port));
  endtask

  // assemble the network settings from one pass of the voted byte stream
  task automatic collect_net(output net_settings_t settings);
    logic [NET_BYTES-1:0][7:0] bytes;
    bytes = '0;
    repeat (260) begin
      @(posedge ctrl_clk);
      if (net_word.index < 5'(NET_BYTES)) bytes[5'(NET_BYTES - 1) - net_word.index] = net_word.data;
    end
    settings = bytes;
  endtask

  // trigger and excursion cases from the trigger model
  task automatic scenario_test();
    int          file, count, holdoff, pulse_end, average, persist, freq_low, freq_high, mag_low, mag_high, mag_on;
    int          words, first_pulse, freq, mag, lead, trail, lane, edge_kind, word, pulse;
    string       line, tag, name;
    int          w_freq [$], w_mag [$], w_lead [$], w_trail [$], w_lane [$];
    int          t_edge [$], t_word [$], t_lane [$], t_pulse [$], x_word [$], n_word [$], n_pulse [$];
    longint      cycles [$];
    longint      cycle;
    logic [31:0] trips_before, trips_after;
    bit          seen;
    file = $fopen("tests/cases/ctrl_excursion.txt", "r");
    check("case_file", file != 0, "tests/cases/ctrl_excursion.txt opened");
    if (file == 0) return;
    while ($fgets(line, file) != 0) begin
      count = $sscanf(line, "%s", tag);
      if (count != 1 || tag == "#") continue;
      if (tag == "scenario") begin
        count = $sscanf(line, "%s %s %d %d %d %d %d %d %d %d %d %d %d", tag, name, holdoff, pulse_end, average,
                        persist, freq_low, freq_high, mag_low, mag_high, words, first_pulse, mag_on);
        check("case_file", count == 13, {"scenario line: ", line});
        w_freq.delete(); w_mag.delete(); w_lead.delete(); w_trail.delete(); w_lane.delete();
        t_edge.delete(); t_word.delete(); t_lane.delete(); t_pulse.delete(); x_word.delete();
        n_word.delete(); n_pulse.delete();
      end else if (tag == "w") begin
        count = $sscanf(line, "%s %d %d %d %d %d", tag, freq, mag, lead, trail, lane);
        w_freq.push_back(freq); w_mag.push_back(mag); w_lead.push_back(lead); w_trail.push_back(trail);
        w_lane.push_back(lane);
      end else if (tag == "t") begin
        count = $sscanf(line, "%s %d %d %d %d", tag, edge_kind, word, lane, pulse);
        t_edge.push_back(edge_kind); t_word.push_back(word); t_lane.push_back(lane); t_pulse.push_back(pulse);
      end else if (tag == "n") begin
        count = $sscanf(line, "%s %d %d", tag, word, pulse);
        n_word.push_back(word); n_pulse.push_back(pulse);
      end else if (tag == "x") begin
        count = $sscanf(line, "%s %d", tag, word);
        x_word.push_back(word);
      end else if (tag == "end") begin
        $display("[%0t] scenario %s: %0d words, %0d triggers, %0d trips", $time, name, w_freq.size(),
                 t_edge.size(), x_word.size());
        check("case_file", w_freq.size() == words, "word count");
        write_reg(REG_MAG_ON, 32'(mag_on));
        write_reg(REG_EXC_HOLDOFF, 32'(holdoff));
        write_reg(REG_PULSE_END, 32'(pulse_end));
        write_reg(REG_EXC_AVERAGE, 32'(average));
        write_reg(REG_EXC_PERSIST, 32'(persist));
        write_reg(REG_EXC_FREQ_LOW, 32'(freq_low));
        write_reg(REG_EXC_FREQ_HIGH, 32'(freq_high));
        write_reg(REG_EXC_MAG_LOW, 32'(mag_low));
        write_reg(REG_EXC_MAG_HIGH, 32'(mag_high));
        read_reg(REG_TRIPS, trips_before);
        wait_ctrl(40);

        // Start after the last reload window has closed. A lead inside it ends
        // its check early, which the trigger model does not follow.
        if (reapply_cycles.size() != 0 && dp_cycle < reapply_cycles[$] + RELOAD_WINDOW + 10)
          wait_dp(int'(reapply_cycles[$] + RELOAD_WINDOW + 10 - dp_cycle));
        triggers_seen.delete();
        trips_seen.delete();
        infos_seen.delete();
        cycles.delete();
        for (int k = 0; k < words; k++) begin
          apply_word(w_freq[k], w_mag[k], w_lead[k] != 0, w_trail[k] != 0, w_lane[k], cycle);
          cycles.push_back(cycle);
        end
        end_words();
        wait_ctrl(40);

        // triggers one clock after their word, with the model's pulse numbers and lanes
        check("trigger_match", triggers_seen.size() == t_edge.size(),
              $sformatf("%s: %0d triggers, expected %0d", name, triggers_seen.size(), t_edge.size()));
        for (int i = 0; i < t_edge.size() && i < triggers_seen.size(); i++) begin
          check("trigger_match", triggers_seen[i].trail == (t_edge[i] != 0) && triggers_seen[i].cycle == cycles[t_word[i]]
                                 && triggers_seen[i].lane == t_lane[i] && triggers_seen[i].pulse == longint'(t_pulse[i]),
                $sformatf("%s trigger %0d: cycle %0d lane %0d pulse %0d, expected word %0d (cycle %0d) lane %0d pulse %0d",
                          name, i, triggers_seen[i].cycle, triggers_seen[i].lane, triggers_seen[i].pulse, t_word[i],
                          cycles[t_word[i]], t_lane[i], t_pulse[i]));
        end

        // one pulse_info per numbered pulse, flagged only when its lead came inside a reload window
        check("pulse_info", infos_seen.size() - infos_seen.find_index with (item.flags[PULSE_INTERLOCK]).size()
                            == n_word.size(),
              $sformatf("%s: %0d first reports, expected %0d", name,
                        infos_seen.size() - infos_seen.find_index with (item.flags[PULSE_INTERLOCK]).size(),
                        n_word.size()));
        for (int i = 0, j = 0; i < n_word.size(); i++) begin
          int reload;
          while (j < infos_seen.size() && infos_seen[j].flags[PULSE_INTERLOCK]) j++;
          reload = reload_expected(cycles[n_word[i]]);
          check("pulse_info", j < infos_seen.size() && infos_seen[j].pulse == longint'(n_pulse[i])
                              && (infos_seen[j].flags & ~((1 << PULSE_RELOAD) | (1 << PULSE_RESTART))) == 0
                              && infos_seen[j].flags[PULSE_RESTART] == (n_pulse[i] == 0)
                              && (reload == 2 || infos_seen[j].flags[PULSE_RELOAD] == reload[0]),
                $sformatf("%s: pulse_info for pulse %0d", name, n_pulse[i]));
          j++;
        end

        // trips three clocks after the edge that takes the word reaching the persistence threshold
        if (x_word.size() == 0) begin
          check("trip_none", trips_seen.size() == 0, $sformatf("%s: %0d trips, none expected", name, trips_seen.size()));
          check("trip_none", permit, $sformatf("%s: permit kept", name));
        end else begin
          check("trip_time", trips_seen.size() == x_word.size(),
                $sformatf("%s: %0d trips, expected %0d", name, trips_seen.size(), x_word.size()));
          for (int i = 0; i < x_word.size() && i < trips_seen.size(); i++)
            check("trip_time", trips_seen[i] == cycles[x_word[i]] + 3,
                  $sformatf("%s: trip at cycle %0d, expected word %0d at cycle %0d + 3", name, trips_seen[i],
                            x_word[i], cycles[x_word[i]]));
          check("permit_trip", !permit && permit_fall > trip_time && permit_fall - trip_time < 4 * CTRL_PERIOD,
                $sformatf("%s: permit low %0t after the trip level", name, permit_fall - trip_time));
          $display("[%0t] %s: permit flop low %0.1f ns after the trip level", $time, name, permit_fall - trip_time);
          check("interlock_flag", infos_seen.size() > 0 && infos_seen[$].flags[PULSE_INTERLOCK]
                                  && infos_seen[$].pulse == last_lead_pulse,
                $sformatf("%s: pulse_info marks the trip", name));
          read_reg(REG_TRIPS, trips_after);
          check("trip_count", trips_after == trips_before + 1, $sformatf("%s: trip counter %0d", name, trips_after));
          wait_ctrl(20);
          check("permit_latched", !permit, "permit stays low until the reset command");
          write_reg(REG_CONTROL, 32'h9);
          wait_permit(10, seen);
          check("permit_reset", seen, $sformatf("%s: permit back after the interlock reset", name));
        end
      end
    end
    $fclose(file);
  endtask

  // freeze by the post-mortem input and by command, release, dump slot
  task automatic freeze_test();
    logic [31:0] value;
    longint      cycle;
    bit          release_before, dump_before;
    $display("[%0t] freeze", $time);
    write_reg(REG_EXC_MAG_LOW, 32'd0);
    write_reg(REG_EXC_MAG_HIGH, 32'hFFFF);
    @(negedge ctrl_clk);
    postmortem = 1'b1;
    wait_ctrl(4);
    postmortem = 1'b0;
    wait_ctrl(4);
    read_reg(REG_STATUS, value);
    check("freeze_state", value[2] && sram_settings.frozen && sram_settings.freeze_pulse == 32'(last_lead_pulse + 1),
          $sformatf("frozen from pulse %0d after the post-mortem input", sram_settings.freeze_pulse));
    infos_seen.delete();
    apply_pulse(60, 10, 40);
    wait_ctrl(10);
    check("freeze_flag", infos_seen.size() == 1 && infos_seen[0].flags[PULSE_FROZEN], "pulse marked frozen");
    release_before = sram_settings.release_toggle;
    write_reg(REG_CONTROL, 32'h5);
    wait_ctrl(2);
    check("release_toggle", sram_settings.release_toggle != release_before && !sram_settings.frozen,
          "release toggles and clears the freeze");
    infos_seen.delete();
    apply_pulse(60, 10, 40);
    wait_ctrl(10);
    check("freeze_flag", infos_seen.size() == 1 && !infos_seen[0].flags[PULSE_FROZEN], "pulse after release");
    write_reg(REG_CONTROL, 32'h11);
    infos_seen.delete();
    apply_pulse(60, 10, 40);
    wait_ctrl(10);
    check("freeze_flag", infos_seen.size() == 1 && infos_seen[0].flags[PULSE_FROZEN], "frozen by command");
    write_reg(REG_CONTROL, 32'h5);
    dump_before = sram_settings.dump_toggle;
    write_reg(REG_DUMP_SLOT, 32'd7);
    wait_ctrl(2);
    check("dump_toggle", sram_settings.dump_slot == 5'd7 && sram_settings.dump_toggle != dump_before,
          "dump slot written and toggled");

    // a pulse cut off by clearing run is reported again without a trailing edge
    infos_seen.delete();
    quiet_words(QUIET_WORDS);
    for (int k = 0; k < 30; k++) apply_word(1000, k >= 10 ? 20000 : 1000, k == 10, 1'b0, 1, cycle);
    end_words();
    write_reg(REG_CONTROL, 32'h0);
    wait_ctrl(60);
    check("no_trail_flag", infos_seen.size() == 2 && infos_seen[1].pulse == infos_seen[0].pulse
                           && infos_seen[1].flags[PULSE_NO_TRAIL] && !infos_seen[0].flags[PULSE_NO_TRAIL],
          "pulse cut by a stop marked without a trailing edge");
    write_reg(REG_CONTROL, 32'h1);
    wait_ctrl(60);
    check("no_trail_flag", permit, "permit kept through the stop");
  endtask

  // A freeze set while a pulse takes its number: the report and freeze_pulse
  // must agree. A pulse whose M reaches mag_on at its lead takes its number
  // NUMBER_DELAY clocks after the lead, when its window is confirmed.
  localparam int NUMBER_DELAY = 10;

  task automatic freeze_race_test();
    longint cycle;
    bit     frozen_flag;
    int     lead;
    $display("[%0t] freeze against a leading trigger", $time);
    for (int offset = -8; offset <= 8; offset++) begin
      infos_seen.delete();
      quiet_words(QUIET_WORDS);
      lead = 20 + offset - NUMBER_DELAY;
      for (int k = 0; k < 60; k++) begin
        apply_word(1000, k >= lead ? 20000 : 1000, k == lead, k == 50, 3, cycle);
        if (k == 20) postmortem = 1'b1;
      end
      end_words();
      postmortem = 1'b0;
      wait_ctrl(10);
      frozen_flag = infos_seen.size() > 0 && infos_seen[0].flags[PULSE_FROZEN];
      check("freeze_race", infos_seen.size() == 1 && sram_settings.frozen
                           && sram_settings.freeze_pulse == 32'(infos_seen[0].pulse + (frozen_flag ? 0 : 1)),
            $sformatf("number %0d clocks after the input: pulse %0d frozen %0b, freeze_pulse %0d", offset,
                      infos_seen.size() > 0 ? infos_seen[0].pulse : -1, frozen_flag, sram_settings.freeze_pulse));
      write_reg(REG_CONTROL, 32'h5);
      wait_ctrl(4);
      check("freeze_release", !sram_settings.frozen, "release clears the freeze");
    end
    check("freeze_same_edge", freeze_errors == 0 && freeze_rises >= 19 && freeze_coincide > 0,
          $sformatf("%0d errors over %0d freezes, %0d with a lead in the same cycle", freeze_errors, freeze_rises,
                    freeze_coincide));
  endtask

  // A stop that cuts a pulse as it takes its number: every pulse that is
  // reported must carry the cut in one of its reports. The stop's arrival
  // on dp_clk drifts against the words with the clock phase, so the lead
  // is swept over a wide range to meet it.
  task automatic cut_race_test();
    longint cycle;
    bit     cut_seen;
    $display("[%0t] stop against a pulse's number", $time);
    for (int lead = 0; lead <= 40; lead++) begin
      infos_seen.delete();
      quiet_words(QUIET_WORDS);
      fork
        begin
          for (int k = 0; k < 80; k++) apply_word(1000, k >= lead ? 20000 : 1000, k == lead, 1'b0, 1, cycle);
          end_words();
        end
        write_reg(REG_CONTROL, 32'h0);
      join
      wait_ctrl(40);
      cut_seen = 1'b0;
      foreach (infos_seen[i]) if (infos_seen[i].flags[PULSE_NO_TRAIL]) cut_seen = 1'b1;
      check("cut_race", infos_seen.size() == 0 || cut_seen,
            $sformatf("lead at word %0d: %0d reports, none with the no-trail flag", lead, infos_seen.size()));
      write_reg(REG_CONTROL, 32'h1);
      wait_ctrl(60);
    end
    check("cut_same_cycle", cut_coincide > 0, $sformatf("%0d cuts in the cycle of a number", cut_coincide));
  endtask

  // tap reloads come only once the pulse windows have closed
  task automatic reload_test();
    int     first;
    longint trail_cycle, lead_cycle, reload_cycle;
    $display("[%0t] tap reload", $time);
    wait_dp(int'(RELOAD_DELAY + RELOAD_WINDOW + 100));

    // one reload, a fixed delay after the trailing trigger
    first = reapply_cycles.size();
    triggers_seen.delete();
    infos_seen.delete();
    apply_pulse(60, 10, 40);
    trail_cycle = triggers_seen.size() == 2 ? triggers_seen[1].cycle : 0;
    wait_dp(int'(RELOAD_DELAY - 100));
    check("reload_not_in_pulse", reapply_cycles.size() == first, "no reload at the leading trigger or in the delay");
    wait_dp(200);
    check("reload_after_trail", reapply_cycles.size() == first + 1 && reapply_cycles[$] == trail_cycle + RELOAD_DELAY,
          $sformatf("reload %0d clocks after the trailing trigger", reapply_cycles[$] - trail_cycle));
    check("reload_flag_clear", infos_seen.size() == 1 && !infos_seen[0].flags[PULSE_RELOAD],
          "pulse outside a reload not flagged");

    // a new leading trigger within the delay cancels the reload
    wait_dp(int'(RELOAD_WINDOW + 100));
    first = reapply_cycles.size();
    triggers_seen.delete();
    apply_pulse(60, 10, 40);
    wait_dp(4000);
    apply_pulse(60, 10, 40);
    wait_dp(int'(RELOAD_DELAY + 100));
    check("reload_cancel", triggers_seen.size() == 4 && reapply_cycles.size() == first + 1
                           && reapply_cycles[$] == triggers_seen[3].cycle + RELOAD_DELAY,
          $sformatf("%0d reloads after two pulses 4000 clocks apart", reapply_cycles.size() - first));

    // a leading trigger during a reload is still issued, and flagged
    wait_dp(int'(RELOAD_WINDOW + 100));
    triggers_seen.delete();
    infos_seen.delete();
    apply_pulse(60, 10, 40);
    trail_cycle = triggers_seen[1].cycle;
    reload_cycle = trail_cycle + RELOAD_DELAY;
    wait_dp(int'(reload_cycle + 200 - 10 - dp_cycle));
    apply_pulse(60, 10, 40);
    wait_ctrl(10);
    lead_cycle = triggers_seen.size() == 4 ? triggers_seen[2].cycle : 0;
    check("reload_lead", triggers_seen.size() == 4 && reapply_cycles[$] == reload_cycle
                         && lead_cycle > reload_cycle && lead_cycle < reload_cycle + RELOAD_WINDOW
                         && triggers_seen[2].pulse == triggers_seen[0].pulse + 1,
          $sformatf("leading trigger %0d clocks after the reload", lead_cycle - reload_cycle));
    check("reload_lead_flag", infos_seen.size() == 2 && !infos_seen[0].flags[PULSE_RELOAD]
                              && infos_seen[1].flags[PULSE_RELOAD] && infos_seen[1].pulse == triggers_seen[2].pulse,
          "pulse starting in the reload window flagged");
    wait_dp(int'(RELOAD_DELAY + RELOAD_WINDOW + 100));
  endtask

  // The persistence threshold is clamped in dp_clk as well as at the
  // register. Each run starts after a stop, which closes the window of the
  // last one, so its excursion begins well after the pulse is confirmed.
  localparam int EXCURSION_START = 20;

  task automatic excursion_run(input int length, input string name, input bit expect_trip);
    longint  cycles [$];
    longint  cycle;
    realtime start;
    bit      seen;
    logic [31:0] mag_low;
    write_reg(REG_CONTROL, 32'h0);
    wait_ctrl(60);
    write_reg(REG_CONTROL, 32'h1);
    wait_ctrl(60);
    trips_seen.delete();

    // Close the last window with a quiet run, which the run setting does not
    // do. The window stays armed up to PULSE_END, so the quiet words must not
    // fall below EXC_MAG_LOW.
    read_reg(REG_EXC_MAG_LOW, mag_low);
    write_reg(REG_EXC_MAG_LOW, 32'd0);
    wait_ctrl(60);
    quiet_words(QUIET_WORDS);
    end_words();
    write_reg(REG_EXC_MAG_LOW, mag_low);
    wait_ctrl(60);
    for (int k = 0; k < length + EXCURSION_START + 40; k++) begin
      apply_word(1000, (k >= EXCURSION_START && k < length + EXCURSION_START) ? 5000 : 20000, k == 0,
                 k == length + EXCURSION_START + 30, 0, cycle);
      cycles.push_back(cycle);
      if (k == EXCURSION_START) start = $realtime + 6.25;
    end
    end_words();
    wait_ctrl(20);
    if (!expect_trip) begin
      check(name, trips_seen.size() == 0 && permit, $sformatf("%0d excursion clocks: %0d trips", length,
                                                              trips_seen.size()));
    end else begin
      check(name, trips_seen.size() == 1 && trips_seen[0] == cycles[EXCURSION_START + 47] + 3 && !permit,
            $sformatf("%0d excursion clocks: trip at cycle %0d, expected %0d", length,
                      trips_seen.size() > 0 ? trips_seen[0] : -1, cycles[EXCURSION_START + 47] + 3));
      $display("[%0t] %s: trip flop %0d dp_clk cycles and permit flop %0.1f ns after the first excursion word",
               $time, name, trips_seen.size() > 0 ? trips_seen[0] - cycles[EXCURSION_START] : -1,
               permit_fall - start);
      write_reg(REG_CONTROL, 32'h9);
      wait_permit(10, seen);
    end
  endtask

  task automatic persist_test();
    logic [31:0] value;
    $display("[%0t] persistence clamp", $time);
    write_reg(REG_EXC_AVERAGE, 32'd0);
    write_reg(REG_EXC_HOLDOFF, 32'd0);
    write_reg(REG_PULSE_END, 32'd16000);
    write_reg(REG_EXC_FREQ_LOW, 32'hFFF8_0000);
    write_reg(REG_EXC_FREQ_HIGH, 32'h0007_FFFF);
    write_reg(REG_EXC_MAG_HIGH, 32'hFFFF);
    write_reg(REG_EXC_MAG_LOW, 32'd10000);

    // set a persistence above the clamp in every copy of both harnesses
    @(negedge ctrl_clk);
    golden.g_copy[0].control.ctrl_q.cfg.persist = 6'd63;
    golden.g_copy[1].control.ctrl_q.cfg.persist = 6'd63;
    golden.g_copy[2].control.ctrl_q.cfg.persist = 6'd63;
    faulty.g_copy[0].control.ctrl_q.cfg.persist = 6'd63;
    faulty.g_copy[1].control.ctrl_q.cfg.persist = 6'd63;
    faulty.g_copy[2].control.ctrl_q.cfg.persist = 6'd63;
    write_reg(REG_EXC_HOLDOFF, 32'd0);
    wait_ctrl(20);
    check("persist_clamp", golden.g_copy[0].control.trig_q.settings.persist == 6'd63
                           && golden.g_copy[0].control.trig_q.threshold == 6'(PERSIST_MAX),
          $sformatf("persistence %0d gives the threshold %0d", golden.g_copy[0].control.trig_q.settings.persist,
                    golden.g_copy[0].control.trig_q.threshold));
    excursion_run(47, "persist_clamp", 1'b0);
    excursion_run(48, "persist_clamp", 1'b1);

    // the same through the register clamp
    write_reg(REG_EXC_PERSIST, 32'd63);
    read_reg(REG_EXC_PERSIST, value);
    wait_ctrl(20);
    check("persist_register", value == 32'(PERSIST_MAX) && golden.g_copy[0].control.trig_q.threshold == 6'(PERSIST_MAX),
          $sformatf("persistence register reads %0d", value));
    excursion_run(47, "persist_register", 1'b0);
    excursion_run(48, "persist_register", 1'b1);
    write_reg(REG_EXC_MAG_LOW, 32'd0);
    write_reg(REG_EXC_PERSIST, 32'd28);
    write_reg(REG_EXC_AVERAGE, 32'd4);
  endtask

  // a port clock stops mid-pulse and returns
  task automatic clock_loss_test();
    logic [31:0] value;
    longint      pulse_before, cycle, edges_before;
    realtime     stop_time, start_time, restart_before;
    bit          held_early, seen;
    int          reloads_before, starts_before;
    $display("[%0t] clock loss with the seal acknowledged late", $time);
    quiet_words(QUIET_WORDS);
    for (int k = 0; k < 30; k++) apply_word(1000, k >= 10 ? 20000 : 1000, k == 10, 1'b0, 1, cycle);
    pulse_before = last_lead_pulse;
    infos_seen.delete();
    seal_enable = 1'b0;
    @(negedge dp_clk);
    stop_time = $realtime;
    dp_running = 1'b0;
    b_running = 1'b0;
    wait_ctrl(100);
    check("loss_permit", !permit && permit_fall > stop_time && permit_fall - stop_time < 80 * CTRL_PERIOD,
          $sformatf("permit low %0t after the stop", permit_fall - stop_time));
    check("loss_seal_request", loss_seal_req && seal_rise > stop_time, "seal requested");
    check("loss_clock_stop", clock_stop && stop_rise == seal_rise, "edge clocks stopped with the seal request");

    // the port clocks return while the seal is pending
    dp_running = 1'b1;
    b_running = 1'b1;
    edges_before = dp_cycle;
    held_early = 1'b0;
    for (int i = 0; i < 300; i++) begin
      @(negedge ctrl_clk);
      held_early |= adc_hold;
    end
    check("loss_seal_order", !held_early, "ADC domains not held before the seal acknowledge");
    check("loss_clock_held", clock_stop && dp_cycle == edges_before && seal_edges == 0,
          $sformatf("%0d dp_clk edges while the seal is pending", dp_cycle - edges_before));
    check("loss_flag", infos_seen.size() == 1 && infos_seen[0].pulse == pulse_before
                       && infos_seen[0].flags[PULSE_CLOCK_LOSS] && infos_seen[0].flags[PULSE_NO_TRAIL],
          "pulse in progress marked with the clock loss");
    seal_enable = 1'b1;
    wait_ctrl(10);
    check("loss_seal_order", adc_hold && hold_rise > ack_rise && hold_rise - ack_rise < 4 * CTRL_PERIOD,
          "ADC domains held after the acknowledge");
    check("loss_seal_release", !loss_seal_req && seal_fall > hold_rise, "seal request drops after the hold");
    for (int i = 0; i < 100 && clock_stop; i++) @(negedge ctrl_clk);
    start_time = $realtime;
    check("loss_stop_release", !clock_stop && start_time > ack_fall && ack_fall > seal_fall,
          $sformatf("edge clocks released %0t after the acknowledge fell", start_time - ack_fall));

    $display("[%0t] clock return", $time);
    reloads_before = reapply_cycles.size();
    starts_before = train_starts;
    wait_permit(int'(CLOCK_WAIT) + 800, seen);
    check("recovery_one_training", train_starts == starts_before + 1,
          $sformatf("%0d training starts after the recovery", train_starts - starts_before));
    check("recovery_permit", seen, "permit after recovery");
    check("recovery_order", stop_rise > start_time + CLOCK_WAIT * CTRL_PERIOD && div_rise > stop_rise
                            && div_fall < stop_fall && hold_fall >= stop_fall && train_rise > hold_fall
                            && train_done_time > train_rise && permit_rise > train_done_time,
          "restart, release, train, permit");
    check("reload_after_training", reapply_cycles.size() == reloads_before + 1
                                   && reapply_cycles[$] == train_done_cycle + 1,
          $sformatf("%0d reloads, the last at cycle %0d, training done at %0d", reapply_cycles.size() - reloads_before,
                    reapply_cycles[$], train_done_cycle));
    read_reg(REG_CLOCK_LOSSES, value);
    check("loss_count", value == 32'd1, $sformatf("clock losses %0d", value));
    triggers_seen.delete();
    apply_pulse(60, 10, 40);
    check("pulse_continuity", triggers_seen.size() == 2 && triggers_seen[0].pulse == pulse_before + 1,
          $sformatf("pulse after recovery numbered %0d", triggers_seen.size() > 0 ? triggers_seen[0].pulse : -1));

    $display("[%0t] clock loss without a seal acknowledge", $time);
    seal_enable = 1'b0;
    @(negedge dp_clk);
    dp_running = 1'b0;
    wait_ctrl(40_000);
    check("loss_timeout", !adc_hold && loss_seal_req, "still waiting for the seal after 0.8 ms");
    wait_ctrl(12_000);
    check("loss_timeout", adc_hold && hold_rise - seal_rise >= 50_000 * CTRL_PERIOD
                          && hold_rise - seal_rise <= 50_004 * CTRL_PERIOD,
          $sformatf("hold %0t after the seal request", hold_rise - seal_rise));
    check("timeout_request_held", adc_hold && loss_seal_req && clock_stop,
          "seal request and clock stop kept after the timeout");

    // the clock returns, but the restart waits for the acknowledge
    dp_running = 1'b1;
    restart_before = div_rise;
    wait_ctrl(int'(CLOCK_WAIT) + 400);
    check("timeout_no_restart", div_rise == restart_before && adc_hold && loss_seal_req && clock_stop
                                && seal_edges == 0, "no restart and no clock before the acknowledge");
    seal_enable = 1'b1;
    wait_permit(int'(CLOCK_WAIT) + 800, seen);
    check("recovery_permit", seen, "permit after the second recovery");
    check("restart_after_ack", ack_rise > hold_rise && seal_fall > ack_rise && ack_fall > seal_fall
                               && div_rise > ack_fall + CLOCK_WAIT * CTRL_PERIOD,
          "request held to the acknowledge, restart after the acknowledge returned to zero");
    check("seal_hold_order", seal_order_errors == 0 && hold_rises == 2 && seal_falls == 2,
          $sformatf("%0d ordering errors over %0d holds and %0d seal ends", seal_order_errors, hold_rises,
                    seal_falls));
    check("loss_clock_held", seal_edges == 0, $sformatf("%0d port clock edges during the seals", seal_edges));
  endtask

  // reset the trigger parts of every copy in both harnesses without the hold
  task automatic force_dp_reset(input bit level);
    if (level) begin
      force golden.g_copy[0].control.dp_reset_sync.sync_reset = '1;
      force golden.g_copy[1].control.dp_reset_sync.sync_reset = '1;
      force golden.g_copy[2].control.dp_reset_sync.sync_reset = '1;
      force faulty.g_copy[0].control.dp_reset_sync.sync_reset = '1;
      force faulty.g_copy[1].control.dp_reset_sync.sync_reset = '1;
      force faulty.g_copy[2].control.dp_reset_sync.sync_reset = '1;
    end else begin
      release golden.g_copy[0].control.dp_reset_sync.sync_reset;
      release golden.g_copy[1].control.dp_reset_sync.sync_reset;
      release golden.g_copy[2].control.dp_reset_sync.sync_reset;
      release faulty.g_copy[0].control.dp_reset_sync.sync_reset;
      release faulty.g_copy[1].control.dp_reset_sync.sync_reset;
      release faulty.g_copy[2].control.dp_reset_sync.sync_reset;
    end
    dp_reset_forced = level;
  endtask

  task automatic pulse_dp_reset(input int cycles);
    @(negedge dp_clk);
    force_dp_reset(1'b1);
    wait_dp(cycles);
    force_dp_reset(1'b0);
  endtask

  // reset the trigger parts as a training is requested (1) or 20 clocks into it (2)
  int reset_on = 0;

  always @(posedge golden.g_copy[0].control.ctrl_q.train_request) begin
    if (reset_on == 1) begin
      reset_on = 0;
      pulse_dp_reset(12);
    end
  end

  always @(posedge train_start) begin
    if (reset_on == 2) begin
      reset_on = 0;
      wait_dp(20);
      pulse_dp_reset(10);
    end
  end

  // a dp_clk reset that the copies did not order, in run, with a training
  // request waiting and during a training
  task automatic dp_restart_test();
    logic [31:0] losses_before, value;
    longint      pulse_before, cycle;
    realtime     seal_before, reset_time;
    bit          seen;
    int          starts_before;
    $display("[%0t] trigger parts reset in a pulse", $time);
    read_reg(REG_CLOCK_LOSSES, losses_before);
    quiet_words(QUIET_WORDS);
    for (int k = 0; k < 30; k++) apply_word(1000, k >= 10 ? 20000 : 1000, k == 10, 1'b0, 1, cycle);
    pulse_before = last_lead_pulse;
    infos_seen.delete();
    starts_before = train_starts;
    reset_time = $realtime;
    pulse_dp_reset(10);
    wait_ctrl(40);
    check("restart_loss", !permit && seal_rise > reset_time && seal_rise - reset_time < 10 * CTRL_PERIOD,
          $sformatf("permit low, seal requested %0t after the restart", seal_rise - reset_time));
    check("restart_report", infos_seen.size() == 1 && infos_seen[0].pulse == pulse_before
                            && infos_seen[0].flags[PULSE_NO_TRAIL],
          $sformatf("%0d reports, the pulse in progress reported again without its trailing edge", infos_seen.size()));
    wait_permit(int'(CLOCK_WAIT) + 800, seen);
    check("restart_recovery", seen && train_starts == starts_before + 1,
          $sformatf("permit %0b, %0d training starts after the restart", seen, train_starts - starts_before));
    read_reg(REG_CLOCK_LOSSES, value);
    check("restart_count", value == losses_before + 1, $sformatf("clock losses %0d", value));
    infos_seen.delete();
    triggers_seen.delete();
    apply_pulse(60, 10, 40);
    check("restart_continuity", triggers_seen.size() == 2 && triggers_seen[0].pulse == pulse_before + 1
                                && infos_seen.size() == 1 && infos_seen[0].pulse == pulse_before + 1,
          $sformatf("%0d reports, pulse after the restart numbered %0d", infos_seen.size(),
                    triggers_seen.size() > 0 ? triggers_seen[0].pulse : -1));

    $display("[%0t] trigger parts reset with a training request waiting", $time);
    starts_before = train_starts;
    seal_before = seal_rise;
    reset_on = 1;
    write_reg(REG_CONTROL, 32'h3);
    wait_permit(int'(CLOCK_WAIT) + 800, seen);
    check("request_kept", seen && train_starts == starts_before + 1 && seal_rise == seal_before,
          $sformatf("permit %0b, %0d training starts, no clock loss", seen, train_starts - starts_before));
    wait_ctrl(100);
    check("request_kept", train_starts == starts_before + 1, "no second training");

    $display("[%0t] trigger parts reset in a training", $time);
    starts_before = train_starts;
    reset_on = 2;
    write_reg(REG_CONTROL, 32'h3);
    wait_permit(int'(CLOCK_WAIT) + 800, seen);
    check("training_restart", seen && train_starts == starts_before + 2 && seal_rise > seal_before,
          $sformatf("permit %0b, %0d training starts", seen, train_starts - starts_before));
    read_reg(REG_CLOCK_LOSSES, value);
    check("restart_count", value == losses_before + 2, $sformatf("clock losses %0d", value));
  endtask

  // one upset in every state bit of every copy in turn
  bit traffic_on = 1'b0;

  task automatic traffic();
    longint cycle;
    while (traffic_on) begin
      for (int k = 0; k < 200 && traffic_on; k++)
        apply_word(1000 + ((k * 37) % 400), (k < 5 || k > 120) ? 1000 : (k >= 60 && k < 70) ? 5000 : 20000, k == 5,
                   k == 120, k % 8, cycle);
    end
    end_words();
  endtask

  task automatic register_traffic();
    logic [31:0] value;
    while (traffic_on) begin
      read_reg(REG_STATUS, value);
      write_reg(REG_MAG_ON, 32'd4000 + 32'(ctrl_cycle % 64));
      wait_ctrl(50);
    end
  endtask

  task automatic flip_ctrl(input int copy, input int index);
    logic [CTRL_STATE_BITS-1:0] mask;
    mask = CTRL_STATE_BITS'(1) << index;
    case (copy)
      0: faulty.g_copy[0].control.ctrl_q = ctrl_reg_t'(faulty.g_copy[0].control.ctrl_q ^ mask);
      1: faulty.g_copy[1].control.ctrl_q = ctrl_reg_t'(faulty.g_copy[1].control.ctrl_q ^ mask);
      default: faulty.g_copy[2].control.ctrl_q = ctrl_reg_t'(faulty.g_copy[2].control.ctrl_q ^ mask);
    endcase
  endtask

  task automatic flip_trig(input int copy, input int index);
    logic [TRIG_STATE_BITS-1:0] mask;
    mask = TRIG_STATE_BITS'(1) << index;
    case (copy)
      0: faulty.g_copy[0].control.trig_q = trig_reg_t'(faulty.g_copy[0].control.trig_q ^ mask);
      1: faulty.g_copy[1].control.trig_q = trig_reg_t'(faulty.g_copy[1].control.trig_q ^ mask);
      default: faulty.g_copy[2].control.trig_q = trig_reg_t'(faulty.g_copy[2].control.trig_q ^ mask);
    endcase
  endtask

  function automatic bit states_match();
    return golden.g_copy[0].control.ctrl_q == faulty.g_copy[0].control.ctrl_q
        && golden.g_copy[1].control.ctrl_q == faulty.g_copy[1].control.ctrl_q
        && golden.g_copy[2].control.ctrl_q == faulty.g_copy[2].control.ctrl_q
        && golden.g_copy[0].control.trig_q == faulty.g_copy[0].control.trig_q
        && golden.g_copy[1].control.trig_q == faulty.g_copy[1].control.trig_q
        && golden.g_copy[2].control.trig_q == faulty.g_copy[2].control.trig_q;
  endfunction

  task automatic flip_test();
    int state_mismatches, mismatches_before, flips;
    $display("[%0t] upsets: %0d ctrl_clk and %0d dp_clk state bits per copy", $time, CTRL_STATE_BITS,
             TRIG_STATE_BITS);
    write_reg(REG_EXC_MAG_LOW, 32'd10000);
    traffic_on = 1'b1;
    fork
      traffic();
      register_traffic();
    join_none
    wait_ctrl(50);
    state_mismatches = 0;
    mismatches_before = lockstep_mismatches;
    flips = 0;
    for (int copy = 0; copy < 3; copy++) begin
      for (int index = 0; index < CTRL_STATE_BITS; index++) begin
        @(negedge ctrl_clk);
        flip_ctrl(copy, index);
        flips++;
        wait_ctrl(40);
        if (!states_match()) begin
          state_mismatches++;
          if (state_mismatches <= 5) $display("[%0t] state differs after ctrl_clk bit %0d of copy %0d", $time, index, copy);
        end
      end
      for (int index = 0; index < TRIG_STATE_BITS; index++) begin
        @(negedge dp_clk);
        flip_trig(copy, index);
        flips++;
        wait_ctrl(40);
        if (!states_match()) begin
          state_mismatches++;
          if (state_mismatches <= 5) $display("[%0t] state differs after dp_clk bit %0d of copy %0d", $time, index, copy);
        end
      end
      $display("[%0t] copy %0d: %0d flips so far, %0d output and %0d state mismatches", $time, copy, flips,
               lockstep_mismatches - mismatches_before, state_mismatches);
    end
    traffic_on = 1'b0;
    wait_ctrl(400);
    check("flip_outputs", lockstep_mismatches == mismatches_before,
          $sformatf("%0d flips changed the voted outputs %0d times", flips, lockstep_mismatches - mismatches_before));
    check("flip_state", state_mismatches == 0, $sformatf("%0d flips left %0d differing states", flips, state_mismatches));
  endtask

  // a flip in two copies at once must show, so the comparison can fail
  task automatic double_flip_test();
    int mismatches_before;
    mismatches_before = lockstep_mismatches;
    @(negedge ctrl_clk);
    flip_ctrl(0, $bits(ctrl_reg_t) - 2);
    flip_ctrl(1, $bits(ctrl_reg_t) - 2);
    wait_ctrl(20);
    check("double_flip", lockstep_mismatches > mismatches_before || !states_match(),
          "two upset copies outvote the third");
  endtask

  initial begin
    logic [15:0] vector;
    byte unsigned message [];
    void'($value$plusargs("wrong=%s", wrong_name));
    message = new [9];
    foreach (message[i]) message[i] = byte'(49 + i);
    vector = crc_bytes(message, 9);
    check("crc_vector", vector == 16'h29B1, $sformatf("CRC-16/CCITT-FALSE of 123456789 is %h", vector));

    power_up_test();
    register_test();
    scenario_test();
    freeze_test();
    freeze_race_test();
    cut_race_test();
    reload_test();
    persist_test();
    clock_loss_test();
    dp_restart_test();
    flip_test();
    check("lockstep", lockstep_mismatches == 0, "harnesses never differed before the double upset");
    double_flip_test();

    foreach (passes[name]) $display("  %-20s %0d passed", name, passes[name]);
    if (errors != 0) $fatal(1, "%0d checks failed", errors);
    if (wrong_name != "") $fatal(1, "check %s never ran", wrong_name);
    $display("PASS: all checks passed");
    $finish;
  end

  initial begin
    #100ms;
    $fatal(1, "testbench timed out");
  end

endmodule
