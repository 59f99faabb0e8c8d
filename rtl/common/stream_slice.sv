// Register slice of a valid/ready stream

module stream_slice #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic             skid_valid;
  logic             accepting;
  logic             take;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] skid_data;

  // Drive valid, data and ready from flops, so no path runs through the slice.
  // A word that arrives while the output is stalled waits in the skid register.
  // The accepting flag refuses words in reset without using the reset as data,
  // because a reset net read by logic runs from one flop across the die.
  assign in_ready = !skid_valid && accepting;
  assign take = in_valid && in_ready;
  assign out_valid = main_valid;
  assign out_data = main_data;

  // keep the flag of every slice, which synthesis would otherwise merge
  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) accepting <= 1'b0;
    else accepting <= 1'b1;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (!main_valid || out_ready) begin
        // move the skid word ahead of a new one
        main_valid <= skid_valid || take;
        skid_valid <= 1'b0;
      end else if (take) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // keep data without reset, read only while valid
  always_ff @(posedge clk) begin
    if (!main_valid || out_ready) main_data <= skid_valid ? skid_data : in_data;
    if (main_valid && !out_ready && take) skid_data <= in_data;
  end

endmodule
