// SRAM controller testbench

`timescale 1ns / 1ps

module sram_ctrl_tb;
  import algedi_pkg::*;

  localparam int SCRUB_INTERVAL = 4;
  localparam int HEADER_SCRUB_INTERVAL = 16;

  typedef struct {
    seg_desc_t item;
    int        words;
    int        rate;
  } desc_job_t;

  typedef struct {
    string      label;
    int         bytes;
    logic [7:0] data [];
  } packet_t;

  logic clk = 1'b0;
  logic rst = 1'b0;

  always #5 clk = !clk;

  // an edge on the reset, as from the reset synchronizer at configuration
  initial #1 rst = 1'b1;

  // device under test
  logic [1:0]     desc_valid = '0;
  logic [1:0]     desc_ready;
  seg_desc_t      desc [2];
  logic [1:0]     drain_valid = '0;
  logic [1:0]     drain_ready;
  logic [71:0]    drain_data [2];
  logic [1:0]     drain_last = '0;
  logic           fit_valid = 1'b0;
  logic           fit_ready;
  fit_result_t    fit = '0;
  logic           pulse_valid = 1'b0;
  pulse_info_t    pulse = '0;
  sram_settings_t settings = '0;
  logic           rec_valid;
  logic           rec_ready = 1'b0;
  logic [31:0]    rec_data;
  logic           rec_last;
  logic [15:0]    rec_bytes;
  logic [18:0]    sram_addr;
  logic           sram_we_n, sram_ce_n, sram_adv_ld, sram_oe_n, sram_cke_n;
  logic [71:0]    sram_dq_out;
  logic           sram_dq_oe;
  logic [71:0]    sram_dq_in;
  logic [71:0]    dq_pins;
  logic           dq_pins_oe = 1'b0;
  logic [15:0]    corrected_gray, uncorrectable_gray, records_gray;
  logic [15:0]    cuts_gray, drops_gray;
  int             model_errors;
  logic           late_write_check = 1'b0;

  sram_ctrl #(
    .SCRUB_INTERVAL        (SCRUB_INTERVAL),
    .HEADER_SCRUB_INTERVAL (HEADER_SCRUB_INTERVAL)
  ) dut (
    .sram_clk           (clk),
    .sram_rst           (rst),
    .desc_valid         (desc_valid),
    .desc_ready         (desc_ready),
    .desc               (desc),
    .drain_valid        (drain_valid),
    .drain_ready        (drain_ready),
    .drain_data         (drain_data),
    .drain_last         (drain_last),
    .fit_valid          (fit_valid),
    .fit_ready          (fit_ready),
    .fit                (fit),
    .pulse_valid        (pulse_valid),
    .pulse              (pulse),
    .settings_a         (settings),
    .settings_b         (settings),
    .settings_c         (settings),
    .rec_valid          (rec_valid),
    .rec_ready          (rec_ready),
    .rec_data           (rec_data),
    .rec_last           (rec_last),
    .rec_bytes          (rec_bytes),
    .sram_addr          (sram_addr),
    .sram_we_n          (sram_we_n),
    .sram_ce_n          (sram_ce_n),
    .sram_adv_ld        (sram_adv_ld),
    .sram_oe_n          (sram_oe_n),
    .sram_cke_n         (sram_cke_n),
    .sram_dq_out        (sram_dq_out),
    .sram_dq_oe         (sram_dq_oe),
    .sram_dq_in         (sram_dq_in),
    .corrected_gray     (corrected_gray),
    .uncorrectable_gray (uncorrectable_gray),
`ifndef LANDED
    .cuts_gray          (cuts_gray),
    .drops_gray         (drops_gray),
