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

  // The inputs reach both netlists 1 ns after the testbench sets them, so no
  // netlist flop on a derived cell clock races the testbench at an edge.
  typedef struct packed {
    logic             por;
    logic [11:0][3:0] a_bits, b_bits;
    train_result_t    train_result;
    logic             req_valid;
    reg_req_t         req;
  } inputs_t;

  inputs_t driven, applied;

  assign driven = '{por, a_bits, b_bits, train_result, req_valid, req};
  assign #1 applied = driven;

  // what the testbench reads of one netlist
  typedef struct packed {
    logic [18:0]   sram_addr;
    logic          sram_we_n, sram_ce_n, sram_adv_ld, sram_oe_n, sram_cke_n;
    logic [71:0]   sram_dq_out;
    logic          sram_dq_oe;
    logic [7:0]    tx_data;
    logic          tx_en;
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

  outputs_t clean, upset;
  logic [71:0] clean_dq, upset_dq, clean_dq_applied, upset_dq_applied;
  int          clean_bus_errors, upset_bus_errors;

  assign #1 clean_dq_applied = clean_dq;
  assign #1 upset_dq_applied = upset_dq;

  fault_datapath_block golden (
    .dp_clk, .adc_b_clk(b_clk), .ctrl_clk, .sram_clk, .eth_tx_clk(tx_clk), .eth_rx_clk(rx_clk), .pll_locked(1'b1),
    .por(applied.por), .adc_a_bits(applied.a_bits), .adc_b_bits(applied.b_bits),
    .adc_a_delay_load_n(), .adc_a_delay_move(), .adc_a_delay_direction(), .adc_b_delay_load_n(),
    .adc_b_delay_move(), .adc_b_delay_direction(), .adc_clock_stop(), .adc_clock_div_reset(), .adc_spi_sclk(),
    .adc_spi_csn(), .adc_spi_sdio_out(), .adc_spi_sdio_oe(), .adc_spi_sdio_in(1'b0), .adc_reset_n(),
    .engine_start(3'b000), .train_result(), .copy_train_result(applied.train_result),
    .copy_train_start(clean.train_start), .smp_word(clean.smp_word), .smp_valid(clean.smp_valid),
    .sram_addr(clean.sram_addr), .sram_we_n(clean.sram_we_n), .sram_ce_n(clean.sram_ce_n),
    .sram_adv_ld(clean.sram_adv_ld), .sram_oe_n(clean.sram_oe_n), .sram_cke_n(clean.sram_cke_n),
    .sram_dq_out(clean.sram_dq_out), .sram_dq_oe(clean.sram_dq_oe), .sram_dq_in(clean_dq_applied),
    .eth_rx_data(8'h01), .eth_rx_dv(1'b0), .eth_rx_er(1'b0), .eth_tx_data(clean.tx_data), .eth_tx_en(clean.tx_en),
    .eth_tx_er(), .eth_mdc(), .eth_mdio_out(), .eth_mdio_oe(), .eth_mdio_in(1'b1), .eth_phy_reset_n(),
    .eth_req_valid(), .eth_req(), .copy_req_valid(applied.req_valid), .copy_req(applied.req),
    .copy_rsp_valid_voted(clean.rsp_valid), .copy_rsp_data_voted(clean.rsp_data),
    .copy_rsp_status_voted(clean.rsp_status), .counters_gray(clean.counters), .interlock_permit(clean.permit),
    .postmortem_in(1'b0), .fiducial_in(1'b0), .led(clean.led)
  );

  fault_datapath_block faulty (
    .dp_clk, .adc_b_clk(b_clk), .ctrl_clk, .sram_clk, .eth_tx_clk(tx_clk), .eth_rx_clk(rx_clk), .pll_locked(1'b1),
    .por(applied.por), .adc_a_bits(applied.a_bits), .adc_b_bits(applied.b_bits),
    .adc_a_delay_load_n(), .adc_a_delay_move(), .adc_a_delay_direction(), .adc_b_delay_load_n(),
    .adc_b_delay_move(), .adc_b_delay_direction(), .adc_clock_stop(), .adc_clock_div_reset(), .adc_spi_sclk(),
    .adc_spi_csn(), .adc_spi_sdio_out(), .adc_spi_sdio_oe(), .adc_spi_sdio_in(1'b0), .adc_reset_n(),
    .engine_start(3'b000), .train_result(), .copy_train_result(applied.train_result),
    .copy_train_start(upset.train_start), .smp_word(upset.smp_word), .smp_valid(upset.smp_valid),
    .sram_addr(upset.sram_addr), .sram_we_n(upset.sram_we_n), .sram_ce_n(upset.sram_ce_n),
    .sram_adv_ld(upset.sram_adv_ld), .sram_oe_n(upset.sram_oe_n), .sram_cke_n(upset.sram_cke_n),
    .sram_dq_out(upset.sram_dq_out), .sram_dq_oe(upset.sram_dq_oe), .sram_dq_in(upset_dq_applied),
    .eth_rx_data(8'h01), .eth_rx_dv(1'b0), .eth_rx_er(1'b0), .eth_tx_data(upset.tx_data), .eth_tx_en(upset.tx_en),
    .eth_tx_er(), .eth_mdc(), .eth_mdio_out(), .eth_mdio_oe(), .eth_mdio_in(1'b1), .eth_phy_reset_n(),
    .eth_req_valid(), .eth_req(), .copy_req_valid(applied.req_valid), .copy_req(applied.req),
    .copy_rsp_valid_voted(upset.rsp_valid), .copy_rsp_data_voted(upset.rsp_data),
    .copy_rsp_status_voted(upset.rsp_status), .counters_gray(upset.counters), .interlock_permit(upset.permit),
    .postmortem_in(1'b0), .fiducial_in(1'b0), .led(upset.led)
  );

  sram_model golden_sram (
    .clk(sram_clk), .late_write_check(1'b0), .addr(clean.sram_addr), .we_n(clean.sram_we_n),
    .ce_n(clean.sram_ce_n), .adv_ld(clean.sram_adv_ld), .oe_n(clean.sram_oe_n), .cke_n(clean.sram_cke_n),
    .dq_from_fpga(clean.sram_dq_out), .dq_oe(clean.sram_dq_oe), .dq_to_fpga(clean_dq), .errors(clean_bus_errors)
  );

  sram_model faulty_sram (
    .clk(sram_clk), .late_write_check(1'b0), .addr(upset.sram_addr), .we_n(upset.sram_we_n),
    .ce_n(upset.sram_ce_n), .adv_ld(upset.sram_adv_ld), .oe_n(upset.sram_oe_n), .cke_n(upset.sram_cke_n),
    .dq_from_fpga(upset.sram_dq_out), .dq_oe(upset.sram_dq_oe), .dq_to_fpga(upset_dq), .errors(upset_bus_errors)
  );

  // generated per netlist: flips, state comparison and copy of the clean state
  `include "flip_table.svh"

  longint dp_cycle = 0;

  always @(posedge dp_clk) dp_cycle <= dp_cycle + 1;

  // training answer 40 clocks after the copies ask for it
  int b_pairing = 0;
  int train_timer = 0;
  int trainings = 0;

  initial void'($value$plusargs("pairing=%d", b_pairing));

  always @(posedge dp_clk) begin
    train_result.done <= 1'b0;
    if (clean.train_start != 3'b000 && train_timer == 0) begin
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

  // interval between two checks, and the interlock pin compared every edge
  int interval = 0;
  int permit_differences = 0;
  int permit_rises = 0;
  logic permit_last = 1'b0;

  task automatic compare_permit(string edge_name);
    if (clean.permit !== upset.permit) begin
      permit_differences++;
      if (permit_differences <= 5)
        $display("DIFF permit %0.1f ns before %s, interval %0d, clean %b upset %b", $realtime, edge_name, interval,
                 clean.permit, upset.permit);
    end
  endtask

  always @(posedge ctrl_clk) compare_permit("ctrl_clk rise");
  always @(negedge ctrl_clk) compare_permit("ctrl_clk fall");
  always @(posedge dp_clk) compare_permit("dp_clk rise");

  always @(negedge ctrl_clk) begin
    if (clean.permit && !permit_last) permit_rises++;
    permit_last <= clean.permit;
  end

  // sample stream check of the clean netlist: every valid word is eight consecutive samples
  int valid_words = 0;
  int stream_errors = 0;
  int stream_offset = -1;

  bit trace_stream = 1'b0;

  initial trace_stream = $test$plusargs("trace_stream");

  always @(negedge dp_clk) begin
    if (clean.smp_valid) begin
      valid_words++;
      if (trace_stream && valid_words < 40) $display("WORD %0d %h", dp_cycle, clean.smp_word);
      if (stream_offset < 0) begin
        for (int start = 8 * int'(dp_cycle) - 200; start < 8 * int'(dp_cycle) && stream_offset < 0; start += 8) begin
          bit same;
          same = 1'b1;
          for (int lane = 0; lane < 8; lane++) if (clean.smp_word[lane] != sample_at(start + lane)) same = 1'b0;
          if (same && clean.smp_word != '0) stream_offset = int'(dp_cycle) * 8 - start;
        end
      end else begin
        for (int lane = 0; lane < 8; lane++)
          if (clean.smp_word[lane] != sample_at(int'(dp_cycle) * 8 - stream_offset + lane)) begin
            stream_errors++;
            if (stream_errors <= 3)
              $display("NOTE sample word at dp cycle %0d lane %0d is %h, expected %h", dp_cycle, lane,
                       clean.smp_word[lane], sample_at(int'(dp_cycle) * 8 - stream_offset + lane));
          end
      end
    end
  end

`ifdef FAULT_RTL_REFERENCE
  // event times of the RTL, to size the pulse period
  always @(posedge sram_clk) begin
    if (trace_stream && golden.fit_valid && golden.fit_ready) $display("EVENT fit %0.1f pulse %0d edge %0d status %0d", $realtime, golden.fit_result.pulse, golden.fit_result.edge_type, golden.fit_result.status);
    if (trace_stream && golden.fit_valid && !golden.fit_ready) $display("EVENT fitwait %0.1f", $realtime);
    if (trace_stream && golden.pulse_valid_sram) $display("EVENT report %0.1f", $realtime);
    if (trace_stream && golden.desc_valid[0] && golden.desc_ready[0]) $display("EVENT desc0 %0.1f", $realtime);
    if (trace_stream && golden.desc_valid[1] && golden.desc_ready[1]) $display("EVENT desc1 %0.1f", $realtime);
  end
`endif

  // Ethernet frames of both netlists, one line each with the record fields
  localparam int RECORD_PORT = 41001;

  byte unsigned golden_frame [$], faulty_frame [$];
  int           frames_golden = 0, records_golden = 0;

  function automatic int field(byte unsigned frame [$], int offset, int size);
    int value;
    value = 0;
    for (int k = 0; k < size; k++) value = (value << 8) | (offset + k < frame.size() ? int'(frame[offset + k]) : 0);
    return value;
  endfunction

  task automatic report_frame(string side, byte unsigned frame [$]);
    longint unsigned hash;
    int port, kind, pulse, flags, bad, marked;
    hash = 64'hCBF2_9CE4_8422_2325;
    foreach (frame[k]) hash = (hash ^ 64'(frame[k])) * 64'h100_0000_01B3;
    port = field(frame, 42, 2);
    kind = field(frame, 52, 1);
    pulse = field(frame, 54, 4);
    flags = field(frame, 53, 1);
    bad = 0;
    marked = 0;
    if (port == RECORD_PORT && kind == 1) bad = field(frame, 50 + 68, 2);
    if (port == RECORD_PORT && kind == 2) begin
      bad = field(frame, 50 + 12, 2);
      for (int k = 50 + 16; k + 1 < frame.size() - 4; k += 2) if (field(frame, k, 2) == 16'h8000) marked++;
    end
    $display("FRAME %s %0d %0d %016h %0d %0d %0d %0d %0d %0d", side, interval, frame.size(), hash, port, kind,
             pulse, flags, bad, marked);
  endtask

  always @(negedge tx_clk) begin
    if (clean.tx_en) golden_frame.push_back(clean.tx_data);
    else if (golden_frame.size() != 0) begin
      report_frame("g", golden_frame);
      frames_golden++;
      if (field(golden_frame, 42, 2) == RECORD_PORT && field(golden_frame, 52, 1) == 1) records_golden++;
      golden_frame.delete();
    end
    if (upset.tx_en) faulty_frame.push_back(upset.tx_data);
    else if (faulty_frame.size() != 0) begin
      report_frame("f", faulty_frame);
      faulty_frame.delete();
    end
  end

  // SRAM words of the two netlists; a codeword one bit off is corrected on every read
  function automatic bit correctable(logic [71:0] a, logic [71:0] b);
    logic [71:0] delta;
    delta = a ^ b;
    for (int lane = 0; lane < 4; lane++) if ($countones(delta[18 * lane +: 18]) > 1) return 1'b0;
    return 1'b1;
  endfunction

  task automatic compare_sram();
    int hard [32], corrected [32];
    for (int slot = 0; slot < 32; slot++) begin
      hard[slot] = 0;
      corrected[slot] = 0;
    end
    for (int address = 0; address < 524288; address++) begin
      logic [71:0] a, b;
      a = golden_sram.peek(address);
      b = faulty_sram.peek(address);
      if (a != b) begin
        if (correctable(a, b)) corrected[address >> 14]++;
        else hard[address >> 14]++;
      end
    end
    for (int slot = 0; slot < 32; slot++)
      if (hard[slot] != 0 || corrected[slot] != 0) $display("SRAM %0d %0d slot %0d hard %0d soft %0d", interval,
                                                        slot, slot, hard[slot], corrected[slot]);
  endtask

  task automatic copy_sram();
    for (int address = 0; address < 524288; address++) begin
      faulty_sram.low_part[address] = golden_sram.low_part[address];
      faulty_sram.high_part[address] = golden_sram.high_part[address];
    end
    faulty_sram.write_pipe = golden_sram.write_pipe;
    faulty_sram.write_addr = golden_sram.write_addr;
    faulty_sram.read_pending = golden_sram.read_pending;
    faulty_sram.read_addr = golden_sram.read_addr;
    faulty_sram.driving = golden_sram.driving;
    faulty_sram.read_q = golden_sram.read_q;
  endtask

  // At a check every difference left between the netlists is reported, then
  // the upset netlist takes the clean state, so each interval is a run of
  // its own from identical state.
  initial begin
    string names_file;
    if ($value$plusargs("flop_names=%s", names_file)) fault_flops::load(names_file);
  end

  task automatic check(input bit copy_state);
    int flops, shown;
    fault_flops::dump_request++;
    #0.001;
    flops = fault_flops::mismatches();
    $display("CHECK %0d at %0.1f ns flops %0d permit %0d", interval, $realtime, flops, permit_differences);
    shown = 0;
    foreach (fault_flops::state[0][k])
      if (fault_flops::state[0][k] != fault_flops::state[1][k]) begin
        shown++;
        if (shown <= 40) $display("MISMATCH flop %0d", k);
      end
    report_memory_mismatches(interval);
    compare_sram();
    for (int k = 0; k < COUNTERS; k++)
      if (clean.counters[k] != upset.counters[k])
        $display("COUNTER %0d %0d golden %0d upset %0d", interval, k, clean.counters[k], upset.counters[k]);
    if (copy_state) begin
      copy_clean_memories();
      fault_flops::copy_request++;
      #0.001;
      copy_sram();
      faulty_frame = golden_frame;
    end
    permit_differences = 0;
    interval++;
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
    while (!clean.rsp_valid && wait_cycles < 20) begin
      @(negedge ctrl_clk);
      wait_cycles++;
    end
    if (clean.rsp_valid) statuses[clean.rsp_status[1:0]]++;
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
        "F": begin
          flip_flop(events[k].index);
          $display("FLIP %0d flop %0d at %0.1f ns, dp cycle %0d", interval, events[k].index, $realtime, dp_cycle);
        end
        "M": begin
          flip_memory(events[k].index, events[k].address, events[k].bit_first);
          if (events[k].bit_second >= 0)
            flip_memory(events[k].memory_second >= 0 ? events[k].memory_second : events[k].index,
                        events[k].address, events[k].bit_second);
          $display("FLIP %0d memory %0d address %0d bits %0d %0d at %0.1f ns", interval, events[k].index,
                   events[k].address, events[k].bit_first, events[k].bit_second, $realtime);
        end
        "S": begin
          faulty_sram.poke(events[k].address, faulty_sram.peek(events[k].address)
                           ^ (72'd1 << events[k].bit_first)
                           ^ (events[k].bit_second >= 0 ? 72'd1 << events[k].bit_second : 72'd0));
          $display("FLIP %0d sram address %0d bits %0d %0d at %0.1f ns", interval, events[k].address,
                   events[k].bit_first, events[k].bit_second, $realtime);
        end
        "C": check(events[k].index == 1 && !single);
        default: $fatal(1, "unknown schedule event");
      endcase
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
    $display("STIMULUS frames %0d records %0d bus_errors %0d %0d ok %0d check %0d address %0d refused %0d",
             frames_golden, records_golden, clean_bus_errors, upset_bus_errors, statuses[0], statuses[1],
             statuses[2], statuses[3]);
    $display("RESULT differences %0d unrepaired 0", permit_differences);
    $finish;
  end

endmodule
