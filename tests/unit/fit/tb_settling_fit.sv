// Settling fit unit testbench

`timescale 1ns / 1ps

module tb_settling_fit;

  import algedi_pkg::*;

  logic dp_clk = 1'b0, sram_clk = 1'b0;
  logic dp_run = 1'b1;
  logic dp_rst = 1'b1, sram_rst = 1'b1;
  detect_t detect;
  logic detect_dropped;
  trigger_t trigger;
  sram_settings_t settings;
  logic loss_seal_req = 1'b0, loss_seal_ack;
  logic result_valid, result_ready;
  fit_result_t result;
  logic [15:0] corrected_gray, uncorrectable_gray, skipped_gray;

  always #6.25 if (dp_run) dp_clk = !dp_clk;
  always #5 sram_clk = !sram_clk;

  settling_fit dut (
    .dp_clk(dp_clk), .dp_rst(dp_rst), .detect(detect), .detect_dropped(detect_dropped),
    .trigger_a(trigger), .trigger_b(trigger), .trigger_c(trigger),
    .sram_clk(sram_clk), .sram_rst(sram_rst),
    .settings_a(settings), .settings_b(settings), .settings_c(settings),
    .loss_seal_req(loss_seal_req), .loss_seal_ack(loss_seal_ack),
    .result_valid(result_valid), .result_ready(result_ready), .result(result),
    .corrected_gray(corrected_gray), .uncorrectable_gray(uncorrectable_gray), .skipped_gray(skipped_gray)
  );

  function automatic int gray_to_binary(logic [15:0] gray);
    logic [15:0] value;
    value[15] = gray[15];
    for (int i = 14; i >= 0; i--) value[i] = value[i+1] ^ gray[i];
    return int'(value);
  endfunction

  // engine clocks per edge, from taking the window to handing over the result
  int busy_cycles, longest_cycles;

  always @(posedge sram_clk) begin
`ifndef NETLIST
    if (dut.engine.state[dut.engine.P0_ISSUE] && dut.engine.read_count == 0) busy_cycles <= 0;
    else busy_cycles <= busy_cycles + 1;
