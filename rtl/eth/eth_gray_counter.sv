// Gray-coded event counter

module eth_gray_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        event_pulse,
  output logic [15:0] gray
);

  logic [15:0] count;
  logic        counted;

  // The event is registered at the counter first, so the wire from its
  // source ends at one flop instead of the enables of all 32.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) counted <= 1'b0;
    else counted <= event_pulse;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      count <= '0;
      gray <= '0;
    end else if (counted) begin
      count <= count + 1'b1;
      gray <= (count + 1'b1) ^ ((count + 1'b1) >> 1);
    end
  end

endmodule
