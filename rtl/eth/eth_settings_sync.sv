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

  net_word_t          word [3];
  logic [BYTES*8-1:0] kept [3];

  assign word[0] = copy_a;
  assign word[1] = copy_b;
  assign word[2] = copy_c;

  // Keep each copy's bytes apart and vote them only where they are used. A
  // single store would hold an upset until its byte comes again, up to 5.12 us.
  for (genvar copy = 0; copy < 3; copy++) begin : g_copy
    net_word_t             seen, last;
    logic [1:0]            equal_reads;
    logic [BYTES-1:0][7:0] held;

    sync_bits #(.WIDTH($bits(net_word_t))) settings_sync (.clk(clk), .rst(rst), .d(word[copy]), .q(seen));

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

    // take a byte after three equal reads
    always_ff @(posedge clk or posedge rst) begin
      if (rst) held <= '0;
      else if (equal_reads == 2'd2 && last.index < 5'(BYTES)) held[5'(BYTES - 1) - last.index] <= last.data;
    end

    assign kept[copy] = held;
  end

  // The vote is left without an output register, because one register would
  // again be a single copy. Every consumer takes it into its own frame registers.
  assign settings = (kept[0] & kept[1]) | (kept[0] & kept[2]) | (kept[1] & kept[2]);

endmodule
