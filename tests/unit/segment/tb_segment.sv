// Segment buffer testbench

module tb_segment;
  import algedi_pkg::*;

  localparam int SEG_LOG2 = 7;
  localparam int SIZE = 1 << SEG_LOG2;
  localparam int PRE = 40;
  localparam int DESC_BITS = $bits(seg_desc_t);

  logic dp_clk = 1'b0, sram_clk = 1'b0;
  logic dp_rst = 1'b1, sram_rst = 1'b1;
  logic dp_run = 1'b1;

  always #5 sram_clk = ~sram_clk;

  // the datapath clock can be stopped and restarted
  initial forever begin
    #6.25;
    if (dp_run) dp_clk = 1'b1;
    #6.25;
    dp_clk = 1'b0;
  end

  sample_word_t  smp_word;
  logic          smp_valid;
  trigger_t      trigger_a, trigger_b, trigger_c;
  dp_settings_t  settings_a, settings_b, settings_c;
  logic          loss_seal_req = 1'b0;
  logic          loss_seal_ack;
  logic          desc_valid, desc_ready;
  seg_desc_t     desc;
  logic          drain_valid, drain_ready, drain_last;
  logic [71:0]   drain_data;
  logic [15:0]   corrected_gray, uncorrectable_gray, lost_gray;

  segment_buffer #(.EDGE(0), .SEG_LOG2(SEG_LOG2), .SCRUB_LOG2(2)) dut (
    .dp_clk(dp_clk), .dp_rst(dp_rst), .smp_word(smp_word), .smp_valid(smp_valid),
    .trigger_a(trigger_a), .trigger_b(trigger_b), .trigger_c(trigger_c),
    .settings_a(settings_a), .settings_b(settings_b), .settings_c(settings_c),
    .sram_clk(sram_clk), .sram_rst(sram_rst), .loss_seal_req(loss_seal_req), .loss_seal_ack(loss_seal_ack),
    .desc_valid(desc_valid), .desc_ready(desc_ready), .desc(desc),
    .drain_valid(drain_valid), .drain_ready(drain_ready), .drain_data(drain_data), .drain_last(drain_last),
    .corrected_gray(corrected_gray), .uncorrectable_gray(uncorrectable_gray), .lost_gray(lost_gray)
  );

  string wrong;
  int    errors [string];
  int    checks [string];

  task automatic check(string what, logic ok, string detail);
    checks[what] = checks.exists(what) ? checks[what] + 1 : 1;
    if (!ok) begin
      errors[what] = errors.exists(what) ? errors[what] + 1 : 1;
      if (errors[what] <= 5) $display("FAIL %s: %s", what, detail);
    end
  endtask

  // codewords as the specification lays them out
  function automatic code_t encode(logic [11:0] data);
    logic [4:0] parity_bits;
    for (int c = 0; c < 5; c++)
      parity_bits[c] = ^(data & 12'(secded_pkg::check_mask(12, c)));
    return {^{parity_bits, data}, parity_bits, data};
  endfunction

  function automatic logic [11:0] sample(int era, int word, int lane);
    return 12'((era * 1000 + word * 8 + lane) * 7);
  endfunction

  function automatic int gray_value(logic [15:0] gray);
    logic [15:0] value;
    value[15] = gray[15];
    for (int b = 14; b >= 0; b--) value[b] = value[b+1] ^ gray[b];
    return int'(value);
  endfunction

  // stream and trigger stimulus, one word per datapath clock
  int cycle = 0;
  int era = 0;
  int arm_word = 1 << 30;
  int trigger_at [int];
  int trigger_pulse [int];
  bit blank_at [int];

  always @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) cycle <= 0;
    else cycle <= cycle + 1;
  end

  always @(negedge dp_clk or posedge dp_rst) begin
    trigger_t want;
    for (int lane = 0; lane < LANES; lane++) smp_word[lane] = sample(era, cycle, lane);
    smp_valid = !blank_at.exists(cycle);
    want = '0;
    want.arm = cycle >= arm_word;
    if (trigger_at.exists(cycle)) begin
      want.lead = 1'b1;
      want.lane = 3'(trigger_at[cycle]);
      want.pulse = 32'(trigger_pulse[cycle]);
    end
    want.trail = $urandom_range(0, 3) == 0;
    trigger_a = want;
    trigger_b = want;
    trigger_c = trigger_t'($bits(trigger_t)'({$urandom, $urandom}));
  end

  // expected descriptors in trigger order
  typedef struct {
    int  pulse;
    int  lane;
    bit  lost;
    bit  short_seg;
    int  length;
    int  pre_valid;
    int  start_word;
    int  era;
    bit  blanked;
    int  upset;
    bit  bad_entry;
  } expect_t;

  expect_t expected [$];
  int      bad_codes [longint];

  task automatic add_trigger(int word, int lane, int pulse, bit lost, int entry, int length = SIZE,
                             bit blanked = 1'b0, int upset = 0, bit bad_entry = 1'b0);
    expect_t item;
    trigger_at[word + TRIGGER_LATENCY] = lane;
    trigger_pulse[word + TRIGGER_LATENCY] = pulse;
    item.pulse = pulse;
    item.lane = bad_entry ? 0 : lane;
    item.lost = lost || bad_entry;
    item.short_seg = !item.lost && length < SIZE;
    item.length = item.lost ? 0 : length;
    item.pre_valid = item.lost ? 0 : (word - entry < PRE ? word - entry : PRE);
    item.start_word = word - PRE;
    item.era = era;
    item.blanked = blanked && !bad_entry;
    item.upset = upset;
    item.bad_entry = bad_entry;
    if (wrong == "entry" && bad_entry) item.bad_entry = 1'b0;
    if (wrong == "blanked" && pulse == 7) item.blanked = 1'b0;
    if (wrong == "parity" && pulse == 9) item.upset = 0;
    if (wrong == "pre_valid" && pulse == 1) item.pre_valid++;
    if (wrong == "start" && pulse == 4) item.start_word++;
    if (wrong == "lost" && pulse == 2) begin
      item.lost = 1'b0;
      item.length = SIZE;
    end
    if (wrong == "short" && pulse == 5) item.length++;
    expected.push_back(item);
  endtask

  // drain consumer with stalls, checking every descriptor and word
  expect_t current;
  int      word_index = -1;
  int      descriptors = 0;
  int      descriptors_after_reset = 0;

  always @(posedge sram_clk) begin
    desc_ready <= $urandom_range(0, 3) != 0;
    drain_ready <= $urandom_range(0, 3) != 0;

    if (sram_rst) descriptors_after_reset <= 0;
    if (desc_valid && desc_ready) begin
      descriptors++;
      descriptors_after_reset <= descriptors_after_reset + 1;
      check("order", word_index < 0 && expected.size() != 0, "descriptor while a segment is still draining");
      if (expected.size() != 0) begin
        current = expected.pop_front();
        check("descriptor", desc.pulse == 32'(current.pulse ^ current.upset) && desc.lost == current.lost
              && desc.lane == 3'(current.lane) && desc[DESC_BITS-33] == 1'b0,
              $sformatf("pulse %0d lost %0d lane %0d, expected pulse %0d lost %0d lane %0d",
                        desc.pulse, desc.lost, desc.lane, current.pulse, current.lost, current.lane));
        check("length", desc.length == 13'(current.length) && desc.short_seg == current.short_seg
              && desc.trigger_offset == (current.lost ? 13'd0 : 13'(PRE)),
              $sformatf("pulse %0d length %0d short %0d offset %0d, expected %0d %0d",
                        desc.pulse, desc.length, desc.short_seg, desc.trigger_offset, current.length, current.short_seg));
        check("pre_valid", desc.pre_valid == 13'(current.pre_valid),
              $sformatf("pulse %0d pre_valid %0d, expected %0d", desc.pulse, desc.pre_valid, current.pre_valid));
        check("entry", desc.entry_uncorrectable == current.bad_entry,
              $sformatf("pulse %0d entry flag %0d, expected %0d", desc.pulse, desc.entry_uncorrectable,
                        current.bad_entry));
