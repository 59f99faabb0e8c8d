// OFS1P3DX behavioural model
`timescale 1ps/1ps

module OFS1P3DX #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic CD,
  output logic Q
);

  // cleared at configuration, then loaded while SP is high
  logic held = 1'b0;

  always @(posedge SCLK or posedge CD) begin
    if (CD) held <= 1'b0;
    else if (SP) held <= D;
  end

  assign Q = held;

endmodule
