// Two-stage SECDED encoder testbench: the code word after each clock edge
// equals the one-stage encoder's code of the data taken at that edge, for
// the width of the record FIFO's words, every walking one and random words.

module tb_secded_staged;

  localparam int DATA_BITS = 33;
  localparam int CODE_BITS = DATA_BITS + secded_pkg::check_bits(DATA_BITS) + 1;

  logic                 clk = 1'b0;
  logic [DATA_BITS-1:0] data, taken;
  logic [CODE_BITS-1:0] staged_code, direct_code;
  int errors = 0;
  int checks = 0;

  secded_enc_staged #(.DATA_BITS(DATA_BITS)) staged (.clk(clk), .data(data), .code(staged_code));
  secded_enc #(.DATA_BITS(DATA_BITS)) direct (.data(taken), .code(direct_code));

  task automatic step(logic [DATA_BITS-1:0] value);
    data = value;
    #1 clk = 1'b1;
    taken = value;
    #1 clk = 1'b0;
    #1;
    checks++;
    if (staged_code !== direct_code) begin
      errors++;
      if (errors < 10) $display("FAIL staged: data %h code %h, expected %h", taken, staged_code, direct_code);
    end
  endtask

  initial begin
    $display("secded_staged: walking ones, all ones and 100000 random words at %0d bits", DATA_BITS);
    step('0);
    step('1);
    for (int i = 0; i < DATA_BITS; i++) step(DATA_BITS'(1) << i);
    for (int i = 0; i < 100000; i++) step({$urandom, $urandom});
    $display("secded_staged: %0d checks, %0d errors", checks, errors);
    if (errors != 0) $fatal(1, "secded_staged: FAILED");
    $display("secded_staged: PASSED");
    $finish;
  end

endmodule
