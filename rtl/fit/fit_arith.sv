// Fit sequential arithmetic

module fit_arith (
  input  logic                clk,
  input  logic                rst,

  input  logic                start,
  input  logic [1:0]          op,
  input  logic                clear,
  input  logic                negate,
  input  logic [99:0]         operand_a,
  input  logic [35:0]         operand_b,
  input  logic [111:0]        dividend,
  input  logic [71:0]         divisor,
  input  logic [6:0]          divide_steps,
  output logic                busy,

  output logic signed [103:0] acc,
  output logic                acc_zero,
  output logic                acc_negative,
  output logic [103:0]        acc_magnitude,
  output logic [40:0]         quotient,
  output logic                overflow,
  output logic [6:0]          length,
  output logic [63:0]         mantissa
);

  localparam logic [1:0] OP_MAC = 2'd0;
  localparam logic [1:0] OP_DIV = 2'd1;
  localparam logic [1:0] OP_NORM = 2'd2;

  logic [1:0]   active;
  logic [99:0]  shift_a;
  logic [35:0]  shift_b;
  logic         subtract;
  logic [111:0] shift_x;
  logic [71:0]  remainder;
  logic [71:0]  divide_by;
  logic [6:0]   steps;
  logic [99:0]  value;
  logic [72:0]  trial;
  // bit 72 of a kept difference is always zero, the remainder stays below the divisor
  /* verilator lint_off UNUSEDSIGNAL */
  logic [73:0]  difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         fits;

  // one subtraction decides and reduces
  assign trial = {remainder[71:0], shift_x[111]};
  assign difference = {1'b0, trial} - {2'b0, divide_by};
  assign fits = !difference[73];
  assign mantissa = value[99:36];

  // flags and magnitude of the accumulator, one clock behind it
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      acc_zero <= 1'b1;
      acc_negative <= 1'b0;
      acc_magnitude <= '0;
    end else begin
      acc_zero <= (acc == 0);
      acc_negative <= acc[103];
      acc_magnitude <= acc[103] ? -acc : acc;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      busy <= 1'b0;
      active <= OP_MAC;
      acc <= '0;
      shift_a <= '0;
      shift_b <= '0;
      subtract <= 1'b0;
      shift_x <= '0;
      remainder <= '0;
      divide_by <= '0;
      steps <= '0;
      quotient <= '0;
      overflow <= 1'b0;
      value <= '0;
      length <= '0;
    end else if (start) begin
      busy <= 1'b1;
      active <= op;
      case (op)
        OP_MAC: begin
          if (clear) acc <= '0;
          shift_a <= operand_a;
          shift_b <= operand_b;
          subtract <= negate;
        end
        OP_DIV: begin
          // the dividend comes left-aligned to divide_steps significant bits
          shift_x <= dividend;
          divide_by <= divisor;
          remainder <= '0;
          quotient <= '0;
          overflow <= 1'b0;
          steps <= divide_steps;
        end
        default: begin
          value <= operand_a;
          length <= 7'd100;
        end
      endcase
    end else if (busy) begin
      case (active)
        // Multiply by shift and add, low bit of b first. The zero test ends
        // the loop but gates no add, because a zero multiplier has a zero
        // low bit, and the shift past the end is never read.
        OP_MAC: begin
          if (shift_b == 0) busy <= 1'b0;
          if (shift_b[0]) acc <= subtract ? acc - 104'(shift_a) : acc + 104'(shift_a);
          shift_a <= shift_a << 1;
          shift_b <= shift_b >> 1;
        end

        // restoring division, quotient saturates through the overflow flag
        OP_DIV: begin
          if (steps == 0) begin
            busy <= 1'b0;
          end else begin
            remainder <= fits ? difference[71:0] : trial[71:0];
            shift_x <= shift_x << 1;
            quotient <= {quotient[39:0], fits};
            overflow <= overflow | quotient[40];
            steps <= steps - 7'd1;
          end
        end

        // shift the leading one to the top, a byte at a time where possible
        default: begin
          if (value[99] || length == 0) begin
            busy <= 1'b0;
          end else if (value[99:92] == 0 && length >= 7'd8) begin
            value <= value << 8;
            length <= length - 7'd8;
          end else begin
            value <= value << 1;
            length <= length - 7'd1;
          end
        end
      endcase
    end
  end

endmodule
