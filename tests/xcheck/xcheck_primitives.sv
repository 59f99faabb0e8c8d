// ECP5 primitive models for Icarus
`timescale 1ps/1ps

// Hard-cell registers start at their configuration value, as GSR sets them,
// so every unknown seen at a pin comes from the fabric.

module DCCA (
  input  logic CLKI,
  input  logic CE,
  output logic CLKO
);

  logic enable = 1'b1;

  always @(negedge CLKI) enable <= CE;

  assign CLKO = CLKI & enable;

endmodule

module ECLKSYNCB (
  input  logic ECLKI,
  input  logic STOP,
  output logic ECLKO
);

  logic enable = 1'b1;

  // gate while the clock is low
  always @(negedge ECLKI) enable <= !STOP;

  assign ECLKO = ECLKI & enable;

endmodule

module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  logic CLKI,
  input  logic RST,
  input  logic ALIGNWD,
  output logic CDIVX
);

  logic divided = 1'b0;

  initial if (DIV != "2.0") $display("XCHECK ERROR %m: DIV %s is not modelled", DIV);

  always @(posedge CLKI or posedge RST) begin
    if (RST) divided <= 1'b0;
    else divided <= !divided;
  end

  assign CDIVX = divided;

endmodule

module EHXPLLL #(
  parameter int CLKI_DIV = 1,
  parameter int CLKFB_DIV = 1,
  parameter int CLKOP_DIV = 8,
  parameter int CLKOS_DIV = 8,
  parameter int CLKOS2_DIV = 8,
  parameter int CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter int CLKOP_CPHASE = 0,
  parameter int CLKOS_CPHASE = 0,
  parameter int CLKOS2_CPHASE = 0,
  parameter int CLKOS3_CPHASE = 0,
  parameter int CLKOP_FPHASE = 0,
  parameter int CLKOS_FPHASE = 0,
  parameter int CLKOS2_FPHASE = 0,
  parameter int CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter STDBY_ENABLE = "DISABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

  // Only CLKOP feedback and whole-cycle phases are modelled, which is what
  // the shell uses. The VCO period is taken from two reference edges.
  longint lock_ps = 5_000_000;
  longint first_edge = 0;
  longint vco_ps = 0;
  logic   running = 1'b0;
  logic   clock_op = 1'b0;
  logic   clock_os = 1'b0;
  logic   clock_os2 = 1'b0;
  logic   locked = 1'b0;

  initial begin
    if ($value$plusargs("pll_lock_ns=%d", lock_ps)) lock_ps = lock_ps * 1000;
    if (FEEDBK_PATH != "CLKOP") $display("XCHECK ERROR %m: feedback path %s is not modelled", FEEDBK_PATH);
    if (CLKOP_FPHASE != 0 || CLKOS_FPHASE != 0 || CLKOS2_FPHASE != 0)
      $display("XCHECK ERROR %m: fine phases of CLKOP, CLKOS and CLKOS2 are not modelled");
    @(posedge CLKI);
    first_edge = $time;
    @(posedge CLKI);
    vco_ps = ($time - first_edge) * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
    $display("XCHECK INFO %m: VCO %0d ps, CLKOP %0d ps, CLKOS %0d ps, CLKOS2 %0d ps", vco_ps,
             vco_ps * CLKOP_DIV, vco_ps * CLKOS_DIV, vco_ps * CLKOS2_DIV);
    running = 1'b1;
  end

  // start each output with its phase against CLKOP, in VCO cycles, zero
  // where CPHASE is DIV - 1 as ecppll writes it
  localparam int CLKOP_OFFSET = CLKOP_CPHASE - (CLKOP_DIV - 1);
  localparam int CLKOS_PHASE = (CLKOS_CPHASE - (CLKOS_DIV - 1) - CLKOP_OFFSET + CLKOS_DIV) % CLKOS_DIV;
  localparam int CLKOS2_PHASE = (CLKOS2_CPHASE - (CLKOS2_DIV - 1) - CLKOP_OFFSET + CLKOS2_DIV) % CLKOS2_DIV;
  localparam int CLKOS3_PHASE = (CLKOS3_CPHASE - (CLKOS3_DIV - 1) - CLKOP_OFFSET + CLKOS3_DIV) % CLKOS3_DIV;

  initial begin
    wait (running);
    forever #(vco_ps * CLKOP_DIV / 2) clock_op = !clock_op;
  end

  initial begin
    wait (running);
    #(longint'(CLKOS_PHASE) * vco_ps);
    if (CLKOS_ENABLE == "ENABLED") forever #(vco_ps * CLKOS_DIV / 2) clock_os = !clock_os;
  end

  initial begin
    wait (running);
    #(longint'(CLKOS2_PHASE) * vco_ps);
    if (CLKOS2_ENABLE == "ENABLED") forever #(vco_ps * CLKOS2_DIV / 2) clock_os2 = !clock_os2;
  end

  // CLKOS3 also takes its fine phase, in eighths of a VCO period
  logic clock_os3 = 1'b0;

  initial begin
    wait (running);
    #(longint'(CLKOS3_PHASE) * vco_ps + longint'(CLKOS3_FPHASE) * vco_ps / 8);
    if (CLKOS3_ENABLE == "ENABLED") forever #(vco_ps * CLKOS3_DIV / 2) clock_os3 = !clock_os3;
  end

  // lock a while after the outputs start
  initial begin
    wait (running);
    #(lock_ps);
    locked = 1'b1;
  end

  assign CLKOP = clock_op;
  assign CLKOS = clock_os;
  assign CLKOS2 = clock_os2;
  assign CLKOS3 = clock_os3;
  assign LOCK = locked;
  assign INTLOCK = locked;
  assign REFCLK = CLKI;
  assign CLKINTFB = clock_op;

endmodule

module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  logic A,
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,
  output logic Z,
  output logic CFLAG
);

  localparam int TAP_PS = 25;
  localparam int TAPS = 128;

  int   taps = DEL_VALUE;
  logic flag = 1'b0;
  logic delayed = 1'b0;

  // load the default with LOADN low, one tap per MOVE edge, DIRECTION low adds delay
  always @(negedge LOADN) begin
    taps = DEL_VALUE;
    flag = 1'b0;
  end

  always @(posedge MOVE) begin
    if (LOADN === 1'b1 && DIRECTION === 1'b0) begin
      if (taps < TAPS - 1) taps = taps + 1;
      flag = taps == TAPS - 1;
    end else if (LOADN === 1'b1 && DIRECTION === 1'b1) begin
      if (taps > 0) taps = taps - 1;
      flag = taps == 0;
    end
  end

  // transport delay keeps every edge
  always @(A) delayed <= #(taps * TAP_PS) A;

  assign Z = delayed;
  assign CFLAG = flag;

endmodule

module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic ALIGNWD,
  output logic Q3,
  output logic Q2,
  output logic Q1,
  output logic Q0
);

  logic [3:0] shift = '0;
  logic [3:0] word = '0;

  // capture on both ECLK edges, newest bit at the top
  always @(posedge ECLK or negedge ECLK) shift <= {D, shift[3:1]};

  always @(posedge SCLK or posedge RST) begin
    if (RST) word <= '0;
    else word <= shift;
  end

  assign {Q3, Q2, Q1, Q0} = word;

endmodule

module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);

  logic rise_bit = 1'b0;
  logic fall_bit = 1'b0;
  logic [1:0] pair = '0;

  always @(posedge SCLK) rise_bit <= D;
  always @(negedge SCLK) fall_bit <= D;

  // Q0 is the rising-edge bit, Q1 the falling-edge bit after it
  always @(posedge SCLK or posedge RST) begin
    if (RST) pair <= '0;
    else pair <= {fall_bit, rise_bit};
  end

  assign {Q1, Q0} = pair;

endmodule

module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);

  logic first = 1'b0;
  logic second = 1'b0;

  always @(posedge SCLK or posedge RST) begin
    if (RST) {second, first} <= '0;
    else {second, first} <= {D1, D0};
  end

  // D0 in the high half of SCLK, D1 in the low half
  assign Q = SCLK ? first : second;

endmodule

module OFS1P3DX #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic CD,
  output logic Q
);

  logic held = 1'b0;

  always @(posedge SCLK or posedge CD) begin
    if (CD) held <= 1'b0;
    else if (SP) held <= D;
  end

  assign Q = held;

endmodule

module OFS1P3BX #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic PD,
  output logic Q
);

  logic held = 1'b1;

  always @(posedge SCLK or posedge PD) begin
    if (PD) held <= 1'b1;
    else if (SP) held <= D;
  end

  assign Q = held;

endmodule

module BB (
  input  logic I,
  input  logic T,
  output logic O,
  inout  wire  B
);

  assign B = T ? 1'bz : I;
  assign O = B;

endmodule

module USRMCLK (
  input logic USRMCLKI,
  input logic USRMCLKTS
);

  // the configuration clock pin has no port, the bench watches USRMCLKI

endmodule
