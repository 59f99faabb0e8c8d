// OFS1P3BX behavioural model
`timescale 1ps/1ps

module OFS1P3BX #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic PD,
  output logic Q
);

  // set at configuration, then loaded while SP is high
  logic held = 1'b1;

  always @(posedge SCLK or posedge PD) begin
    if (PD) held <= 1'b1;
    else if (SP) held <= D;
  end

  assign Q = held;

endmodule
