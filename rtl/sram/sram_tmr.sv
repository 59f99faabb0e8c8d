// Triplicated register

(* keep_hierarchy *)
module sram_tmr_copy #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET = '0,
  parameter bit ASYNC_RESET = 1'b1
) (
  input  logic             sram_clk,
  input  logic             sram_rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // registers on the SRAM pins change on the clock only, so the SRAM never
  // samples a command withdrawn in mid-cycle; reset reaches them through d
  if (ASYNC_RESET) begin : g_async
    always_ff @(posedge sram_clk or posedge sram_rst) begin
      if (sram_rst) q <= RESET;
      else q <= d;
    end
  end else begin : g_sync
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_reset;
    /* verilator lint_on UNUSEDSIGNAL */
    /* verilator lint_off PROCASSINIT */
    logic [WIDTH-1:0] held = RESET;
    /* verilator lint_on PROCASSINIT */

    assign unused_reset = sram_rst;
    assign q = held;

    always_ff @(posedge sram_clk) held <= d;
  end

endmodule

module sram_tmr #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET = '0,
  parameter bit ASYNC_RESET = 1'b1
) (
  input  logic             sram_clk,
  input  logic             sram_rst,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] voted
);

  logic [WIDTH-1:0] copy_q [3];
  logic [WIDTH-1:0] next;

  // reload the voted value when idle, so an upset copy is repaired next cycle
  assign next = load ? d : voted;

  for (genvar copy = 0; copy < 3; copy++) begin : g_copy
    (* keep_hierarchy *)
    sram_tmr_copy #(.WIDTH(WIDTH), .RESET(RESET), .ASYNC_RESET(ASYNC_RESET)) register (
      .sram_clk (sram_clk),
      .sram_rst (sram_rst),
      .d        (next),
      .q        (copy_q[copy])
    );
  end

  assign voted = (copy_q[0] & copy_q[1]) | (copy_q[0] & copy_q[2]) | (copy_q[1] & copy_q[2]);

endmodule

// Triplicated register on a pin, loaded in every cycle through a triplicated
// stage. Each stage copy feeds its own pin copy, so no vote lies between the
// two and a single upset in either stage is outvoted at the pin. The stage
// leaves the decision logic from a register, so the pin copies, kept beside
// their pads, take a flop-to-flop route across the die instead of the
// decision's logic and that route in one clock.
module sram_tmr_staged #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET = '0
) (
  input  logic             sram_clk,
  input  logic             sram_rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] voted
);

  logic [WIDTH-1:0] stage_q [3];
  logic [WIDTH-1:0] copy_q [3];

  for (genvar copy = 0; copy < 3; copy++) begin : g_stage
    (* keep_hierarchy *)
    sram_tmr_copy #(.WIDTH(WIDTH), .RESET(RESET), .ASYNC_RESET(1'b0)) register (
      .sram_clk (sram_clk),
      .sram_rst (sram_rst),
      .d        (d),
      .q        (stage_q[copy])
    );
  end

  for (genvar copy = 0; copy < 3; copy++) begin : g_copy
    (* keep_hierarchy *)
    sram_tmr_copy #(.WIDTH(WIDTH), .RESET(RESET), .ASYNC_RESET(1'b0)) register (
      .sram_clk (sram_clk),
      .sram_rst (sram_rst),
      .d        (stage_q[copy]),
      .q        (copy_q[copy])
    );
  end

  assign voted = (copy_q[0] & copy_q[1]) | (copy_q[0] & copy_q[2]) | (copy_q[1] & copy_q[2]);

endmodule
