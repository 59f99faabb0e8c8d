// Datapath reset testbench, four-state

module tb_dsp_reset;
  import algedi_pkg::*;

  localparam int RUN_CYCLES = 400;

  logic dp_clk;
  logic dp_rst = 1'b0;

  initial begin
    dp_clk = 1'b0;
    forever #5 dp_clk = ~dp_clk;
  end

  sample_word_t                      smp_word;
  logic                              smp_valid;
  logic [LANES-1:0][IQ_BITS-1:0]     i_word, q_word;
  logic                              iq_valid;
  logic [LANES-1:0][PHASE_BITS-1:0]  phase_word;
  logic [LANES-1:0][MAG_BITS-1:0]    mag_word;
  logic                              polar_valid;
  detect_t                           detect;
  dp_settings_t                      settings;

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
    .settings_a(settings), .settings_b(settings), .settings_c(settings), .detect(detect)
  );

  int checked;
  int errors;
  int valid_words;
  int leads;
  int trails;
  bit watching;
  int seed;

  // An X or Z bit makes the reduction unknown. Icarus mis-reports $isunknown
  // on concatenated struct members, so the reduction is used instead.
  function automatic bit unknown(logic [511:0] value);
    return (^value) === 1'bx;
  endfunction

  // check every control output, and the data of every valid word, at each negedge
  initial forever begin
    @(negedge dp_clk);
    if (watching) begin
      checked++;
      if (unknown(512'({detect.valid, detect.lead, detect.trail, detect.gate, detect.lane}))) begin
        errors++;
        if (errors <= 5)
          $display("FAIL control unknown at %0t: valid %b lead %b trail %b gate %b lane %b",
                   $time, detect.valid, detect.lead, detect.trail, detect.gate, detect.lane);
      end
      if (unknown(512'({iq_valid, polar_valid}))) begin
        errors++;
        if (errors <= 5) $display("FAIL valid unknown at %0t: iq %b polar %b", $time, iq_valid, polar_valid);
      end
      if ((iq_valid === 1'b1 && unknown(512'({i_word, q_word})))
          || (polar_valid === 1'b1 && unknown(512'({phase_word, mag_word})))
          || (detect.valid === 1'b1 && unknown(512'({detect.freq, detect.mag})))) begin
        errors++;
        if (errors <= 5) $display("FAIL unknown data on a valid word at %0t", $time);
      end
      if (detect.valid === 1'b1) valid_words++;
      if (detect.valid === 1'b1 && detect.lead === 1'b1) leads++;
      if (detect.valid === 1'b1 && detect.trail === 1'b1) trails++;
    end
  end

  // drive a word of random samples, loud or quiet in bursts so that edges occur
  task automatic drive(int cycle);
    int level;
    level = (cycle / 40) % 2 == 0 ? 2047 : 200;
    smp_valid = ($urandom % 16) != 0;
    for (int lane = 0; lane < LANES; lane++)
      smp_word[lane] = 12'($signed(32'($urandom % (2 * level + 1)) - level));
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    settings = '0;
    settings.mag_on = 16'd6000;
    settings.mag_off = 16'd4000;
    settings.mag_gate = 16'd5000;
    smp_word = 'x;
    smp_valid = 1'bx;

    // assert reset between edges, from an unknown state, for about one clock
    repeat (3) @(negedge dp_clk);
    #2 dp_rst = 1'b1;
    watching = 1'b1;
    $display("dsp reset: reset asserted from an unknown state at %0t", $time);
    @(negedge dp_clk);
    dp_rst = 1'b0;

    // offer valid words from the first cycle after reset
    for (int c = 0; c < RUN_CYCLES; c++) begin
      drive(c);
      @(negedge dp_clk);
    end
    $display("dsp reset: %0d valid words, %0d leading and %0d trailing edges after the first reset",
             valid_words, leads, trails);

    // reset again in mid-traffic, off the clock edge
    #3 dp_rst = 1'b1;
    $display("dsp reset: reset asserted in mid-traffic at %0t", $time);
    @(negedge dp_clk);
    dp_rst = 1'b0;
    for (int c = 0; c < RUN_CYCLES; c++) begin
      drive(c);
      @(negedge dp_clk);
    end

    $display("dsp reset: %0d cycles checked, %0d valid words, %0d leading and %0d trailing edges, %0d errors",
             checked, valid_words, leads, trails, errors);
    if (valid_words < RUN_CYCLES || leads < 2 || trails < 2) begin
      $display("FAIL too little traffic to judge the run");
      errors++;
    end
    if (errors != 0) $fatal(1, "dsp reset: FAILED");
    $display("dsp reset: PASSED");
    $finish;
  end

endmodule
