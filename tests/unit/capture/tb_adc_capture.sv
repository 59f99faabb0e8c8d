// Capture unit testbench

`timescale 1ps / 1ps

module tb_adc_capture;
  import algedi_pkg::*;

  // timing of the ADC ports, in ps
  localparam longint BIT_PS = 3125;
  localparam longint WORD_PS = 4 * BIT_PS;
  localparam longint TAP_PS = 25;
  localparam longint TRANSITION_PS = 150;
  localparam longint IDDR_LATENCY_PS = 2000;
  localparam longint CTRL_HALF_PS = 10000;
  localparam longint EYE_MARGIN_PS = 600;
  localparam longint AGE_MARGIN_PS = 8000;
  localparam int ADC_MODE_LATENCY = 64;
  localparam int CHECK_WORDS = 3000;
  localparam int TRAIN_TIMEOUT = 400000;

  // case settings from plusargs
  int     phase [2];
  longint clock_offset [2];
  int     port_skew_ps;
  int     jitter_ps;
  int     seed;
  int     retrain;
  int     expect_alternation;
  int     stuck_lane;
  int     stuck_value;
  int     port_b_dead;
  int     expect_failure;
  int     reset_alone;
  int     double_error;
  int     short_stops;
  int     drift_ps;

  // clocks, resets and the DUT
  logic dp_clk = 1'b0;
  logic adc_b_clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic dp_rst = 1'b1;
  logic adc_b_rst = 1'b1;
  logic ctrl_rst = 1'b1;
  logic clocks_stopped = 1'b0;
  int   words_to_skip [2] = '{0, 0};

  logic [11:0][3:0] a_bits = '0;
  logic [11:0][3:0] b_bits = '0;
  logic [11:0] a_delay_load_n, a_delay_move, a_delay_direction;
  logic [11:0] b_delay_load_n, b_delay_move, b_delay_direction;
  logic a_clock_toggle, b_clock_toggle;
  align_t align_a = '0;
  align_t align_b = '0;
  align_t align_c = '0;
  logic [2:0] train_start = '0;
  logic [2:0] reapply = '0;
  train_result_t train_result;
  sample_word_t smp_word;
  logic smp_valid;
  logic [15:0] fifo_uncorrectable_gray;
  logic spi_sclk, spi_csn, spi_sdio_out, spi_sdio_oe;
  logic adc_reset_n;

  adc_capture #(
    .DWELL_LOG2  (3),
    .VERIFY_LOG2 (10),
    .MOVE_CYCLES (1)
  ) dut (
    .dp_clk            (dp_clk),
    .dp_rst            (dp_rst),
    .adc_b_clk         (adc_b_clk),
    .adc_b_rst         (adc_b_rst),
    .ctrl_clk          (ctrl_clk),
    .ctrl_rst          (ctrl_rst),
    .a_bits            (a_bits),
    .b_bits            (b_bits),
    .a_delay_load_n    (a_delay_load_n),
    .a_delay_move      (a_delay_move),
    .a_delay_direction (a_delay_direction),
    .b_delay_load_n    (b_delay_load_n),
    .b_delay_move      (b_delay_move),
    .b_delay_direction (b_delay_direction),
    .a_clock_toggle    (a_clock_toggle),
    .b_clock_toggle    (b_clock_toggle),
    .align_a           (align_a),
    .align_b           (align_b),
    .align_c           (align_c),
    .train_start       (train_start),
    .reapply           (reapply),
    .train_result      (train_result),
    .smp_word          (smp_word),
    .smp_valid         (smp_valid),
    .fifo_uncorrectable_gray (fifo_uncorrectable_gray),
    .spi_sclk          (spi_sclk),
    .spi_csn           (spi_csn),
    .spi_sdio_out      (spi_sdio_out),
    .spi_sdio_oe       (spi_sdio_oe),
    .spi_sdio_in       (1'b0),
    .adc_reset_n       (adc_reset_n)
  );

  int errors = 0;

  task automatic fail(string message);
    $display("FAIL %0t ps: %s", $time, message);
    errors++;
  endtask

  // xorshift generator, so every simulator draws the same numbers
  int unsigned rng_state = 32'h1234_5678;

  function automatic int unsigned random_next();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_range(int low, int high);
    int unsigned span;
    span = 32'(high - low + 1);
    return low + int'(random_next() % span);
  endfunction

  // ADC model: test mode, its start sample and the mode before it
  int     mode = 0;
  int     previous_mode = 0;
  longint mode_start = 0;
  longint previous_start = 0;
  logic   prbs [127];
  int     skew_ps [2][12];
  int     tap [2][12];
  int     frames = 0;

  function automatic logic [11:0] normal_value(longint n);
    int unsigned x;
    x = 32'(n);
    x *= 32'h9E37_79B1;
    x ^= x >> 15;
    x *= 32'h85EB_CA77;
    x ^= x >> 13;
    return x[11:0];
  endfunction

  function automatic logic [11:0] sample_value(longint n);
    int m;
    longint k;
    logic [11:0] value;
    m = (n >= mode_start) ? mode : previous_mode;
    k = (n >= mode_start) ? n - mode_start : n - previous_start;
    if (m == 1) return 12'(k);
    if (m == 2) begin
      for (int t = 0; t < 12; t++) value[11 - t] = prbs[int'((12 * k + t) % 127)];
      return value;
    end
    return normal_value(n);
  endfunction

  // stream sample at the current time, for the alignment search
  function automatic longint stream_now();
    return 2 * ($time / BIT_PS);
  endfunction

  // bit seen by IDDR slot k of a lane through its DELAYF
  function automatic logic lane_bit(int port, int lane, longint slot);
    longint instant, position, index, fraction;
    logic [11:0] value;
    instant = slot * BIT_PS + BIT_PS / 2 + clock_offset[port];
    position = instant - skew_ps[port][lane] - tap[port][lane] * TAP_PS;
    index = position / BIT_PS;
    if (index * BIT_PS > position) index = index - 1;
    fraction = position - index * BIT_PS;
    if (12 * port + lane == stuck_lane) return stuck_value != 0;
    if (fraction < TRANSITION_PS || fraction > BIT_PS - TRANSITION_PS) return random_next() % 2 == 1;
    value = sample_value(2 * index + port);
    return value[lane];
  endfunction

  function automatic logic [11:0][3:0] iddr_word(int port, longint word);
    logic [11:0][3:0] bits;
    for (int lane = 0; lane < 12; lane++)
      for (int q = 0; q < 4; q++) bits[lane][q] = lane_bit(port, lane, 4 * word + phase[port] + q);
    return bits;
  endfunction

  // port clocks, each edge presenting the word of the four slots before it
  function automatic longint edge_time(int port, longint word);
    return (4 * word + phase[port] + 4) * BIT_PS + clock_offset[port] + IDDR_LATENCY_PS;
  endfunction

  task automatic run_port(int port);
    longint word;
    longint at;
    word = 0;
    forever begin
      at = edge_time(port, word);
      if (port == 1 && jitter_ps > 0) at = at + random_range(-jitter_ps, jitter_ps);
      if (at > $time) begin
        #(at - $time);
        if (words_to_skip[port] > 0) begin
          words_to_skip[port]--;
        end else if (!clocks_stopped && !(port == 1 && port_b_dead != 0)) begin
          if (port == 0) dp_clk = 1'b1;
          else adc_b_clk = 1'b1;
          #100;
          if (port == 0) a_bits = iddr_word(0, word);
          else b_bits = iddr_word(1, word);
          #(WORD_PS / 2 - 100);
          if (port == 0) dp_clk = 1'b0;
          else adc_b_clk = 1'b0;
        end
      end
      word++;
    end
  endtask

  initial run_port(0);
  initial run_port(1);

  always #(CTRL_HALF_PS) ctrl_clk = !ctrl_clk;

  // DELAYF model: LOADN to zero, DIRECTION sampled on the falling edge of MOVE
  for (genvar lane = 0; lane < 12; lane++) begin : g_delay
    always @(negedge a_delay_move[lane])
      if (a_delay_load_n[lane]) tap[0][lane] = a_delay_direction[lane] ? (tap[0][lane] > 0 ? tap[0][lane] - 1 : 0) : (tap[0][lane] < 127 ? tap[0][lane] + 1 : 127);
    always @(negedge b_delay_move[lane])
      if (b_delay_load_n[lane]) tap[1][lane] = b_delay_direction[lane] ? (tap[1][lane] > 0 ? tap[1][lane] - 1 : 0) : (tap[1][lane] < 127 ? tap[1][lane] + 1 : 127);
    always @(a_delay_load_n[lane]) if (!a_delay_load_n[lane]) tap[0][lane] = 0;
    always @(b_delay_load_n[lane]) if (!b_delay_load_n[lane]) tap[1][lane] = 0;
  end

  // ADC SPI slave: write frames to register 0x0D set the test mode
  logic [23:0] spi_shift;
  int          spi_bits;
  longint      spi_last_rise;
  longint      spi_last_data;
  bit          spi_framing = 1'b0;

  always @(spi_sdio_out) spi_last_data = $time;

  always @(negedge spi_csn) begin
    spi_framing = 1'b1;
    spi_bits = 0;
    spi_last_rise = 0;
    if (!adc_reset_n) fail("SPI frame while the ADC is held in reset");
  end

  always @(posedge spi_sclk) begin
    if (!spi_csn) begin
      if (!spi_sdio_oe) fail("SCLK rise with SDIO not driven");
      if ($time - spi_last_data < 10000) fail("SDIO setup to SCLK under 10 ns");
      if (spi_last_rise != 0 && $time - spi_last_rise != 80000) fail("SCLK period is not 80 ns");
      spi_last_rise = $time;
      spi_shift = {spi_shift[22:0], spi_sdio_out};
      spi_bits++;
    end
  end

  always @(posedge spi_csn) begin
    if (!spi_framing) begin
      // csn leaving its power-up value at reset
    end else if (spi_bits != 24) begin
      fail($sformatf("SPI frame of %0d bits", spi_bits));
    end else if (!spi_shift[23] && spi_shift[22:8] == 15'h000D) begin
      previous_mode = mode;
      previous_start = mode_start;
      mode_start = stream_now() + ADC_MODE_LATENCY;
      mode = int'(spi_shift[7:0]);
      frames++;
      $display("  %0t ps: ADC test mode 0x%02h", $time, spi_shift[7:0]);
    end else begin
      fail($sformatf("unexpected SPI frame 0x%06h", spi_shift));
    end
    spi_framing = 1'b0;
  end

  // three control copies; copy C carries wrong bits that the vote must mask
  logic done_seen = 1'b0;

  always @(posedge dp_clk) begin
    done_seen <= train_result.done;
    if (train_result.done && !done_seen && train_result.ok) begin
      align_t wrong;
      wrong = train_result.result;
      wrong.word_offset[3] = wrong.word_offset[3] ^ 2'b01;
      wrong.word_offset[17] = wrong.word_offset[17] ^ 2'b10;
      wrong.pairing = wrong.pairing ^ 2'b11;
      wrong.taps[5] = wrong.taps[5] ^ 7'h21;
      align_a <= train_result.result;
      align_b <= train_result.result;
      align_c <= wrong;
    end
  end

  task automatic pulse_copies(input bit train);
    @(negedge dp_clk);
    if (train) begin
      align_a.trained = 1'b0;
      align_b.trained = 1'b0;
      align_c.trained = 1'b0;
      train_start = 3'b111;
    end else begin
      reapply = 3'b111;
    end
    @(negedge dp_clk);
    train_start = '0;
    reapply = '0;
  endtask

  // FIFO entry age at each read and the sampled fill
  longint write_time [8];
  longint age_min, age_max;
  int     fill_seen [8];
  bit     monitor = 1'b0;

  always @(posedge adc_b_clk) if (!adc_b_rst) write_time[dut.port_b_fifo.write_voted[2:0]] = $time;

  always @(posedge dp_clk) begin
    if (monitor) begin
      longint age;
      age = $time - write_time[dut.port_b_fifo.read_voted[2:0]];
      if (age < age_min) age_min = age;
      if (age > age_max) age_max = age;
      fill_seen[dut.port_b_fifo.fill]++;
    end
  end

  task automatic clear_monitor();
    age_min = 64'h7FFF_FFFF_FFFF;
    age_max = 0;
    for (int i = 0; i < 8; i++) fill_seen[i] = 0;
  endtask

  // the assembled words must be consecutive stream samples at a fixed latency
  longint latency = -1;

  task automatic check_words(string label, int words);
    longint base;
    int     found;
    int     mismatches;
    @(posedge dp_clk);
    while (!smp_valid) @(posedge dp_clk);
    #1;
    found = 0;
    base = 0;
    for (longint n = stream_now() - 600; n <= stream_now(); n++) begin
      bit match;
      match = 1'b1;
      for (int i = 0; i < 8; i++) if (sample_value(n + i) != smp_word[i]) match = 1'b0;
      if (match) begin
        base = n;
        found++;
      end
    end
    if (found != 1) begin
      fail($sformatf("%s: first word matched %0d stream positions", label, found));
      return;
    end
    if (latency < 0) latency = stream_now() - base;
    else if (stream_now() - base != latency)
      fail($sformatf("%s: latency %0d samples, was %0d", label, stream_now() - base, latency));
    mismatches = 0;
    for (int w = 0; w < words; w++) begin
      if (!smp_valid) fail($sformatf("%s: smp_valid dropped", label));
      for (int i = 0; i < 8; i++)
        if (sample_value(base + 8 * w + i) != smp_word[i]) mismatches++;
      @(posedge dp_clk);
      #1;
    end
    if (mismatches != 0) fail($sformatf("%s: %0d samples differ", label, mismatches));
    $display("  %s: %0d words consecutive, latency %0d samples", label, words, latency);
  endtask

  // taps must sit in the eye and match the DELAYF state
  task automatic check_taps(align_t result);
    int worst;
    worst = 1 << 30;
    for (int port = 0; port < 2; port++) begin
      for (int lane = 0; lane < 12; lane++) begin
        longint position, fraction, margin;
        int chosen;
        chosen = int'(result.taps[12 * port + lane]);
        if (tap[port][lane] != chosen)
          fail($sformatf("port %0d lane %0d DELAYF at %0d, trained %0d", port, lane, tap[port][lane], chosen));
        position = BIT_PS / 2 + clock_offset[port] - skew_ps[port][lane] - chosen * TAP_PS;
        fraction = ((position % BIT_PS) + BIT_PS) % BIT_PS;
        margin = (fraction < BIT_PS - fraction) ? fraction : BIT_PS - fraction;
        if (margin < worst) worst = int'(margin);
        if (margin < EYE_MARGIN_PS)
          fail($sformatf("port %0d lane %0d tap %0d leaves %0d ps to the data edge", port, lane, chosen, margin));
      end
    end
    $display("  taps: smallest margin to a data edge %0d ps", worst);
  endtask

  task automatic train(string label, input bit started = 1'b0);
    int cycles;
    if (started) begin
      @(negedge dp_clk);
      train_start = '0;
    end else begin
      pulse_copies(1'b1);
    end
    cycles = 0;
    while (!(train_result.done && align_a.trained) && cycles < TRAIN_TIMEOUT) begin
      @(posedge dp_clk);
      cycles++;
      if (train_result.done && !train_result.ok) break;
    end
    if (!train_result.done || !train_result.ok) begin
      fail($sformatf("%s: training did not succeed (done %0b ok %0b after %0d clocks)", label,
                     train_result.done, train_result.ok, cycles));
      return;
    end
    $display("  %s: trained in %0d clocks, pairing %0d, FIFO fill %0d", label, cycles,
             train_result.result.pairing, train_result.result.fifo_fill);
    for (int port = 0; port < 2; port++) begin
      string line;
      line = "";
      for (int lane = 0; lane < 12; lane++)
        line = {line, $sformatf(" %0d/%0d", train_result.result.taps[12 * port + lane],
                                train_result.result.word_offset[12 * port + lane])};
      $display("    port %s tap/offset:%s", port == 0 ? "A" : "B", line);
    end
    check_taps(train_result.result);
  endtask

  // a training that cannot succeed must end, report it and leave normal mode
  task automatic refuse(string label);
    int cycles;
    pulse_copies(1'b1);
    cycles = 0;
    while (!train_result.done && cycles < TRAIN_TIMEOUT) begin
      @(posedge dp_clk);
      cycles++;
    end
    repeat (2000) @(posedge dp_clk);
    if (!train_result.done) fail($sformatf("%s: no result after %0d clocks", label, cycles));
    else if (train_result.ok) fail($sformatf("%s: reported success", label));
    if (mode != 0) fail($sformatf("%s: ADC left in test mode %0d", label, mode));
    if (align_a.trained || smp_valid) fail($sformatf("%s: samples marked valid", label));
    if (dut.train_busy) fail($sformatf("%s: engine still busy", label));
    $display("  %s: failure reported after %0d clocks, %0d test-mode frames", label, cycles, frames);
  endtask

  task automatic report_fifo(string label);
    string line;
    int values;
    line = "";
    values = 0;
    for (int i = 0; i < 8; i++) if (fill_seen[i] != 0) begin
      line = {line, $sformatf(" %0d (%0d)", i, fill_seen[i])};
      values++;
    end
    $display("  %s: FIFO entry age %0d..%0d ps, sampled fill%s", label, age_min, age_max, line);
    if (age_min < WORD_PS + AGE_MARGIN_PS || age_max > 7 * WORD_PS - AGE_MARGIN_PS)
      fail($sformatf("%s: FIFO entry age outside the safe window", label));
    if (expect_alternation != 0 && values < 2)
      fail($sformatf("%s: sampled fill did not alternate in this case", label));
  endtask

  // single upsets in protected capture state while running
  task automatic upset_checks();
    int frames_before;
    int taps_before [2][12];
    frames_before = frames;
    taps_before = tap;
    @(negedge dp_clk);
    dut.port_b_fifo.read_copy[1] = dut.port_b_fifo.read_copy[1] ^ 3'b101;
    dut.engine.state_copy[2] = dut.engine.state_copy[2] ^ 5'b00110;
    @(negedge adc_b_clk);
    dut.port_b_fifo.write_copy[0] = dut.port_b_fifo.write_copy[0] ^ 3'b011;
    repeat (50) @(posedge dp_clk);
    if (frames != frames_before) fail("an upset started an SPI frame");
    if (tap != taps_before) fail("an upset moved a DELAYF");
    if (dut.train_busy) fail("an upset started the training engine");
  endtask

  function automatic int gray_to_binary(logic [15:0] gray);
    logic [15:0] value;
    value[15] = gray[15];
    for (int i = 14; i >= 0; i--) value[i] = value[i + 1] ^ gray[i];
    return int'(value);
  endfunction

  // Flip bits of one codeword of the port B FIFO entry written last, then
  // watch 40 clocks: every valid word must be the stream, and the count of
  // dropped words and of uncorrectable codewords must be as given.
  task automatic fifo_flip(string label, int q, logic [17:0] mask, int drops_min, int drops_max, int counted);
    int start, drops, mismatches;
    logic [2:0] entry;
    start = gray_to_binary(fifo_uncorrectable_gray);
    @(negedge adc_b_clk);
    entry = dut.port_b_fifo.write_voted - 3'd1;
    dut.port_b_fifo.storage[entry][q] = dut.port_b_fifo.storage[entry][q] ^ mask;
    drops = 0;
    mismatches = 0;
    repeat (40) begin
      @(posedge dp_clk);
      #1;
      if (!smp_valid) begin
        drops++;
      end else begin
        for (int i = 0; i < 8; i++)
          if (sample_value(stream_now() - latency + i) != smp_word[i]) mismatches++;
      end
    end
    if (mismatches != 0) fail($sformatf("%s: %0d samples differ in words marked valid", label, mismatches));
    if (drops < drops_min || drops > drops_max)
      fail($sformatf("%s: %0d words dropped, expected %0d to %0d", label, drops, drops_min, drops_max));
    if (gray_to_binary(fifo_uncorrectable_gray) - start != counted)
      fail($sformatf("%s: uncorrectable count rose by %0d, expected %0d", label,
                     gray_to_binary(fifo_uncorrectable_gray) - start, counted));
    $display("  %s: entry %0d codeword %0d flipped by %05h, %0d words dropped, count +%0d", label, entry, q, mask,
             drops, gray_to_binary(fifo_uncorrectable_gray) - start);
  endtask

  // double errors in two codewords of the entry written last
  task automatic fifo_flip_pair(int q);
    int start;
    logic [2:0] entry;
    start = gray_to_binary(fifo_uncorrectable_gray);
    @(negedge adc_b_clk);
    entry = dut.port_b_fifo.write_voted - 3'd1;
    dut.port_b_fifo.storage[entry][q] = dut.port_b_fifo.storage[entry][q] ^ 18'h00201;
    dut.port_b_fifo.storage[entry][q + 1] = dut.port_b_fifo.storage[entry][q + 1] ^ 18'h00402;
    repeat (40) @(posedge dp_clk);
    if (gray_to_binary(fifo_uncorrectable_gray) - start != 2)
      fail($sformatf("double errors in codewords %0d and %0d: count rose by %0d, expected 2", q, q + 1,
                     gray_to_binary(fifo_uncorrectable_gray) - start));
    $display("  double errors in codewords %0d and %0d of entry %0d, count +%0d", q, q + 1, entry,
             gray_to_binary(fifo_uncorrectable_gray) - start);
  endtask

  // The counter crosses into ctrl_clk as a Gray code, so it must never
  // change in more than one bit between two clocks.
  logic [15:0] gray_before;
  bit          gray_watch = 1'b0;

  always @(posedge dp_clk) begin
    if (gray_watch && !dp_rst && $countones(fifo_uncorrectable_gray ^ gray_before) > 1)
      fail($sformatf("uncorrectable count Gray code changed from %04h to %04h in one clock", gray_before,
                     fifo_uncorrectable_gray));
    gray_before <= fifo_uncorrectable_gray;
    gray_watch <= !dp_rst;
  end

  // a single error is corrected unseen, a double error drops its words
  task automatic fifo_error_checks();
    for (int q = 0; q < 4; q++) begin
      fifo_flip("single error", q, 18'(1) << (3 * q + 2), 0, 0, 0);
      fifo_flip("double error", q, (18'(1) << q) | (18'(1) << (q + 9)), 1, 2, 1);
    end
    fifo_flip_pair(0);
    fifo_flip_pair(2);
    check_words("after FIFO errors", 500);
  endtask

  // One domain's reset alone in mid-traffic. The copies drop trained while an
  // ADC domain is reset and start a training in the first clock after it ends;
  // a control reset alone must leave the stream untouched.
  task automatic reset_one_domain(int kind);
    repeat (random_range(100, 400)) @(posedge dp_clk);
    #(random_range(1000, 9000));
    case (kind)
      1: begin
        $display("  dp_clk reset alone");
        dp_rst = 1'b1;
        align_a.trained = 1'b0;
        align_b.trained = 1'b0;
        align_c.trained = 1'b0;
        #1;
        if (smp_valid) fail("smp_valid during dp_rst");
        repeat (50) @(posedge dp_clk);
        @(negedge dp_clk);
        dp_rst = 1'b0;
        train_start = 3'b111;
      end
      2: begin
        $display("  adc_b_clk reset alone");
        adc_b_rst = 1'b1;
        repeat (4) @(posedge dp_clk);
        if (smp_valid) fail("smp_valid still high four clocks into adc_b_rst");
        align_a.trained = 1'b0;
        align_b.trained = 1'b0;
        align_c.trained = 1'b0;
        repeat (50) @(posedge adc_b_clk);
        @(negedge adc_b_clk);
        adc_b_rst = 1'b0;
        @(negedge dp_clk);
        train_start = 3'b111;
      end
      default: begin
        $display("  ctrl_clk reset alone");
        ctrl_rst = 1'b1;
        repeat (10) @(posedge ctrl_clk);
        ctrl_rst = 1'b0;
        check_words("through the ctrl_clk reset", 500);
        @(negedge dp_clk);
        align_a.trained = 1'b0;
        align_b.trained = 1'b0;
        align_c.trained = 1'b0;
        train_start = 3'b111;
      end
    endcase
    train("retraining in the first clock after the reset", 1'b1);
    if (errors == 0) check_words("after the reset", CHECK_WORDS);
  endtask

  // Stop one port clock for a few words, shorter than the control copies'
  // watchdog, and expect the capture to latch a slip and hold its words back
  // until the copies reset the ADC domains and train again.
  // port and words of each stop, with multiples of the 16-word pointer range
  int stop_plan [8][2] = '{'{1, 1}, '{1, 2}, '{1, 5}, '{1, 40}, '{0, 1}, '{0, 3}, '{0, 16}, '{0, 32}};

  // Count valid words that differ from the stream once a stop has begun. A
  // port A stop freezes the words already in the pipeline, which then leave
  // that many samples late.
  bit     stop_watch = 1'b0;
  int     leaked_words = 0;
  longint frozen_samples = 0;

  function automatic bit word_at(longint base);
    for (int i = 0; i < 8; i++) if (sample_value(base + i) != smp_word[i]) return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge dp_clk) begin
    #1;
    if (stop_watch && smp_valid)
      if (!word_at(stream_now() - latency) && !word_at(stream_now() - latency - frozen_samples)) leaked_words++;
  end

  // Move port B's clock and its data together in 25 ps steps while the
  // words are checked. A drift of less than half a word period crosses at most one
  // of the two points where dp_clk samples the write pointers, and must
  // neither latch a slip nor change a word.
  task automatic port_drift(int total_ps);
    int steps;
    steps = (total_ps < 0 ? -total_ps : total_ps) / 25;
    fork
      begin
        for (int step = 0; step < steps; step++) begin
          repeat (20) @(posedge dp_clk);
          clock_offset[1] += total_ps < 0 ? -25 : 25;
          for (int lane = 0; lane < 12; lane++) skew_ps[1][lane] += total_ps < 0 ? -25 : 25;
        end
      end
      check_words("during the port drift", 20 * steps + 200);
    join
    $display("  port B moved %0d ps in %0d steps: slip %0b, port B slip %0b", total_ps, steps, |dut.slip, |dut.b_slip);
    if (|dut.slip || |dut.b_slip) fail("slip latched by a port drift");
  endtask

  task automatic short_stop(int port, int words);
    int clocks;
    repeat (random_range(50, 300)) @(posedge dp_clk);
    leaked_words = 0;
    frozen_samples = port == 0 ? 8 * words : 0;
    stop_watch = 1'b1;
    words_to_skip[port] = words;
    clocks = 0;
    while (!(|dut.slip || |dut.b_slip) && clocks < 400) begin
      @(posedge dp_clk);
      clocks++;
    end
    if (!(|dut.slip || |dut.b_slip)) begin
      fail($sformatf("port %s stopped for %0d words: no slip latched", port == 0 ? "A" : "B", words));
      return;
    end
    $display("  port %s stopped for %0d words: slip %0b, port B slip %0b, %0d clocks after the stop began",
             port == 0 ? "A" : "B", words, |dut.slip, |dut.b_slip, clocks);
    repeat (8) @(posedge dp_clk);
    if (smp_valid) fail("smp_valid high after a slip");
    stop_watch = 1'b0;
    $display("    %0d valid words differ from the stream", leaked_words);
    if (leaked_words > 2) fail($sformatf("%0d valid words differ from the stream after the stop", leaked_words));

    // the copies hold the ADC domains and train again
    dp_rst = 1'b1;
    adc_b_rst = 1'b1;
    align_a.trained = 1'b0;
    align_b.trained = 1'b0;
    align_c.trained = 1'b0;
    repeat (50) @(posedge dp_clk);
    if (|dut.slip || |dut.b_slip) fail("slip not cleared by the reset");
    @(negedge dp_clk);
    dp_rst = 1'b0;
    @(posedge adc_b_clk);
    adc_b_rst = 1'b0;
    repeat (20) @(posedge dp_clk);
    latency = -1;
    train($sformatf("retraining after the port %s stop", port == 0 ? "A" : "B"));
    if (errors == 0) check_words("after the retraining", 1000);
    if (|dut.slip || |dut.b_slip) fail("slip latched without a stop");
  endtask

  initial begin
    string name;
    if (!$value$plusargs("phase_a=%d", phase[0])) phase[0] = 0;
    if (!$value$plusargs("phase_b=%d", phase[1])) phase[1] = 0;
    if (!$value$plusargs("skew_ab=%d", port_skew_ps)) port_skew_ps = 0;
    if (!$value$plusargs("jitter=%d", jitter_ps)) jitter_ps = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("retrain=%d", retrain)) retrain = 0;
    if (!$value$plusargs("alternate=%d", expect_alternation)) expect_alternation = 0;
    if (!$value$plusargs("name=%s", name)) name = "case";
    if (!$value$plusargs("stuck_lane=%d", stuck_lane)) stuck_lane = -1;
    if (!$value$plusargs("stuck_value=%d", stuck_value)) stuck_value = 0;
    if (!$value$plusargs("port_b_dead=%d", port_b_dead)) port_b_dead = 0;
    if (!$value$plusargs("reset_alone=%d", reset_alone)) reset_alone = 0;
    if (!$value$plusargs("double_error=%d", double_error)) double_error = 0;
    if (!$value$plusargs("short_stops=%d", short_stops)) short_stops = 0;
    if (!$value$plusargs("drift_ps=%d", drift_ps)) drift_ps = 0;
    expect_failure = (stuck_lane >= 0 || port_b_dead != 0) ? 1 : 0;

    rng_state = 32'h9E37_79B9 ^ 32'(seed * 7919);
    begin
      logic [6:0] state;
      state = '1;
      for (int i = 0; i < 127; i++) begin
        prbs[i] = state[5] ^ state[6];
        state = {state[5:0], prbs[i]};
      end
    end
    clock_offset[0] = longint'(random_range(0, int'(BIT_PS) - 1));
    clock_offset[1] = clock_offset[0] + longint'(port_skew_ps);
    for (int port = 0; port < 2; port++)
      for (int lane = 0; lane < 12; lane++) begin
        skew_ps[port][lane] = random_range(-1250, 1250);
        tap[port][lane] = 0;
      end
    $display("%s: port A phase %0d, port B phase %0d, port B skew %0d ps, jitter %0d ps, seed %0d",
             name, phase[0], phase[1], port_skew_ps, jitter_ps, seed);

    // resets
    repeat (10) @(posedge ctrl_clk);
    ctrl_rst = 1'b0;
    repeat (20) @(posedge dp_clk);
    dp_rst = 1'b0;
    if (port_b_dead == 0) @(posedge adc_b_clk);
    adc_b_rst = 1'b0;
    repeat (20) @(posedge dp_clk);
    if (smp_valid) fail("smp_valid before training");

    if (expect_failure != 0) begin
      refuse("training");
    end else begin
      train("training");
    end

    if (errors == 0 && expect_failure == 0) begin
      clear_monitor();
      monitor = 1'b1;
      check_words("normal mode", CHECK_WORDS);
      report_fifo("normal mode");

      upset_checks();
      check_words("after upsets", 500);

      pulse_copies(1'b0);
      repeat (4) @(posedge dp_clk);
      if (smp_valid) fail("smp_valid held during the DELAYF reload");
      check_words("after reload", CHECK_WORDS);
      for (int port = 0; port < 2; port++)
        for (int lane = 0; lane < 12; lane++)
          if (tap[port][lane] != int'(train_result.result.taps[12 * port + lane]))
            fail($sformatf("reload left port %0d lane %0d at tap %0d", port, lane, tap[port][lane]));
      monitor = 1'b0;
    end

    if (errors == 0 && double_error != 0) fifo_error_checks();

    if (errors == 0 && reset_alone != 0) reset_one_domain(reset_alone);

    if (errors == 0 && drift_ps != 0) begin
      port_drift(drift_ps);
      if (errors == 0) short_stop(1, 1);
    end

    if (errors == 0 && short_stops != 0) begin
      if (|dut.slip || |dut.b_slip) fail("slip latched without a stop");
      foreach (stop_plan[index]) if (errors == 0) short_stop(stop_plan[index][0], stop_plan[index][1]);
    end

    // clock loss and return at a new port B phase
    if (errors == 0 && retrain != 0) begin
      clocks_stopped = 1'b1;
      dp_rst = 1'b1;
      adc_b_rst = 1'b1;
      #20us;
      phase[1] = (phase[1] + retrain) % 4;
      clocks_stopped = 1'b0;
      $display("  clocks back with port B phase %0d", phase[1]);
      repeat (20) @(posedge dp_clk);
      dp_rst = 1'b0;
      @(posedge adc_b_clk);
      adc_b_rst = 1'b0;
      repeat (20) @(posedge dp_clk);
      latency = -1;
      train("retraining");
      if (errors == 0) begin
        clear_monitor();
        monitor = 1'b1;
        check_words("after retraining", CHECK_WORDS);
        report_fifo("after retraining");
      end
    end

    if (errors == 0) $display("PASS %s", name);
    else $display("FAIL %s: %0d errors", name, errors);
    $finish;
  end

endmodule
