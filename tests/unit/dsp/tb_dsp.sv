// Datapath testbench

module tb_dsp;
  import algedi_pkg::*;

  localparam int MAX_WORDS = 16384;

  logic dp_clk = 1'b0;
  logic dp_rst = 1'b1;

  always #5 dp_clk = ~dp_clk;

  // vectors
  logic [96:0]  chain_in [MAX_WORDS];
  logic [255:0] chain_iq [MAX_WORDS];
  logic [255:0] chain_polar [MAX_WORDS];
  logic [41:0]  chain_detect [MAX_WORDS];
  logic [256:0] cordic_in [MAX_WORDS];
  logic [255:0] cordic_out [MAX_WORDS];
  logic [256:0] detect_in [MAX_WORDS];
  logic [41:0]  detect_out [MAX_WORDS];
  logic [59:0]  settings_copy [3];

  string vectors;
  int    chain_words;
  int    cordic_words;
  int    errors [string];
  int    checks [string];

  // whole chain
  sample_word_t                      smp_word;
  logic                              smp_valid;
  logic [LANES-1:0][IQ_BITS-1:0]     i_word, q_word;
  logic                              iq_valid;
  logic [LANES-1:0][PHASE_BITS-1:0]  phase_word;
  logic [LANES-1:0][MAG_BITS-1:0]    mag_word;
  logic                              polar_valid;
  detect_t                           detect;
  dp_settings_t                      settings_a, settings_b, settings_c;

  hilbert_bank hilbert (
    .dp_clk(dp_clk), .dp_rst(dp_rst), .smp_word(smp_word), .smp_valid(smp_valid), .smp_stale(1'b0),
    .i_word(i_word), .q_word(q_word), .iq_valid(iq_valid)
  );

  cordic_bank cordic (
    .dp_clk(dp_clk), .dp_rst(dp_rst), .i_word(i_word), .q_word(q_word), .iq_valid(iq_valid),
    .phase_word(phase_word), .mag_word(mag_word), .polar_valid(polar_valid)
  );

  unwrap_detect detection (
    .dp_clk(dp_clk), .dp_rst(dp_rst), .phase_word(phase_word), .mag_word(mag_word), .polar_valid(polar_valid),
    .settings_a(settings_a), .settings_b(settings_b), .settings_c(settings_c), .detect(detect)
  );

  // CORDIC alone, corner inputs
  logic [LANES-1:0][IQ_BITS-1:0]     corner_i, corner_q;
  logic                              corner_iq_valid;
  logic [LANES-1:0][PHASE_BITS-1:0]  corner_phase;
  logic [LANES-1:0][MAG_BITS-1:0]    corner_mag;
  logic                              corner_polar_valid;

  cordic_bank corner_cordic (
    .dp_clk(dp_clk), .dp_rst(dp_rst), .i_word(corner_i), .q_word(corner_q), .iq_valid(corner_iq_valid),
    .phase_word(corner_phase), .mag_word(corner_mag), .polar_valid(corner_polar_valid)
  );

  // unwrap and detection alone, corner inputs
  logic [LANES-1:0][PHASE_BITS-1:0]  direct_phase;
  logic [LANES-1:0][MAG_BITS-1:0]    direct_mag;
  logic                              direct_valid;
  detect_t                           direct_detect;

  unwrap_detect corner_detection (
    .dp_clk(dp_clk), .dp_rst(dp_rst), .phase_word(direct_phase), .mag_word(direct_mag), .polar_valid(direct_valid),
    .settings_a(settings_a), .settings_b(settings_b), .settings_c(settings_c), .detect(direct_detect)
  );

  task automatic check(string what, int cycle, logic [511:0] seen, logic [511:0] want);
    checks[what] = checks.exists(what) ? checks[what] + 1 : 1;
    if (seen !== want) begin
      errors[what] = errors.exists(what) ? errors[what] + 1 : 1;
      if (errors[what] <= 5)
        $display("FAIL %s at cycle %0d: got %h expected %h", what, cycle, seen, want);
    end
  endtask

  initial begin
    int total;
    int failed;

    if (!$value$plusargs("vectors=%s", vectors)) $fatal(1, "dsp: +vectors=<dir> missing");
    if (!$value$plusargs("chain_words=%d", chain_words)) $fatal(1, "dsp: +chain_words missing");
    if (!$value$plusargs("cordic_words=%d", cordic_words)) $fatal(1, "dsp: +cordic_words missing");
    if (chain_words > MAX_WORDS || cordic_words > MAX_WORDS) $fatal(1, "dsp: too many words");
    $readmemh({vectors, "/chain_in.hex"}, chain_in);
    $readmemh({vectors, "/chain_iq.hex"}, chain_iq);
    $readmemh({vectors, "/chain_polar.hex"}, chain_polar);
    $readmemh({vectors, "/chain_detect.hex"}, chain_detect);
    $readmemh({vectors, "/cordic_in.hex"}, cordic_in);
    $readmemh({vectors, "/cordic_out.hex"}, cordic_out);
    $readmemh({vectors, "/detect_in.hex"}, detect_in);
    $readmemh({vectors, "/detect_out.hex"}, detect_out);
    $readmemh({vectors, "/settings.hex"}, settings_copy);
    settings_a = settings_copy[0];
    settings_b = settings_copy[1];
    settings_c = settings_copy[2];
    $display("dsp: %0d chain words, %0d CORDIC corner words", chain_words, cordic_words);

    smp_word = '0;
    smp_valid = 1'b0;
    corner_i = '0;
    corner_q = '0;
    corner_iq_valid = 1'b0;
    direct_phase = '0;
    direct_mag = '0;
    direct_valid = 1'b0;
    repeat (4) @(negedge dp_clk);
    dp_rst = 1'b0;

    // drive word c and check the words that left each stage, at the negedge of cycle c
    total = chain_words + EDGE_LATENCY + 2;
    for (int c = 0; c < total; c++) begin
      {smp_valid, smp_word} = c < chain_words ? chain_in[c] : '0;
      {corner_iq_valid, corner_q, corner_i} = c < cordic_words ? cordic_in[c] : '0;
      {direct_valid, direct_mag, direct_phase} = c < chain_words ? detect_in[c] : '0;

      if (c >= HILBERT_LATENCY && c - HILBERT_LATENCY < chain_words) begin
        check("hilbert valid", c, 512'(iq_valid), 512'(chain_in[c - HILBERT_LATENCY][96]));
        check("hilbert", c, 512'({q_word, i_word}), 512'(chain_iq[c - HILBERT_LATENCY]));
      end else if (c < HILBERT_LATENCY) begin
        check("hilbert valid", c, 512'(iq_valid), '0);
      end
      if (c >= HILBERT_LATENCY + CORDIC_LATENCY && c - HILBERT_LATENCY - CORDIC_LATENCY < chain_words) begin
        check("cordic valid", c, 512'(polar_valid), 512'(chain_in[c - HILBERT_LATENCY - CORDIC_LATENCY][96]));
        check("cordic", c, 512'({mag_word, phase_word}), 512'(chain_polar[c - HILBERT_LATENCY - CORDIC_LATENCY]));
      end
      if (c >= EDGE_LATENCY && c - EDGE_LATENCY < chain_words) begin
        check("detect", c, 512'(detect), 512'(chain_detect[c - EDGE_LATENCY]));
      end else if (c < EDGE_LATENCY) begin
        check("detect valid", c, 512'({detect.valid, detect.lead, detect.trail}), '0);
      end
      if (c >= CORDIC_LATENCY && c - CORDIC_LATENCY < cordic_words) begin
        check("cordic corners", c, 512'({corner_polar_valid, corner_mag, corner_phase}),
              512'({1'b1, cordic_out[c - CORDIC_LATENCY]}));
      end
      if (c >= DETECT_LATENCY && c - DETECT_LATENCY < chain_words) begin
        check("detect corners", c, 512'(direct_detect), 512'(detect_out[c - DETECT_LATENCY]));
      end

      if (c % 1000 == 0) $display("dsp: cycle %0d of %0d", c, total);
      @(negedge dp_clk);
    end

    failed = 0;
    foreach (checks[what]) begin
      int bad;
      bad = errors.exists(what) ? errors[what] : 0;
      $display("dsp: %-16s %6d checks, %0d errors", what, checks[what], bad);
      failed += bad;
    end
    if (failed != 0) $fatal(1, "dsp: FAILED");
    $display("dsp: PASSED");
    $finish;
  end

endmodule
