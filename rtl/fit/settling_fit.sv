// Least-squares settling fit

module settling_fit (
  input  logic dp_clk,
  input  logic dp_rst,
  input  algedi_pkg::detect_t detect,
  input  logic detect_dropped,
  input  algedi_pkg::trigger_t trigger_a,
  input  algedi_pkg::trigger_t trigger_b,
  input  algedi_pkg::trigger_t trigger_c,

  input  logic sram_clk,
  input  logic sram_rst,
  // the dump and freeze fields belong to the record manager
  /* verilator lint_off UNUSEDSIGNAL */
  input  algedi_pkg::sram_settings_t settings_a,
  input  algedi_pkg::sram_settings_t settings_b,
  input  algedi_pkg::sram_settings_t settings_c,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic loss_seal_req,
  output logic loss_seal_ack,

  output logic result_valid,
  input  logic result_ready,
  output algedi_pkg::fit_result_t result,

  output logic [15:0] corrected_gray,
  output logic [15:0] uncorrectable_gray,
  output logic [15:0] skipped_gray
);

  import algedi_pkg::*;

  localparam int EVENT_BITS = 34;
  localparam int EVENT_CODE_BITS = EVENT_BITS + secded_pkg::check_bits(EVENT_BITS) + 1;
  localparam int EVENT_ENTRY_BITS = EVENT_BITS + EVENT_CODE_BITS;

  // crossing and port signals
  logic [1:0]  owned, owned_loss, owned_dropped, grab, release_buffer, releasing;
  logic [10:0] owned_count [2];
  logic        seal_now;
  logic        event_valid, event_pop;
  logic [1:0]  port_en, port_we, scrub_en;
  logic [9:0]  port_addr [2];
  logic [35:0] port_wdata, port_rdata [2];
  logic        engine_idle, sweep;
  logic [6:0]  quiet_count;

  // dp_clk side

  // sram_clk reset also clears the writers and the event queue input
  logic sram_rst_dp, window_rst;

  reset_sync sram_reset_dp (.clk(dp_clk), .rst_in(sram_rst), .rst_out(sram_rst_dp));
  assign window_rst = dp_rst || sram_rst_dp;

  // vote the trigger copies and align the detect stream with them; lane, arm, magnitude and edges go unused here
  /* verilator lint_off UNUSEDSIGNAL */
  trigger_t trigger;
  detect_t  detect_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic     dropped_q;

  vote3 #(.WIDTH($bits(trigger_t))) trigger_vote (.a(trigger_a), .b(trigger_b), .c(trigger_c), .y(trigger));

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      detect_q <= '0;
      dropped_q <= 1'b0;
    end else begin
      detect_q <= detect;
      dropped_q <= detect_dropped;
    end
  end

  // window writers, one per edge type
  logic [1:0]  hold_dp, accept, busy_raw, closed_raw, busy_dp, closed_dp, dropped_dp, start;
  logic [1:0]  write_en;
  logic [9:0]  write_addr [2];
  logic [28:0] write_data [2];
  logic [10:0] count_gray [2];
  logic        event_ready;

  // cross the buffer grant as "free", so that a synchronizer in reset reads as held
  logic [1:0] free_dp;

  sync_bits #(.WIDTH(2)) free_sync (.clk(dp_clk), .rst(window_rst), .d(~owned), .q(free_dp));
  assign hold_dp = ~free_dp;

  assign start[0] = trigger.lead && event_ready;
  assign start[1] = trigger.trail && event_ready;

  for (genvar b = 0; b < 2; b++) begin : g_window
    logic [35:0] write_code;
    logic        closed_delay, busy_flag, closed_flag;

    fit_window #(.TRAILING(b == 1)) writer (
      .clk(dp_clk), .rst(window_rst),
      .word_valid(detect_q.valid), .word_freq(detect_q.freq), .word_gate(detect_q.gate), .word_dropped(dropped_q),
      .start(start[b]), .stop(trigger.trail), .hold(hold_dp[b]), .accept(accept[b]),
      .write_en(write_en[b]), .write_addr(write_addr[b]), .write_data(write_data[b]),
      .busy(busy_raw[b]), .closed(closed_raw[b]), .dropped(dropped_dp[b]), .count_gray(count_gray[b])
    );

    // Register both flags before state_sync, because the writer's state
    // decode can glitch on the change from FILL to CLOSED. The closed flag
    // still rises two clocks after the last count change.
    always_ff @(posedge dp_clk or posedge window_rst) begin
      if (window_rst) begin
        closed_delay <= 1'b0;
        busy_flag <= 1'b0;
        closed_flag <= 1'b0;
      end else begin
        closed_delay <= closed_raw[b];
        busy_flag <= busy_raw[b];
        closed_flag <= closed_delay && closed_raw[b];
      end
    end

    assign busy_dp[b] = busy_flag;
    assign closed_dp[b] = closed_flag;

    secded_enc #(.DATA_BITS(29)) encoder (.data(write_data[b]), .code(write_code));

    fit_trace_ram trace (
      .write_clk(dp_clk), .write_en(write_en[b]), .write_addr(write_addr[b]), .write_data(write_code),
      .port_clk(sram_clk), .port_en(port_en[b]), .port_we(port_we[b]), .port_addr(port_addr[b]),
      .port_wdata(port_wdata), .port_rdata(port_rdata[b])
    );
  end

  // edge events in trigger order; an edge that finds all sixteen entries taken gets no window and no result
  logic                        event_push;
  logic [EVENT_BITS-1:0]       event_word, event_backup_out;
  logic [EVENT_CODE_BITS-1:0]  event_code_in, event_code_out;

  assign event_push = trigger.lead || trigger.trail;
  assign event_word = {trigger.trail, !(trigger.lead ? accept[0] : accept[1]), trigger.pulse};

  secded_enc #(.DATA_BITS(EVENT_BITS)) event_encoder (.data(event_word), .code(event_code_in));

  // Store a plain copy of the event beside its codeword. Two flipped bits
  // make the codeword uncorrectable only when both lie in it, and the copy is
  // then whole, so a double error never loses an edge or shifts the later
  // ones onto the wrong trace buffer.
  async_fifo #(.WIDTH(EVENT_ENTRY_BITS), .DEPTH_LOG2(4)) events (
    .wr_clk(dp_clk), .wr_rst(sram_rst_dp), .wr_valid(event_push), .wr_ready(event_ready),
    .wr_data({event_word, event_code_in}),
    .rd_clk(sram_clk), .rd_rst(sram_rst), .rd_valid(event_valid), .rd_ready(event_pop),
    .rd_data({event_backup_out, event_code_out})
  );

  // sram_clk side

  // fit settings, each copy through its own synchronizer, then voted
  localparam int FIT_SETTING_BITS = 20;

  logic [FIT_SETTING_BITS-1:0] fit_copy [3], fit_copy_seen [3];
  logic [FIT_SETTING_BITS-1:0] fit_voted, fit_last, fit_settings;
  logic                        fit_matched;

  assign fit_copy[0] = {settings_a.fit_band, settings_a.fit_smooth_log2};
  assign fit_copy[1] = {settings_b.fit_band, settings_b.fit_smooth_log2};
  assign fit_copy[2] = {settings_c.fit_band, settings_c.fit_smooth_log2};

  for (genvar copy = 0; copy < 3; copy++) begin : g_fit_settings
    sync_bits #(.WIDTH(FIT_SETTING_BITS)) fit_settings_sync (
      .clk(sram_clk), .rst(sram_rst), .d(fit_copy[copy]), .q(fit_copy_seen[copy])
    );
  end

  vote3 #(.WIDTH(FIT_SETTING_BITS)) fit_settings_vote (
    .a(fit_copy_seen[0]), .b(fit_copy_seen[1]), .c(fit_copy_seen[2]), .y(fit_voted)
  );

  // Take the voted settings only after three equal reads. A register write
  // changes a copy's settings on one ctrl_clk edge, and with every routed
  // delay under an sram_clk period the new bits reach the vote within two
  // cycles of each other, so a mix of old and new bits never reads the same
  // three times. The engine samples the settings whenever it takes an edge.
  always_ff @(posedge sram_clk or posedge sram_rst) begin
    if (sram_rst) begin
      fit_last <= '0;
      fit_matched <= 1'b0;
      fit_settings <= '0;
    end else begin
      fit_last <= fit_voted;
      fit_matched <= (fit_voted == fit_last);
      if (fit_matched && fit_voted == fit_last) fit_settings <= fit_voted;
    end
  end

  // writer state seen from sram_clk
  logic [1:0]  busy_seen, closed_seen, dropped_seen;
  logic [10:0] count_seen_gray [2];
  logic [10:0] count_seen [2];

  // A writer's dropped flag changes no later than its closed flag rises, so it is read with it.
  sync_bits #(.WIDTH(6)) state_sync (
    .clk(sram_clk), .rst(sram_rst), .d({busy_dp, closed_dp, dropped_dp}), .q({busy_seen, closed_seen, dropped_seen})
  );

  // Gray counts to binary, registered
  // each binary bit is the XOR of the Gray bits at and above it, a shallow tree per bit
  function automatic logic [10:0] gray_to_binary(logic [10:0] gray);
    logic [10:0] value;
    for (int i = 0; i <= 10; i++) value[i] = ^(gray >> i);
    return value;
  endfunction

  for (genvar b = 0; b < 2; b++) begin : g_count
    sync_bits #(.WIDTH(11)) count_sync (.clk(sram_clk), .rst(sram_rst), .d(count_gray[b]), .q(count_seen_gray[b]));

    always_ff @(posedge sram_clk or posedge sram_rst) begin
      if (sram_rst) count_seen[b] <= '0;
      else count_seen[b] <= gray_to_binary(count_seen_gray[b]);
    end
  end

  // buffer ownership: taken at a closed window or at a seal, given back once the writer is idle
  assign seal_now = loss_seal_req && !loss_seal_ack;

  always_ff @(posedge sram_clk or posedge sram_rst) begin
    if (sram_rst) begin
      owned <= '0;
      owned_loss <= '0;
      owned_dropped <= '0;
      releasing <= '0;
      owned_count[0] <= '0;
      owned_count[1] <= '0;
      loss_seal_ack <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (seal_now && busy_seen[b] && !owned[b]) begin
          owned[b] <= 1'b1;
          owned_count[b] <= count_seen[b];
          owned_loss[b] <= !closed_seen[b];
          owned_dropped[b] <= dropped_seen[b];
        end else if (grab[b] && !owned[b]) begin
          owned[b] <= 1'b1;
          owned_count[b] <= count_seen[b];
          owned_loss[b] <= 1'b0;
          owned_dropped[b] <= dropped_seen[b];
        end
        if (sweep && !owned[b] && closed_seen[b]) begin
          owned[b] <= 1'b1;
          owned_loss[b] <= 1'b0;
          owned_dropped[b] <= 1'b0;
        end
        if (release_buffer[b] || (sweep && (owned[b] || closed_seen[b]))) releasing[b] <= 1'b1;
        if (releasing[b] && !busy_seen[b]) begin
          releasing[b] <= 1'b0;
          owned[b] <= 1'b0;
          owned_loss[b] <= 1'b0;
          owned_dropped[b] <= 1'b0;
        end
      end
      loss_seal_ack <= loss_seal_req;
    end
  end

  // event queue output, registered before and after the decoder
  logic [EVENT_CODE_BITS-1:0] event_code_q;
  logic [EVENT_BITS-1:0]      event_data, event_q, event_backup_d, event_backup_q, event_taken;
  logic                       event_corrected, event_bad, event_valid_d, event_valid_q, event_bad_q;
  logic                       event_corrected_q;
  logic [EVENT_BITS-1:0]      event_engine;
  logic                       event_engine_valid, event_engine_parity, event_engine_bad;
  logic                       event_parity_q, event_backup_parity_q, event_taken_parity;

  secded_dec #(.DATA_BITS(EVENT_BITS)) event_decoder (
    .code(event_code_q), .data(event_data), .corrected(event_corrected), .uncorrectable(event_bad)
  );

  // Take the pulse number's parity from the raw bits and the bit the decoder
  // flips, so that the 32-bit parity tree does not wait behind the correction.
  localparam int EVENT_CHECK_BITS = secded_pkg::check_bits(EVENT_BITS);

  function automatic logic [2**EVENT_CHECK_BITS-1:0] number_positions();
    number_positions = '0;
    for (int i = 0; i < 32; i++) number_positions[secded_pkg::data_position(i)] = 1'b1;
  endfunction

  localparam logic [2**EVENT_CHECK_BITS-1:0] NUMBER_POSITIONS = number_positions();
  logic [EVENT_CHECK_BITS-1:0] event_syndrome;
  logic                        event_number_parity;

  for (genvar c = 0; c < EVENT_CHECK_BITS; c++) begin : g_syndrome
    localparam logic [EVENT_BITS-1:0] MASK = EVENT_BITS'(secded_pkg::check_mask(EVENT_BITS, c));
    assign event_syndrome[c] = event_code_q[EVENT_BITS+c] ^ (^(event_code_q[EVENT_BITS-1:0] & MASK));
  end

  assign event_number_parity = ^event_code_q[31:0] ^ (^event_code_q && NUMBER_POSITIONS[event_syndrome]);

  always_ff @(posedge sram_clk or posedge sram_rst) begin
    if (sram_rst) begin
      event_code_q <= '0;
      event_backup_d <= '0;
      event_valid_d <= 1'b0;
      event_q <= '0;
      event_backup_q <= '0;
      event_backup_parity_q <= 1'b0;
      event_valid_q <= 1'b0;
      event_bad_q <= 1'b0;
      event_corrected_q <= 1'b0;
      event_parity_q <= 1'b0;
    end else begin
      event_code_q <= event_code_out;
      event_backup_d <= event_backup_out;
      event_valid_d <= event_valid && !event_pop;
      event_q <= event_data;
      event_backup_q <= event_backup_d;
      event_backup_parity_q <= ^event_backup_d[31:0];
      // the pulse number's parity travels with it to the record manager
      event_parity_q <= event_number_parity;
      event_valid_q <= event_valid_d && !event_pop;
      event_bad_q <= event_bad;
      event_corrected_q <= event_corrected;
    end
  end

  // Return every trace buffer to its writer once the engine has been idle
  // with an empty event queue for 64 cycles, and every 64 cycles after that.
  // A window's event is in the queue within a few cycles of the trigger that
  // opened it, so such a buffer belongs to no event. Without this, an upset
  // that leaves a window closed and unclaimed, or a buffer owned, refuses
  // every later window of its edge.
  localparam logic [6:0] SWEEP_CYCLES = 7'd64;

  always_ff @(posedge sram_clk or posedge sram_rst) begin
    if (sram_rst) quiet_count <= '0;
    else if (!engine_idle || event_valid || event_valid_d || event_valid_q || event_engine_valid) quiet_count <= '0;
    else if (quiet_count == 7'h7F) quiet_count <= SWEEP_CYCLES;
    else quiet_count <= quiet_count + 7'd1;
  end

  assign sweep = quiet_count == SWEEP_CYCLES;

  // take the copy when the codeword is uncorrectable
  assign event_taken = event_bad_q ? event_backup_q : event_q;
  assign event_taken_parity = event_bad_q ? event_backup_parity_q : event_parity_q;

  // The engine reads the queue head from registers of its own. The queue's
  // output registers stay beside the queue, and without this stage a LUT that
  // joined the head with the engine's state logic was placed between the two,
  // with 9.7 ns of route on the state's path. The stage adds a clock to the
  // time a pop takes to show, which the engine waits for.
  always_ff @(posedge sram_clk or posedge sram_rst) begin
    if (sram_rst) begin
      event_engine <= '0;
      event_engine_valid <= 1'b0;
      event_engine_parity <= 1'b0;
      event_engine_bad <= 1'b0;
    end else begin
      event_engine <= event_taken;
      event_engine_valid <= event_valid_q && !event_pop;
      event_engine_parity <= event_taken_parity;
      event_engine_bad <= event_bad_q;
    end
  end

  // trace buffer second ports, engine first
  logic        engine_read, engine_buffer;
  logic [9:0]  engine_addr;
  logic        scrub_we;
  logic [9:0]  scrub_addr;
  logic [1:0]  engine_port;

  assign engine_port = {engine_read && engine_buffer, engine_read && !engine_buffer};

  for (genvar b = 0; b < 2; b++) begin : g_port
    assign port_en[b] = engine_port[b] || scrub_en[b];
    assign port_we[b] = !engine_port[b] && scrub_en[b] && scrub_we;
    assign port_addr[b] = engine_port[b] ? engine_addr : scrub_addr;
  end

  logic engine_skipped, engine_bad, scrub_corrected;

  fit_engine engine (
    .clk(sram_clk), .rst(sram_rst),
    .event_valid(event_engine_valid), .event_edge(event_engine[33]), .event_skipped(event_engine[32]),
    .event_pulse(event_engine[31:0]), .event_parity(event_engine_parity), .event_uncorrectable(event_engine_bad),
    .event_pop(event_pop),
    .owned(owned & ~releasing), .owned_count(owned_count), .owned_loss(owned_loss), .owned_dropped(owned_dropped),
    .closed_seen(closed_seen), .busy_seen(busy_seen), .grab(grab), .release_buffer(release_buffer),
    .band(fit_settings[19:4]), .smooth_log2(fit_settings[3:0]),
    .read_en(engine_read), .read_buffer(engine_buffer), .read_addr(engine_addr), .read_code(port_rdata),
    .result_valid(result_valid), .result_ready(result_ready), .result(result),
    .skipped_count(engine_skipped), .uncorrectable_count(engine_bad), .idle(engine_idle)
  );

  fit_scrub scrub (
    .clk(sram_clk), .rst(sram_rst),
    .owned(owned), .busy_seen(busy_seen), .count_seen(count_seen), .engine_port(engine_port),
    .port_en(scrub_en), .port_we(scrub_we), .port_addr(scrub_addr), .port_wdata(port_wdata), .port_rdata(port_rdata),
    .corrected(scrub_corrected)
  );

  // error counts, queued so their Gray codes step by one a clock
  event_counter #(.EVENT_BITS(2)) corrected_counter (
    .clk        (sram_clk),
    .rst        (sram_rst),
    .events     (2'(scrub_corrected) + 2'(event_pop && event_corrected_q)),
    .count_gray (corrected_gray)
  );

  event_counter #(.EVENT_BITS(2)) uncorrectable_counter (
    .clk        (sram_clk),
    .rst        (sram_rst),
    .events     (2'(engine_bad) + 2'(event_pop && event_bad_q)),
    .count_gray (uncorrectable_gray)
  );

  // skip count as a Gray code, increment registered first
  logic [15:0] skipped_count;
  logic        skipped_step;

  always_ff @(posedge sram_clk or posedge sram_rst) begin
    if (sram_rst) begin
      skipped_step <= 1'b0;
      skipped_count <= '0;
      skipped_gray <= '0;
    end else begin
      skipped_step <= engine_skipped;
      skipped_count <= skipped_count + 16'(skipped_step);
      skipped_gray <= skipped_count ^ (skipped_count >> 1);
    end
  end

endmodule
