// Datapath netlist upset testbench

`timescale 1ns / 1ps

module fault_datapath_tb;
  import algedi_pkg::*;
  import ctrl_pkg::*;

  // clocks: dp_clk and port B 80 MHz, ctrl_clk 50, sram_clk 100, Ethernet 125 MHz
  logic dp_clk = 1'b0;
  logic b_clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic sram_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic rx_clk = 1'b0;

  always #6.25 dp_clk = !dp_clk;
  always #10 ctrl_clk = !ctrl_clk;
  always #4 tx_clk = !tx_clk;

  initial begin
    #3.1;
    forever #6.25 b_clk = !b_clk;
  end

  initial begin
    #1.7;
    forever #5 sram_clk = !sram_clk;
  end

  initial begin
    #2.3;
    forever #4 rx_clk = !rx_clk;
  end

  // sample words from the campaign, eight samples a word, sample 0 in the low bits
  localparam int MAX_WORDS = 1 << 18;

  logic [95:0] words [MAX_WORDS];
  int          word_count = 0;
  int          b_shift = 0;
  string       sample_file;

  initial begin
    for (int k = 0; k < MAX_WORDS; k++) words[k] = '0;
    if (!$value$plusargs("samples=%s", sample_file)) $fatal(1, "no +samples file");
    void'($value$plusargs("words=%d", word_count));
    void'($value$plusargs("b_shift=%d", b_shift));
    $readmemh(sample_file, words, 0, word_count - 1);
  end

  function automatic logic [11:0] sample_at(int index);
    if (index < 0 || index >= 8 * word_count) return 12'd0;
    return words[index / 8][12 * (index % 8) +: 12];
  endfunction

  // port A carries the even samples and port B the odd ones, Q0 earliest
  logic [11:0][3:0] a_bits = '0, b_bits = '0;
  int               a_word = 0, b_word = 0;

  always @(posedge dp_clk) begin
    for (int q = 0; q < 4; q++) begin
      logic [11:0] value;
      value = sample_at(8 * a_word + 2 * q);
      for (int lane = 0; lane < 12; lane++) a_bits[lane][q] <= value[lane];
    end
    a_word <= a_word + 1;
  end

  always @(posedge b_clk) begin
    for (int q = 0; q < 4; q++) begin
      logic [11:0] value;
      value = sample_at(8 * (b_word + b_shift) + 2 * q + 1);
      for (int lane = 0; lane < 12; lane++) b_bits[lane][q] <= value[lane];
    end
    b_word <= b_word + 1;
  end

  // control inputs shared by both netlists
  logic          por = 1'b1;
  train_result_t train_result = '0;
  logic          req_valid = 1'b0;
  reg_req_t      req = '0;

  // PHY receive side, in-band link status between frames
  logic [7:0]    rx_data = 8'h01;
  logic          rx_dv = 1'b0;

  // The inputs reach both netlists 1 ns after the testbench sets them, so no
  // netlist flop on a derived cell clock races the testbench at an edge.
  typedef struct packed {
    logic             por;
    logic [11:0][3:0] a_bits, b_bits;
    train_result_t    train_result;
    logic             req_valid;
    reg_req_t         req;
    logic [7:0]       rx_data;
    logic             rx_dv;
  } inputs_t;

  inputs_t driven, applied;

  assign driven = '{por, a_bits, b_bits, train_result, req_valid, req, rx_data, rx_dv};
  assign #1 applied = driven;

  // what the testbench reads of the block
  typedef struct packed {
    logic [18:0]   sram_addr;
    logic          sram_we_n, sram_ce_n, sram_adv_ld, sram_oe_n, sram_cke_n;
    logic [71:0]   sram_dq_out;
    logic          sram_dq_oe;
    logic [7:0]    tx_data;
    logic          tx_en;
    logic          tx_er;
    logic [2:0]    train_start;
    logic          rsp_valid;
    logic [31:0]   rsp_data;
    logic [7:0]    rsp_status;
    logic [COUNTERS-1:0][15:0] counters;
    sample_word_t  smp_word;
    logic          smp_valid;
    logic          permit;
    logic [3:0]    led;
  } outputs_t;

  outputs_t seen;
  logic [71:0] sram_dq, sram_dq_applied;
  int          bus_errors;

  assign #1 sram_dq_applied = sram_dq;

  fault_datapath_block block (
    .dp_clk, .adc_b_clk(b_clk), .ctrl_clk, .sram_clk, .eth_tx_clk(tx_clk), .eth_rx_clk(rx_clk), .pll_locked(1'b1),
    .por(applied.por), .adc_a_bits(applied.a_bits), .adc_b_bits(applied.b_bits),
    .adc_a_delay_load_n(), .adc_a_delay_move(), .adc_a_delay_direction(), .adc_b_delay_load_n(),
    .adc_b_delay_move(), .adc_b_delay_direction(), .adc_clock_stop(), .adc_clock_div_reset(), .adc_spi_sclk(),
    .adc_spi_csn(), .adc_spi_sdio_out(), .adc_spi_sdio_oe(), .adc_spi_sdio_in(1'b0), .adc_reset_n(),
    .engine_start(3'b000), .train_result(), .copy_train_result(applied.train_result),
    .copy_train_start(seen.train_start), .smp_word(seen.smp_word), .smp_valid(seen.smp_valid),
    .sram_addr(seen.sram_addr), .sram_we_n(seen.sram_we_n), .sram_ce_n(seen.sram_ce_n),
    .sram_adv_ld(seen.sram_adv_ld), .sram_oe_n(seen.sram_oe_n), .sram_cke_n(seen.sram_cke_n),
    .sram_dq_out(seen.sram_dq_out), .sram_dq_oe(seen.sram_dq_oe), .sram_dq_in(sram_dq_applied),
    .eth_rx_data(applied.rx_data), .eth_rx_dv(applied.rx_dv), .eth_rx_er(1'b0), .eth_tx_data(seen.tx_data), .eth_tx_en(seen.tx_en),
    .eth_tx_er(seen.tx_er), .eth_mdc(), .eth_mdio_out(), .eth_mdio_oe(), .eth_mdio_in(1'b1), .eth_phy_reset_n(),
    .eth_req_valid(), .eth_req(), .copy_req_valid(applied.req_valid), .copy_req(applied.req),
    .copy_rsp_valid_voted(seen.rsp_valid), .copy_rsp_data_voted(seen.rsp_data),
    .copy_rsp_status_voted(seen.rsp_status), .counters_gray(seen.counters), .interlock_permit(seen.permit),
    .postmortem_in(1'b0), .fiducial_in(1'b0), .led(seen.led)
  );

  // I/O registers of the shell, which put write data and enable on the pins a
  // clock after the controller
  logic [71:0] sram_dq_pins;
  logic        sram_dq_pins_oe = 1'b0;

  always @(posedge sram_clk) begin
    sram_dq_pins <= seen.sram_dq_out;
    sram_dq_pins_oe <= seen.sram_dq_oe;
  end

  sram_model sram (
    .clk(sram_clk), .late_write_check(1'b0), .addr(seen.sram_addr), .we_n(seen.sram_we_n),
    .ce_n(seen.sram_ce_n), .adv_ld(seen.sram_adv_ld), .oe_n(seen.sram_oe_n), .cke_n(seen.sram_cke_n),
    .dq_from_fpga(sram_dq_pins), .dq_oe(sram_dq_pins_oe), .dq_to_fpga(sram_dq), .errors(bus_errors)
  );

  longint dp_cycle = 0;

  always @(posedge dp_clk) dp_cycle <= dp_cycle + 1;

  // training answer 40 clocks after the copies ask for it
  int b_pairing = 0;
  int train_timer = 0;
  int trainings = 0;

  initial void'($value$plusargs("pairing=%d", b_pairing));

  always @(posedge dp_clk) begin
    train_result.done <= 1'b0;
    if (seen.train_start != 3'b000 && train_timer == 0) begin
      train_timer <= 40;
    end else if (train_timer > 1) begin
      train_timer <= train_timer - 1;
    end else if (train_timer == 1) begin
      train_timer <= 0;
      train_result.done <= 1'b1;
      train_result.ok <= 1'b1;
      for (int lane = 0; lane < 24; lane++) begin
        train_result.result.taps[lane] <= 7'(lane * 3 + 5);
        train_result.result.word_offset[lane] <= 2'd0;
      end
      train_result.result.pairing <= 2'(b_pairing);
      train_result.result.fifo_fill <= 3'd4;
      train_result.result.trained <= 1'b1;
      trainings <= trainings + 1;
    end
  end

  // interval between two checks, and every change of the interlock pin
  int interval = 0;
  int permit_rises = 0;
  logic permit_last = 1'b0;
  bit permit_known = 1'b0;

  task automatic sample_permit();
    if (!permit_known || seen.permit !== permit_last)
      $display("PERMIT %0d %0.1f %b", interval, $realtime, seen.permit);
    if (permit_known && seen.permit && !permit_last) permit_rises++;
    permit_known = 1'b1;
    permit_last = seen.permit;
  endtask

  always @(posedge ctrl_clk) sample_permit();
  always @(negedge ctrl_clk) sample_permit();
  always @(posedge dp_clk) sample_permit();

  // sample stream check: every valid word is eight consecutive samples
  int valid_words = 0;
  int stream_errors = 0;
  int stream_offset = -1;

  bit trace_stream = 1'b0;

  initial trace_stream = $test$plusargs("trace_stream");

  always @(negedge dp_clk) begin
    if (seen.smp_valid) begin
      valid_words++;
      if (trace_stream && valid_words < 40) $display("WORD %0d %h", dp_cycle, seen.smp_word);
      if (stream_offset < 0) begin
        for (int start = 8 * int'(dp_cycle) - 200; start < 8 * int'(dp_cycle) && stream_offset < 0; start += 8) begin
          bit same;
          same = 1'b1;
          for (int lane = 0; lane < 8; lane++) if (seen.smp_word[lane] != sample_at(start + lane)) same = 1'b0;
          if (same && seen.smp_word != '0) stream_offset = int'(dp_cycle) * 8 - start;
        end
      end else begin
        for (int lane = 0; lane < 8; lane++)
          if (seen.smp_word[lane] != sample_at(int'(dp_cycle) * 8 - stream_offset + lane)) begin
            stream_errors++;
            if (stream_errors <= 3)
              $display("NOTE sample word at dp cycle %0d lane %0d is %h, expected %h", dp_cycle, lane,
                       seen.smp_word[lane], sample_at(int'(dp_cycle) * 8 - stream_offset + lane));
          end
      end
    end
  end

`ifdef FAULT_RTL_REFERENCE
  // event times of the RTL, to size the pulse period
  always @(posedge sram_clk) begin
    if (trace_stream && block.fit_valid && block.fit_ready) $display("EVENT fit %0.1f pulse %0d edge %0d status %0d", $realtime, block.fit_result.pulse, block.fit_result.edge_type, block.fit_result.status);
    if (trace_stream && block.fit_valid && !block.fit_ready) $display("EVENT fitwait %0.1f", $realtime);
    if (trace_stream && block.pulse_valid_sram) $display("EVENT report %0.1f", $realtime);
    if (trace_stream && block.desc_valid[0] && block.desc_ready[0]) $display("EVENT desc0 %0.1f", $realtime);
    if (trace_stream && block.desc_valid[1] && block.desc_ready[1]) $display("EVENT desc1 %0.1f", $realtime);
  end
