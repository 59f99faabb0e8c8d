// Pipelined no-turnaround SRAM for the four-state run
`timescale 1ps/1ps

module xcheck_sram #(
  parameter int CHIP = 0
) (
  input  logic        clk,
  input  logic [18:0] addr,
  input  logic        we_n,
  input  logic        ce_n,
  input  logic        adv_ld,
  input  logic        oe_n,
  input  logic        cke_n,
  inout  wire  [35:0] dq
);

  // board and part timing, the same assumed figures as the Verilator bench
  localparam int INPUT_PS = 1500;
  localparam int CLOCK_PS = 1000;
  localparam int CLOCK_TO_OUT_PS = 2500;
  localparam int OUTPUT_HOLD_PS = 1000;
  localparam int RETURN_PS = 1000;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] READ = 2'd1;
  localparam logic [1:0] WRITE = 2'd2;

  // pins as seen at the part, an unknown is carried through
  logic        clk_pin;
  logic [18:0] addr_pin;
  logic [4:0]  control_pin;
  logic [35:0] dq_pin;

  always @(clk) clk_pin <= #(CLOCK_PS) clk;
  always @(addr) addr_pin <= #(INPUT_PS) addr;
  always @(we_n, ce_n, adv_ld, oe_n, cke_n) control_pin <= #(INPUT_PS) {we_n, ce_n, adv_ld, oe_n, cke_n};
  always @(dq) dq_pin <= #(INPUT_PS) dq;

  // Words never written read as a fixed pattern, like an SRAM after power-up,
  // and a written unknown reads back unknown.
  logic [35:0] memory [0:(1 << 19) - 1];
  bit          written [0:(1 << 19) - 1];
  int          writes = 0;
  int          reads = 0;
  int          unknown_writes = 0;
  int          unknown_controls = 0;

  function automatic logic [35:0] read_word(input logic [18:0] address);
    if ($isunknown(address)) return 'x;
    if (written[address]) return memory[address];
    return {4'h5, address[15:0], ~address[15:0]} ^ 36'(CHIP * 36'h9_A5A5_A5A5);
  endfunction

  // an access loaded at edge k has its data on the bus for edge k + 2
  logic [1:0]  stage_access [0:2];
  logic [18:0] stage_address [0:2];
  logic [1:0]  burst_access = IDLE;
  logic [18:0] burst_address = '0;
  logic        out_enable = 1'b0;
  logic [35:0] out_value = '0;

  initial for (int index = 0; index < 3; index++) stage_access[index] = IDLE;

  assign dq = out_enable ? out_value : 'z;

  always @(posedge clk_pin) begin : part_edge
    logic [1:0]  access;
    logic [18:0] address;
    logic        we_pin, ce_pin, adv_pin, oe_pin, cke_pin;

    {we_pin, ce_pin, adv_pin, oe_pin, cke_pin} = control_pin;
    if ($isunknown(control_pin)) unknown_controls++;
    if (cke_pin !== 1'b1) begin
      // start an access, step a burst or deselect
      if (adv_pin === 1'b0) begin
        if (ce_pin === 1'b1) access = IDLE;
        else access = we_pin === 1'b1 ? READ : WRITE;
        address = addr_pin;
      end else begin
        access = burst_access;
        address = {burst_address[18:2], burst_address[1:0] + 2'd1};
      end
      burst_access = access;
      burst_address = address;

      stage_access[2] = stage_access[1];
      stage_address[2] = stage_address[1];
      stage_access[1] = stage_access[0];
      stage_address[1] = stage_address[0];
      stage_access[0] = access;
      stage_address[0] = address;

      // store write data two edges after its address
      if (stage_access[2] == WRITE && !$isunknown(stage_address[2])) begin
        if ($isunknown(dq_pin)) unknown_writes++;
        memory[stage_address[2]] = dq_pin;
        written[stage_address[2]] = 1'b1;
        writes++;
      end

      // drive read data after the next edge
      if (stage_access[1] == READ) begin
        reads++;
        out_value <= #(CLOCK_TO_OUT_PS + RETURN_PS) read_word(stage_address[1]);
        out_enable <= #(CLOCK_TO_OUT_PS + RETURN_PS) !oe_pin;
      end else begin
        out_enable <= #(OUTPUT_HOLD_PS + RETURN_PS) 1'b0;
      end
    end
  end

endmodule
