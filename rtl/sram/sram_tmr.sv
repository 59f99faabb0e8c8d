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

// Triplicated register on a pin, loaded in every cycle through a chain of
// triplicated stages. Each copy's chain feeds its own pin copy, so no vote
// lies between them and a single upset anywhere in a chain is outvoted at the
// pin. The pin copies are kept beside their pads and the stages are placed
// freely, so the route from the decision logic to the pads is split into
// flop-to-flop steps of less than one clock each.
module sram_tmr_staged #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET = '0,
  parameter int STAGES = 2
) (
  input  logic             sram_clk,
  input  logic             sram_rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] voted
);

  logic [STAGES:0][WIDTH-1:0] chain [3];
  logic [WIDTH-1:0]           copy_q [3];

  for (genvar copy = 0; copy < 3; copy++) begin : g_stage
    assign chain[copy][0] = d;

    for (genvar step = 0; step < STAGES; step++) begin : g_step
      (* keep_hierarchy *)
      sram_tmr_copy #(.WIDTH(WIDTH), .RESET(RESET), .ASYNC_RESET(1'b0)) register (
        .sram_clk (sram_clk),
        .sram_rst (sram_rst),
        .d        (chain[copy][step]),
        .q        (chain[copy][step+1])
      );
    end
  end

  for (genvar copy = 0; copy < 3; copy++) begin : g_copy
    (* keep_hierarchy *)
    sram_tmr_copy #(.WIDTH(WIDTH), .RESET(RESET), .ASYNC_RESET(1'b0)) register (
      .sram_clk (sram_clk),
      .sram_rst (sram_rst),
      .d        (chain[copy][STAGES]),
      .q        (copy_q[copy])
    );
  end

  assign voted = (copy_q[0] & copy_q[1]) | (copy_q[0] & copy_q[2]) | (copy_q[1] & copy_q[2]);

endmodule
