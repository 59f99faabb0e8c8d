// Capture netlist upset testbench

`timescale 1ns / 1ps

module fault_capture_tb;
  import algedi_pkg::*;

  // dp_clk and the port B clock at 80 MHz with a phase offset, ctrl_clk 50 MHz
  logic dp_clk = 1'b0;
  logic b_clk = 1'b0;
  logic ctrl_clk = 1'b0;

  always #6.25 dp_clk = !dp_clk;
  always #10 ctrl_clk = !ctrl_clk;

  initial begin
    #3.1;
    forever #6.25 b_clk = !b_clk;
  end

  // resets as the core's synchronizers release them
  logic hold = 1'b1;
  logic dp_rst = 1'b1, adc_b_rst = 1'b1, ctrl_rst = 1'b1;

  // Release the reader three clocks after the port B writer, the spacing a
  // training would set, because the bench gives the alignment without one.
  logic [2:0] writer_running = '0;

  always @(posedge dp_clk or posedge hold) begin
    writer_running <= hold ? 3'b000 : {writer_running[1:0], !adc_b_rst};
    dp_rst <= hold ? 1'b1 : !writer_running[2];
  end
  always @(posedge b_clk or posedge hold) adc_b_rst <= hold ? 1'b1 : 1'b0;
  always @(posedge ctrl_clk) ctrl_rst <= 1'b0;

  // ADC ports: lane j carries bit j of four samples a clock, Q0 earliest
  logic [11:0][3:0] a_bits = '0, b_bits = '0;
  logic [15:0]      a_noise = 16'h1D2B, b_noise = 16'h1D2B;
  logic [11:0]      a_count = '0, b_count = '0;

  function automatic logic [11:0] sample_value(logic [11:0] count, logic [15:0] noise);
    return count ^ {noise[11:4], 4'b0};
  endfunction

  always @(posedge dp_clk) begin
    for (int q = 0; q < 4; q++) begin
      logic [11:0] value;
      value = sample_value(a_count + 12'(2 * q), a_noise);
      for (int lane = 0; lane < 12; lane++) a_bits[lane][q] <= value[lane];
    end
    a_count <= a_count + 12'd8;
    a_noise <= {a_noise[14:0], a_noise[15] ^ a_noise[13] ^ a_noise[12] ^ a_noise[10]};
  end

  always @(posedge b_clk) begin
    for (int q = 0; q < 4; q++) begin
      logic [11:0] value;
      value = sample_value(b_count + 12'(2 * q + 1), b_noise);
      for (int lane = 0; lane < 12; lane++) b_bits[lane][q] <= value[lane];
    end
    b_count <= b_count + 12'd8;
    b_noise <= {b_noise[14:0], b_noise[15] ^ b_noise[13] ^ b_noise[12] ^ b_noise[10]};
  end

  // voted alignment from the control copies, trained
  align_t     align = '0;
  logic [2:0] reapply = '0;

  initial begin
    for (int lane = 0; lane < 24; lane++) align.taps[lane] = 7'(lane * 3 + 5);
    align.fifo_fill = 3'd4;
    align.trained = 1'b1;
  end

  // The inputs reach both netlists 1 ns after the testbench sets them, so no
  // netlist flop on a derived cell clock races the testbench at an edge.
  typedef struct packed {
    logic             dp_rst, adc_b_rst, ctrl_rst;
    logic [11:0][3:0] a_bits, b_bits;
    logic [2:0]       reapply;
  } inputs_t;

  inputs_t driven, applied;

  assign driven = '{dp_rst, adc_b_rst, ctrl_rst, a_bits, b_bits, reapply};
  assign #1 applied = driven;

  // outputs of one netlist compared as one vector
  typedef struct packed {
    sample_word_t  smp_word;
    logic          smp_valid;
    train_result_t train_result;
    logic [11:0]   a_delay_load_n, a_delay_move, a_delay_direction;
    logic [11:0]   b_delay_load_n, b_delay_move, b_delay_direction;
    logic          a_clock_toggle, b_clock_toggle;
    logic          slip, b_slip;
    logic          spi_sclk, spi_csn, spi_sdio_out, spi_sdio_oe, adc_reset_n;
  } outputs_t;

  outputs_t clean, upset;

  // the slip flags as the control copies see them, voted after their synchronizers
  logic [2:0] clean_slip, clean_b_slip, upset_slip, upset_b_slip;

  assign clean.slip = vote_bit(clean_slip[0], clean_slip[1], clean_slip[2]);
  assign clean.b_slip = vote_bit(clean_b_slip[0], clean_b_slip[1], clean_b_slip[2]);
  assign upset.slip = vote_bit(upset_slip[0], upset_slip[1], upset_slip[2]);
  assign upset.b_slip = vote_bit(upset_b_slip[0], upset_b_slip[1], upset_b_slip[2]);

  adc_capture golden (
    .dp_clk, .dp_rst(applied.dp_rst), .adc_b_clk(b_clk), .adc_b_rst(applied.adc_b_rst), .ctrl_clk,
    .ctrl_rst(applied.ctrl_rst), .a_bits(applied.a_bits), .b_bits(applied.b_bits),
    .a_delay_load_n(clean.a_delay_load_n), .a_delay_move(clean.a_delay_move),
    .a_delay_direction(clean.a_delay_direction), .b_delay_load_n(clean.b_delay_load_n),
    .b_delay_move(clean.b_delay_move), .b_delay_direction(clean.b_delay_direction),
    .a_clock_toggle(clean.a_clock_toggle), .b_clock_toggle(clean.b_clock_toggle), .align_a(align),
    .align_b(align), .align_c(align), .train_start(3'b000), .reapply(applied.reapply), .train_result(clean.train_result),
    .smp_word(clean.smp_word), .smp_valid(clean.smp_valid), .slip(clean_slip), .b_slip(clean_b_slip), .spi_sclk(clean.spi_sclk), .spi_csn(clean.spi_csn),
    .spi_sdio_out(clean.spi_sdio_out), .spi_sdio_oe(clean.spi_sdio_oe), .spi_sdio_in(1'b0),
    .adc_reset_n(clean.adc_reset_n)
  );

  adc_capture faulty (
    .dp_clk, .dp_rst(applied.dp_rst), .adc_b_clk(b_clk), .adc_b_rst(applied.adc_b_rst), .ctrl_clk,
    .ctrl_rst(applied.ctrl_rst), .a_bits(applied.a_bits), .b_bits(applied.b_bits),
    .a_delay_load_n(upset.a_delay_load_n), .a_delay_move(upset.a_delay_move),
    .a_delay_direction(upset.a_delay_direction), .b_delay_load_n(upset.b_delay_load_n),
    .b_delay_move(upset.b_delay_move), .b_delay_direction(upset.b_delay_direction),
    .a_clock_toggle(upset.a_clock_toggle), .b_clock_toggle(upset.b_clock_toggle), .align_a(align),
    .align_b(align), .align_c(align), .train_start(3'b000), .reapply(applied.reapply), .train_result(upset.train_result),
    .smp_word(upset.smp_word), .smp_valid(upset.smp_valid), .slip(upset_slip), .b_slip(upset_b_slip), .spi_sclk(upset.spi_sclk), .spi_csn(upset.spi_csn),
    .spi_sdio_out(upset.spi_sdio_out), .spi_sdio_oe(upset.spi_sdio_oe), .spi_sdio_in(1'b0),
    .adc_reset_n(upset.adc_reset_n)
  );

  // generated per netlist: flip_flop, flip_memory, state_mismatches, list_mismatches
  `include "flip_table.svh"

  longint dp_cycle = 0;

  always @(posedge dp_clk) dp_cycle <= dp_cycle + 1;

  // compare before every edge of both data clocks
  int differences = 0;
  int valid_words = 0;

  // A word that the upset netlist drops (valid low) is marked in its record
  // downstream, so it is counted apart from a valid word with other samples.
  // The sample word is not compared while both netlists hold it invalid.
  int valid_drops = 0;
  int bad_words = 0;

  always @(posedge dp_clk) begin
    if (clean.smp_valid && !upset.smp_valid) valid_drops++;
    if (clean.smp_valid && upset.smp_valid && clean.smp_word != upset.smp_word) bad_words++;
  end

  task automatic compare(string edge_name);
    outputs_t clean_seen, upset_seen;
    clean_seen = clean;
    upset_seen = upset;
    if (!clean.smp_valid && !upset.smp_valid) begin
      clean_seen.smp_word = '0;
      upset_seen.smp_word = '0;
    end
    if (clean_seen != upset_seen) begin
      differences++;
      if (differences <= 5)
        $display("DIFF %0.1f ns before %s, dp cycle %0d:%s%s%s", $realtime, edge_name, dp_cycle,
                 clean.smp_word != upset.smp_word ? " smp_word" : "",
                 clean.smp_valid != upset.smp_valid ? " smp_valid" : "",
                 {clean.smp_word, clean.smp_valid} == {upset.smp_word, upset.smp_valid} ? " other" : "");
    end
  endtask

  always @(posedge dp_clk) begin
    compare("dp_clk rise");
    if (clean.smp_valid) valid_words++;
  end
  always @(posedge b_clk) compare("adc_b_clk rise");
  always @(posedge ctrl_clk) compare("ctrl_clk rise");

  // memory flips: +memory=index +address=word +bits=mask of up to two bit positions
  int  inject_index = -1, memory_index = -1, memory_second = -1, memory_address = 0, bit_first = -1, bit_second = -1;
  real inject_time = 0.0;
  bit  early_exit = 1'b0;

  initial begin
    void'($value$plusargs("flip=%d", inject_index));
    void'($value$plusargs("memory=%d", memory_index));
    void'($value$plusargs("memory2=%d", memory_second));
    void'($value$plusargs("address=%d", memory_address));
    void'($value$plusargs("bit=%d", bit_first));
    void'($value$plusargs("bit2=%d", bit_second));
    void'($value$plusargs("at=%f", inject_time));
    early_exit = $test$plusargs("early_exit");
    if (inject_index >= 0 || memory_index >= 0) begin
      #(inject_time);
      if (inject_index >= 0) flip_flop(inject_index);
      if (memory_index >= 0) begin
        flip_memory(memory_index, memory_address, bit_first);
        if (bit_second >= 0) flip_memory(memory_second >= 0 ? memory_second : memory_index, memory_address, bit_second);
      end
      $display("FLIP %0d memory %0d %0d address %0d bits %0d %0d at %0.1f ns, dp cycle %0d", inject_index,
               memory_index, memory_second, memory_address, bit_first, bit_second, $realtime, dp_cycle);
      if (early_exit) begin
        forever begin
          #100;
          if (state_mismatches() == 0) begin
            $display("REPAIRED by %0.1f ns", $realtime);
            finish();
          end
        end
      end
    end
  end

  task automatic finish();
    int left;
    left = state_mismatches();
    $display("STIMULUS valid_words %0d", valid_words);
    if (left != 0) list_mismatches();
    $display("RESULT differences %0d unrepaired %0d valid_drops %0d bad_words %0d", differences, left, valid_drops,
             bad_words);
    $finish;
  endtask

  task automatic wait_dp(input int cycles);
    repeat (cycles) @(negedge dp_clk);
  endtask

  initial begin
    $display("PHASE reset %0.1f", $realtime);
    wait_dp(10);
    hold = 1'b0;
    $display("PHASE running %0.1f", $realtime);
    wait_dp(300);
    $display("PHASE reapply %0.1f", $realtime);
    reapply = 3'b111;
    wait_dp(1);
    reapply = 3'b000;
    wait_dp(200);
    $display("PHASE hold %0.1f", $realtime);
    hold = 1'b1;
    wait_dp(20);
    hold = 1'b0;
    $display("PHASE restarted %0.1f", $realtime);
    wait_dp(300);
    $display("PHASE end %0.1f", $realtime);
    wait_dp(20);
    finish();
  end

endmodule