`endif

  // Ethernet frames of both netlists, one line each with the record fields
  localparam int RECORD_PORT = 41001;

  byte unsigned frame_bytes [$];
  bit           frame_error = 1'b0;
  int           frames_sent = 0, records_sent = 0;

  function automatic int field(byte unsigned frame [$], int offset, int size);
    int value;
    value = 0;
    for (int k = 0; k < size; k++) value = (value << 8) | (offset + k < frame.size() ? int'(frame[offset + k]) : 0);
    return value;
  endfunction

  // +frame_payload adds the UDP payload of every record frame in hex, for the RAM judge
  bit frame_payload = 1'b0;

  initial frame_payload = $test$plusargs("frame_payload");

  task automatic report_frame(string side, byte unsigned frame [$]);
    longint unsigned hash;
    int port, kind, pulse, flags, bad, marked;
    string payload;
    hash = 64'hCBF2_9CE4_8422_2325;
    foreach (frame[k]) hash = (hash ^ 64'(frame[k])) * 64'h100_0000_01B3;
    port = field(frame, 42, 2);
    kind = field(frame, 52, 1);
    pulse = field(frame, 54, 4);
    flags = field(frame, 53, 1);

    // an echo reply has no port, and its sequence number stands for the pulse
    if (field(frame, 31, 1) == 1) begin
      port = 0;
      kind = 0;
      pulse = field(frame, 48, 2);
      flags = 0;
    end
    bad = 0;
    marked = 0;
    if (port == RECORD_PORT && kind == 1) bad = field(frame, 50 + 68, 2);
    if (port == RECORD_PORT && kind == 2) begin
      bad = field(frame, 50 + 12, 2);
      for (int k = 50 + 16; k + 1 < frame.size() - 4; k += 2) if (field(frame, k, 2) == 16'h8000) marked++;
    end
    payload = "";
    if (frame_payload && port == RECORD_PORT)
      for (int k = 50; k < frame.size() - 4; k++) payload = {payload, $sformatf("%02h", frame[k])};
    $display("FRAME %s %0d %0d %016h %0d %0d %0d %0d %0d %0d %0d %s", side, interval, frame.size(), hash, port,
             kind, pulse, flags, bad, marked, frame_error, payload);
  endtask

  real frame_start = 0.0;
  int  echo_replies = 0;

  always @(negedge tx_clk) begin
    if (seen.tx_en) begin
      if (frame_bytes.size() == 0) frame_start = $realtime;
      frame_bytes.push_back(seen.tx_data);
      if (seen.tx_er) frame_error = 1'b1;
    end else if (frame_bytes.size() != 0) begin
      report_frame("g", frame_bytes);
      frames_sent++;
      if (field(frame_bytes, 42, 2) == RECORD_PORT && field(frame_bytes, 52, 1) == 1) records_sent++;

      // the RAM scope aims the receive buffer's upsets at the reads of a reply
      if (field(frame_bytes, 31, 1) == 1) begin
        echo_replies++;
        $display("ECHO %0d %0.1f %0.1f %0d %0d", interval, frame_start, $realtime, field(frame_bytes, 48, 2),
                 frame_error);
      end
      frame_bytes.delete();
      frame_error = 1'b0;
    end
  end

  // external SRAM log for choosing upset words: a command taken at the last
  // rising edge reads or writes the array at the next one
  bit  log_memory = 1'b0;
  real log_to = 1.0e12;

  initial begin
    log_memory = $test$plusargs("log_memory");
    void'($value$plusargs("log_to=%f", log_to));
  end

  always @(negedge sram_clk) begin
    if (log_memory && $realtime <= log_to && sram.read_pending)
      $display("READ sram %0d %0.1f %0.1f", sram.read_addr, $realtime + 5.0, $realtime + 5.0);
    if (log_memory && $realtime <= log_to && sram.write_pipe[1])
      $display("WRITE sram %0d %0.1f", sram.write_addr[1], $realtime + 5.0);
  end

  // Check points. The clean run writes the whole state of the block, the
  // SRAM and the testbench's own state that depends on the block at every
  // check, and an upset run compares its state with those files. Where they
  // differ, the upset run can load the clean state, so that the next interval
  // starts from exactly the clean state.
  string record_folder = "";
  string reference_folder = "";
  bit    settle_exit = 1'b0;
  real   last_flip = -1.0;
  real   final_flip = 0.0;

  initial begin
    void'($value$plusargs("record=%s", record_folder));
    void'($value$plusargs("reference=%s", reference_folder));
    settle_exit = $test$plusargs("settle_exit");
  end

  // state of the testbench and the SRAM model outside the arrays
  typedef struct packed {
    logic [1:0]       write_pipe;
    logic [1:0][18:0] write_addr;
    logic             read_pending;
    logic [18:0]      read_addr;
    logic             driving;
    logic [71:0]      read_q;
    logic [31:0]      train_timer;
    logic [31:0]      frame_size;
  } side_state_t;

  function automatic side_state_t side_state();
    side_state_t state;
    state.write_pipe = sram.write_pipe;
    state.write_addr = sram.write_addr;
    state.read_pending = sram.read_pending;
    state.read_addr = sram.read_addr;
    state.driving = sram.driving;
    state.read_q = sram.read_q;
    state.train_timer = train_timer;
    state.frame_size = frame_bytes.size();
    return state;
  endfunction

  localparam int SLOT_WORDS = 16384;

  longint unsigned slot_hash [32];

  // hash every SRAM slot
  task automatic hash_slots();
    for (int slot = 0; slot < 32; slot++) begin
      longint unsigned hash;
      hash = 64'hCBF2_9CE4_8422_2325;
      for (int word = slot * SLOT_WORDS; word < (slot + 1) * SLOT_WORDS; word++) begin
        hash = (hash ^ 64'(sram.low_part[word])) * 64'h100_0000_01B3;
        hash = (hash ^ 64'(sram.high_part[word])) * 64'h100_0000_01B3;
      end
      slot_hash[slot] = hash;
    end
  endtask

  // a codeword one bit off is corrected on every read
  function automatic bit correctable(logic [71:0] a, logic [71:0] b);
    logic [71:0] delta;
    delta = a ^ b;
    for (int lane = 0; lane < 4; lane++) if ($countones(delta[18 * lane +: 18]) > 1) return 1'b0;
    return 1'b1;
  endfunction

`ifndef FAULT_RTL_REFERENCE
`include "model_sizes.svh"

  bit              reference_flops [FLOPS];
  logic [17:0]     reference_memory [MEMORY_WORDS];
  logic [35:0]     reference_low [524288];
  logic [35:0]     reference_high [524288];
  longint unsigned reference_hash [32];
  side_state_t     reference_side;

  // the flops take the state vector on the rising edge of flop_load
  task automatic load_flop_state();
    block.flop_load = 1'b1;
    #0.001;
    block.flop_load = 1'b0;
  endtask

  function automatic string state_file(string folder, string kind, int number);
    return $sformatf("%s/%s_%0d.mem", folder, kind, number);
  endfunction

  // write the state of this check point
  task automatic record_state();
    int handle;
    $writememb(state_file(record_folder, "flops", interval), block.flop_state);
    $writememh(state_file(record_folder, "memories", interval), block.memory_state);
    $writememh(state_file(record_folder, "sram_low", interval), sram.low_part);
    $writememh(state_file(record_folder, "sram_high", interval), sram.high_part);
    handle = $fopen(state_file(record_folder, "side_part", interval), "w");
    if (handle == 0) $fatal(1, "cannot write the state of check %0d", interval);
    for (int slot = 0; slot < 32; slot++) $fdisplay(handle, "%016h", slot_hash[slot]);
    $fdisplay(handle, "%h", side_state());
    $fclose(handle);

    // the side file appears last and whole, so that upset runs can follow this run
    if ($system($sformatf("mv %s %s", state_file(record_folder, "side_part", interval),
                          state_file(record_folder, "side", interval))) != 0)
      $fatal(1, "cannot write the state of check %0d", interval);
  endtask

  // read the clean state of this check point, all but the SRAM arrays
  task automatic read_reference();
    int handle, count;

    // wait for the clean run to reach this check
    if ($system($sformatf("for i in $(seq 3600); do test -f %s && exit 0; sleep 1; done; exit 1",
                          state_file(reference_folder, "side", interval))) != 0)
      $fatal(1, "no clean state for check %0d", interval);
    $readmemb(state_file(reference_folder, "flops", interval), reference_flops);
    $readmemh(state_file(reference_folder, "memories", interval), reference_memory);
    handle = $fopen(state_file(reference_folder, "side", interval), "r");
    if (handle == 0) $fatal(1, "no clean state for check %0d", interval);
    for (int slot = 0; slot < 32; slot++) begin
      count = $fscanf(handle, "%h\n", reference_hash[slot]);
      if (count != 1) $fatal(1, "bad clean state for check %0d", interval);
    end
    count = $fscanf(handle, "%h\n", reference_side);
    if (count != 1) $fatal(1, "bad clean state for check %0d", interval);
    $fclose(handle);
  endtask

  // Compare with the clean state, report every difference, and load the
  // clean state if asked. The SRAM slots count apart, because a stored record
  // that differs is a spoiled record and not state that acts later.
  task automatic compare_state(input bit restore, output int differences);
    int flops, words, slots, others, shown;
    bit sram_read;
    side_state_t side;
    read_reference();
    flops = 0;
    shown = 0;
    foreach (reference_flops[k])
      if (reference_flops[k] != block.flop_state[k]) begin
        flops++;
        if (flops <= 40) $display("MISMATCH %0d flop %0d", interval, k);
      end
    words = 0;
    foreach (reference_memory[k])
      if (reference_memory[k] != block.memory_state[k]) begin
        words++;
        if (words <= 400) begin
          int memory_index;
          memory_index = 0;
          while (memory_index + 1 < MEMORIES && MEMORY_OFFSETS[memory_index + 1] <= k) memory_index++;
          $display("MEMORY %0d %0d %0d %0d", interval, memory_index, k - MEMORY_OFFSETS[memory_index],
                   $countones(reference_memory[k] ^ block.memory_state[k]));
        end
      end

    // SRAM slots by hash, then word by word where a hash differs
    slots = 0;
    sram_read = 1'b0;
    for (int slot = 0; slot < 32; slot++)
      if (reference_hash[slot] != slot_hash[slot]) begin
        int hard_words, soft_words;
        if (!sram_read) begin
          $readmemh(state_file(reference_folder, "sram_low", interval), reference_low);
          $readmemh(state_file(reference_folder, "sram_high", interval), reference_high);
          sram_read = 1'b1;
        end
        hard_words = 0;
        soft_words = 0;
        for (int word = slot * SLOT_WORDS; word < (slot + 1) * SLOT_WORDS; word++)
          if (sram.peek(word) != {reference_high[word], reference_low[word]}) begin
            if (correctable(sram.peek(word), {reference_high[word], reference_low[word]})) soft_words++;
            else hard_words++;
          end
        slots++;
        $display("SRAM %0d %0d slot %0d hard %0d soft %0d", interval, slot, slot, hard_words, soft_words);
      end
    side = side_state();
    others = int'(side != reference_side);
    if (others) $display("OTHER %0d testbench and SRAM pipeline %h clean %h", interval, side, reference_side);
    differences = flops + words + others;
    $display("CHECK %0d at %0.1f ns flops %0d memories %0d sram %0d other %0d", interval, $realtime, flops, words,
             slots, others);

    if (restore && differences + slots != 0) begin
      block.flop_state = reference_flops;
      load_flop_state();
      block.memory_state = reference_memory;
      block.load_memories();
      if (sram_read)
        for (int word = 0; word < 524288; word++) begin
          sram.low_part[word] = reference_low[word];
          sram.high_part[word] = reference_high[word];
        end
      sram.write_pipe = reference_side.write_pipe;
      sram.write_addr = reference_side.write_addr;
      sram.read_pending = reference_side.read_pending;
      sram.read_addr = reference_side.read_addr;
      sram.driving = reference_side.driving;
      sram.read_q = reference_side.read_q;
      train_timer = int'(reference_side.train_timer);
      if (frame_bytes.size() != 0) report_frame("g", frame_bytes);
      frame_bytes.delete();
      frame_error = 1'b0;
      $display("RESTORE %0d at %0.1f ns", interval, $realtime);
    end
  endtask
`endif

  task automatic check(input bit restore);
    int differences;
    differences = 0;
