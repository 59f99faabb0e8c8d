// Control copy

(* keep_hierarchy *)
module ctrl_copy
  import algedi_pkg::*;
  import ctrl_pkg::*;
#(
  // COPY only keeps the three instances apart as modules in synthesis
  /* verilator lint_off UNUSEDPARAM */
  parameter int          COPY = 0,
  /* verilator lint_on UNUSEDPARAM */
  parameter logic [23:0] CLOCK_WAIT_DEFAULT = 24'd50_000,
  parameter int          SEG_LOG2 = SEG_CLOCKS_LOG2_FULL
) (
  input  logic                       ctrl_clk,
  input  logic                       dp_clk,
  input  logic                       por,

  // voted state feedback
  output logic [CTRL_VOTED_BITS-1:0] ctrl_state,
  input  logic [CTRL_VOTED_BITS-1:0] ctrl_state_next,
  input  logic [CTRL_VOTED_BITS-1:0] ctrl_state_last,
  output logic [SCRUB_BITS-1:0]      ctrl_scrub,
  input  logic [SCRUB_BITS-1:0]      ctrl_scrub_next,
  input  logic [SCRUB_BITS-1:0]      ctrl_scrub_last,
  output logic [TRIG_VOTED_BITS-1:0] trig_state,
  input  logic [TRIG_VOTED_BITS-1:0] trig_state_next,
  input  logic [TRIG_VOTED_BITS-1:0] trig_state_last,
  output logic [SCRUB_BITS-1:0]      trig_scrub,
  input  logic [SCRUB_BITS-1:0]      trig_scrub_next,
  input  logic [SCRUB_BITS-1:0]      trig_scrub_last,

  // clocks, pins and datapath
  input  logic                       a_clock_toggle,
  input  logic                       b_clock_toggle,
  input  logic [5:0]                 capture_slip,
  input  logic                       pll_locked,
  input  logic                       postmortem_in,
  input  logic                       fiducial_in,
  // the fit reads the gate, the trigger part does not
  /* verilator lint_off UNUSEDSIGNAL */
  input  detect_t                    detect,
  /* verilator lint_on UNUSEDSIGNAL */
  input  train_result_t              train_result,
  input  logic                       loss_seal_ack,

  // register access, ctrl_clk
  input  logic                       req_valid,
  input  reg_req_t                   req,
  output logic                       rsp_valid,
  output logic [31:0]                rsp_data,
  output logic [7:0]                 rsp_status,

  // dp_clk outputs
  output trigger_t                   trigger,
  output dp_settings_t               dp_settings,
  output align_t                     align,
  output logic                       train_start,
  output logic                       reapply,

  // ctrl_clk outputs
  output sram_settings_t             sram_settings,
  output net_word_t                  net_word,
  output logic                       pulse_info_valid,
  output pulse_info_t                pulse_info,
  output logic                       loss_seal_req,
  output logic                       adc_hold,
  output logic                       clock_stop,
  output logic                       clock_div_reset,
  output logic                       permit,
  output logic [3:0]                 led
);

  // watchdog and sequencer timing in ctrl_clk cycles
  localparam logic [6:0]  WATCH_LIMIT = 7'd64;
  localparam logic [23:0] RESTART_STEPS = 24'd16;
  localparam logic [23:0] SETTLE_STEPS = 24'd64;
  localparam logic [23:0] CHECK_STEPS = 24'd4;
  localparam logic [23:0] SEAL_MINIMUM = 24'd32;
  localparam logic [23:0] SEAL_TIMEOUT = 24'd50_000;
  localparam logic [23:0] TRAIN_TIMEOUT = 24'hFF_FFFF;

  // The tap reload waits until the trailing segment's capture and the trailing
  // fit window can both have ended, because it holds the samples invalid.
  localparam int RELOAD_DELAY = 2 ** SEG_LOG2 + BLOCK_CLOCKS * TRACE_BLOCKS;

  // A reload walks every DELAYF over at most 128 taps in about 660 clocks; the
  // window adds the edge latency and some margin.
  localparam logic [RELOAD_WINDOW_BITS-1:0] RELOAD_WINDOW = '1;

  if (RELOAD_DELAY > 2 ** RELOAD_COUNT_BITS) begin : g_reload_delay_check
    $error("reload delay %0d does not fit its counter", RELOAD_DELAY);
  end

  function automatic logic [1:0] gray_to_binary(logic [1:0] gray);
    return {gray[1], gray[1] ^ gray[0]};
  endfunction

  function automatic logic [1:0] gray_increment(logic [1:0] gray);
    logic [1:0] binary;
    binary = gray_to_binary(gray) + 2'd1;
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic signed [19:0] saturate_freq(logic [31:0] data);
    if ($signed(data) > 32'sd524287) return 20'sh7FFFF;
    if ($signed(data) < -32'sd524288) return 20'sh80000;
    return data[19:0];
  endfunction

  ctrl_reg_t ctrl_q;
  trig_reg_t trig_q;

  // reset synchronizers of this copy
  logic ctrl_rst;
  logic dp_rst;

  reset_sync ctrl_reset_sync (.clk(ctrl_clk), .rst_in(por), .rst_out(ctrl_rst));
  reset_sync dp_reset_sync (.clk(dp_clk), .rst_in(por | ctrl_q.adc_hold), .rst_out(dp_rst));

  // voted current state
  ctrl_reg_t ctrl_voted;
  trig_reg_t trig_voted;
  ctrl_reg_t ctrl_d;
  trig_reg_t trig_d;

  localparam int CTRL_PADDED_BITS = CTRL_SLICES * SCRUB_BITS;
  localparam int TRIG_PADDED_BITS = TRIG_SLICES * SCRUB_BITS;

  logic [CTRL_STATE_BITS-1:0]  ctrl_bits;
  logic [TRIG_STATE_BITS-1:0]  trig_bits;
  logic [CTRL_PADDED_BITS-1:0] ctrl_held;
  logic [TRIG_PADDED_BITS-1:0] trig_held;
  // the padding above the held bits is never read back
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CTRL_PADDED_BITS-1:0] ctrl_held_next;
  logic [TRIG_PADDED_BITS-1:0] trig_held_next;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [CTRL_VOTED_BITS-1:0]  ctrl_state_voted;
  logic [TRIG_VOTED_BITS-1:0]  trig_state_voted;
  logic [SCRUB_BITS-1:0]       ctrl_slice_voted, trig_slice_voted;
  logic [CTRL_SLICES-1:0]      ctrl_pointer, ctrl_fix;
  logic [TRIG_SLICES-1:0]      trig_pointer, trig_fix;
  logic [SCRUB_BITS-1:0]       trig_scrub_now;
  logic                        trig_written, trig_written_last;

  assign ctrl_bits = ctrl_q;
  assign trig_bits = trig_q;
  assign ctrl_held = CTRL_PADDED_BITS'(ctrl_bits[CTRL_STATE_BITS-1 -: CTRL_HELD_BITS]);
  assign trig_held = TRIG_PADDED_BITS'(trig_bits[TRIG_STATE_BITS-1 -: TRIG_HELD_BITS]);
  assign ctrl_pointer = ctrl_q.scrub;
  assign trig_pointer = trig_q.scrub;
  assign ctrl_state = ctrl_bits[CTRL_VOTED_BITS-1:0];
  assign trig_state = trig_bits[TRIG_VOTED_BITS-1:0];

  // send the held slice that this copy's one-hot pointer selects
  always_comb begin
    ctrl_scrub = '0;
    for (int slice = 0; slice < CTRL_SLICES; slice++)
      if (ctrl_pointer[slice]) ctrl_scrub |= ctrl_held[slice*SCRUB_BITS +: SCRUB_BITS];
    trig_scrub_now = '0;
    for (int slice = 0; slice < TRIG_SLICES; slice++)
      if (trig_pointer[slice]) trig_scrub_now |= trig_held[slice*SCRUB_BITS +: SCRUB_BITS];
  end

  // The trigger slice leaves this copy from a flop, so the path from one
  // copy's band to the next holds only the voter and the slice write. Each
  // copy then corrects the slice of the previous cycle's pointer, unless the
  // held state was written in that cycle or in this one.
  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      trig_scrub <= '0;
      trig_written_last <= 1'b1;
    end else begin
      trig_scrub <= trig_scrub_now;
      trig_written_last <= trig_written;
    end
  end

  assign ctrl_state_voted = (ctrl_state & ctrl_state_next) | (ctrl_state & ctrl_state_last)
                            | (ctrl_state_next & ctrl_state_last);
  assign trig_state_voted = (trig_state & trig_state_next) | (trig_state & trig_state_last)
                            | (trig_state_next & trig_state_last);
  assign ctrl_slice_voted = (ctrl_scrub & ctrl_scrub_next) | (ctrl_scrub & ctrl_scrub_last)
                            | (ctrl_scrub_next & ctrl_scrub_last);
  assign trig_slice_voted = (trig_scrub & trig_scrub_next) | (trig_scrub & trig_scrub_last)
                            | (trig_scrub_next & trig_scrub_last);

  // Correct only the selected slice of the held state in each cycle. The held
  // state changes only on register writes, settings transfers and training
  // results, so an upset there is gone within one pass of the pointer, and the
  // output voters mask it meanwhile. The next-state logic reads this copy's own
  // held bits, which keeps the slice multiplexer and the voter out of its paths.
  // The history needs no vote because every entry leaves the running sum once,
  // and the sum itself is voted.
  assign ctrl_voted = ctrl_reg_t'({ctrl_bits[CTRL_STATE_BITS-1 -: CTRL_HELD_BITS], ctrl_state_voted});
  assign trig_voted = trig_reg_t'({trig_bits[TRIG_STATE_BITS-1 -: TRIG_FREE_BITS + TRIG_HELD_BITS],
                                   trig_state_voted});

  // synchronize inputs into ctrl_clk
  logic       a_toggle_seen, b_toggle_seen, pll_locked_seen, postmortem_seen, fiducial_seen;
  logic       seal_ack_seen, trip_seen, trip_numbered_seen, trained_seen, train_done_seen, bus_ack_seen, reload_seen;
  logic       train_ack_seen, restarted_seen;
  logic [5:0] slip_seen;
  logic [1:0] lead_seen, trail_seen, cut_seen;
  logic       a_toggle_last, b_toggle_last, postmortem_last, trip_last, train_done_last;
  logic [1:0] lead_last, trail_last, cut_last;

  sync_bits #(.WIDTH(26)) ctrl_input_sync (
    .clk (ctrl_clk),
    .rst (ctrl_rst),
    .d   ({a_clock_toggle, b_clock_toggle, capture_slip, pll_locked, postmortem_in, fiducial_in, loss_seal_ack,
           trig_q.trip, trig_q.window_numbered, trig_q.align.trained, trig_q.lead_gray, trig_q.trail_gray, trig_q.cut_gray,
           trig_q.train_done, trig_q.bus_ack, trig_q.lead_reload, trig_q.train_ack, trig_q.restarted}),
    .q   ({a_toggle_seen, b_toggle_seen, slip_seen, pll_locked_seen, postmortem_seen, fiducial_seen, seal_ack_seen,
           trip_seen, trip_numbered_seen, trained_seen, lead_seen, trail_seen, cut_seen, train_done_seen, bus_ack_seen, reload_seen,
           train_ack_seen, restarted_seen})
  );

  // keep the last synchronized value for edge detection
  always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
    if (ctrl_rst) begin
      a_toggle_last <= 1'b0;
      b_toggle_last <= 1'b0;
      postmortem_last <= 1'b0;
      trip_last <= 1'b0;
      train_done_last <= 1'b0;
      lead_last <= 2'b00;
      trail_last <= 2'b00;
      cut_last <= 2'b00;
    end else begin
      a_toggle_last <= a_toggle_seen;
      b_toggle_last <= b_toggle_seen;
      postmortem_last <= postmortem_seen;
      trip_last <= trip_seen;
      train_done_last <= train_done_seen;
      lead_last <= lead_seen;
      trail_last <= trail_seen;
      cut_last <= cut_seen;
    end
  end

  // synchronize requests into dp_clk
  logic bus_request_seen, train_request_seen;

  sync_bits #(.WIDTH(2)) dp_input_sync (
    .clk (dp_clk),
    .rst (dp_rst),
    .d   ({ctrl_q.bus_request, ctrl_q.train_request}),
    .q   ({bus_request_seen, train_request_seen})
  );

  // Take the router's held request into flops of this copy every cycle, so the
  // nets from the router end at one flop a bit and the decode stays inside
  // the copy. An upset here changes one answer, which the router outvotes.
  reg_req_t request;

  always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
    if (ctrl_rst) request <= '0;
    else request <= req;
  end

  // ctrl_clk next state
  logic              present_a, present_b, clocks_lost, slipped;
  logic              write_ok, known, writable, read_only, check_ok, trig_setting, bus_busy, enable_now;
  logic [31:0]       read_value;
  logic [1:0]        status;
  logic              train_command, release_command, reset_command, freeze_command;
  logic              freeze_event, trip_rise, lead_event, cut_event, train_done_event, pulse_open;
  logic              loss_entry, train_entry, seal_busy, dp_restart;
  logic [1:0]        lead_steps;
  logic [15:0]       reg_addr;
  logic [31:0]       status_word;

  always_comb begin
    ctrl_d = ctrl_voted;
    ctrl_d.scrub = {ctrl_voted.scrub[CTRL_SLICES-2:0], ctrl_voted.scrub[CTRL_SLICES-1]};
    ctrl_d.timestamp = ctrl_voted.timestamp + 64'd1;
    if (ctrl_voted.step != 24'hFF_FFFF) ctrl_d.step = ctrl_voted.step + 24'd1;

    // clock watchdogs
    present_a = ctrl_voted.watch_a != WATCH_LIMIT;
    present_b = ctrl_voted.watch_b != WATCH_LIMIT;
    clocks_lost = !present_a || !present_b;

    // a port clock stop too short for the watchdogs, which shifted the capture
    slipped = vote_bit(slip_seen[0], slip_seen[1], slip_seen[2]) || vote_bit(slip_seen[3], slip_seen[4], slip_seen[5]);
    if (a_toggle_seen != a_toggle_last) ctrl_d.watch_a = 7'd0;
    else if (present_a) ctrl_d.watch_a = ctrl_voted.watch_a + 7'd1;
    if (b_toggle_seen != b_toggle_last) ctrl_d.watch_b = 7'd0;
    else if (present_b) ctrl_d.watch_b = ctrl_voted.watch_b + 7'd1;

    // decode the request, which the router holds until the next one
    reg_addr = request.addr;
    status_word = {17'b0, ctrl_voted.mode, ctrl_voted.cfg.run, fiducial_seen, ctrl_voted.train_failed,
                   ctrl_voted.loss_seal_req, ctrl_voted.adc_hold, pll_locked_seen, present_b, present_a,
                   trained_seen, ctrl_voted.frozen, ctrl_voted.tripped, ctrl_voted.permit};
    known = 1'b1;
    read_only = 1'b0;
    read_value = '0;
    case (reg_addr)
      REG_ID:            begin read_value = ID_VALUE; read_only = 1'b1; end
      REG_VERSION:       begin read_value = VERSION_VALUE; read_only = 1'b1; end
      REG_CONTROL:       read_value = {31'b0, ctrl_voted.cfg.run};
      REG_STATUS:        begin read_value = status_word; read_only = 1'b1; end
      REG_MAG_ON:        read_value = {16'b0, ctrl_voted.cfg.mag_on};
      REG_MAG_OFF:       read_value = {16'b0, ctrl_voted.cfg.mag_off};
      REG_MAG_GATE:      read_value = {16'b0, ctrl_voted.cfg.mag_gate};
      REG_PRETRIGGER:    read_value = {20'b0, ctrl_voted.cfg.pretrigger};
      REG_EXC_FREQ_LOW:  read_value = 32'($signed(ctrl_voted.cfg.freq_low));
      REG_EXC_FREQ_HIGH: read_value = 32'($signed(ctrl_voted.cfg.freq_high));
      REG_EXC_MAG_LOW:   read_value = {16'b0, ctrl_voted.cfg.mag_low};
      REG_EXC_MAG_HIGH:  read_value = {16'b0, ctrl_voted.cfg.mag_high};
      REG_EXC_AVERAGE:   read_value = {29'b0, ctrl_voted.cfg.average_log2};
      REG_EXC_PERSIST:   read_value = {26'b0, ctrl_voted.cfg.persist};
      REG_EXC_HOLDOFF:   read_value = {16'b0, ctrl_voted.cfg.holdoff};
      REG_PULSE_END:     read_value = {16'b0, ctrl_voted.cfg.pulse_end};
      REG_FIT_BAND:      read_value = {16'b0, ctrl_voted.cfg.fit_band};
      REG_FIT_SMOOTH:    read_value = {28'b0, ctrl_voted.cfg.fit_smooth_log2};
      REG_CLOCK_WAIT:    read_value = {8'b0, ctrl_voted.cfg.clock_wait};
      REG_LOCAL_MAC_HI:  read_value = {16'b0, ctrl_voted.cfg.net.local_mac[47:32]};
      REG_LOCAL_MAC_LO:  read_value = ctrl_voted.cfg.net.local_mac[31:0];
      REG_LOCAL_IP:      read_value = ctrl_voted.cfg.net.local_ip;
      REG_DEST_MAC_HI:   read_value = {16'b0, ctrl_voted.cfg.net.dest_mac[47:32]};
      REG_DEST_MAC_LO:   read_value = ctrl_voted.cfg.net.dest_mac[31:0];
      REG_DEST_IP:       read_value = ctrl_voted.cfg.net.dest_ip;
      REG_DEST_PORT:     read_value = {16'b0, ctrl_voted.cfg.net.dest_port};
      REG_DUMP_SLOT:     read_value = {27'b0, ctrl_voted.cfg.dump_slot};
      REG_PULSE_COUNT:   begin read_value = ctrl_voted.pulse_count; read_only = 1'b1; end
      REG_TRIPS:         begin read_value = {16'b0, ctrl_voted.trips}; read_only = 1'b1; end
      REG_CLOCK_LOSSES:  begin read_value = {16'b0, ctrl_voted.clock_losses}; read_only = 1'b1; end
      REG_TRAIN_STATUS:  begin
        read_value = {16'b0, ctrl_voted.trainings, 5'b0, ctrl_voted.train_failed,
                      ctrl_voted.mode == MODE_TRAIN || ctrl_voted.mode == MODE_CHECK, trained_seen};
        read_only = 1'b1;
      end
      default:           known = 1'b0;
    endcase
    writable = known && !read_only;
    trig_setting = (reg_addr >= REG_MAG_ON && reg_addr <= REG_PULSE_END)
                   || (reg_addr == REG_CONTROL && request.data[CONTROL_RUN] != ctrl_voted.cfg.run);

    // refuse a trigger setting while the dp_clk part may be sampling the registers
    bus_busy = !ctrl_voted.adc_hold && (ctrl_voted.bus_phase || bus_ack_seen != ctrl_voted.bus_request);
    check_ok = request_check(request.write, request.addr, request.data) == request.check;
    if (!check_ok) status = RSP_CHECK_FAILED;
    else if (!known) status = RSP_BAD_ADDRESS;
    else if (request.write && (!writable || (trig_setting && bus_busy))) status = RSP_REFUSED;
    else status = RSP_OK;
    write_ok = ctrl_voted.req_pending && request.write && status == RSP_OK;
    ctrl_d.req_pending = req_valid;
    rsp_valid = ctrl_voted.req_pending;
    rsp_data = (request.write || status != RSP_OK) ? request.data : read_value;
    rsp_status = {6'b0, status};

    // apply a write
    train_command = 1'b0;
    release_command = 1'b0;
    reset_command = 1'b0;
    freeze_command = 1'b0;
    if (write_ok) begin
      case (reg_addr)
        REG_CONTROL: begin
          ctrl_d.cfg.run = request.data[CONTROL_RUN];
          train_command = request.data[CONTROL_TRAIN];
          release_command = request.data[CONTROL_RELEASE];
          reset_command = request.data[CONTROL_INTERLOCK_RESET];
          freeze_command = request.data[CONTROL_FREEZE];
        end
        REG_MAG_ON:        ctrl_d.cfg.mag_on = request.data[15:0];
        REG_MAG_OFF:       ctrl_d.cfg.mag_off = request.data[15:0];
        REG_MAG_GATE:      ctrl_d.cfg.mag_gate = request.data[15:0];
        REG_PRETRIGGER:    ctrl_d.cfg.pretrigger = request.data[11:0];
        REG_EXC_FREQ_LOW:  ctrl_d.cfg.freq_low = saturate_freq(request.data);
        REG_EXC_FREQ_HIGH: ctrl_d.cfg.freq_high = saturate_freq(request.data);
        REG_EXC_MAG_LOW:   ctrl_d.cfg.mag_low = request.data[15:0];
        REG_EXC_MAG_HIGH:  ctrl_d.cfg.mag_high = request.data[15:0];
        REG_EXC_AVERAGE:   ctrl_d.cfg.average_log2 = request.data > 32'd4 ? 3'd4 : request.data[2:0];
        REG_EXC_PERSIST:   ctrl_d.cfg.persist = request.data > 32'(PERSIST_MAX) ? 6'(PERSIST_MAX) : request.data[5:0];
        REG_EXC_HOLDOFF:   ctrl_d.cfg.holdoff = request.data[15:0];
        REG_PULSE_END:     ctrl_d.cfg.pulse_end = request.data[15:0];
        REG_FIT_BAND:      ctrl_d.cfg.fit_band = request.data[15:0];
        REG_FIT_SMOOTH:    ctrl_d.cfg.fit_smooth_log2 = request.data[3:0];
        REG_CLOCK_WAIT:    ctrl_d.cfg.clock_wait = request.data[23:0];
        REG_LOCAL_MAC_HI:  ctrl_d.cfg.net.local_mac[47:32] = request.data[15:0];
        REG_LOCAL_MAC_LO:  ctrl_d.cfg.net.local_mac[31:0] = request.data;
        REG_LOCAL_IP:      ctrl_d.cfg.net.local_ip = request.data;
        REG_DEST_MAC_HI:   ctrl_d.cfg.net.dest_mac[47:32] = request.data[15:0];
        REG_DEST_MAC_LO:   ctrl_d.cfg.net.dest_mac[31:0] = request.data;
        REG_DEST_IP:       ctrl_d.cfg.net.dest_ip = request.data;
        REG_DEST_PORT:     ctrl_d.cfg.net.dest_port = request.data[15:0];
        REG_DUMP_SLOT: begin
          ctrl_d.cfg.dump_slot = request.data[4:0];
          ctrl_d.cfg.dump_toggle = !ctrl_voted.cfg.dump_toggle;
        end
        default: ;
      endcase
    end

    // freeze and release
    freeze_event = (postmortem_seen && !postmortem_last) || freeze_command;
    if (release_command) begin
      ctrl_d.frozen = 1'b0;
      ctrl_d.cfg.release_toggle = !ctrl_voted.cfg.release_toggle;
    end
    if (freeze_event && !ctrl_voted.frozen) ctrl_d.frozen = 1'b1;

    // latch a trip until the interlock reset command
    trip_rise = trip_seen && !trip_last;
    ctrl_d.tripped = trip_seen || (ctrl_voted.tripped && !reset_command);
    if (trip_rise) ctrl_d.trips = ctrl_voted.trips + 16'd1;

    // A trigger part that restarts after its training request was taken was
    // reset without the hold. Treat it as a clock loss, so the sram_clk side
    // seals, the ADC domains are held and the lanes are trained again.
    dp_restart = restarted_seen && !ctrl_voted.train_request && !train_ack_seen
                 && (ctrl_voted.mode == MODE_TRAIN || ctrl_voted.mode == MODE_CHECK
                     || ctrl_voted.mode == MODE_FAILED || ctrl_voted.mode == MODE_RUN);

    // sequence power-up, training, run, clock loss and recovery
    train_done_event = (train_done_seen != train_done_last) && !ctrl_voted.adc_hold && !restarted_seen;
    seal_busy = ctrl_voted.loss_seal_req || seal_ack_seen;
    loss_entry = 1'b0;
    train_entry = 1'b0;
    case (ctrl_voted.mode)
      MODE_HOLD: begin
        if (clocks_lost || seal_busy) ctrl_d.step = '0;
        else if (ctrl_voted.step >= ctrl_voted.cfg.clock_wait) begin
          ctrl_d.mode = MODE_RESTART;
          ctrl_d.step = '0;
        end
      end
      MODE_RESTART: begin
        if (clocks_lost) begin
          ctrl_d.mode = MODE_HOLD;
          ctrl_d.step = '0;
        end else if (ctrl_voted.step == RESTART_STEPS - 1) begin
          ctrl_d.mode = MODE_SETTLE;
          ctrl_d.step = '0;
        end
      end
      MODE_SETTLE: begin
        if (clocks_lost) loss_entry = 1'b1;
        else if (ctrl_voted.step == SETTLE_STEPS - 1) train_entry = 1'b1;
      end
      MODE_TRAIN: begin
        if (clocks_lost || dp_restart) loss_entry = 1'b1;
        else if (train_done_event) begin
          ctrl_d.mode = MODE_CHECK;
          ctrl_d.step = '0;
          ctrl_d.trainings = ctrl_voted.trainings + 8'd1;
        end else if (ctrl_voted.step == TRAIN_TIMEOUT) train_entry = 1'b1;
      end
      MODE_CHECK: begin
        if (clocks_lost || dp_restart) loss_entry = 1'b1;
        else if (ctrl_voted.step == CHECK_STEPS - 1) begin
          ctrl_d.mode = trained_seen ? MODE_RUN : MODE_FAILED;
          ctrl_d.train_failed = !trained_seen;
          ctrl_d.step = '0;
        end
      end
      MODE_FAILED: begin
        if (clocks_lost || dp_restart) loss_entry = 1'b1;
        else if (train_command || ctrl_voted.step >= ctrl_voted.cfg.clock_wait) train_entry = 1'b1;
      end
      MODE_RUN: begin
        if (clocks_lost || dp_restart || slipped) loss_entry = 1'b1;
        else if (train_command) train_entry = 1'b1;
      end
      default: begin
        // wait for the sram_clk side to seal, then hold the ADC domains in reset
        if ((seal_ack_seen && ctrl_voted.step >= SEAL_MINIMUM) || ctrl_voted.step == SEAL_TIMEOUT) begin
          ctrl_d.mode = MODE_HOLD;
          ctrl_d.step = '0;
        end
      end
    endcase
    if (loss_entry) begin
      ctrl_d.mode = MODE_LOSS;
      ctrl_d.step = '0;
      ctrl_d.clock_losses = ctrl_voted.clock_losses + 16'd1;
    end

    // Request a training four-phase. The request falls once the trigger part
    // has taken it, so a dp_clk reset after that cannot start another one.
    if (ctrl_voted.train_request && train_ack_seen) ctrl_d.train_request = 1'b0;
    if (train_entry) begin
      ctrl_d.mode = MODE_TRAIN;
      ctrl_d.step = '0;
      ctrl_d.train_request = 1'b1;
    end

    // derive the sequencer outputs from the next mode
    ctrl_d.adc_hold = ctrl_d.mode == MODE_HOLD || ctrl_d.mode == MODE_RESTART;

    // clear the training request under the hold
    if (ctrl_d.adc_hold) ctrl_d.train_request = 1'b0;

    // Keep the seal request up until the hold has been in place for a cycle and
    // the seal is acknowledged, because the segment buffers keep their crossing
    // read sides in reset only while they acknowledge.
    ctrl_d.loss_seal_req = ctrl_d.mode == MODE_LOSS
                           || (ctrl_voted.loss_seal_req && !(ctrl_voted.adc_hold && seal_ack_seen));

    // Stop the edge clocks from the loss until the seal handshake has ended, so a
    // returning port clock cannot run dp_clk during the seal. The stop is lifted
    // in the hold before the restart, because the watchdogs count a divider on
    // the stopped clocks and would never see them return.
    ctrl_d.clock_stop = ctrl_d.mode == MODE_LOSS
                        || (ctrl_d.mode == MODE_HOLD && (ctrl_d.loss_seal_req || seal_ack_seen))
                        || (ctrl_d.mode == MODE_RESTART && ctrl_d.step < 24'd12);
    ctrl_d.clock_div_reset = ctrl_d.mode == MODE_RESTART && ctrl_d.step >= 24'd2 && ctrl_d.step < 24'd8;
    ctrl_d.permit = ctrl_d.mode == MODE_RUN && trained_seen && !clocks_lost && !ctrl_d.tripped;
    ctrl_d.led = {ctrl_d.tripped, ctrl_d.frozen, ctrl_d.mode == MODE_RUN, ctrl_d.permit};

    // Count the pulses that took a number. Count changes during the hold or
    // after a restart of the trigger part come from its reset, and the pulse
    // open before such a restart is judged from the counts of the cycle before.
    lead_steps = (ctrl_voted.adc_hold || restarted_seen) ? 2'd0 : gray_to_binary(lead_seen) - gray_to_binary(lead_last);
    lead_event = lead_steps != 2'd0;
    cut_event = cut_seen != cut_last && !ctrl_voted.adc_hold && !restarted_seen;
    pulse_open = restarted_seen ? lead_last != trail_last : lead_seen != trail_seen;

    // report each pulse at its start, and again when it gains a late flag
    ctrl_d.info_valid = 1'b0;
    if (ctrl_voted.info_gap != 4'hF) ctrl_d.info_gap = ctrl_voted.info_gap + 4'd1;
    if (lead_event) begin
      ctrl_d.info.pulse = ctrl_voted.pulse_count;
      ctrl_d.info.timestamp = ctrl_voted.timestamp;
      ctrl_d.info.flags = '0;
      ctrl_d.info.flags[PULSE_FROZEN] = ctrl_voted.frozen;
      ctrl_d.info.flags[PULSE_RELOAD] = reload_seen;
      ctrl_d.info.flags[PULSE_RESTART] = ctrl_voted.pulse_count == '0;
      // a loss in the pulse's first cycle cuts it too
      if (loss_entry && pulse_open) begin
        ctrl_d.info.flags[PULSE_CLOCK_LOSS] = 1'b1;
        ctrl_d.info.flags[PULSE_NO_TRAIL] = 1'b1;
      end

      // A cut seen with the number belongs to this pulse, because a stop that
      // ends an older pulse holds triggers off for far longer than a cycle.
      if (cut_event) ctrl_d.info.flags[PULSE_NO_TRAIL] = 1'b1;
      ctrl_d.info_valid = 1'b1;
      ctrl_d.info_pending = 1'b0;
      ctrl_d.info_gap = '0;
      ctrl_d.pulse_count = ctrl_voted.pulse_count + 32'(lead_steps);
    end else begin
      // A trip in the window of a pulse that took no number, with the run
      // setting off, belongs to no record. The window's flag is steady for
      // many clocks around the trip, so the skew between the two bits is harmless.
      if (trip_rise && trip_numbered_seen && ctrl_voted.pulse_count != '0 && !ctrl_voted.info.flags[PULSE_INTERLOCK]) begin
        ctrl_d.info.flags[PULSE_INTERLOCK] = 1'b1;
        ctrl_d.info_pending = 1'b1;
      end
      if (loss_entry && pulse_open) begin
        ctrl_d.info.flags[PULSE_CLOCK_LOSS] = 1'b1;
        ctrl_d.info.flags[PULSE_NO_TRAIL] = 1'b1;
        ctrl_d.info_pending = 1'b1;
      end
      if (cut_event && !ctrl_voted.info.flags[PULSE_NO_TRAIL]) begin
        ctrl_d.info.flags[PULSE_NO_TRAIL] = 1'b1;
        ctrl_d.info_pending = 1'b1;
      end
      if (ctrl_voted.info_pending && ctrl_voted.info_gap == 4'hF) begin
        ctrl_d.info_valid = 1'b1;
        ctrl_d.info_pending = 1'b0;
        ctrl_d.info_gap = '0;
      end
    end

    // the first frozen pulse is the next to start, so one that starts in this cycle is not frozen
    if (ctrl_d.frozen && !ctrl_voted.frozen) ctrl_d.freeze_pulse = ctrl_d.pulse_count;

    // Send the trigger settings into dp_clk after a change and after every
    // ADC hold. The excursion check runs in the run state whatever the run
    // setting, which gates only the triggers and numbering.
    enable_now = ctrl_voted.mode == MODE_RUN;
    if (ctrl_voted.bus_phase) begin
      ctrl_d.bus_phase = 1'b0;
      ctrl_d.bus_request = !ctrl_voted.bus_request;
    end else if (!bus_busy && !ctrl_voted.adc_hold
                 && (ctrl_voted.bus_dirty || enable_now != ctrl_voted.bus_enable || ctrl_voted.cfg.run != ctrl_voted.bus_record)) begin
      ctrl_d.bus_phase = 1'b1;
      ctrl_d.bus_enable = enable_now;
      ctrl_d.bus_record = ctrl_voted.cfg.run;
      ctrl_d.bus_dirty = 1'b0;
    end
    if ((write_ok && trig_setting) || ctrl_voted.mode == MODE_RESTART) ctrl_d.bus_dirty = 1'b1;

    // scrub one configuration slice unless a write changes the configuration in this cycle
    ctrl_fix = write_ok ? '0 : ctrl_pointer;
    ctrl_held_next = CTRL_PADDED_BITS'(ctrl_d.cfg);
    for (int slice = 0; slice < CTRL_SLICES; slice++)
      if (ctrl_fix[slice]) ctrl_held_next[slice*SCRUB_BITS +: SCRUB_BITS] = ctrl_slice_voted;
    ctrl_d.cfg = config_t'(ctrl_held_next[CTRL_HELD_BITS-1:0]);
  end

  always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
    if (ctrl_rst) ctrl_q <= ctrl_reset(CLOCK_WAIT_DEFAULT);
    else ctrl_q <= ctrl_d;
  end

  // dp_clk next state
  logic                              lead_free, trail_free;
  logic                              bus_load, enable, recording, lead_now, trail_now, cut_now, armed_now, outside, fire;
  logic                              result_new, reload_now, train_started, number_now, ended_numbered;
  logic                              pulse_on, pulse_off, window_lead, held;
  logic [CLK_FREQ_BITS-1:0]          newest;
  // an average of clock frequencies fits their own width
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [CLK_FREQ_BITS+3:0]   average;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]                        threshold;
  logic [6:0]                        count_next;
  logic [16:0]                       window_reach;
  logic [15:0]                       window_end;

  // Keep the incremented count as a net of its own. Otherwise synthesis
  // folds the lead select into the increment and chains one result bit
  // into the next, which ran across the copy's region behind the enable.
  (* keep *) logic [31:0]            pulse_after;

  assign pulse_after = trig_voted.pulse_count + 32'd1;

  always_comb begin
    trig_d = trig_voted;
    trig_d.scrub = {trig_voted.scrub[TRIG_SLICES-2:0], trig_voted.scrub[TRIG_SLICES-1]};
    trig_d.train_start = 1'b0;
    trig_d.reapply = 1'b0;
    trig_d.trigger.lead = 1'b0;
    trig_d.trigger.trail = 1'b0;

    // load this copy's registers when the request changes; they are stable until the acknowledge
    bus_load = bus_request_seen != trig_voted.bus_ack;
    if (bus_load) begin
      trig_d.settings = trig_settings(ctrl_q.cfg, ctrl_q.bus_enable, ctrl_q.bus_record);
      trig_d.bus_ack = bus_request_seen;
      trig_d.loaded = 1'b1;
      if (!trig_voted.loaded) trig_d.pulse_count = ctrl_q.pulse_count;
    end

    // take a training request and acknowledge it until the request falls
    train_started = train_request_seen && !trig_voted.train_ack;
    if (train_started) begin
      trig_d.train_start = 1'b1;
      trig_d.align.trained = 1'b0;
      trig_d.train_ack = 1'b1;
      trig_d.restarted = 1'b0;
    end else if (!train_request_seen) begin
      trig_d.train_ack = 1'b0;
    end

    // Take the result only as done rises. The capture holds done high until the
    // next start, and its result registers are not protected.
    trig_d.result_done = train_result.done;
    result_new = train_result.done && !trig_voted.result_done;
    if (result_new) begin
      trig_d.align = train_result.result;
      trig_d.align.trained = train_result.ok;
      trig_d.train_done = !trig_voted.train_done;
    end

    // follow the run of valid clocks on one side of mag_on, a clock behind the compare
    enable = trig_voted.enabled;
    recording = trig_voted.recording;
    trig_d.mag_seen = detect.valid;
    trig_d.mag_above = detect.valid && detect.mag >= trig_voted.settings.mag_on;
    if (trig_voted.mag_seen) begin
      if (trig_voted.mag_above != trig_voted.run_above) begin
        trig_d.run_above = trig_voted.mag_above;
        trig_d.run_length = RUN_BITS'(1);
      end else if (trig_voted.run_length != RUN_BITS'(QUIET_CLOCKS)) begin
        trig_d.run_length = trig_voted.run_length + 1'b1;
      end
    end
    pulse_on = trig_voted.run_above && trig_voted.run_length >= RUN_BITS'(CONFIRM_CLOCKS);
    pulse_off = !trig_voted.run_above && trig_voted.run_length == RUN_BITS'(QUIET_CLOCKS);

    // A leading edge restarts the window only while its pulse is unconfirmed
    // or after a quiet run. One datapath upset can fake neither, so a glitch
    // cannot arm a window without RF or move one over the pulse's fall. The
    // restart flag is registered, which keeps the run logic off the edge path.
    window_lead = detect.valid && detect.lead && enable && trig_voted.lead_open;
    held = enable && (trig_voted.confirmed || (trig_voted.window_active && pulse_on));
    trig_d.confirmed = held && !window_lead;
    trig_d.lead_open = !held || pulse_off;

    // The pulse of the last lead takes its number when its window is
    // confirmed, so a phantom lead that is never confirmed leaves the count as
    // it was. The count and the Gray counts step a clock later, which keeps
    // the voted run state and the confirm term off their enables. No window
    // lead can read the stale count in that clock, because the confirm clears
    // the restart flag.
    number_now = held && recording && !trig_voted.confirmed && !window_lead && !trig_voted.numbered;
    if (number_now) trig_d.numbered = 1'b1;
    if (window_lead) trig_d.window_numbered = 1'b0;
    else if (number_now) trig_d.window_numbered = 1'b1;

    // With the run setting off no lead is issued, so no window may take a number.
    if (!recording) trig_d.numbered = 1'b1;
    trig_d.number_step = number_now;
    if (trig_voted.number_step) begin
      trig_d.pulse_count = pulse_after;
      trig_d.lead_gray = gray_increment(trig_voted.lead_gray);
    end

    // A lead that the window takes carries the count. One that the confirmed
    // window does not take, after a glitch inside the pulse, keeps the
    // pulse's own number. The select is registered, so that only the edge
    // and one voter lie ahead of the 32 number flops across the copy's region.
    if (detect.valid && detect.lead && trig_voted.lead_takes_count) trig_d.trigger.pulse = trig_voted.pulse_count;

    // issue lead and trail triggers
    lead_now = detect.valid && detect.lead && recording && !trig_voted.in_pulse;
    trail_now = detect.valid && detect.trail && recording && trig_voted.in_pulse;
    trig_d.trigger.arm = recording;
    cut_now = 1'b0;
    if (lead_now) begin
      trig_d.trigger.lead = 1'b1;
      trig_d.trigger.lane = detect.lane;
      trig_d.in_pulse = 1'b1;
      trig_d.numbered = 1'b0;
      trig_d.lead_reload = trig_voted.reloading;
    end else if (trail_now) begin
      trig_d.trigger.trail = 1'b1;
      trig_d.trigger.lane = detect.lane;
      trig_d.in_pulse = 1'b0;
    end else if (trig_voted.in_pulse && !recording) begin
      // a pulse cut off by a stop or a training ends without its trailing trigger
      trig_d.in_pulse = 1'b0;
      cut_now = 1'b1;
    end

    // Step the trail count once the numbered pulse has ended, never ahead of
    // the lead count. A pulse numbered after its trail, or in the clock of its
    // trail, ends with the lead count's step.
    trig_d.number_ended = number_now && (!trig_voted.in_pulse || trail_now);
    ended_numbered = trig_voted.numbered && (trail_now || cut_now);
    if (ended_numbered || trig_voted.number_ended) trig_d.trail_gray = gray_increment(trig_voted.trail_gray);
    if (trig_voted.numbered && cut_now) trig_d.cut_gray = gray_increment(trig_voted.cut_gray);

    // Reload the taps once the pulse's last window has closed, unless a new
    // pulse starts first. With the run setting off the detector's edges time
    // the reload, because the excursion check still reads the lanes.
    lead_free = !recording && enable && detect.valid && detect.lead;
    trail_free = !recording && enable && detect.valid && detect.trail;
    reload_now = result_new && train_result.ok;
    if (lead_now || lead_free) begin
      trig_d.reload_pending = 1'b0;
    end else if (trail_now || cut_now || trail_free) begin
      trig_d.reload_pending = 1'b1;
      trig_d.reload_count = '0;
    end else if (trig_voted.reload_pending) begin
      if (trig_voted.reload_count == RELOAD_COUNT_BITS'(RELOAD_DELAY - 1)) begin
        trig_d.reload_pending = 1'b0;
        reload_now = 1'b1;
      end else begin
        trig_d.reload_count = trig_voted.reload_count + 1'b1;
      end
    end
    trig_d.reapply = reload_now;

    // mark the window in which a leading trigger can find its samples blanked
    if (reload_now) trig_d.reload_window = RELOAD_WINDOW;
    else if (trig_voted.reload_window != '0) trig_d.reload_window = trig_voted.reload_window - 1'b1;
    // the same as a next window above zero, without the decrement's carry chain behind the triggers
    trig_d.reloading = reload_now || trig_voted.reload_window[RELOAD_WINDOW_BITS-1:1] != '0;

    // A lead taken in a reload window can be up to the whole blank late. End
    // its window pulse_end clocks after the reload was issued, which is no
    // later than after the true edge, so the pulse's own fall is not checked.
    window_reach = 17'(trig_voted.settings.pulse_end) + 17'(trig_voted.reload_window);
    if (!trig_voted.reloading) window_end = trig_voted.settings.pulse_end;
    else if (window_reach > 17'(RELOAD_WINDOW) + 17'd1) window_end = 16'(window_reach - 17'(RELOAD_WINDOW) - 17'd1);
    else window_end = '0;

    // arm the excursion check from holdoff clocks after the window's lead to its end, once confirmed
    armed_now = !window_lead && trig_voted.confirmed && trig_voted.window_active
                && trig_voted.window_count >= trig_voted.settings.holdoff
                && trig_voted.window_count < trig_voted.window_end;
    if (detect.valid) begin
      if (window_lead) begin
        trig_d.window_count = 16'd1;
        trig_d.window_end = window_end;
        trig_d.window_active = 1'b1;
      end else if (trig_voted.window_active && trig_voted.window_count != 16'hFFFF) begin
        trig_d.window_count = trig_voted.window_count + 16'd1;
      end
    end
    if (!enable) trig_d.window_active = 1'b0;

    // running sum of the last 2^average_log2 clock frequencies; the value that leaves the sum
    // is picked a clock ahead, which keeps the tap select out of the adder's clock
    newest = detect.valid ? detect.freq : '0;
    case (trig_voted.settings.average_log2)
      3'd0:    trig_d.leaving = newest;
      3'd1:    trig_d.leaving = trig_voted.history[0];
      3'd2:    trig_d.leaving = trig_voted.history[2];
      3'd3:    trig_d.leaving = trig_voted.history[6];
      default: trig_d.leaving = trig_voted.history[14];
    endcase
    trig_d.history = {trig_voted.history[14:0], newest};
    trig_d.sum = trig_voted.sum + ((CLK_FREQ_BITS+4)'($signed(newest)) - (CLK_FREQ_BITS+4)'($signed(trig_voted.leaving)));
    if (bus_load && ctrl_q.cfg.average_log2 != trig_voted.settings.average_log2) begin
      trig_d.history = '0;
      trig_d.leaving = '0;
      trig_d.sum = '0;
    end
    trig_d.sum_valid = detect.valid;
    trig_d.sum_armed = armed_now;
    trig_d.sum_mag_outside = detect.mag < trig_voted.settings.mag_low || detect.mag > trig_voted.settings.mag_high;

    // divide in its own stage, which keeps the voter, shift and compare out of one clock
    average = trig_voted.sum >>> trig_voted.settings.average_log2;
    trig_d.average = average[CLK_FREQ_BITS-1:0];
    trig_d.average_valid = trig_voted.sum_valid;
    trig_d.average_armed = trig_voted.sum_armed;
    trig_d.average_mag_outside = trig_voted.sum_mag_outside;

    // compare the average with the window
    outside = 20'($signed(trig_voted.average)) < $signed(trig_voted.settings.freq_low)
              || 20'($signed(trig_voted.average)) > $signed(trig_voted.settings.freq_high)
              || trig_voted.average_mag_outside;
    trig_d.exc_valid = trig_voted.average_valid;
    trig_d.excursion = trig_voted.average_valid && trig_voted.average_armed && outside;

    // count consecutive excursion clocks and trip at the threshold
    threshold = (6'd1 << trig_voted.settings.average_log2) + 6'(PERSIST_MARGIN);
    if (trig_voted.settings.persist > threshold) threshold = trig_voted.settings.persist;
    if (threshold > 6'(PERSIST_MAX)) threshold = 6'(PERSIST_MAX);
    trig_d.threshold = threshold;
    count_next = 7'(trig_voted.persist_count) + 7'd1;
    fire = trig_voted.exc_valid && trig_voted.excursion && count_next == 7'(trig_voted.threshold);
    if (trig_voted.exc_valid) begin
      if (!trig_voted.excursion) trig_d.persist_count = '0;
      else if (trig_voted.persist_count != 6'h3F) trig_d.persist_count = count_next[5:0];
    end

    // hold the trip level for eight clocks, at least three ctrl_clk cycles
    if (fire) begin
      trig_d.trip = 1'b1;
      trig_d.trip_hold = 3'd7;
    end else if (trig_voted.trip_hold != '0) begin
      trig_d.trip_hold = trig_voted.trip_hold - 3'd1;
    end else begin
      trig_d.trip = 1'b0;
    end

    // scrub the slice sent in the last cycle unless the settings or alignment are written
    // in this cycle or were in the last
    trig_written = bus_load || result_new || train_started;
    trig_fix = (trig_written || trig_written_last) ? '0
               : {trig_pointer[0], trig_pointer[TRIG_SLICES-1:1]};
    trig_held_next = TRIG_PADDED_BITS'({trig_d.settings, trig_d.align});
    for (int slice = 0; slice < TRIG_SLICES; slice++)
      if (trig_fix[slice]) trig_held_next[slice*SCRUB_BITS +: SCRUB_BITS] = trig_slice_voted;
    {trig_d.settings, trig_d.align} = trig_held_next[TRIG_HELD_BITS-1:0];

    // Register the trigger enable from the next settings, loaded flag and
    // alignment. Read through one voter, it keeps the settings and the
    // alignment off the lead path, which fans out across the copy's region.
    trig_d.enabled = trig_d.settings.enable && trig_d.loaded && trig_d.align.trained;
    trig_d.recording = trig_d.enabled && trig_d.settings.record;

    // decide ahead whether a lead in the next clock takes the count
    trig_d.lead_takes_count = trig_d.recording && !trig_d.in_pulse && trig_d.lead_open;
  end

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) trig_q <= trig_reset();
    else trig_q <= trig_d;
  end

  // outputs straight from this copy's flops, except the register answer
  assign trigger = trig_q.trigger;
  assign align = trig_q.align;
  assign train_start = trig_q.train_start;
  assign reapply = trig_q.reapply;

  // Send the network settings one byte every eight cycles, indexed by the
  // timestamp, instead of 176 wires to the Ethernet side. The word is
  // registered so that it changes once per byte and never glitches.
  logic [4:0]                net_index;
  logic [NET_BYTES-1:0][7:0] net_bytes;

  assign net_index = ctrl_q.timestamp[7:3];
  assign net_bytes = ctrl_q.cfg.net;

  always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
    if (ctrl_rst) net_word <= '0;
    else begin
      net_word.index <= net_index;
      net_word.data <= (net_index < 5'(NET_BYTES)) ? net_bytes[5'(NET_BYTES - 1) - net_index] : 8'd0;
    end
  end

  always_comb begin
    dp_settings.mag_on = trig_q.settings.mag_on;
    dp_settings.mag_off = trig_q.settings.mag_off;
    dp_settings.mag_gate = trig_q.settings.mag_gate;
    dp_settings.pretrigger = trig_q.settings.pretrigger;
    sram_settings.fit_band = ctrl_q.cfg.fit_band;
    sram_settings.fit_smooth_log2 = ctrl_q.cfg.fit_smooth_log2;
    sram_settings.dump_slot = ctrl_q.cfg.dump_slot;
    sram_settings.dump_toggle = ctrl_q.cfg.dump_toggle;
    sram_settings.release_toggle = ctrl_q.cfg.release_toggle;
    sram_settings.frozen = ctrl_q.frozen;
    sram_settings.freeze_pulse = ctrl_q.freeze_pulse;
  end

  assign pulse_info_valid = ctrl_q.info_valid;
  assign pulse_info = ctrl_q.info;
  assign loss_seal_req = ctrl_q.loss_seal_req;
  assign adc_hold = ctrl_q.adc_hold;
  assign clock_stop = ctrl_q.clock_stop;
  assign clock_div_reset = ctrl_q.clock_div_reset;
  assign permit = ctrl_q.permit;
  assign led = ctrl_q.led;

endmodule