`endif
    if (result_valid && result_ready && busy_cycles > longest_cycles) longest_cycles <= busy_cycles;
  end

  // The counts cross into ctrl_clk as Gray codes, so each must never change
  // in more than one bit between two clocks.
  logic [15:0] corrected_before, uncorrectable_before, skipped_before;
  bit          gray_watch = 1'b0;
  int          gray_faults = 0;

  always @(posedge sram_clk) begin
    if (gray_watch && !sram_rst && ($countones(corrected_gray ^ corrected_before) > 1
        || $countones(uncorrectable_gray ^ uncorrectable_before) > 1 || $countones(skipped_gray ^ skipped_before) > 1)) begin
      $display("FAIL: a count's Gray code changed in more than one bit (corrected %04h to %04h, uncorrectable %04h to %04h)",
               corrected_before, corrected_gray, uncorrectable_before, uncorrectable_gray);
      gray_faults++;
    end
    corrected_before <= corrected_gray;
    uncorrectable_before <= uncorrectable_gray;
    skipped_before <= skipped_gray;
    gray_watch <= !sram_rst;
  end

  // results against the model, in order; results of a loose pulse are shown and not compared
  int expected_file, received, failures, loose_results;
  string directory;
  bit loose [longint];

  always @(posedge sram_clk) begin
    result_ready <= ($urandom_range(0, 3) != 0);
    if (result_valid && result_ready && loose.exists(longint'(result.pulse))) begin
      $display("result of loose pulse %0d edge %0d status %02h blocks %0d", result.pulse, result.edge_type,
               result.status, result.blocks);
      loose_results++;
    end else if (result_valid && result_ready) begin
      logic [31:0] pulse, final_freq;
      logic [7:0]  status;
      logic [23:0] settling;
      logic [15:0] overshoot;
      logic [10:0] blocks;
      int          edge_type;
      logic [31:0] got_pulse, got_freq;
      logic        got_edge;
      logic [7:0]  got_status;
      logic [23:0] got_settling;
      logic [15:0] got_overshoot;
      logic [10:0] got_blocks;
      if ($fscanf(expected_file, "%h %d %h %h %h %h %h", pulse, edge_type, status, final_freq, settling, overshoot, blocks) != 7) begin
        $display("FAIL: result %0d has no expected value", received);
        failures++;
      end else if (result != {pulse, 1'(edge_type), status, final_freq, settling, overshoot, blocks, ^pulse}) begin
        {got_pulse, got_edge, got_status, got_freq, got_settling, got_overshoot, got_blocks} = result[$bits(result)-1:1];
        $display("FAIL: result %0d got pulse %0d edge %0d status %02h freq %08h settling %06h overshoot %04h blocks %0d",
                 received, got_pulse, got_edge, got_status, got_freq, got_settling, got_overshoot, got_blocks);
        $display("      expected pulse %0d edge %0d status %02h freq %08h settling %06h overshoot %04h blocks %0d",
                 pulse, edge_type, status, final_freq, settling, overshoot, blocks);
        failures++;
      end else begin
        $display("result %0d: pulse %0d edge %0d status %02h blocks %0d matches, %0d clocks", received, pulse, edge_type,
                 status, blocks, busy_cycles);
      end
      received++;
    end
  end

  // stimulus, one detect word per dp_clk cycle
  initial begin
    int stimulus_file, settings_file, band, smooth, count, limit, buffer, address, at_least_corrected, at_least_bad;
    logic [35:0] flip;
    logic [40:0] entry_flip;
    int entry;
    int upset;
    string command;
    logic [18:0] freq;
    logic gate, lead, trail, valid, dropped;
    logic [31:0] pulse;

    if (!$value$plusargs("vectors=%s", directory)) directory = "build/fit/tb";
    stimulus_file = $fopen({directory, "/stimulus.txt"}, "r");
    expected_file = $fopen({directory, "/expected.txt"}, "r");
    settings_file = $fopen({directory, "/settings.txt"}, "r");
    void'($fscanf(settings_file, "%h %h", band, smooth));
    if (stimulus_file == 0 || expected_file == 0) $fatal(1, "FAIL: no vectors in %s", directory);
    settings = '0;
    settings.fit_band = 16'(band);
    settings.fit_smooth_log2 = 4'(smooth);
    detect = '0;
    detect_dropped = 1'b0;
    trigger = '0;
    failures = 0;
    received = 0;
    repeat (5) @(posedge sram_clk);
    sram_rst = 1'b0;
    dp_rst = 1'b0;
    repeat (5) @(posedge dp_clk);

    while ($fscanf(stimulus_file, "%s", command) == 1) begin
      if (command == "W") begin
        void'($fscanf(stimulus_file, "%h %h %h %h %h", freq, gate, lead, trail, pulse));
        detect <= '0;
        detect.valid <= 1'b1;
        detect.freq <= freq;
        detect.gate <= gate;
        detect_dropped <= 1'b0;
        @(posedge dp_clk);
        trigger <= '0;
        trigger.lead <= lead;
        trigger.trail <= trail;
        trigger.pulse <= pulse;
      end else if (command == "X") begin
        // a word with the capture's marks: valid low when dropped, and the dropped word's reach
        void'($fscanf(stimulus_file, "%h %h %h %h %h %h %h", freq, gate, lead, trail, pulse, valid, dropped));
        detect <= '0;
        detect.valid <= valid;
        detect.freq <= freq;
        detect.gate <= gate;
        detect_dropped <= dropped;
        @(posedge dp_clk);
        trigger <= '0;
        trigger.lead <= lead;
        trigger.trail <= trail;
        trigger.pulse <= pulse;
      end else if (command == "R") begin
        void'($fscanf(stimulus_file, "%d", count));
        detect <= '0;
        detect.valid <= 1'b1;
        detect_dropped <= 1'b0;
        @(posedge dp_clk);
        trigger <= '0;
        limit = 0;
        while (received < count && limit < 2_000_000) begin
          @(posedge dp_clk);
          limit++;
        end
        if (received < count) begin
          $display("FAIL: timed out waiting for result %0d", count);
          failures++;
        end
        $display("progress: %0d results, corrected %04h uncorrectable %04h skipped %04h", received,
                 corrected_gray, uncorrectable_gray, skipped_gray);
      end else if (command == "L") begin
        // stop the ADC clock, seal, reset the datapath side, restart
        @(posedge dp_clk);
        trigger <= '0;
        dp_run = 1'b0;
        repeat (20) @(posedge sram_clk);
        loss_seal_req = 1'b1;
        wait (loss_seal_ack);
        repeat (5) @(posedge sram_clk);
        dp_rst = 1'b1;
        repeat (50) @(posedge sram_clk);
        dp_run = 1'b1;
        repeat (5) @(posedge dp_clk);
        dp_rst = 1'b0;
        repeat (5) @(posedge dp_clk);
        loss_seal_req = 1'b0;
        $display("progress: clock loss sealed and recovered");
      end else if (command == "D") begin
        // datapath reset alone, in the middle of a window
        @(posedge dp_clk);
        trigger <= '0;
        dp_rst = 1'b1;
        repeat (10) @(posedge dp_clk);
        dp_rst = 1'b0;
        $display("progress: dp_clk domain reset alone");
      end else if (command == "S") begin
        // sram_clk reset alone, while a fit is running
        @(posedge dp_clk);
        trigger <= '0;
        @(posedge sram_clk);
        sram_rst = 1'b1;
        repeat (10) @(posedge sram_clk);
        sram_rst = 1'b0;
        repeat (10) @(posedge dp_clk);
        $display("progress: sram_clk domain reset alone");
      end else if (command == "F") begin
        // flip bits of a stored trace word
        void'($fscanf(stimulus_file, "%d %d %h", buffer, address, flip));
`ifndef NETLIST
        if (buffer == 0) dut.g_window[0].trace.memory[address] = dut.g_window[0].trace.memory[address] ^ flip;
        else dut.g_window[1].trace.memory[address] = dut.g_window[1].trace.memory[address] ^ flip;
        $display("progress: trace word %0d of buffer %0d flipped by %09h", address, buffer, flip);
