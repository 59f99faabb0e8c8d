// Tap reload blanking

`timescale 1ps / 1ps

module tb_tap_reload;
  import algedi_pkg::*;

  // DELAYF control of the release, another value must fail the bench
  parameter int MOVE_CYCLES = 2;

  // clocks without valid for one reload
  localparam int BLANK_BASE = 20;
  localparam int BLANK_PER_TAP = 5;
  localparam int TRAINED_TAP_MAX = 119;

  logic dp_clk = 1'b0;
  logic adc_b_clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic dp_rst = 1'b1;
  logic adc_b_rst = 1'b1;
  logic ctrl_rst = 1'b1;
  logic [11:0][3:0] a_bits = '0;
  logic [11:0][3:0] b_bits = '0;
  logic [11:0] a_delay_load_n, a_delay_move, a_delay_direction;
  logic [11:0] b_delay_load_n, b_delay_move, b_delay_direction;
  logic a_clock_toggle, b_clock_toggle;
  align_t align_a = '0;
  align_t align_b = '0;
  align_t align_c = '0;
  logic [2:0] reapply = '0;
  train_result_t train_result;
  sample_word_t smp_word;
  logic smp_valid;
  logic [15:0] fifo_uncorrectable_gray;
  logic spi_sclk, spi_csn, spi_sdio_out, spi_sdio_oe, adc_reset_n;
  int errors = 0;

  adc_capture #(.MOVE_CYCLES(MOVE_CYCLES)) dut (
    .dp_clk (dp_clk), .dp_rst (dp_rst), .adc_b_clk (adc_b_clk), .adc_b_rst (adc_b_rst),
    .ctrl_clk (ctrl_clk), .ctrl_rst (ctrl_rst), .a_bits (a_bits), .b_bits (b_bits),
    .a_delay_load_n (a_delay_load_n), .a_delay_move (a_delay_move), .a_delay_direction (a_delay_direction),
    .b_delay_load_n (b_delay_load_n), .b_delay_move (b_delay_move), .b_delay_direction (b_delay_direction),
    .a_clock_toggle (a_clock_toggle), .b_clock_toggle (b_clock_toggle),
    .align_a (align_a), .align_b (align_b), .align_c (align_c), .train_start (3'b000), .reapply (reapply),
    .train_result (train_result), .smp_word (smp_word), .smp_valid (smp_valid),
    .fifo_uncorrectable_gray (fifo_uncorrectable_gray),
    .spi_sclk (spi_sclk), .spi_csn (spi_csn), .spi_sdio_out (spi_sdio_out), .spi_sdio_oe (spi_sdio_oe),
    .spi_sdio_in (1'b0), .adc_reset_n (adc_reset_n)
  );

  always #6250 dp_clk = !dp_clk;
  initial #3100 forever #6250 adc_b_clk = !adc_b_clk;
  always #10000 ctrl_clk = !ctrl_clk;

  // DELAYF model: LOADN to zero, DIRECTION sampled on the falling edge of MOVE
  int tap [24];

  for (genvar lane = 0; lane < 24; lane++) begin : g_delay
    logic load_n, move, direction;

    assign load_n = lane < 12 ? a_delay_load_n[lane % 12] : b_delay_load_n[lane % 12];
    assign move = lane < 12 ? a_delay_move[lane % 12] : b_delay_move[lane % 12];
    assign direction = lane < 12 ? a_delay_direction[lane % 12] : b_delay_direction[lane % 12];

    initial tap[lane] = 0;
    always @(negedge load_n) tap[lane] = 0;
    always @(negedge move)
      if (load_n) tap[lane] = direction ? (tap[lane] > 0 ? tap[lane] - 1 : 0) : (tap[lane] < 127 ? tap[lane] + 1 : 127);
  end

  // Give all three copies the same trained taps, or the third copy other ones.
  task automatic set_copies(logic [23:0][6:0] taps, logic [23:0][6:0] third);
    align_t settings;
    settings = '0;
    settings.taps = taps;
    settings.trained = 1'b1;
    @(negedge dp_clk);
    align_a = settings;
    align_b = settings;
    settings.taps = third;
    align_c = settings;
  endtask

  // Wait for the samples to be valid for 40 clocks in a row.
  task automatic settle(string label);
    int run, clocks;
    run = 0;
    clocks = 0;
    while (run < 40 && clocks < 20000) begin
      @(posedge dp_clk);
      clocks++;
      run = smp_valid === 1'b1 ? run + 1 : 0;
    end
    if (run < 40) begin
      $display("FAIL %s: samples not valid after %0d clocks", label, clocks);
      errors++;
    end
  endtask

  // Issue a reload from the given copies and count the clocks without valid.
  task automatic reload(string label, logic [2:0] copies, logic [23:0][6:0] expected, int blank);
    int low, largest;
    settle(label);
    @(negedge dp_clk);
    reapply = copies;
    @(negedge dp_clk);
    reapply = '0;
    low = 0;
    repeat (800) begin
      @(posedge dp_clk);
      if (smp_valid !== 1'b1) low++;
    end
    largest = 0;
    for (int lane = 0; lane < 24; lane++) begin
      if (tap[lane] != int'(expected[lane])) begin
        $display("FAIL %s: lane %0d at tap %0d, expected %0d", label, lane, tap[lane], expected[lane]);
        errors++;
      end
      if (int'(expected[lane]) > largest) largest = int'(expected[lane]);
    end
    if (low != blank) begin
      $display("FAIL %s: valid low for %0d clocks, expected %0d (largest tap %0d)", label, low, blank, largest);
      errors++;
    end else begin
      $display("  %s: largest tap %0d, valid low for %0d clocks", label, largest, low);
    end
  endtask

  function automatic logic [23:0][6:0] spread(int largest, int seed);
    logic [23:0][6:0] taps;
    for (int lane = 0; lane < 24; lane++) taps[lane] = 7'((seed * 37 + lane * 53) % (largest + 1));
    taps[(seed * 5) % 24] = 7'(largest);
    return taps;
  endfunction

  initial begin
    logic [23:0][6:0] taps, other;

    $display("tap_reload: DELAYF control with MOVE_CYCLES %0d", MOVE_CYCLES);
    repeat (8) @(posedge ctrl_clk);
    ctrl_rst = 1'b0;
    // start the port B writer three clocks ahead of the reader, the spacing a training would set
    repeat (8) @(posedge dp_clk);
    @(posedge adc_b_clk);
    adc_b_rst = 1'b0;
    repeat (3) @(posedge dp_clk);
    dp_rst = 1'b0;
    repeat (40) @(posedge dp_clk);

    // reload the trained taps, from zero up to the largest trained count
    foreach (taps[lane]) taps[lane] = '0;
    set_copies(taps, taps);
    reload("all taps at zero", 3'b111, taps, BLANK_BASE);

    taps = spread(1, 3);
    set_copies(taps, taps);
    reload("largest tap 1", 3'b111, taps, BLANK_BASE + BLANK_PER_TAP);

    taps = spread(64, 7);
    set_copies(taps, taps);
    reload("largest tap 64", 3'b111, taps, BLANK_BASE + 64 * BLANK_PER_TAP);

    taps = spread(TRAINED_TAP_MAX, 11);
    set_copies(taps, taps);
    reload("largest trained tap", 3'b111, taps, BLANK_BASE + TRAINED_TAP_MAX * BLANK_PER_TAP);

    taps = spread(127, 13);
    set_copies(taps, taps);
    reload("largest tap 127", 3'b111, taps, BLANK_BASE + 127 * BLANK_PER_TAP);

    // outvote a third copy that holds other taps or issues the reload alone
    other = spread(127, 17);
    taps = spread(40, 19);
    set_copies(taps, other);
    reload("third copy outvoted", 3'b111, taps, BLANK_BASE + 40 * BLANK_PER_TAP);
    reload("reload of one copy", 3'b100, taps, 0);

    // leave the taps alone while the copies are untrained
    set_copies(taps, taps);
    settle("untrained");
    @(negedge dp_clk);
    align_a.trained = 1'b0;
    align_b.trained = 1'b0;
    align_c.trained = 1'b0;
    tap[5] = 99;
    @(negedge dp_clk);
    reapply = 3'b111;
    @(negedge dp_clk);
    reapply = '0;
    repeat (50) @(posedge dp_clk);
    if (tap[5] != 99 || smp_valid !== 1'b0) begin
      $display("FAIL untrained: reload ran or samples valid");
      errors++;
    end else begin
      $display("  untrained: no reload, samples held invalid");
    end

    if (errors == 0) $display("PASS tap_reload");
    else $display("FAIL tap_reload: %0d errors", errors);
    $finish;
  end

endmodule
