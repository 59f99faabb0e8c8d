// Two-entry stream FIFO testbench

// The checker shares this file with its top module.
/* verilator lint_off DECLFILENAME */
module stream_fifo2_check #(
  parameter int          WIDTH = 1,
  parameter logic [63:0] SEED = 64'h1
) (
  input  logic clk,
  output logic done
);

  // Clocks a held word may wait for out_valid, or a free entry for in_ready,
  // before the FIFO is taken to be stuck
  localparam int WAIT_LIMIT = 4;

  logic             rst = 1'b1;
  logic             in_valid = 1'b0;
  logic             out_ready = 1'b0;
  logic [WIDTH-1:0] in_data = '0;
  logic             in_ready;
  logic             out_valid;
  logic [WIDTH-1:0] out_data;

  stream_fifo2 #(.WIDTH(WIDTH)) dut (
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

  // stimulus coverage
  longint           full_cycles = 0;
  longint           passes_while_held = 0;
  longint           stalled_gives = 0;
  int               resets = 0;
  int               loaded_resets = 0;
  int               stalled_resets = 0;
  int               late_releases = 0;
  int               upsets = 0;
  int               loaded_upsets = 0;

  // outputs sampled before the coming edge
  logic             edge_in_ready;
  logic             edge_out_valid;
  logic [WIDTH-1:0] edge_out_data;
  logic             edge_in_valid;
  logic             edge_out_ready;
  logic [WIDTH-1:0] edge_in_data;

  // state carried between edges
  logic             settled_in_ready;
  logic             stalled = 1'b0;
  logic [WIDTH-1:0] stalled_data;
  logic             refuse_edge = 1'b0;
  logic             took = 1'b0;
  logic             gave = 1'b0;
  int               in_wait = 0;
  int               out_wait = 0;

  // random numbers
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

  // Compare in_ready with its value after the last edge. It must come from
  // flops, so no input move between edges may reach it.
  task automatic check_in_ready(input string moment);
    if (in_ready !== settled_in_ready)
      fail($sformatf("in_ready %b->%b between edges %s, in_valid %b out_ready %b", settled_in_ready, in_ready,
                     moment, in_valid, out_ready));
  endtask

  task automatic check_reset(input string moment);
    if (in_ready !== 1'b0 || out_valid !== 1'b0)
      fail($sformatf("%s: in_ready %b out_valid %b", moment, in_ready, out_valid));
  endtask

  task automatic report_progress();
    if (cycle % 25000 == 0)
      $display("%s: %0d cycles, %0d words in, %0d out, %0d resets", name, cycle, accepted, delivered, resets);
  endtask

  // Sample the outputs the coming edge will see and apply the rules that
  // hold before a transfer
  task automatic sample_edge();
    edge_in_ready = in_ready;
    edge_out_valid = out_valid;
    edge_out_data = out_data;
    edge_in_valid = in_valid;
    edge_out_ready = out_ready;
    edge_in_data = in_data;

    // hold a stalled word
    if (stalled && !(out_valid === 1'b1 && out_data === stalled_data))
      fail($sformatf("stalled word %h changed to out_valid %b out_data %h", stalled_data, out_valid, out_data));

    // refuse the first clock after reset
    if (refuse_edge && in_ready !== 1'b0)
      fail("in_ready high in the first clock after reset was released");

    // watch for a stuck side
    in_wait = (expected.size() < 2 && in_ready !== 1'b1) ? in_wait + 1 : 0;
    out_wait = (expected.size() != 0 && out_valid !== 1'b1) ? out_wait + 1 : 0;
    if (in_wait > WAIT_LIMIT)
      fail($sformatf("in_ready low for %0d clocks with %0d words held", in_wait, expected.size()));
    if (out_wait > WAIT_LIMIT)
      fail($sformatf("out_valid low for %0d clocks with %0d words held", out_wait, expected.size()));
  endtask

  // Score the transfers of the edge from the values sampled before it, which
  // avoids racing the FIFO flops at the edge itself. A word taken at an edge
  // goes on the queue before a give is matched, so a fall-through is legal.
  task automatic score_edge();
    int held_before;

    @(posedge clk);
    cycle++;
    held_before = expected.size();
    took = edge_in_valid && edge_in_ready;
    gave = edge_out_valid && edge_out_ready;
    if (took) begin
      expected.push_back(edge_in_data);
      accepted++;
    end
    if (gave) begin
      if (expected.size() == 0) fail($sformatf("word %h given with none held", edge_out_data));
      if (edge_out_data !== expected[0]) fail($sformatf("out_data %h, expected %h", edge_out_data, expected[0]));
      void'(expected.pop_front());
      delivered++;
      if (stalled) stalled_gives++;
    end
    if (expected.size() > 2) fail($sformatf("%0d words held", expected.size()));

    // count what the stimulus reached
    if (expected.size() == 2) full_cycles++;
    if (took && gave && held_before != 0) passes_while_held++;

    stalled = edge_out_valid && !edge_out_ready;
    stalled_data = edge_out_data;
    refuse_edge = 1'b0;
    report_progress();
  endtask

  // One clock cycle. Every combination of in_valid and out_ready is applied
  // between the edges and in_ready must not move.
  task automatic step(input logic valid, input logic ready);
    logic [1:0] start;

    // take in_ready after the edge
    #1 settled_in_ready = in_ready;

    // walk the input combinations
    start = 2'(next_random());
    for (int i = 0; i < 4; i++) begin
      #1;
      if (i != 0) check_in_ready("after an input move");
      {in_valid, out_ready} = start + 2'(i);
      in_data = random_word();
    end
    #1 check_in_ready("after an input move");

    // settle the values the edge samples
    #1 in_valid = valid;
    out_ready = ready;
    in_data = random_word();
    #1 check_in_ready("before the rising edge");
    #1 sample_edge();
    score_edge();
  endtask

  // Invert one state flop of one copy just after an edge, as a single upset
  // does. State bits 0 to 4 are the read pointer, output valid, input ready
  // and the two load flags.
  task automatic invert_state(input int state_bit, input int copy);
    int other = (copy + 1) % 3;
    logic differs;

    case (state_bit)
      0: dut.read_pointer_copy[copy] = !dut.read_pointer_copy[copy];
      1: dut.valid_copy[copy] = !dut.valid_copy[copy];
      2: dut.ready_copy[copy] = !dut.ready_copy[copy];
      3: dut.load_copy[copy][0] = !dut.load_copy[copy][0];
      default: dut.load_copy[copy][1] = !dut.load_copy[copy][1];
    endcase

    // make sure the flop took the upset
    case (state_bit)
      0: differs = dut.read_pointer_copy[copy] !== dut.read_pointer_copy[other];
      1: differs = dut.valid_copy[copy] !== dut.valid_copy[other];
      2: differs = dut.ready_copy[copy] !== dut.ready_copy[other];
      3: differs = dut.load_copy[copy][0] !== dut.load_copy[other][0];
      default: differs = dut.load_copy[copy][1] !== dut.load_copy[other][1];
    endcase
    if (!differs) fail($sformatf("upset of state bit %0d in copy %0d did not reach the flop", state_bit, copy));
  endtask

  // One clock cycle with an upset after the edge. The FIFO must go on as if
  // nothing happened, so the scoreboard and the stuck-side watch stay on.
  task automatic upset_step(input logic valid, input logic ready, input int state_bit, input int copy);
    logic settled_out_valid;

    #1 settled_in_ready = in_ready;
    settled_out_valid = out_valid;
    invert_state(state_bit, copy);
    upsets++;
    if (expected.size() != 0) loaded_upsets++;
    #1 check_in_ready($sformatf("after an upset of state bit %0d in copy %0d", state_bit, copy));
    if (out_valid !== settled_out_valid)
      fail($sformatf("out_valid %b->%b after an upset of state bit %0d in copy %0d", settled_out_valid, out_valid,
                     state_bit, copy));
    #1 in_valid = valid;
    out_ready = ready;
    in_data = random_word();
    #1 check_in_ready("before the rising edge after an upset");
    #1 sample_edge();
    score_edge();
  endtask

  task automatic run_upsets(input int count, input int in_percent, input int out_percent);
    $display("%s: %0d single upsets of the state copies in random traffic, in_valid %0d %%, out_ready %0d %%", name,
             count, in_percent, out_percent);
    for (int i = 0; i < count; i++) begin
      repeat (random_length(6)) step(chance(in_percent), chance(out_percent));
      upset_step(chance(in_percent), chance(out_percent), int'(next_random() % 5), int'(next_random() % 3));
    end
  endtask

  // Assert reset between edges with a word offered, then offer one in the
  // first clock after the release, which must be refused
  task automatic reset_fifo(input int hold_cycles, input logic late_release);
    // assert reset asynchronously
    #3 rst = 1'b1;
    in_valid = 1'b1;
    out_ready = coin();
    in_data = random_word();
    #1 check_reset("as reset was asserted");
    if (expected.size() != 0) loaded_resets++;
    if (stalled) stalled_resets++;
    flushed += longint'(expected.size());
    expected.delete();
    stalled = 1'b0;
    in_wait = 0;
    out_wait = 0;
    resets++;

    // hold it over a few edges with the inputs moving
    repeat (hold_cycles) begin
      @(posedge clk);
      #1 check_reset("during reset");
      in_valid = coin();
      out_ready = coin();
      in_data = random_word();
    end

    // release it just after an edge, as a reset synchronizer does, or late in the cycle
    if (late_release) begin
      #3 rst = 1'b0;
      late_releases++;
      #1 check_reset("just after reset was released");
    end else begin
      rst = 1'b0;
      #1 check_reset("just after reset was released");
    end

    // offer a word in the first clock
    settled_in_ready = 1'b0;
    in_valid = 1'b1;
    out_ready = coin();
    in_data = random_word();
    refuse_edge = 1'b1;
    #1 check_in_ready("in the first clock after reset");
    out_ready = !out_ready;
    if (late_release) #1;
    else #4;
    check_in_ready("in the first clock after reset");
    #2 sample_edge();
    score_edge();
  endtask

  task automatic drain();
    while (expected.size() != 0) step(1'b0, 1'b1);
  endtask

  // Hold both sides high. After the first word leaves, one word must enter
  // and one leave at every edge.
  task automatic run_throughput(input int cycles, input string start);
    logic flowing = 1'b0;

    $display("%s: throughput from %s, in_valid and out_ready held high", name, start);
    for (int i = 0; i < cycles; i++) begin
      step(1'b1, 1'b1);
      if (flowing && !(took && gave))
        fail($sformatf("full throughput from %s broken: took %b gave %b", start, took, gave));
      if (gave) flowing = 1'b1;
      if (i == 3 && !flowing) fail($sformatf("no word given in 4 clocks from %s", start));
    end
  endtask

  task automatic run_random(input int cycles, input int in_percent, input int out_percent);
    $display("%s: random traffic, in_valid %0d %%, out_ready %0d %%, %0d cycles", name, in_percent, out_percent,
             cycles);
    for (int i = 0; i < cycles; i++) begin
      step(chance(in_percent), chance(out_percent));
      if (next_random() % 1500 == 0) reset_fifo(random_length(3), coin());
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
      if (next_random() % 1500 == 0) reset_fifo(random_length(3), coin());
    end
  endtask

  initial begin
    longint baseline;

    done = 1'b0;
    name = $sformatf("stream_fifo2 WIDTH=%0d", WIDTH);

    // check the power-up reset
    repeat (2) @(posedge clk);
    #1 check_reset("in the power-up reset");
    $display("%s: power-up reset, released just after an edge", name);
    reset_fifo(1, 1'b0);

    // stream straight out of reset
    run_throughput(500, "reset");

    // fill with the output stalled
    drain();
    $display("%s: output stalled with in_valid held high", name);
    baseline = accepted;
    for (int i = 0; i < 40; i++) step(1'b1, 1'b0);
    if (accepted != baseline + 2) fail($sformatf("%0d words taken behind a stalled output", accepted - baseline));
    if (edge_in_ready) fail("in_ready high with two words held");

    // free one entry, then refill it
    step(1'b1, 1'b1);
    if (!gave || took) fail($sformatf("full FIFO with out_ready high: took %b gave %b", took, gave));
    for (int i = 0; i < 10; i++) step(1'b1, 1'b0);
    if (accepted != baseline + 3) fail("freed entry was not refilled");
    if (edge_in_ready) fail("in_ready high after the freed entry was refilled");

    // stream from full and from empty
    run_throughput(500, "full");
    drain();
    run_throughput(500, "empty");

    // reset while full, released late in the cycle
    for (int i = 0; i < 4; i++) step(1'b1, 1'b0);
    $display("%s: reset with two words held, released late in the cycle", name);
    reset_fifo(2, 1'b1);
    run_throughput(100, "a late reset release");

    // run random traffic with resets
    run_random(10000, 100, 100);
    run_random(10000, 50, 50);
    run_random(10000, 90, 10);
    run_random(10000, 10, 90);
    run_random(10000, 100, 50);
    run_random(10000, 50, 100);
    run_random(10000, 25, 25);
    run_random(10000, 75, 75);
    run_bursts(10000, 6);
    run_bursts(20000, 300);

    // upset each copy's state in traffic
    run_upsets(400, 50, 50);
    run_upsets(200, 90, 10);
    run_upsets(200, 10, 90);

    // drain and balance the scoreboard
    drain();
    step(1'b0, 1'b1);
    if (accepted != delivered + flushed)
      fail($sformatf("%0d words in, %0d out, %0d cleared by reset", accepted, delivered, flushed));
    if (full_cycles == 0 || passes_while_held == 0 || stalled_gives == 0 || loaded_resets == 0 ||
        stalled_resets == 0 || late_releases < 2 || loaded_upsets == 0 || loaded_upsets == upsets)
      fail($sformatf("weak stimulus: %0d full cycles, %0d passes with words held, %0d stalled gives, %0d resets with words held, %0d with a stalled word, %0d late releases, %0d of %0d upsets with words held",
                     full_cycles, passes_while_held, stalled_gives, loaded_resets, stalled_resets, late_releases,
                     loaded_upsets, upsets));
    $display("%s: %0d cycles, %0d words in, %0d out, %0d cleared by %0d resets (%0d with words held, %0d released late)",
             name, cycle, accepted, delivered, flushed, resets, loaded_resets, late_releases);
    $display("%s: %0d cycles with two words held, %0d passes with words held, %0d gives after a stall",
             name, full_cycles, passes_while_held, stalled_gives);
    $display("%s: %0d upsets of a state copy masked, %0d of them with words held", name, upsets, loaded_upsets);
    done = 1'b1;
  end

endmodule
/* verilator lint_on DECLFILENAME */

module tb_stream_fifo2;

  logic clk;
  logic wide_done;
  logic narrow_done;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  stream_fifo2_check #(.WIDTH(45), .SEED(64'h2545_f491_4f6c_dd1d)) wide (.clk(clk), .done(wide_done));
  stream_fifo2_check #(.WIDTH(1), .SEED(64'hbf58_476d_1ce4_e5b9)) narrow (.clk(clk), .done(narrow_done));

  initial begin
    $display("stream_fifo2: WIDTH=45 and WIDTH=1 FIFOs, random valid/ready with inputs moved between edges");
    wait (wide_done && narrow_done);
    $display("stream_fifo2: PASSED");
    $finish;
  end

  // stop a hung run
  initial begin
    #5000000;
    $fatal(1, "stream_fifo2: timed out");
  end

endmodule