`endif
    .records_gray       (records_gray)
  );

  // I/O registers of the shell, which put write data and enable on the pins a
  // clock after the controller
  always @(posedge clk) begin
    dq_pins <= sram_dq_out;
    dq_pins_oe <= sram_dq_oe;
  end

  sram_model memory (
    .clk              (clk),
    .late_write_check (late_write_check),
    .addr             (sram_addr),
    .we_n             (sram_we_n),
    .ce_n             (sram_ce_n),
    .adv_ld           (sram_adv_ld),
    .oe_n             (sram_oe_n),
    .cke_n            (sram_cke_n),
    .dq_from_fpga     (dq_pins),
    .dq_oe            (dq_pins_oe),
    .dq_to_fpga       (sram_dq_in),
    .errors           (model_errors)
  );

  // test state
  int        break_id = 0;
  int        errors = 0;
  int        checks = 0;
  desc_job_t desc_jobs [2][$];
  logic [71:0] word_jobs [2][$];
  fit_result_t fit_jobs [$];
  packet_t   expected [$];
  int        received = 0;
  int        stale_count = 0;
  int        mark_counts [3];
  int        header_events [2];
  logic [71:0] header_original [512];
  int        unit_state [2] = '{0, 0};
  int        unit_left [2] = '{0, 0};
  int        unit_rate [2] = '{50, 50};
  int        early_last [2] = '{-1, -1};
  logic [7:0] packet_bytes [$];
  int        packet_length = 0;

  function automatic logic [15:0] gray_to_binary(logic [15:0] gray);
    logic [15:0] value;
    value[15] = gray[15];
    for (int bit_index = 14; bit_index >= 0; bit_index--) value[bit_index] = value[bit_index + 1] ^ gray[bit_index];
    return value;
  endfunction

  task automatic fail(string message);
    $display("%t FAIL %s", $time, message);
    errors++;
  endtask

  task automatic check(bit condition, string message);
    checks++;
    if (!condition) fail(message);
  endtask

  // segment buffer model: descriptor, then its words with gaps
  for (genvar unit = 0; unit < 2; unit++) begin : g_unit
    always @(posedge clk) begin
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
          1: if (desc_ready[unit]) begin
            void'(desc_jobs[unit].pop_front());
            desc_valid[unit] <= 1'b0;
            unit_state[unit] = unit_left[unit] != 0 ? 2 : 0;
          end
          default: begin
            if (drain_valid[unit] && drain_ready[unit]) begin
              void'(word_jobs[unit].pop_front());
              unit_left[unit]--;
            end
            if (unit_left[unit] == 0) begin
              drain_valid[unit] <= 1'b0;
              unit_state[unit] = 0;
              early_last[unit] = -1;
            end else if (!(drain_valid[unit] && !drain_ready[unit])) begin
              drain_valid[unit] <= $urandom_range(99) < unit_rate[unit];
              drain_data[unit] <= word_jobs[unit][0];
              // a planted upset in a slice's last flag ends the drain early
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
    end else if (fit_valid && fit_ready) begin
      void'(fit_jobs.pop_front());
      fit_valid <= 1'b0;
    end else if (!fit_valid && fit_jobs.size() != 0) begin
      fit <= fit_jobs[0];
      fit_valid <= 1'b1;
    end
  end

  // record stream monitor with back-pressure and stalls
  int stall_left = 0;

  always @(posedge clk) begin
    if (stall_left != 0) stall_left--;
    rec_ready <= stall_left == 0 && $urandom_range(99) < 75;
    if (rst) begin
      packet_bytes.delete();
    end else if (rec_valid && rec_ready) begin
      if (packet_bytes.size() == 0) packet_length = rec_bytes;
      else check(rec_bytes == 16'(packet_length), "rec_bytes changed inside a packet");
      for (int byte_index = 3; byte_index >= 0; byte_index--) packet_bytes.push_back(rec_data[8 * byte_index +: 8]);
      if (rec_last) compare_packet();
    end
  end

  task automatic compare_packet();
    packet_t want;
    int mismatches;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected packet of %0d bytes", packet_bytes.size()));
      packet_bytes.delete();
      return;
    end
    want = expected.pop_front();
    received++;
    mismatches = 0;
    check(packet_length == want.bytes + (break_id == 10 ? 2 : 0),
          $sformatf("%s: rec_bytes %0d, expected %0d", want.label, packet_length, want.bytes));
    check(packet_bytes.size() == want.bytes,
          $sformatf("%s: %0d bytes, expected %0d", want.label, packet_bytes.size(), want.bytes));
    for (int index = 0; index < want.bytes && index < packet_bytes.size(); index++) begin
      // a record spoiled by a planted upset is checked for its length only
      if (packet_bytes[index] != want.data[index] && want.label.substr(0, 2) != "any") begin
        if (mismatches < 4)
          $display("  %s byte %0d: got %02h expected %02h", want.label, index, packet_bytes[index], want.data[index]);
        mismatches++;
      end
    end
    check(mismatches == 0, $sformatf("%s: %0d bytes differ", want.label, mismatches));
    if (mismatches == 0 && packet_bytes.size() == want.bytes) $display("%t packet %s ok", $time, want.label);
    packet_bytes.delete();
  endtask

  // scrub write-backs dropped because a drain wrote the word first
  always @(posedge clk) begin
    if (!rst && dut.queue.scrub_stale_now
        && ((dut.queue.scrub_state == 2'd1 && dut.queue.decoded_scrub && dut.queue.decoded_corrected != '0)
            || dut.queue.scrub_state == 2'd2))
      stale_count++;
  end

  // bus turnaround: the controller never starts driving DQ in the cycle
  // after the SRAM drove read data (break 14 widens this to two cycles)
  logic [1:0] read_on_bus = '0;
  logic       dq_oe_last = 1'b0;
  int         turnaround_checks = 0;

  always @(posedge clk) begin
    if (dq_pins_oe && !dq_oe_last) begin
      turnaround_checks++;
      check(!read_on_bus[0] && !(break_id == 14 && read_on_bus[1]),
            $sformatf("turnaround: dq_oe rose %0d cycle after read data", read_on_bus[0] ? 1 : 2));
    end
    read_on_bus <= {read_on_bus[0], memory.driving};
    dq_oe_last <= dq_pins_oe;
  end

  // drain throughput of segments offered at full rate
  int drain_cycles [2] = '{0, 0};
  int drain_words [2] = '{0, 0};

  for (genvar unit = 0; unit < 2; unit++) begin : g_rate
    always @(posedge clk) begin
      if (!rst && dut.manager.drain_busy[unit]) begin
        drain_cycles[unit]++;
        if (drain_valid[unit] && drain_ready[unit]) drain_words[unit]++;
        if (drain_valid[unit] && drain_ready[unit] && drain_last[unit]) begin
          if (unit_rate[unit] == 100)
            $display("%t drain %0d: %0d words in %0d cycles", $time, unit, drain_words[unit], drain_cycles[unit]);
          drain_cycles[unit] = 0;
          drain_words[unit] = 0;
        end
      end
    end
  end

  // record queue: a completed record always finds room (break 15 allows
  // none to wait behind another queued record)
  int queue_peak = 0;

  always @(posedge clk) begin
    if (!rst && dut.record_valid) begin
      check(dut.readout.queue_count < (break_id == 15 ? 3'd1 : 3'(dut.readout.QUEUE_DEPTH)),
            $sformatf("queue: a record found %0d records queued", dut.readout.queue_count));
      if (int'(dut.readout.queue_count) + 1 > queue_peak) queue_peak = int'(dut.readout.queue_count) + 1;
    end
  end

  // no scrub or readout read is granted for a word written in either of the
  // two cycles before (break 16 removes the queue's stall after a write)
  logic [1:0]       write_issued = '0;
  logic [1:0][18:0] write_issued_addr;
  int               read_hazard_checks = 0;

  always @(posedge clk) begin
    if (!rst && (dut.queue.read_grant || dut.queue.scrub_read_grant)) begin
      read_hazard_checks++;
      check(!(write_issued[0] && write_issued_addr[0] == dut.queue.issue_addr)
            && !(write_issued[1] && write_issued_addr[1] == dut.queue.issue_addr),
            $sformatf("hazard: read of word %0d granted %0d cycles after a write to it", dut.queue.issue_addr,
                      write_issued[0] && write_issued_addr[0] == dut.queue.issue_addr ? 1 : 2));
      // the queue holds every read for two cycles after any write, whatever
      // the address, so the check does not depend on the traffic
      check(write_issued == '0, $sformatf("hazard: read of word %0d granted %0d cycles after a write",
                                           dut.queue.issue_addr, write_issued[0] ? 1 : 2));
    end
    write_issued <= {write_issued[0], dut.queue.issue_write};
    write_issued_addr <= {write_issued_addr[0], dut.queue.issue_addr};
  end

  // header entry of every claim: slot or live entry of the pulse number
  // (break 18 expects the entry after it)
  always @(posedge clk) begin
    if (!rst && dut.claim_valid)
      check(dut.claim_entry[4:0] == 5'(dut.manager.open_pulse[dut.manager.write_index] + (break_id == 18 ? 1 : 0))
            && dut.claim_entry[5] == dut.manager.open_flags[dut.manager.write_index][0],
            $sformatf("entry: pulse %0d claimed header entry %0d", dut.manager.open_pulse[dut.manager.write_index],
                      dut.claim_entry));
  end

  // queued records dropped because a new pulse claimed their entry
  int claim_dropped = 0;

  always @(posedge clk) begin
    if (!rst && dut.readout.queue_pop && !dut.readout.queue_live[dut.readout.queue_read]) claim_dropped++;
  end

  always @(posedge clk) begin
    if (dut.headers.scrub_corrected) header_events[0]++;
    if (dut.headers.scrub_uncorrectable) header_events[1]++;
  end

  // The queue returns a read word only for a read it granted since the last
  // reset, so reads in flight when a reset asserts never reach the readout
  // or the scrubber after it (breaks 22 and 23 expect one return more than
  // the grants).
  int reads_granted = 0;
  int reads_returned = 0;
  int read_return_checks = 0;
  int scrubs_granted = 0;
  int scrubs_returned = 0;
  int scrub_return_checks = 0;

  always @(posedge clk) begin
    if (rst) begin
      reads_granted = 0;
      reads_returned = 0;
      scrubs_granted = 0;
      scrubs_returned = 0;
    end else begin
      if (dut.queue.read_valid) begin
        reads_returned++;
        read_return_checks++;
        check(reads_returned + (break_id == 22 && reads_returned == reads_granted ? 1 : 0) <= reads_granted,
              $sformatf("returns: read word %0d returned after the reset, with %0d reads granted since it",
                        reads_returned, reads_granted));
      end
      if (dut.queue.decoded_scrub) begin
        scrubs_returned++;
        scrub_return_checks++;
        check(scrubs_returned + (break_id == 23 && scrubs_returned == scrubs_granted ? 1 : 0) <= scrubs_granted,
              $sformatf("scrub returns: scrub word %0d returned after the reset, with %0d scrub reads granted since it",
                        scrubs_returned, scrubs_granted));
      end
      if (dut.queue.read_grant) reads_granted++;
      if (dut.queue.scrub_read_grant) scrubs_granted++;
    end
  end

  // Nothing is accepted and no command is issued while in reset. The three
  // commands in the command stages when the reset asserts stand, and their
  // write data follows. The check reads the pins before the edge, so the
  // last command shows in reset cycle 4 and its write data in cycle 6.
  int reset_cycles = 0;

  always @(posedge clk) begin
    reset_cycles = rst ? reset_cycles + 1 : 0;
    if (rst) begin
      if (break_id == 9) check(desc_ready != '0, "reset: expected ready during reset");
      else check(desc_ready == '0 && drain_ready == '0 && !fit_ready && !rec_valid
                 && (sram_ce_n || reset_cycles <= 4) && (!dq_pins_oe || reset_cycles <= 6),
                 $sformatf("reset: a port accepted or the bus was active in reset cycle %0d (%b %b %b %b %b %b)",
                           reset_cycles, desc_ready, drain_ready, fit_ready, rec_valid, sram_ce_n, dq_pins_oe));
    end
  end

  task automatic load_expected(string path);
    int handle;
    string label, hex;
    int bytes;
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "cannot open %s", path);
    while ($fscanf(handle, "%s %d %s", label, bytes, hex) == 3) begin
      packet_t item;
      item.label = label;
      item.bytes = bytes;
      item.data = new[bytes];
      for (int index = 0; index < bytes; index++) begin
        int value;
        void'($sscanf(hex.substr(2 * index, 2 * index + 1), "%h", value));
        item.data[index] = 8'(value);
      end
      expected.push_back(item);
    end
    $fclose(handle);
    if (break_id == 1) expected[0].data[5] ^= 8'h01;
    if (break_id == 5)
      foreach (expected[index]) if (expected[index].label == "dump1") expected[index].data[3] ^= 8'h10;
    $display("loaded %0d expected packets", expected.size());
  endtask

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 60) begin
      @(posedge clk);
      if (desc_jobs[0].size() == 0 && desc_jobs[1].size() == 0 && unit_state[0] == 0 && unit_state[1] == 0
          && fit_jobs.size() == 0 && !fit_valid && !rec_valid && dut.readout.state == 0
          && dut.manager.offer_valid == '0 && !dut.manager.fit_offer_valid
          && dut.manager.write_state == 0 && dut.readout.queue_count == 0)
        quiet++;
      else
        quiet = 0;
    end
  endtask

  task automatic mark();
    mark_counts[0] = gray_to_binary(corrected_gray);
    mark_counts[1] = gray_to_binary(uncorrectable_gray);
    mark_counts[2] = gray_to_binary(records_gray);
  endtask

  // stimulus
  initial begin
    int handle;
    string line, command;
    int number, unit, value, count, rate, edge_bit;
    int lost, short_seg, lane, trigger_offset, length, pre_valid;
    logic [71:0] word;
    logic [63:0] timestamp;
    logic [7:0] flags;
    logic [31:0] final_freq;
    int status, settling, overshoot, blocks;
    string tag, stimulus_path, expected_path;
    int counts [3];
    int probe;
    int fields, segment_flags, upset;
    bit finished = 1'b0;

    if (!$value$plusargs("break=%d", break_id)) break_id = 0;
    if (!$value$plusargs("stimulus=%s", stimulus_path)) stimulus_path = "stimulus.txt";
    if (!$value$plusargs("expected=%s", expected_path)) expected_path = "expected.txt";
    late_write_check = break_id == 11;
    if (break_id == 16) force dut.queue.write_recent = 1'b0;
    // breaks 19 and 20 lose the header words' uncorrectable flags
    if (break_id == 19) force dut.readout.snap_bad = '0;
    if (break_id == 20) force dut.readout.head_bad = 1'b0;
    if (break_id != 0) $display("break %0d: one expectation is wrong on purpose", break_id);
    load_expected(expected_path);

    handle = $fopen(stimulus_path, "r");
    if (handle == 0) $fatal(1, "cannot open %s", stimulus_path);

    while (!finished && $fgets(line, handle) != 0) begin
      void'($sscanf(line, "%s", command));
      case (command)
        "break_tags": ;
        "preload": begin
          void'($sscanf(line, "%s %d %h", command, number, word));
          memory.poke(number, memory.peek(number) ^ word);
        end
        "reset": begin
          void'($sscanf(line, "%s %d", command, count));
          // assert between edges, release on an edge
          @(posedge clk);
          #2 rst = 1'b1;
          repeat (count) @(posedge clk);
          rst <= 1'b0;
          $display("%t reset for %0d cycles", $time, count);
        end
        "reset_in_read": begin
          // Reset with reads in flight: count DELAY edges after the third
          // readout read granted while the readout counts a record (kind 0),
          // or after a scrub read granted (kind 1), then assert the reset
          // between edges, so that a read sits in each stage of the command
          // stages and the read pipeline for some DELAY.
          void'($sscanf(line, "%s %d %d %d", command, count, probe, unit));
          value = 0;
          while (value < (unit == 0 ? 3 : 1)) begin
            @(posedge clk);
            if (unit == 0 ? dut.readout.state == 4'd2 && dut.queue.read_grant : dut.queue.scrub_read_grant) value++;
          end
          repeat (probe + 1) @(posedge clk);
          #1 number = unit == 0 ? $countones({dut.queue.tag_read, dut.queue.return_read, dut.queue.decoded_read})
                                : $countones({dut.queue.tag_scrub, dut.queue.return_scrub, dut.queue.decoded_scrub});
          #1 rst = 1'b1;
          tag = unit == 0 ? "readout" : "scrub";
          check(number > 0, $sformatf("reset_in_read: no %s read was in flight when the reset asserted", tag));
          repeat (count) @(posedge clk);
          rst <= 1'b0;
          $display("%t reset for %0d cycles, %0d edges after a %s read, with %0d in flight", $time, count, probe,
                   tag, number);
        end
        "pulse": begin
          void'($sscanf(line, "%s %d %h %h", command, number, timestamp, flags));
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
`ifndef LANDED
          // the parity of the number as sent, then the upset
          job.item.pulse_parity = ^job.item.pulse;
          job.item.blanked = segment_flags[0];
          job.item.entry_uncorrectable = segment_flags[1];