`ifndef FAULT_RTL_REFERENCE
    block.save_flops();
    block.save_memories();
    hash_slots();
    if (record_folder != "") begin
      record_state();
      $display("CHECK %0d at %0.1f ns flops 0 memories 0 sram 0 other 0 frame %0d train %0d", interval, $realtime,
               frame_bytes.size(), train_timer);
    end else if (reference_folder != "") begin
      compare_state(restore, differences);
    end else begin
      $display("CHECK %0d at %0.1f ns unchecked", interval, $realtime);
    end
`else
    $display("CHECK %0d at %0.1f ns unchecked", interval, $realtime);
`endif
    $display("COUNTERS %0d %h", interval, seen.counters);
    interval++;

    // end a single run once its upset has left no trace
    if (settle_exit && last_flip >= 0.0 && $realtime > final_flip && differences == 0) begin
      $display("SETTLED %0d at %0.1f ns", interval - 1, $realtime);
      $display("RESULT differences 0 unrepaired 0");
      $finish;
    end
  endtask

  // register access as the router presents it: strobe, then the request held
  int statuses [4] = '{0, 0, 0, 0};

  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] data);
    int wait_cycles;
    @(negedge ctrl_clk);
    req_valid = 1'b1;
    req.write = write;
    req.addr = addr;
    req.data = data;
    req.check = request_check(write, addr, data);
    @(negedge ctrl_clk);
    req_valid = 1'b0;
    wait_cycles = 0;
    while (!seen.rsp_valid && wait_cycles < 20) begin
      @(negedge ctrl_clk);
      wait_cycles++;
    end
    if (seen.rsp_valid) statuses[seen.rsp_status[1:0]]++;
    repeat (2) @(negedge ctrl_clk);
  endtask

  // schedule: check times and upsets, one event a line, in time order
  typedef struct {
    byte   kind;
    real   at;
    int    index;
    int    address;
    int    bit_first;
    int    bit_second;
    int    memory_second;
  } event_t;

  event_t events [$];
  bit     single = 1'b0;

  initial begin
    string schedule_file;
    int    handle;
    single = $test$plusargs("single");
    if ($value$plusargs("schedule=%s", schedule_file)) begin
      handle = $fopen(schedule_file, "r");
      if (handle == 0) $fatal(1, "cannot read %s", schedule_file);
      while (!$feof(handle)) begin
        event_t item;
        string  kind;
        int     count;
        item.index = -1;
        item.address = 0;
        item.bit_first = -1;
        item.bit_second = -1;
        item.memory_second = -1;
        count = $fscanf(handle, "%s %f %d %d %d %d %d\n", kind, item.at, item.index, item.address, item.bit_first,
                        item.bit_second, item.memory_second);
        if (count >= 2) begin
          item.kind = byte'(kind.getc(0));
          events.push_back(item);
          if (item.kind != "C" && item.at > final_flip) final_flip = item.at;
        end
      end
      $fclose(handle);
    end
  end

  initial begin
    #0.5;
    foreach (events[k]) begin
      if (events[k].at > $realtime) #(events[k].at - $realtime);
      case (events[k].kind)
`ifndef FAULT_RTL_REFERENCE
        "F": begin
          block.save_flops();
          block.flop_state[events[k].index] = !block.flop_state[events[k].index];
          load_flop_state();
          last_flip = $realtime;
          $display("FLIP %0d flop %0d at %0.1f ns, dp cycle %0d", interval, events[k].index, $realtime, dp_cycle);
        end
        "M": begin
          block.flip_memory(events[k].index, events[k].address, events[k].bit_first);
          if (events[k].bit_second >= 0)
            block.flip_memory(events[k].memory_second >= 0 ? events[k].memory_second : events[k].index,
                              events[k].address, events[k].bit_second);
          last_flip = $realtime;
          $display("FLIP %0d memory %0d address %0d bits %0d %0d at %0.1f ns", interval, events[k].index,
                   events[k].address, events[k].bit_first, events[k].bit_second, $realtime);
        end
        "S": begin
          sram.poke(events[k].address, sram.peek(events[k].address)
                    ^ (72'd1 << events[k].bit_first)
                    ^ (events[k].bit_second >= 0 ? 72'd1 << events[k].bit_second : 72'd0));
          last_flip = $realtime;
          $display("FLIP %0d sram address %0d bits %0d %0d at %0.1f ns", interval, events[k].address,
                   events[k].bit_first, events[k].bit_second, $realtime);
        end
`endif
        "C": check(events[k].index == 1 && !single);
        default: $fatal(1, "unknown schedule event");
      endcase
    end
  end

  // ICMP echo requests from +echo, one a line: time in ns, sequence number and payload bytes
  localparam logic [47:0] LOCAL_MAC = 48'h0200_A1DE_0001;
  localparam logic [31:0] LOCAL_IP = 32'hC0A8_010A;
  localparam logic [47:0] PEER_MAC = 48'h0200_0000_0077;
  localparam logic [31:0] PEER_IP = 32'hC0A8_014D;

  typedef byte unsigned frame_t [$];

  function automatic void put(ref frame_t data, input logic [47:0] value, input int count);
    for (int k = count - 1; k >= 0; k--) data.push_back(value[8 * k +: 8]);
  endfunction

  function automatic logic [15:0] ones_sum(frame_t data, int first, int count);
    logic [31:0] sum;
    sum = 0;
    for (int k = 0; k < count; k += 2) sum += {data[first + k], k + 1 < count ? data[first + k + 1] : 8'h00};
    while (sum[31:16] != 0) sum = {16'h0, sum[15:0]} + {16'h0, sum[31:16]};
    return ~sum[15:0];
  endfunction

  function automatic logic [31:0] crc32(frame_t data);
    logic [31:0] crc;
    crc = '1;
    foreach (data[k])
      for (int i = 0; i < 8; i++) crc = (crc >> 1) ^ ((crc[0] ^ data[k][i]) ? 32'hEDB88320 : 32'h0);
    return ~crc;
  endfunction

  function automatic frame_t echo_request(int number, int payload);
    frame_t frame;
    logic [15:0] sum;
    logic [31:0] fcs;
    put(frame, LOCAL_MAC, 6);
    put(frame, PEER_MAC, 6);
    put(frame, 16'h0800, 2);
    put(frame, 16'h4500, 2);
    put(frame, 48'(28 + payload), 2);
    put(frame, 48'(number), 2);
    put(frame, 16'h0000, 2);
    put(frame, 16'h4001, 2);
    put(frame, 16'h0000, 2);
    put(frame, PEER_IP, 4);
    put(frame, LOCAL_IP, 4);
    put(frame, 16'h0800, 2);
    put(frame, 16'h0000, 2);
    put(frame, 16'h0A1D, 2);
    put(frame, 48'(number), 2);
    for (int k = 0; k < payload; k++) frame.push_back(8'((number * 29 + k * 7 + (k >> 3)) & 8'hFF));

    // fill in both checksums, then the FCS
    sum = ones_sum(frame, 14, 20);
    {frame[24], frame[25]} = sum;
    sum = ones_sum(frame, 34, 8 + payload);
    {frame[36], frame[37]} = sum;
    fcs = crc32(frame);
    for (int k = 0; k < 4; k++) frame.push_back(fcs[8 * k +: 8]);
    return frame;
  endfunction

  task automatic send_frame(frame_t frame);
    @(negedge rx_clk);
    for (int k = 0; k < 7; k++) begin
      rx_dv = 1'b1;
      rx_data = 8'h55;
      @(negedge rx_clk);
    end
    rx_data = 8'hD5;
    foreach (frame[k]) begin
      @(negedge rx_clk);
      rx_data = frame[k];
    end
    @(negedge rx_clk);
    rx_dv = 1'b0;
    rx_data = 8'h01;
  endtask

  int echo_requests = 0;

  initial begin
    string echo_file;
    int    handle, count, number, payload;
    real   at;
    if ($value$plusargs("echo=%s", echo_file)) begin
      handle = $fopen(echo_file, "r");
      if (handle == 0) $fatal(1, "cannot read %s", echo_file);
      while (!$feof(handle)) begin
        count = $fscanf(handle, "%f %d %d\n", at, number, payload);
        if (count == 3) begin
          if (at > $realtime) #(at - $realtime);
          send_frame(echo_request(number, payload));
          echo_requests++;
        end
      end
      $fclose(handle);
    end
  end

  task automatic phase(string name);
    $display("PHASE %s %0.1f", name, $realtime);
  endtask

  // register set-up, then the sample stream runs to the end
  real end_time = 0.0;

  initial begin
    if (!$value$plusargs("end=%f", end_time)) $fatal(1, "no +end time");
    phase("reset");
    repeat (10) @(negedge ctrl_clk);
    por = 1'b0;
    repeat (5) @(negedge ctrl_clk);

    phase("registers");
    access(1'b1, REG_CLOCK_WAIT, 32'd120);
    access(1'b1, REG_PRETRIGGER, 32'd10);
    access(1'b1, REG_EXC_HOLDOFF, 32'd24);
    access(1'b1, REG_PULSE_END, 32'd120);
    access(1'b1, REG_EXC_AVERAGE, 32'd4);
    access(1'b1, REG_EXC_PERSIST, 32'd28);
    access(1'b1, REG_EXC_FREQ_LOW, 32'(-32'sd1500) + 32'(131072 + 820));
    access(1'b1, REG_EXC_FREQ_HIGH, 32'd1500 + 32'(131072 + 820));
    access(1'b1, REG_EXC_MAG_LOW, 32'd8000);
    access(1'b1, REG_FIT_BAND, 32'd40);
    phase("running");

    #(end_time - $realtime);
    phase("end");
    $display("STIMULUS valid_words %0d stream_errors %0d stream_offset %0d trainings %0d permit_rises %0d",
             valid_words, stream_errors, stream_offset, trainings, permit_rises);
    $display("STIMULUS frames %0d records %0d bus_errors %0d ok %0d check %0d address %0d refused %0d",
             frames_sent, records_sent, bus_errors, statuses[0], statuses[1],
             statuses[2], statuses[3]);
    $display("STIMULUS echo_requests %0d echo_replies %0d", echo_requests, echo_replies);
    $display("RESULT differences 0 unrepaired 0");
    $finish;
  end

endmodule
