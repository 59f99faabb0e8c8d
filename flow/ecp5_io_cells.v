// ECP5 I/O cells missing from cells_bb.v

(* blackbox *)
module BB (
  input  I,
  input  T,
  output O,
  inout  B
);
endmodule

(* blackbox *)
module OFS1P3DX #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SP,
  input  SCLK,
  input  CD,
  output Q
);
endmodule

(* blackbox *)
module OFS1P3BX #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SP,
  input  SCLK,
  input  PD,
  output Q
);
endmodule
