// Network settings from the copies' byte streams

module eth_settings_sync
  import algedi_pkg::*;
#(
  parameter int BYTES = NET_BYTES
) (
  input  logic               clk,
  input  logic               rst,
  input  net_word_t          copy_a,
  input  net_word_t          copy_b,
  input  net_word_t          copy_c,
  output logic [BYTES*8-1:0] settings
);

  net_word_t             majority, seen, last;
  logic [1:0]            equal_reads;
  logic [BYTES-1:0][7:0] held;

  // Vote the copies before the synchronizer, which then needs one stage pair
  // instead of three. The three words change on the same ctrl_clk edge, and a
  // vote of flops that change together cannot glitch.
  assign majority = (copy_a & copy_b) | (copy_a & copy_c) | (copy_b & copy_c);

  sync_bits #(.WIDTH($bits(net_word_t))) settings_sync (.clk(clk), .rst(rst), .d(majority), .q(seen));

  // count equal reads, so that a word caught while its bits change is never taken
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      last <= '0;
      equal_reads <= '0;
    end else begin
      last <= seen;
      if (seen != last) equal_reads <= '0;
      else if (equal_reads != 2'd3) equal_reads <= equal_reads + 2'd1;
    end
  end

  // Take a byte after three equal reads. The copies send every byte again
  // within 256 ctrl_clk cycles, so an upset here is gone after 5.12 us.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) held <= '0;
    else if (equal_reads == 2'd2 && last.index < 5'(BYTES)) held[5'(BYTES - 1) - last.index] <= last.data;
  end

  assign settings = held;

endmodule
