// SRAM controller netlist upset testbench

`timescale 1ns / 1ps

module fault_sram_tb;
  import algedi_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b0;

  always #5 clk = !clk;

  initial #1 rst = 1'b1;

  // inputs shared by both netlists
  logic [1:0]     desc_valid = '0;
  seg_desc_t      desc [2];
  logic [1:0]     drain_valid = '0;
  logic [71:0]    drain_data [2];
  logic [1:0]     drain_last = '0;
  logic           fit_valid = 1'b0;
  fit_result_t    fit = '0;
  logic           pulse_valid = 1'b0;
  pulse_info_t    pulse = '0;
  sram_settings_t settings = '0;
  logic           rec_ready = 1'b0;

  // The inputs reach both controllers 1 ns after the testbench sets them, so
  // no netlist flop on a derived cell clock races the testbench at an edge.
  typedef struct packed {
    logic           rst;
    logic [1:0]     desc_valid;
    seg_desc_t      desc_first;
    seg_desc_t      desc_second;
    logic [1:0]     drain_valid;
    logic [71:0]    drain_first;
    logic [71:0]    drain_second;
    logic [1:0]     drain_last;
    logic           fit_valid;
    fit_result_t    fit;
    logic           pulse_valid;
    pulse_info_t    pulse;
    sram_settings_t settings;
    logic           rec_ready;
  } inputs_t;

  inputs_t driven, applied;

  assign driven = '{rst, desc_valid, desc[0], desc[1], drain_valid, drain_data[0], drain_data[1], drain_last, fit_valid,
                    fit, pulse_valid, pulse, settings, rec_ready};
  assign #1 applied = driven;
  assign #1 clean_dq_applied = clean_dq_in;
  assign #1 upset_dq_applied = upset_dq_in;

  // every output of one netlist, as one vector for the comparison
  typedef struct packed {
    logic [1:0]  desc_ready;
    logic [1:0]  drain_ready;
    logic        fit_ready;
    logic        rec_valid;
    logic [31:0] rec_data;
    logic        rec_last;
    logic [15:0] rec_bytes;
    logic [18:0] sram_addr;
    logic        sram_we_n;
    logic        sram_ce_n;
    logic        sram_adv_ld;
    logic        sram_oe_n;
    logic        sram_cke_n;
    logic [71:0] sram_dq_out;
    logic        sram_dq_oe;
    logic [15:0] corrected_gray;
    logic [15:0] uncorrectable_gray;
    logic [15:0] records_gray;
    logic [15:0] cuts_gray;
    logic [15:0] drops_gray;
  } outputs_t;

  outputs_t    clean, upset;
  logic [71:0] clean_dq_in, upset_dq_in, clean_dq_applied, upset_dq_applied;
  int          clean_bus_errors, upset_bus_errors;

  sram_ctrl golden (
    .sram_clk(clk), .sram_rst(applied.rst), .desc_valid(applied.desc_valid), .desc_ready(clean.desc_ready), .desc({applied.desc_first, applied.desc_second}),
    .drain_valid(applied.drain_valid), .drain_ready(clean.drain_ready), .drain_data({applied.drain_first, applied.drain_second}),
    .drain_last(applied.drain_last), .fit_valid(applied.fit_valid), .fit_ready(clean.fit_ready), .fit(applied.fit), .pulse_valid(applied.pulse_valid),
    .pulse(applied.pulse), .settings_a(applied.settings), .settings_b(applied.settings), .settings_c(applied.settings),
    .rec_valid(clean.rec_valid), .rec_ready(applied.rec_ready),
    .rec_data(clean.rec_data), .rec_last(clean.rec_last), .rec_bytes(clean.rec_bytes),
    .sram_addr(clean.sram_addr), .sram_we_n(clean.sram_we_n), .sram_ce_n(clean.sram_ce_n),
    .sram_adv_ld(clean.sram_adv_ld), .sram_oe_n(clean.sram_oe_n), .sram_cke_n(clean.sram_cke_n),
    .sram_dq_out(clean.sram_dq_out), .sram_dq_oe(clean.sram_dq_oe), .sram_dq_in(clean_dq_applied),
    .corrected_gray(clean.corrected_gray), .uncorrectable_gray(clean.uncorrectable_gray),
    .records_gray(clean.records_gray), .cuts_gray(clean.cuts_gray), .drops_gray(clean.drops_gray)
  );

  sram_ctrl faulty (
    .sram_clk(clk), .sram_rst(applied.rst), .desc_valid(applied.desc_valid), .desc_ready(upset.desc_ready), .desc({applied.desc_first, applied.desc_second}),
    .drain_valid(applied.drain_valid), .drain_ready(upset.drain_ready), .drain_data({applied.drain_first, applied.drain_second}),
    .drain_last(applied.drain_last), .fit_valid(applied.fit_valid), .fit_ready(upset.fit_ready), .fit(applied.fit), .pulse_valid(applied.pulse_valid),
    .pulse(applied.pulse), .settings_a(applied.settings), .settings_b(applied.settings), .settings_c(applied.settings),
    .rec_valid(upset.rec_valid), .rec_ready(applied.rec_ready),
    .rec_data(upset.rec_data), .rec_last(upset.rec_last), .rec_bytes(upset.rec_bytes),
    .sram_addr(upset.sram_addr), .sram_we_n(upset.sram_we_n), .sram_ce_n(upset.sram_ce_n),
    .sram_adv_ld(upset.sram_adv_ld), .sram_oe_n(upset.sram_oe_n), .sram_cke_n(upset.sram_cke_n),
    .sram_dq_out(upset.sram_dq_out), .sram_dq_oe(upset.sram_dq_oe), .sram_dq_in(upset_dq_applied),
    .corrected_gray(upset.corrected_gray), .uncorrectable_gray(upset.uncorrectable_gray),
    .records_gray(upset.records_gray), .cuts_gray(upset.cuts_gray), .drops_gray(upset.drops_gray)
  );

  // I/O registers of the shell, which put write data and enable on the pins a
  // clock after each controller
  logic [71:0] clean_dq_pins, upset_dq_pins;
  logic        clean_dq_pins_oe = 1'b0;
  logic        upset_dq_pins_oe = 1'b0;

  always @(posedge clk) begin
    clean_dq_pins <= clean.sram_dq_out;
    clean_dq_pins_oe <= clean.sram_dq_oe;
    upset_dq_pins <= upset.sram_dq_out;
    upset_dq_pins_oe <= upset.sram_dq_oe;
  end

  sram_model clean_memory (
    .clk, .late_write_check(1'b0), .addr(clean.sram_addr), .we_n(clean.sram_we_n), .ce_n(clean.sram_ce_n),
    .adv_ld(clean.sram_adv_ld), .oe_n(clean.sram_oe_n), .cke_n(clean.sram_cke_n),
    .dq_from_fpga(clean_dq_pins), .dq_oe(clean_dq_pins_oe), .dq_to_fpga(clean_dq_in),
    .errors(clean_bus_errors)
  );

  sram_model upset_memory (
    .clk, .late_write_check(1'b0), .addr(upset.sram_addr), .we_n(upset.sram_we_n), .ce_n(upset.sram_ce_n),
    .adv_ld(upset.sram_adv_ld), .oe_n(upset.sram_oe_n), .cke_n(upset.sram_cke_n),
    .dq_from_fpga(upset_dq_pins), .dq_oe(upset_dq_pins_oe), .dq_to_fpga(upset_dq_in),
    .errors(upset_bus_errors)
  );

  // generated per netlist: flip_flop, flip_memory, state_mismatches, list_mismatches
  `include "flip_table.svh"

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // compare every output in the middle of every cycle; write data counts
  // only while it is driven onto the bus
  int differences = 0;

  function automatic outputs_t pins(outputs_t value);
    outputs_t shown;
    shown = value;
    if (!value.sram_dq_oe) shown.sram_dq_out = '0;
    return shown;
  endfunction

  function automatic string output_field(outputs_t a, outputs_t b);
    string names;
    names = "";
    if (a.desc_ready != b.desc_ready || a.drain_ready != b.drain_ready || a.fit_ready != b.fit_ready)
      names = {names, " ready"};
    if (a.rec_valid != b.rec_valid || a.rec_data != b.rec_data || a.rec_last != b.rec_last
        || a.rec_bytes != b.rec_bytes)
      names = {names, " record"};
    if (a.sram_addr != b.sram_addr) names = {names, " sram_addr"};
    if (a.sram_we_n != b.sram_we_n) names = {names, " sram_we_n"};
    if (a.sram_ce_n != b.sram_ce_n) names = {names, " sram_ce_n"};
    if (a.sram_dq_out != b.sram_dq_out) names = {names, " sram_dq_out"};
    if (a.sram_dq_oe != b.sram_dq_oe) names = {names, " sram_dq_oe"};
    if (a.corrected_gray != b.corrected_gray || a.uncorrectable_gray != b.uncorrectable_gray
        || a.records_gray != b.records_gray || a.cuts_gray != b.cuts_gray || a.drops_gray != b.drops_gray)
      names = {names, " counters"};
    if ({a.sram_adv_ld, a.sram_oe_n, a.sram_cke_n} != {b.sram_adv_ld, b.sram_oe_n, b.sram_cke_n})
      names = {names, " sram_control"};
    return names;
  endfunction

  // With an upset memory word the scrubber may write back and the counters
  // and record bytes may change by design, so such a run is judged by the
  // record contents and the counters instead.
  bit memory_mode = 1'b0;

  function automatic outputs_t compared(outputs_t value);
    return pins(value);
  endfunction

  int timing_differences = 0;
  bit trace = 1'b0;

  initial trace = $test$plusargs("trace");

  always @(negedge clk) if (trace) $display("TRACE %0d %h", cycle, pins(clean));

  always @(negedge clk) begin
    if (memory_mode && {clean.rec_valid, clean.rec_last, clean.rec_bytes} != {upset.rec_valid, upset.rec_last,
                                                                             upset.rec_bytes})
      timing_differences++;
  end

  always @(negedge clk) begin
    if (!memory_mode && compared(clean) != compared(upset)) begin
      differences++;
      if (differences <= 5)
        $display("DIFF %0.1f ns, cycle %0d:%s", $realtime, cycle, output_field(compared(clean), compared(upset)));
    end
  end

  // fixed pseudo-random pacing instead of $urandom, so every run sees the same inputs
  logic [31:0] pace = 32'h1234_5678;

  function automatic int draw(input int range);
    pace = {pace[30:0], pace[31] ^ pace[21] ^ pace[1] ^ pace[0]};
    return int'(pace[15:0] % 16'(range));
  endfunction

  // segment buffer model: descriptor, then its words with gaps
  typedef struct {
    seg_desc_t item;
    int        words;
    int        rate;
  } desc_job_t;

  desc_job_t   desc_jobs [2][$];
  logic [71:0] word_jobs [2][$];
  fit_result_t fit_jobs [$];
  int          unit_state [2] = '{0, 0};
  int          unit_left [2] = '{0, 0};
  int          unit_rate [2] = '{50, 50};
  int          early_last [2] = '{-1, -1};

  always @(posedge clk) begin
    for (int unit = 0; unit < 2; unit++) begin
      if (rst) begin
        desc_valid[unit] <= 1'b0;
        drain_valid[unit] <= 1'b0;
        unit_state[unit] = 0;
        desc_jobs[unit].delete();
        word_jobs[unit].delete();
      end else begin
        case (unit_state[unit])
          0: if (desc_jobs[unit].size() != 0) begin
            desc[unit] <= desc_jobs[unit][0].item;
            desc_valid[unit] <= 1'b1;
            unit_left[unit] = desc_jobs[unit][0].words;
            unit_rate[unit] = desc_jobs[unit][0].rate;
            unit_state[unit] = 1;
          end
          1: if (clean.desc_ready[unit]) begin
            void'(desc_jobs[unit].pop_front());
            desc_valid[unit] <= 1'b0;
            unit_state[unit] = unit_left[unit] != 0 ? 2 : 0;
          end
          default: begin
            if (drain_valid[unit] && clean.drain_ready[unit]) begin
              void'(word_jobs[unit].pop_front());
              unit_left[unit]--;
            end
            if (unit_left[unit] == 0) begin
              drain_valid[unit] <= 1'b0;
              unit_state[unit] = 0;
              early_last[unit] = -1;
            end else if (!(drain_valid[unit] && !clean.drain_ready[unit])) begin
              drain_valid[unit] <= draw(100) < unit_rate[unit];
              drain_data[unit] <= word_jobs[unit][0];
              // a planted upset of a slice's last flag ends the drain early
              drain_last[unit] <= unit_left[unit] == 1 || unit_left[unit] == early_last[unit];
            end
          end
        endcase
      end
    end
  end

  // fit engine model
  always @(posedge clk) begin
    if (rst) begin
      fit_valid <= 1'b0;
      fit_jobs.delete();
    end else if (fit_valid && clean.fit_ready) begin
      void'(fit_jobs.pop_front());
      fit_valid <= 1'b0;
    end else if (!fit_valid && fit_jobs.size() != 0) begin
      fit <= fit_jobs[0];
      fit_valid <= 1'b1;
    end
  end

  // record stream with back-pressure, checked against the unit test's payloads
  typedef struct {
    string      label;
    int         bytes;
    logic [7:0] data [];
  } packet_t;

  packet_t    expected [$];
  logic [7:0] packet_bytes [$];
  logic [7:0] upset_bytes [$];
  logic [7:0] clean_copy [$];
  logic [7:0] clean_stream [$];
  int         clean_lengths [$];
  int         markers = 0, count_changes = 0, corrupt_bytes = 0, marked_packets = 0, header_flagged = 0;
  int         packets_ok = 0, packets_bad = 0, probes_skipped = 0;

  logic [63:0] record_hash = 64'hCBF2_9CE4_8422_2325;
  int          stall_left = 0;

  // records sent in full since the last reset, counted from the header's
  // sample packet count
  int          records_sent = 0, samples_left = 0, dumps_asked = 0;

  always @(posedge clk) begin
    if (stall_left != 0) stall_left--;
    rec_ready <= (draw(100) < 75) && stall_left == 0;
    if (rst) begin
      packet_bytes.delete();
      upset_bytes.delete();
      records_sent = 0;
      samples_left = 0;
    end else begin
      if (clean.rec_valid && rec_ready) begin
        record_hash = (record_hash ^ 64'({clean.rec_last, clean.rec_bytes, clean.rec_data})) * 64'h100_0000_01B3;
        for (int index = 3; index >= 0; index--) packet_bytes.push_back(clean.rec_data[8 * index +: 8]);
        if (clean.rec_last) begin
          count_record();
          clean_lengths.push_back(packet_bytes.size());
          foreach (packet_bytes[index]) clean_stream.push_back(packet_bytes[index]);
          compare_packet();
        end
      end
      if (upset.rec_valid && rec_ready) begin
        for (int index = 3; index >= 0; index--) upset_bytes.push_back(upset.rec_data[8 * index +: 8]);
        if (upset.rec_last) judge_packet();
      end
    end
  end


  // The upset packet may differ from the clean one only by 0x8000 sample
  // markers and by its uncorrectable counts. A header field has no marker of
  // its own, so a changed header field counts as flagged when the record's
  // uncorrectable count rose with it.
  task automatic judge_packet();
    int  marked, counted, changed;
    bit  sample_packet;
    clean_copy.delete();
    if (clean_lengths.size() != 0) begin
      int length;
      length = clean_lengths.pop_front();
      for (int index = 0; index < length; index++) clean_copy.push_back(clean_stream.pop_front());
    end
    sample_packet = upset_bytes.size() > 2 && upset_bytes[2] == 8'h02;
    marked = 0;
    counted = 0;
    changed = 0;
    for (int index = 0; index < upset_bytes.size(); index++) begin
      if (index >= clean_copy.size()) begin
        changed++;
      end else if (upset_bytes[index] != clean_copy[index]) begin
        if (sample_packet && index >= 16 && index % 2 == 0 && upset_bytes[index] == 8'h80
            && index + 1 < upset_bytes.size() && upset_bytes[index + 1] == 8'h00) begin
          marked++;
        end else if (sample_packet && index >= 17 && index % 2 == 1 && upset_bytes[index - 1] == 8'h80
                     && upset_bytes[index] == 8'h00) begin
        end else if ((sample_packet && (index == 12 || index == 13)) || (!sample_packet && (index == 68 || index == 69)))
        begin
          counted++;
        end else begin
          changed++;
          if (changed <= 4)
            $display("NOTE packet type %0d pulse %0d byte %0d is %02h, clean %02h", upset_bytes[2],
                     {upset_bytes[4], upset_bytes[5], upset_bytes[6], upset_bytes[7]}, index, upset_bytes[index],
                     clean_copy[index]);
        end
      end
    end
    if (upset_bytes.size() != clean_copy.size()) changed++;
    markers += marked;
    count_changes += counted;
    if (marked != 0) marked_packets++;
    if (!sample_packet && counted != 0) header_flagged += changed;
    else corrupt_bytes += changed;
    upset_bytes.delete();
  endtask

  task automatic count_record();
    if (packet_bytes.size() < 20) return;
    if (packet_bytes[2] == 8'h01) begin
      samples_left = int'({packet_bytes[18], packet_bytes[19]});
      if (samples_left == 0) records_sent++;
    end else if (packet_bytes[2] == 8'h02 && samples_left != 0) begin
      samples_left--;
      if (samples_left == 0) records_sent++;
    end
  endtask

  // records the controller owes: completed and dumped ones, less those
  // dropped from the queue or cut after their header
  function automatic int records_owed();
    return gray_value(clean.records_gray) + dumps_asked - gray_value(clean.drops_gray) - gray_value(clean.cuts_gray);
  endfunction

  task automatic compare_packet();
    packet_t want;
    bit      same;
    if (expected.size() == 0) begin
      packets_bad++;
    end else begin
      want = expected.pop_front();
      same = packet_bytes.size() == want.bytes;
      // the unit test checks a record spoiled by its planted upset for length only
      for (int index = 0; index < want.bytes && same && want.label.substr(0, 2) != "any"; index++)
        same = packet_bytes[index] == want.data[index];
      if (same) begin
        packets_ok++;
      end else begin
        packets_bad++;
        if (packets_bad <= 3) $display("NOTE packet %s differs from the unit test's payload", want.label);
      end
    end
    packet_bytes.delete();
  endtask

  task automatic load_expected(string path);
    int    handle, bytes, value;
    string label, hex;
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "cannot open %s", path);
    while ($fscanf(handle, "%s %d %s", label, bytes, hex) == 3) begin
      packet_t item;
      item.label = label;
      item.bytes = bytes;
      item.data = new[bytes];
      for (int index = 0; index < bytes; index++) begin
        void'($sscanf(hex.substr(2 * index, 2 * index + 1), "%h", value));
        item.data[index] = 8'(value);
      end
      expected.push_back(item);
    end
    $fclose(handle);
  endtask

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 200) begin
      @(posedge clk);
      if (desc_jobs[0].size() == 0 && desc_jobs[1].size() == 0 && unit_state[0] == 0 && unit_state[1] == 0
          && fit_jobs.size() == 0 && !fit_valid && !clean.rec_valid && records_sent == records_owed())
        quiet++;
      else
        quiet = 0;
    end
  endtask

  // SRAM bus log for choosing upset words: +log_memory
  always @(posedge clk) begin
    if (log_memory && !rst && !clean.sram_ce_n)
      $display("%s sram %0d %0.1f", clean.sram_we_n ? "READ" : "WRITE", clean.sram_addr, $realtime);
  end

  // one upset in the faulty netlist at a given time: a flop, one or two bits
  // of a block RAM word, or one or two bits of an external SRAM word
  int  inject_index = -1, memory_index = -1, memory_address = 0, sram_word = -1, bit_first = 0, bit_second = -1;
  real inject_time = 0.0;
  bit  early_exit = 1'b0;
  bit  log_memory = 1'b0;

  initial begin
    log_memory = $test$plusargs("log_memory");
    void'($value$plusargs("flip=%d", inject_index));
    void'($value$plusargs("memory=%d", memory_index));
    void'($value$plusargs("address=%d", memory_address));
    void'($value$plusargs("sram_word=%d", sram_word));
    void'($value$plusargs("bit=%d", bit_first));
    void'($value$plusargs("bit2=%d", bit_second));
    void'($value$plusargs("at=%f", inject_time));
    early_exit = $test$plusargs("early_exit");
    memory_mode = memory_index >= 0 || sram_word >= 0;
    if (memory_mode) begin
      #(inject_time);
      if (memory_index >= 0) begin
        flip_memory(memory_index, memory_address, bit_first);
        if (bit_second >= 0) flip_memory(memory_index, memory_address, bit_second);
      end else begin
        logic [71:0] mask;
        mask = 72'(1) << bit_first;
        if (bit_second >= 0) mask |= 72'(1) << bit_second;
        upset_memory.poke(sram_word, upset_memory.peek(sram_word) ^ mask);
      end
      $display("FLIP memory %0d address %0d sram %0d bits %0d %0d at %0.1f ns, cycle %0d", memory_index,
               memory_address, sram_word, bit_first, bit_second, $realtime, cycle);
    end else if (inject_index >= 0) begin
      #(inject_time);
      flip_flop(inject_index);
      $display("FLIP %0d at %0.1f ns, cycle %0d", inject_index, $realtime, cycle);
      if (early_exit) begin
        forever begin
          #200;
          if (state_mismatches() == 0) begin
            $display("REPAIRED by %0.1f ns", $realtime);
            finish();
          end
        end
      end
    end
  end

  // counter increments over the whole run, across resets
  int          corrected_total [2] = '{0, 0};
  int          uncorrectable_total [2] = '{0, 0};
  logic [15:0] counter_last [2][2] = '{'{0, 0}, '{0, 0}};

  always @(posedge clk) begin
    logic [15:0] now [2][2];
    now = '{'{clean.corrected_gray, clean.uncorrectable_gray}, '{upset.corrected_gray, upset.uncorrectable_gray}};
    for (int side = 0; side < 2; side++) begin
      if (!rst) begin
        corrected_total[side] += int'(16'(gray_value(now[side][0]) - gray_value(counter_last[side][0])));
        uncorrectable_total[side] += int'(16'(gray_value(now[side][1]) - gray_value(counter_last[side][1])));
      end
      counter_last[side] = rst ? '{16'd0, 16'd0} : now[side];
    end
  end

  function automatic int gray_value(logic [15:0] gray);
    logic [15:0] value;
    for (int i = 0; i < 16; i++) value[i] = ^(gray >> i);
    return int'(value);
  endfunction

  task automatic finish();
    int left;
    left = state_mismatches();
    $display("STIMULUS packets_ok %0d packets_bad %0d packets_missing %0d bus_errors %0d probes_skipped %0d",
             packets_ok, packets_bad, expected.size(), clean_bus_errors, probes_skipped);
    $display("STIMULUS record_hash %0d end %0.1f", record_hash[62:0], $realtime);
    if (left != 0) list_mismatches();
    $display("RESULT differences %0d unrepaired %0d upset_bus_errors %0d markers %0d marked_packets %0d count_changes %0d header_flagged %0d corrupt %0d corrected_more %0d uncorrectable_more %0d timing %0d packets_left %0d",
             differences, memory_mode ? 0 : left, upset_bus_errors, markers, marked_packets, count_changes,
             header_flagged, corrupt_bytes, corrected_total[1] - corrected_total[0], uncorrectable_total[1] - uncorrectable_total[0],
             timing_differences, clean_lengths.size());
    $finish;
  endtask

  // stimulus of the controller's unit test; probes of its internals are skipped
  initial begin
    int          handle, pulses;
    bit          done;
    string       line, command, stimulus_path, expected_path;
    int          number, unit, count, rate, edge_bit, status, settling, overshoot, blocks;
    int          lost, short_seg, lane, trigger_offset, length, pre_valid, fields, segment_flags, upset;
    logic [71:0] word;
    logic [63:0] timestamp;
    logic [7:0]  flags;
    logic [31:0] final_freq;

    if (!$value$plusargs("stimulus=%s", stimulus_path)) $fatal(1, "no +stimulus");
    if (!$value$plusargs("expected=%s", expected_path)) $fatal(1, "no +expected");
    load_expected(expected_path);
    handle = $fopen(stimulus_path, "r");
    if (handle == 0) $fatal(1, "cannot open %s", stimulus_path);
    pulses = 0;
    done = 1'b0;
    $display("PHASE start %0.1f", $realtime);

    while (!done && $fgets(line, handle) != 0) begin
      command = "";
      void'($sscanf(line, "%s", command));
      case (command)
        "preload": begin
          void'($sscanf(line, "%s %d %h", command, number, word));
          clean_memory.poke(number, clean_memory.peek(number) ^ word);
          upset_memory.poke(number, upset_memory.peek(number) ^ word);
        end
        "reset": begin
          void'($sscanf(line, "%s %d", command, count));
          $display("PHASE reset %0.1f", $realtime);
          @(posedge clk);
          #2 rst = 1'b1;
          dumps_asked = 0;
          repeat (count) @(posedge clk);
          rst <= 1'b0;
        end
        "reset_in_read": begin
          // The unit test's reset with reads in flight, timed from the read
          // commands on the golden controller's pins, which show a grant
          // four clocks late and do not tell a readout read from a scrub
          // read. Either way the reset comes before the record's first packet.
          void'($sscanf(line, "%s %d %d %d", command, count, number, unit));
          fields = 0;
          while (fields < (unit == 0 ? 3 : 1)) begin
            @(posedge clk);
            if (!clean.sram_ce_n && clean.sram_we_n) fields++;
          end
          repeat (number + 1) @(posedge clk);
          $display("PHASE reset %0.1f", $realtime);
          #2 rst = 1'b1;
          dumps_asked = 0;
          repeat (count) @(posedge clk);
          rst <= 1'b0;
        end
        "pulse": begin
          void'($sscanf(line, "%s %d %h %h", command, number, timestamp, flags));
          pulses++;
          if (pulses % 2 == 1) $display("PHASE pulse_%0d %0.1f", pulses, $realtime);
          pulse <= '{pulse: 32'(number), timestamp: timestamp, flags: flags};
          pulse_valid <= 1'b1;
          @(posedge clk);
          pulse_valid <= 1'b0;
        end
        "desc": begin
          desc_job_t job;
          segment_flags = 0;
          upset = 0;
          fields = $sscanf(line, "%s %d %d %d %d %d %d %d %d %d %d %d %h", command, unit, number, lost, short_seg, lane,
                           trigger_offset, length, pre_valid, count, rate, segment_flags, upset);
          if (fields < 11) $fatal(1, "short desc line: %s", line);
          job.item = '0;
          job.item.pulse = 32'(number);

          // parity of the number as sent, then the planted upset of the number
          job.item.pulse_parity = ^job.item.pulse;
          job.item.blanked = segment_flags[0];
          job.item.entry_uncorrectable = segment_flags[1];
          job.item.pulse ^= 32'(upset);
          job.item.edge_type = 1'(unit);
          job.item.lost = 1'(lost);
          job.item.short_seg = 1'(short_seg);
          job.item.lane = 3'(lane);
          job.item.trigger_offset = 13'(trigger_offset);
          job.item.length = 13'(length);
          job.item.pre_valid = 13'(pre_valid);
          job.words = count;
          job.rate = rate;
          for (int index = 0; index < count; index++) begin
            void'($fgets(line, handle));
            void'($sscanf(line, "%s %h", command, word));
            word_jobs[unit].push_back(word);
          end
          desc_jobs[unit].push_back(job);
        end
        "fit": begin
          fit_result_t item;
          upset = 0;
          fields = $sscanf(line, "%s %d %d %h %h %h %h %h %h", command, number, edge_bit, status, final_freq, settling,
                           overshoot, blocks, upset);
          if (fields < 8) $fatal(1, "short fit line: %s", line);
          item = '0;
          item.pulse = 32'(number);
          item.pulse_parity = ^item.pulse;
          item.pulse ^= 32'(upset);
          item.edge_type = 1'(edge_bit);
          item.status = 8'(status);
          item.final_freq = final_freq;
          item.settling = 24'(settling);
          item.overshoot = 16'(overshoot);
          item.blocks = 11'(blocks);
          fit_jobs.push_back(item);
        end
        "wait": begin
          void'($sscanf(line, "%s %d", command, count));
          repeat (count) @(posedge clk);
        end
        "idle_drain": begin
          do @(posedge clk); while (desc_jobs[0].size() != 0 || desc_jobs[1].size() != 0
                                    || unit_state[0] != 0 || unit_state[1] != 0);
        end
        "idle": wait_idle();
        "stall": void'($sscanf(line, "%s %d", command, stall_left));
        "early_last": begin
          // raise the last flag of a unit's next drain with words left
          void'($sscanf(line, "%s %d %d", command, unit, count));
          early_last[unit] = count;
        end

        // probes and checks of the unit test's internal signals
        "break_tags", "check_stale", "scrub_probe", "header_probe", "header_flip", "buffer_flip", "check_sram",
        "upset_busy", "upset_busy_drain", "check_claims", "check_dropped", "counts_total": probes_skipped++;

        "dump": begin
          void'($sscanf(line, "%s %d", command, number));
          $display("PHASE dump %0.1f", $realtime);
          dumps_asked++;
          settings.dump_slot <= 5'(number);
          settings.dump_toggle <= !settings.dump_toggle;
        end
        "freeze": begin
          void'($sscanf(line, "%s %d", command, number));
          $display("PHASE freeze %0.1f", $realtime);
          settings.frozen <= 1'b1;
          settings.freeze_pulse <= 32'(number);
        end
        "release": begin
          $display("PHASE release %0.1f", $realtime);
          settings.frozen <= 1'b0;
          settings.release_toggle <= !settings.release_toggle;
        end
        "end": begin
          wait_idle();
          $display("PHASE end %0.1f", $realtime);
          done = 1'b1;
          finish();
        end
        default: if (command != "") $fatal(1, "unknown stimulus line: %s", line);
      endcase
    end
    if (!done) $fatal(1, "stimulus ended without an end line");
  end

endmodule