`ifndef LANDED
        check("blanked", desc.blanked == current.blanked,
              $sformatf("pulse %0d blanked %0d, expected %0d", desc.pulse, desc.blanked, current.blanked));
        check("parity", (^{desc.pulse, desc.pulse_parity}) == (current.upset != 0),
              $sformatf("pulse %0d parity %0d, upset %0h", desc.pulse, desc.pulse_parity, current.upset));
`else
        if (current.blanked) check("blanked", 1'b0, "the landed RTL has no blanked flag");
        if (current.upset != 0) check("parity", 1'b0, "the landed RTL has no pulse number parity");
`endif
        if (!desc.lost && desc.length != 0) word_index = 0;
      end
    end

    if (drain_valid && drain_ready) begin
      check("order", word_index >= 0, "drain word without a descriptor");
      if (word_index >= 0) begin
        int clock_index;
        int word;
        clock_index = word_index / 2;
        word = current.start_word + clock_index;
        for (int slot = 0; slot < 4; slot++) begin
          int    lane;
          code_t want;
          code_t seen;
          lane = 4 * (word_index % 2) + slot;
          seen = drain_data[18*slot +: 18];
          want = encode(blank_at.exists(word) ? 12'd0 : sample(current.era, word, lane));
          if (bad_codes.exists(longint'(word) * 8 + lane)) want = 18'(bad_codes[longint'(word) * 8 + lane]);
          if (clock_index >= PRE - current.pre_valid)
            check("data", seen == want, $sformatf("pulse %0d word %0d lane %0d: %h expected %h",
                                                  current.pulse, word, lane, seen, want));
        end
        check("order", drain_last == (word_index == 2 * current.length - 1),
              $sformatf("last flag %0d at word %0d of %0d", drain_last, word_index, 2 * current.length));
        word_index = drain_last ? -1 : word_index + 1;
      end
    end
  end

  // wait for a datapath word
  task automatic wait_word(int word);
    while (cycle < word) @(negedge dp_clk);
  endtask

  // flip bits of the stored codeword of a word in a half
  task automatic corrupt(int half, int word, int lane, int bits, bit expect_raw);
    logic [SEG_LOG2:0] addr;
    code_t             code;
    addr = {1'(half), SEG_LOG2'(word - arm_word)};
    case (lane)
      2: code = dut.g_lane[2].memory.storage[addr];
      5: code = dut.g_lane[5].memory.storage[addr];
      default: code = dut.g_lane[0].memory.storage[addr];
    endcase
    code ^= 18'(bits);
    case (lane)
      2: dut.g_lane[2].memory.storage[addr] = code;
      5: dut.g_lane[5].memory.storage[addr] = code;
      default: dut.g_lane[0].memory.storage[addr] = code;
    endcase
    if (expect_raw) bad_codes[longint'(word) * 8 + lane] = code;
    $display("segment: flipped bits %h of word %0d lane %0d in half %0d", bits, word, lane, half);
  endtask

  // flip two bits of the entry codeword just written for a pulse, before the
  // read side sees the write pointer
  task automatic corrupt_entry(int pulse, int bits);
    int slot;
    do @(posedge dp_clk); while (!(dut.entry_in_valid && dut.entry_in_ready && dut.entry_in.pulse == 32'(pulse)));
    slot = int'(dut.entry_fifo.wr_bin[1:0]);
    @(negedge dp_clk);
    for (int b = 0; b < 2; b++) dut.entry_fifo.storage[slot][bits + b] = !dut.entry_fifo.storage[slot][bits + b];
    $display("segment: flipped bits %0d and %0d of the trigger entry of pulse %0d", bits, bits + 1, pulse);
  endtask

  initial begin
    int failed;
    int first;
    int descriptors_before;
    code_t scrubbed_single, scrubbed_double, clean_single;

    if (!$value$plusargs("wrong=%s", wrong)) wrong = "none";
    settings_a = '0;
    settings_a.pretrigger = 12'(PRE);
    settings_b = settings_a;
    settings_c = dp_settings_t'($bits(dp_settings_t)'({$urandom, $urandom}));
    if (wrong == "order") begin
      add_trigger(150, 4, 2, 1'b1, 100);
      add_trigger(120, 3, 1, 1'b0, 100);
    end else begin
      // a trigger soon after arming: short valid pretrigger
      add_trigger(120, 3, 1, 1'b0, 100);
      // during the post-trigger capture: lost
      add_trigger(150, 4, 2, 1'b1, 100);
    end
    // just after the seal while the first half drains: lost
    add_trigger(215, 1, 3, 1'b1, 208);
    // a full segment in the second half
    add_trigger(1400, 7, 4, 1'b0, 208);
    // a segment cut short by a clock loss, then a lost trigger behind it
    add_trigger(2000, 2, 5, 1'b0, 1488, 2058 - (2000 - PRE) + 1);
    add_trigger(2010, 6, 6, 1'b1, 1488);

    repeat (3) @(posedge sram_clk);
    sram_rst = 1'b0;
    @(negedge dp_clk);
    dp_rst = 1'b0;
    arm_word = 100;

    // scrub: errors in the idle first half after its drain
    wait_word(700);
    clean_single = dut.g_lane[0].memory.storage[{1'b0, SEG_LOG2'(5)}];
    corrupt(0, 100 + 5, 0, 18'h00100, 1'b0);
    corrupt(0, 100 + 6, 0, 18'h00011, 1'b0);
    scrubbed_double = dut.g_lane[0].memory.storage[{1'b0, SEG_LOG2'(6)}];
    wait_word(1300);
    scrubbed_single = dut.g_lane[0].memory.storage[{1'b0, SEG_LOG2'(5)}];
    if (wrong == "scrub") clean_single ^= 18'h00100;
    check("scrub", scrubbed_single == clean_single, $sformatf("single error left as %h, clean %h", scrubbed_single, clean_single));
    check("scrub", dut.g_lane[0].memory.storage[{1'b0, SEG_LOG2'(6)}] == scrubbed_double, "double error rewritten");
    $display("segment: scrubber corrected the single error and left the double error");

    // drain path: single and double errors in the second segment before its drain
    wait_word(1450);
    corrupt(1, 1380, 2, 18'h00004, wrong == "corrected");
    corrupt(1, 1381, 5, 18'h00300, wrong != "uncorrectable");

    // clock loss in the capture of pulse 5: word 2060 is registered, 2059 in the
    // write stage is lost with the clock, so the last word written is 2058
    wait_word(2060);
    @(posedge dp_clk);
    dp_run = 1'b0;
    $display("segment: datapath clock stopped after writing word %0d", cycle - 2);
    repeat (20) @(posedge sram_clk);
    loss_seal_req = 1'b1;
    wait (loss_seal_ack);
    $display("segment: loss seal acknowledged");
    repeat (10) @(posedge sram_clk);
    dp_rst = 1'b1;
    repeat (5) @(posedge sram_clk);
    loss_seal_req = 1'b0;
    wait (!loss_seal_ack);

    // recovery: a new stream, a normal segment again
    era = 1;
    arm_word = 1 << 30;
    trigger_at.delete();
    dp_run = 1'b1;
    repeat (4) @(posedge dp_clk);
    @(negedge dp_clk);
    dp_rst = 1'b0;
    // a word without the valid flag in the capture after the trigger
    add_trigger(900, 5, 7, 1'b0, 600, SIZE, 1'b1);
    blank_at[930] = 1'b1;
    arm_word = 600;
    add_trigger(1500, 0, 8, 1'b0, 600);
    wait_word(1460);

    // counters and totals
    check("uncorrectable", gray_value(uncorrectable_gray) == (wrong == "uncorrectable" ? 0 : 1),
          $sformatf("uncorrectable count %0d", gray_value(uncorrectable_gray)));
    check("corrected", gray_value(corrected_gray) >= 2 && gray_value(corrected_gray) <= 3,
          $sformatf("corrected count %0d", gray_value(corrected_gray)));
    check("lost", gray_value(lost_gray) == 3, $sformatf("lost count %0d", gray_value(lost_gray)));
    $display("segment: %0d descriptors, counters corrected %0d uncorrectable %0d lost %0d", descriptors,
             gray_value(corrected_gray), gray_value(uncorrectable_gray), gray_value(lost_gray));

    // sram_clk reset alone in the drain of pulse 8, with a trigger entry
    // already read once: pulse 8 is lost and the next segments come whole
    wait (dut.drainer.state == 3'd4 && drain_valid);
    @(posedge sram_clk);
    #1 sram_rst = 1'b1;
    expected.delete();
    word_index = -1;
    $display("segment: sram_clk reset alone at word %0d, in the drain of pulse 8", cycle);
    repeat (4) @(posedge sram_clk);
    sram_rst = 1'b0;
    // pulse 9: a blank word before the trigger and an upset in the stage 0
    // pulse number; pulse 10: a blank word before its segment
    first = cycle;
    add_trigger(first + 300, 2, 9, 1'b0, 0, SIZE, 1'b1, 32'h10);
    blank_at[first + 300 - 10] = 1'b1;
    add_trigger(first + 900, 6, 10, 1'b0, 0);
    blank_at[first + 900 - PRE - 30] = 1'b1;
    // pulse 11: a double error in the pulse number of its trigger entry,
    // reported lost and flagged; pulses 12 and 13 come whole in both halves
    add_trigger(first + 1500, 4, 11, 1'b0, 0, SIZE, 1'b0, 0, 1'b1);
    add_trigger(first + 2100, 1, 12, 1'b0, 0);
    add_trigger(first + 2700, 3, 13, 1'b0, 0);
    while (!(dut.writer.edge_seen && cycle > first + 300)) @(negedge dp_clk);
    dut.writer.edge_pulse[4] = !dut.writer.edge_pulse[4];
    $display("segment: stage 0 pulse number upset at word %0d", cycle);
    corrupt_entry(11, $bits(segment_pkg::seg_entry_t) - 33);
    wait_word(first + 3100);
    repeat (200) @(posedge sram_clk);
    check("reset", descriptors_after_reset == (wrong == "reset" ? 6 : 5),
          $sformatf("%0d descriptors after the sram_clk reset, expected 5", descriptors_after_reset));
    check("entry", gray_value(uncorrectable_gray) == 1 && gray_value(lost_gray) == 1,
          $sformatf("uncorrectable count %0d, lost count %0d after the entry error, expected 1 and 1",
                    gray_value(uncorrectable_gray), gray_value(lost_gray)));
    check("descriptor", expected.size() == 0 && word_index < 0,
          $sformatf("%0d descriptors missing", expected.size()));
    $display("segment: %0d descriptors after the sram_clk reset", descriptors_after_reset);

    // An upset in the first stage of either of the read side's reset
    // synchronizers while idle, with entries left in the FIFO memory, must not
    // reset the read side alone. Pulses 14 and 15 come whole and nothing else.
    first = cycle;
    descriptors_before = descriptors;
    @(posedge sram_clk);
    #1 dut.write_reset_sram.sync_reset[0] = 1'b1;
    $display("segment: reset synchronizer stage upset at word %0d", cycle);
    repeat (20) @(posedge sram_clk);
    #1 dut.read_reset.sync_reset[0] = 1'b1;
    $display("segment: read reset synchronizer stage upset at word %0d", cycle);
    add_trigger(first + 300, 5, 14, 1'b0, 0);
    add_trigger(first + 900, 2, 15, 1'b0, 0);
    wait_word(first + 1300);
    repeat (200) @(posedge sram_clk);
    check("stage", descriptors - descriptors_before == (wrong == "stage" ? 3 : 2),
          $sformatf("%0d descriptors after the reset synchronizer upset, expected %0d",
                    descriptors - descriptors_before, wrong == "stage" ? 3 : 2));
    check("descriptor", expected.size() == 0 && word_index < 0,
          $sformatf("%0d descriptors missing after the reset synchronizer upset", expected.size()));

    failed = 0;
    foreach (checks[what]) begin
      int bad;
      bad = errors.exists(what) ? errors[what] : 0;
      $display("segment: %-14s %6d checks, %0d errors", what, checks[what], bad);
      failed += bad;
    end
    if (failed != 0) $fatal(1, "segment: FAILED");
    $display("segment: PASSED");
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "segment: time-out");
  end

endmodule
