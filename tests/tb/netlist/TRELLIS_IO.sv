// TRELLIS_IO model for the post-synthesis bench
`timescale 1ps/1ps

module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  wire  B,
  input  logic I,
  input  logic T,
  output logic O
);

  // T high releases the pad
  if (DIR == "BIDIR") begin : g_bidir
    assign B = T ? 1'bz : I;
    assign O = B;
  end else if (DIR == "OUTPUT") begin : g_output
    assign B = T ? 1'bz : I;
    assign O = 1'b0;
  end else if (DIR == "INPUT") begin : g_input
    assign O = B;
  end else begin : g_unknown
    initial ecp5_sim_pkg::misuse("TRELLIS_IO", $sformatf("direction %s", DIR));
  end

endmodule