`endif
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
          void'($sscanf(line, "%s %d %d %h %h %h %h %h %h", command, number, edge_bit, status, final_freq, settling,
                        overshoot, blocks, upset));
          item = '0;
          item.pulse = 32'(number);
`ifndef LANDED
          item.pulse_parity = ^item.pulse;
`endif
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
        "check_stale": begin
          $display("%t scrub write-backs dropped as stale: %0d", $time, stale_count);
          check(stale_count > (break_id == 8 ? 1000000 : 0), "stale: no scrub write-back met a drain write");
        end
        "scrub_probe": begin
          // plant one correctable and one uncorrectable word in an unused
          // part of the next segment region and watch the scrubber pass them
          probe = ((int'(dut.queue.scrub_address) >> 13) + 1) << 13 | 4096;
          memory.poke(probe, memory.peek(probe) ^ 72'h8);
          memory.poke(probe + 10, memory.peek(probe + 10) ^ 72'h3);
          do @(posedge clk); while (dut.queue.scrub_address != 19'(probe - 5));
          mark();
          do @(posedge clk); while (dut.queue.scrub_address != 19'(probe + 11));
          repeat (8) @(posedge clk);
          counts = '{1 + (break_id == 7 ? 1 : 0), 1, 0};
          check(gray_to_binary(corrected_gray) - mark_counts[0] == counts[0]
                && gray_to_binary(uncorrectable_gray) - mark_counts[1] == counts[1]
                && gray_to_binary(records_gray) - mark_counts[2] == counts[2],
                $sformatf("counts: corrected +%0d uncorrectable +%0d records +%0d, expected +%0d +%0d +%0d",
                          gray_to_binary(corrected_gray) - mark_counts[0],
                          gray_to_binary(uncorrectable_gray) - mark_counts[1],
                          gray_to_binary(records_gray) - mark_counts[2], counts[0], counts[1], counts[2]));
          check(memory.peek(probe) == (break_id == 2 ? 72'h8 : 72'h0),
                $sformatf("scrub: SRAM word %0d is %h after the scrub", probe, memory.peek(probe)));
          check(memory.peek(probe + 10) == (break_id == 3 ? 72'h0 : 72'h3),
                $sformatf("double: SRAM word %0d is %h after the scrub", probe + 10, memory.peek(probe + 10)));
          $display("%t scrub corrected word %0d and left word %0d flagged", $time, probe, probe + 10);
        end
        "header_probe": begin
          // flip one bit of a live header word and two of an unused one
          void'($sscanf(line, "%s %d %d", command, number, value));
          do @(posedge clk); while (dut.headers.scrub_address != 9'd0);
          header_events = '{0, 0};
          header_original[number] = dut.headers.store[number];
          header_original[value] = dut.headers.store[value];
          dut.headers.store[number] = dut.headers.store[number] ^ 72'(1 << 17);
          dut.headers.store[value] = dut.headers.store[value] ^ 72'(5 << 40);
          do @(posedge clk); while (dut.headers.scrub_address != 9'd511);
          check(header_events[0] == 1 + (break_id == 7 ? 1 : 0) && header_events[1] == 1,
                $sformatf("counts: header scrub corrected %0d and flagged %0d words", header_events[0],
                          header_events[1]));
          check(dut.headers.store[number] == (header_original[number] ^ (break_id == 6 ? 72'h1 : 72'h0)),
                $sformatf("header: store word %0d is %h, expected %h", number, dut.headers.store[number],
                          header_original[number]));
          check(dut.headers.store[value] == (header_original[value] ^ 72'(5 << 40)),
                $sformatf("header: flagged store word %0d was changed", value));
          $display("%t header scrub corrected word %0d and left word %0d flagged", $time, number, value);
        end
        "header_flip": begin
          // flip bits of a header store word now
          void'($sscanf(line, "%s %d %h", command, number, word));
          dut.headers.store[number] = dut.headers.store[number] ^ word;
          $display("%t header store word %0d flipped by %h", $time, number, word);
        end
        "buffer_flip": begin
          // flip bits of a header word in the packet buffer while its record
          // is counted, after the snapshot and before the header is sent
          void'($sscanf(line, "%s %d %d %h", command, number, value, word));
          while (!(dut.readout.state == 4'd2 && dut.readout.entry == 6'(number))) @(posedge clk);
          dut.readout.packet_buffer[128 + value] = dut.readout.packet_buffer[128 + value] ^ word;
          $display("%t packet buffer header word %0d of entry %0d flipped by %h", $time, value, number, word);
        end
        "check_sram": begin
          logic [71:0] clean;
          void'($sscanf(line, "%s %d %h %h %s", command, number, word, clean, tag));
          if ((tag == "frozen" && break_id == 4) || (tag == "kept" && break_id == 12)
              || (tag == "completed" && break_id == 13)) begin
            word ^= 72'h1;
            clean ^= 72'h1;
          end
          check(memory.peek(number) == word || memory.peek(number) == clean,
                $sformatf("%s: SRAM word %0d is %h, expected %h or %h", tag, number, memory.peek(number), word,
                          clean));
        end
        "dump": begin
          void'($sscanf(line, "%s %d", command, number));
          settings.dump_slot <= 5'(number);
          settings.dump_toggle <= !settings.dump_toggle;
        end
        "freeze": begin
          void'($sscanf(line, "%s %d", command, number));
          settings.frozen <= 1'b1;
          settings.freeze_pulse <= 32'(number);
        end
        "release": begin
          settings.frozen <= 1'b0;
          settings.release_toggle <= !settings.release_toggle;
        end
        "early_last": begin
          // raise the last flag of the next drain of a unit with words left
          void'($sscanf(line, "%s %d %d", command, unit, value));
          early_last[unit] = value;
        end
        "upset_busy": begin
          // set or clear a drain-busy flag now, as an upset would
          void'($sscanf(line, "%s %d %d", command, unit, value));
          @(negedge clk);
          dut.manager.drain_busy[unit] = 1'(value);
          @(posedge clk);
          $display("%t drain-busy flag of unit %0d upset to %0d", $time, unit, value);
        end
        "upset_busy_drain": begin
          // clear a drain-busy flag in the middle of its drain
          void'($sscanf(line, "%s %d", command, unit));
          while (!(dut.manager.drain_busy[unit] && dut.manager.drain_offset[unit] >= 14'd8)) @(negedge clk);
          dut.manager.drain_busy[unit] = 1'b0;
          @(posedge clk);
          $display("%t drain-busy flag of unit %0d cleared in its drain", $time, unit);
        end
        "check_claims": begin
          void'($sscanf(line, "%s %d %d", command, number, count));
`ifndef LANDED
          $display("%t claim counters: cuts %0d drops %0d", $time, gray_to_binary(cuts_gray),
                   gray_to_binary(drops_gray));
          check(gray_to_binary(cuts_gray) == 16'(number + (break_id == 21 ? 1 : 0))
                && gray_to_binary(drops_gray) == 16'(count),
                $sformatf("claims: %0d cuts and %0d drops counted, expected %0d and %0d", gray_to_binary(cuts_gray),
                          gray_to_binary(drops_gray), number, count));