`else
        $display("progress: no bit flips in the netlist run");
`endif
      end else if (command == "Q") begin
        // flip bits of the event entry written last, inside its codeword
        void'($fscanf(stimulus_file, "%h", entry_flip));
`ifndef NETLIST
        entry = (int'(dut.events.wr_bin) - 1) & 15;
        dut.events.storage[entry] = dut.events.storage[entry] ^ entry_flip;
        $display("progress: event entry %0d flipped by %011h", entry, entry_flip);
`else
        $display("progress: no bit flips in the netlist run");
`endif
      end else if (command == "K") begin
        // error counts seen so far, after the last hand-over has reached them
        void'($fscanf(stimulus_file, "%d %d", at_least_corrected, at_least_bad));
        repeat (10) @(posedge sram_clk);
        if (gray_to_binary(corrected_gray) < at_least_corrected || gray_to_binary(uncorrectable_gray) < at_least_bad) begin
          $display("FAIL: corrected %0d and uncorrectable %0d, expected at least %0d and %0d",
                   gray_to_binary(corrected_gray), gray_to_binary(uncorrectable_gray), at_least_corrected, at_least_bad);
          failures++;
        end else begin
          $display("progress: corrected %0d, uncorrectable %0d", gray_to_binary(corrected_gray), gray_to_binary(uncorrectable_gray));
        end
      end else if (command == "P") begin
        // idle words between pulses
        void'($fscanf(stimulus_file, "%d", count));
        detect <= '0;
        detect.valid <= 1'b1;
        @(posedge dp_clk);
        trigger <= '0;
        repeat (count) @(posedge dp_clk);
      end else if (command == "Z") begin
        // results of this pulse are not compared
        void'($fscanf(stimulus_file, "%h", pulse));
        loose[longint'(pulse)] = 1'b1;
      end else if (command == "U") begin
        // invert one sequencing flop of the engine, chosen by its index below; +upset overrides the vectors
        void'($fscanf(stimulus_file, "%d", upset));
        void'($value$plusargs("upset=%d", upset));
`ifndef NETLIST
        case (upset)
          0: dut.engine.edge_now = !dut.engine.edge_now;
          1: dut.owned[0] = !dut.owned[0];
          2: dut.owned[1] = !dut.owned[1];
          3: dut.releasing[0] = !dut.releasing[0];
          4: dut.releasing[1] = !dut.releasing[1];
          5: dut.event_valid_d = !dut.event_valid_d;
          6: dut.event_valid_q = !dut.event_valid_q;
          7: dut.engine.skipped_now = !dut.engine.skipped_now;
          8: dut.engine.event_pop = !dut.engine.event_pop;
          9: dut.engine.wait_count = dut.engine.wait_count ^ 4'd8;
          10: dut.engine.grab_settled = !dut.engine.grab_settled;
          11: dut.engine.sel_owned = !dut.engine.sel_owned;
          12: dut.engine.sel_closed = !dut.engine.sel_closed;
          13: dut.engine.release_buffer[0] = !dut.engine.release_buffer[0];
          14: dut.engine.grab[0] = !dut.engine.grab[0];
          15: dut.engine.grab[1] = !dut.engine.grab[1];
          default: begin
            if (upset >= 100 && upset < 100 + dut.engine.STATES)
              dut.engine.state[upset - 100] = !dut.engine.state[upset - 100];
          end
        endcase
        $display("progress: engine flop %0d inverted", upset);
`else
        $display("progress: no upsets in the netlist run");
`endif
      end else if (command == "E") begin
        break;
      end
    end

    repeat (100) @(posedge sram_clk);
    if ($fscanf(expected_file, "%s", command) == 1) begin
      $display("FAIL: results missing after %0d", received);
      failures++;
    end
    $display("progress: longest fit %0d sram_clk cycles", longest_cycles);
    failures += gray_faults;
    if (failures == 0) begin
      $display("PASS: %0d results match the model, %0d results of loose pulses", received, loose_results);
      $finish;
    end else begin
      $fatal(1, "FAIL: %0d mismatches in %0d results", failures, received);
    end
  end

endmodule
