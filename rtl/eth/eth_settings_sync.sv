// Vote and synchronizer for quasi-static settings

module eth_settings_sync #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] copy_a,
  input  logic [WIDTH-1:0] copy_b,
  input  logic [WIDTH-1:0] copy_c,
  output logic [WIDTH-1:0] voted
);

  logic [WIDTH-1:0] majority, seen;

  // Vote the copies before the synchronizer, which then needs one stage pair
  // instead of three. An upset in it lasts three cycles at most, like any
  // datapath flop, and a copy's upset never reaches it.
  assign majority = (copy_a & copy_b) | (copy_a & copy_c) | (copy_b & copy_c);

  sync_bits #(.WIDTH(WIDTH)) settings_sync (.clk(clk), .rst(rst), .d(majority), .q(seen));

  // register the synchronized value so that every consumer sees one value per cycle
  always_ff @(posedge clk or posedge rst) begin
    if (rst) voted <= '0;
    else voted <= seen;
  end

endmodule