`else
          fail("claims: the landed RTL has no claim counters");
`endif
        end
        "check_dropped": begin
          void'($sscanf(line, "%s %d", command, count));
          $display("%t queued records dropped by a claim: %0d", $time, claim_dropped);
          check(claim_dropped == count + (break_id == 17 ? 1 : 0),
                $sformatf("dropped: %0d queued records dropped by a claim, expected %0d", claim_dropped, count));
        end
        "counts_total":
          $display("%t counters: corrected %0d uncorrectable %0d records %0d", $time,
                   gray_to_binary(corrected_gray), gray_to_binary(uncorrectable_gray), gray_to_binary(records_gray));
        "end": begin
          check(expected.size() == 0, $sformatf("%0d expected packets never arrived", expected.size()));
          check(model_errors == 0, $sformatf("SRAM model reported %0d bus errors", model_errors));
          check(turnaround_checks > 0, "turnaround: no write data cycle was seen");
          check(read_hazard_checks > 0, "hazard: no read was granted");
          check(read_return_checks > 0, "returns: no read word was returned");
          check(scrub_return_checks > 0, "scrub returns: no scrub word was returned");
          $display("write data bursts checked for turnaround: %0d, record queue peak: %0d", turnaround_checks,
                   queue_peak);
          $display("reads checked against the last two cycles' writes: %0d", read_hazard_checks);
          $display("%0d packets, %0d checks, %0d errors", received, checks, errors + model_errors);
          if (errors + model_errors == 0) $display("PASS");
          else $display("FAIL");
          finished = 1'b1;
          $finish;
        end
        default: if (command != "") $fatal(1, "unknown stimulus line: %s", line);
      endcase
    end
    if (!finished) $fatal(1, "stimulus ended without an end line");
  end

  // stop a hung run
  initial begin
    #20ms;
    $display("FAIL timeout");
    $finish;
  end

endmodule
