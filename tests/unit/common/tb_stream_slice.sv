// Stream slice testbench

// The checker shares this file with its top module.
/* verilator lint_off DECLFILENAME */
module stream_slice_check #(
  parameter int          WIDTH = 1,
  parameter logic [63:0] SEED = 64'h1
) (
  input  logic clk,
  output logic done
);

  logic             rst = 1'b1;
  logic             in_valid = 1'b0;
  logic             out_ready = 1'b0;
  logic [WIDTH-1:0] in_data = '0;
  logic             in_ready;
  logic             out_valid;
  logic [WIDTH-1:0] out_data;

  stream_slice #(.WIDTH(WIDTH)) dut (
    .clk(clk), .rst(rst),
    .in_valid(in_valid), .in_ready(in_ready), .in_data(in_data),
    .out_valid(out_valid), .out_ready(out_ready), .out_data(out_data)
  );

  // scoreboard
  logic [WIDTH-1:0] expected[$];
  string            name;
  longint           cycle = 0;
  longint           accepted = 0;
  longint           delivered = 0;
  longint           flushed = 0;
  longint           full_cycles = 0;
  int               resets = 0;
  int               loaded_resets = 0;

  // outputs seen after the last edge
  logic             seen_in_ready;
  logic             seen_out_valid;
  logic [WIDTH-1:0] seen_out_data;
  logic             held = 1'b0;
  logic [WIDTH-1:0] held_data;

  // stimulus
  logic [63:0] random_state = SEED;

  function automatic logic [63:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] word = '0;
    for (int i = 0; i < WIDTH; i += 64) word = WIDTH'({word, next_random()});
    return word;
  endfunction

  function automatic logic coin();
    return next_random() > 64'h7fff_ffff_ffff_ffff;
  endfunction

  function automatic logic chance(input int percent);
    return (next_random() % 100) < 64'(percent);
  endfunction

  function automatic int random_length(input int longest);
    return 1 + int'(next_random() % 64'(longest));
  endfunction

  task automatic fail(input string message);
    $display("FAIL %s cycle %0d: %s", name, cycle, message);
    $fatal(1, "%s: FAILED", name);
  endtask

  // Compare the outputs after an edge with the scoreboard. Latency is one
  // cycle and two words fit, so in_ready and out_valid follow from the count.
  task automatic check_outputs();
    seen_in_ready = in_ready;
    seen_out_valid = out_valid;
    seen_out_data = out_data;
    if (in_ready !== (expected.size() < 2))
      fail($sformatf("in_ready %b with %0d words held", in_ready, expected.size()));
    if (out_valid !== (expected.size() != 0))
      fail($sformatf("out_valid %b with %0d words held", out_valid, expected.size()));
    if (out_valid && out_data !== expected[0])
      fail($sformatf("out_data %h, expected %h", out_data, expected[0]));
    if (held && !(out_valid && out_data === held_data))
      fail($sformatf("stalled word %h changed to valid %b data %h", held_data, out_valid, out_data));
    if (expected.size() == 2) full_cycles++;
  endtask

  task automatic check_stable(input string moment);
    if (in_ready !== seen_in_ready || out_valid !== seen_out_valid || out_data !== seen_out_data)
      fail($sformatf("outputs changed %s: in_ready %b->%b out_valid %b->%b out_data %h->%h", moment,
                     seen_in_ready, in_ready, seen_out_valid, out_valid, seen_out_data, out_data));
  endtask

  task automatic report_progress();
    if (cycle % 20000 == 0)
      $display("%s: %0d cycles, %0d words in, %0d out, %0d resets", name, cycle, accepted, delivered, resets);
  endtask

  // Score the transfers of the coming edge from the values checked before it,
  // which avoids racing the slice flops at the edge itself.
  task automatic score_edge();
    @(posedge clk);
    cycle++;
    held = seen_out_valid && !out_ready;
    held_data = seen_out_data;
    if (seen_out_valid && out_ready) begin
      void'(expected.pop_front());
      delivered++;
    end
    if (in_valid && seen_in_ready) begin
      expected.push_back(in_data);
      accepted++;
    end
    report_progress();
  endtask

  // One clock cycle. The inputs are changed three times between the edges
  // and the outputs must hold until the next edge.
  task automatic step(input logic valid, input logic ready);
    // check the state after the edge
    #1 check_outputs();

    // disturb the inputs
    in_valid = coin();
    out_ready = coin();
    in_data = random_word();
    #2 check_stable("after the rising edge");

    // invert them at the falling edge
    @(negedge clk);
    in_valid = !in_valid;
    out_ready = !out_ready;
    in_data = ~in_data;
    #1 check_stable("after the falling edge");

    // settle the values the edge samples
    #1;
    in_valid = valid;
    out_ready = ready;
    in_data = random_word();
    #2 check_stable("before the rising edge");

    score_edge();
  endtask

  // Assert reset between edges, then offer a word in the first cycle after it.
  task automatic reset_slice(input int hold_cycles);
    // assert reset asynchronously
    if (expected.size() != 0) loaded_resets++;
    #3 rst = 1'b1;
    in_valid = 1'b0;
    out_ready = coin();
    #1 if (out_valid !== 1'b0 || in_ready !== 1'b0)
      fail($sformatf("during reset out_valid %b in_ready %b", out_valid, in_ready));
    flushed += longint'(expected.size());
    expected.delete();
    held = 1'b0;
    resets++;

    // hold it over a few edges
    repeat (hold_cycles) begin
      @(posedge clk);
      #1 if (out_valid !== 1'b0 || in_ready !== 1'b0)
        fail($sformatf("during reset out_valid %b in_ready %b", out_valid, in_ready));
    end

    // release between edges; words are refused until the first edge after it
    #2 rst = 1'b0;
    #1 if (out_valid !== 1'b0 || in_ready !== 1'b0)
      fail($sformatf("after reset out_valid %b in_ready %b", out_valid, in_ready));
    seen_in_ready = in_ready;
    seen_out_valid = out_valid;
    seen_out_data = out_data;

    // offer a word at the first edge
    in_valid = 1'b1;
    in_data = random_word();
    out_ready = coin();
    score_edge();
  endtask

  task automatic run_random(input int cycles, input int in_percent, input int out_percent);
    $display("%s: random traffic, in_valid %0d %%, out_ready %0d %%, %0d cycles", name, in_percent, out_percent, cycles);
    for (int i = 0; i < cycles; i++) begin
      step(chance(in_percent), chance(out_percent));
      if (next_random() % 3000 == 0) reset_slice(random_length(3));
    end
  endtask

  task automatic run_bursts(input int cycles, input int longest);
    int   in_run = 0;
    int   out_run = 0;
    logic valid = 1'b0;
    logic ready = 1'b0;

    $display("%s: bursts and stalls up to %0d cycles, %0d cycles", name, longest, cycles);
    for (int i = 0; i < cycles; i++) begin
      if (in_run == 0) begin
        valid = !valid;
        in_run = random_length(longest);
      end
      if (out_run == 0) begin
        ready = !ready;
        out_run = random_length(longest);
      end
      in_run--;
      out_run--;
      step(valid, ready);
      if (next_random() % 3000 == 0) reset_slice(random_length(3));
    end
  endtask

  initial begin
    longint baseline;

    done = 1'b0;
    name = $sformatf("stream_slice WIDTH=%0d", WIDTH);

    // check the state after the first reset
    repeat (3) @(posedge clk);
    #1 if (out_valid !== 1'b0) fail("out_valid high during reset");
    $display("%s: first reset", name);
    reset_slice(2);

    // drain, then check throughput with both sides on
    $display("%s: throughput with in_valid and out_ready held high", name);
    while (expected.size() != 0) step(1'b0, 1'b1);
    for (int i = 0; i < 1000; i++) begin
      baseline = delivered;
      step(1'b1, 1'b1);
      if (i > 0 && delivered != baseline + 1) fail("no word left in a cycle at full throughput");
      if (!seen_in_ready) fail("in_ready low at full throughput");
    end

    // stall the output and offer words
    $display("%s: output stalled", name);
    while (expected.size() != 0) step(1'b0, 1'b1);
    baseline = accepted;
    for (int i = 0; i < 50; i++) step(1'b1, 1'b0);
    if (accepted != baseline + 2) fail($sformatf("%0d words accepted behind a stalled output", accepted - baseline));
    step(1'b1, 1'b1);
    step(1'b1, 1'b0);
    if (accepted != baseline + 3) fail("word not accepted once the output was taken");
    while (expected.size() != 0) step(1'b0, 1'b1);

    // run random traffic at several densities
    run_random(10000, 100, 100);
    run_random(10000, 50, 50);
    run_random(10000, 90, 10);
    run_random(10000, 10, 90);
    run_random(10000, 100, 50);
    run_random(10000, 50, 100);
    run_random(10000, 25, 25);
    run_random(10000, 75, 75);
    run_bursts(10000, 8);
    run_bursts(20000, 500);
    reset_slice(1);
    run_random(10000, 100, 100);

    // drain and balance the scoreboard
    while (expected.size() != 0) step(1'b0, 1'b1);
    step(1'b0, 1'b1);
    if (accepted != delivered + flushed)
      fail($sformatf("%0d words in, %0d out, %0d cleared by reset", accepted, delivered, flushed));
    if (full_cycles == 0 || loaded_resets == 0)
      fail($sformatf("weak stimulus: %0d cycles with two words, %0d resets with words held", full_cycles, loaded_resets));
    $display("%s: %0d cycles, %0d words in, %0d out, %0d cleared by %0d resets, %0d cycles with two words held",
             name, cycle, accepted, delivered, flushed, resets, full_cycles);
    done = 1'b1;
  end

endmodule
/* verilator lint_on DECLFILENAME */

module tb_stream_slice;

  logic clk;
  logic wide_done;
  logic narrow_done;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  stream_slice_check #(.WIDTH(73), .SEED(64'h9e37_79b9_7f4a_7c15)) wide (.clk(clk), .done(wide_done));
  stream_slice_check #(.WIDTH(1), .SEED(64'hd1b5_4a32_d192_ed03)) narrow (.clk(clk), .done(narrow_done));

  initial begin
    $display("stream_slice: WIDTH=73 and WIDTH=1 slices, random valid/ready with inputs moved between edges");
    wait (wide_done && narrow_done);
    $display("stream_slice: PASSED");
    $finish;
  end

  // stop a hung run
  initial begin
    #5000000;
    $fatal(1, "stream_slice: timed out");
  end

endmodule
