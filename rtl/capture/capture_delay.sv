// DELAYF load and move sequencer

module capture_delay #(
  parameter int MOVE_CYCLES = 2
) (
  input  logic             dp_clk,
  input  logic             dp_rst,
  input  logic             zero,
  input  logic             step,
  input  logic             down,
  input  logic             reload,
  input  logic [23:0]      lanes,
  input  logic [23:0][6:0] targets,
  output logic             busy,
  output logic [23:0]      load_n,
  output logic [23:0]      move,
  output logic             direction
);

  localparam int LOAD_CYCLES = 4;

  typedef enum logic [2:0] {
    IDLE,
    LOADING,
    CHECK,
    MOVE_HIGH,
    MOVE_LOW
  } state_t;

  state_t      state;
  logic [23:0] moving;
  logic [23:0] arrived;
  logic [6:0]  position;
  logic [2:0]  count;
  logic        walk;

  // Register the lanes whose target is the present position, compared with
  // the position of the next clock. The targets come from the voted settings
  // in the copies, which keeps the vote out of the path to MOVE.
  logic [6:0] position_next;

  always_comb begin
    position_next = position;
    if (state == LOADING && count == 3'(LOAD_CYCLES - 1)) position_next = '0;
    if (state == MOVE_LOW && count == 3'(MOVE_CYCLES - 1)) position_next = position + 1'b1;
  end

  always_ff @(posedge dp_clk) begin
    for (int lane = 0; lane < 24; lane++) arrived[lane] <= targets[lane] == position_next;
  end

  assign busy = state != IDLE;

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) position <= '0;
    else position <= position_next;
  end

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      state <= IDLE;
      moving <= '0;
      count <= '0;
      walk <= 1'b0;
      load_n <= '1;
      move <= '0;
      direction <= 1'b0;
    end else begin
      case (state)
        // outputs are rewritten while idle, so an upset in them is brief
        IDLE: begin
          count <= '0;
          load_n <= '1;
          move <= '0;
          if (reload) begin
            load_n <= '0;
            moving <= '1;
            walk <= 1'b1;
            direction <= 1'b0;
            state <= LOADING;
          end else if (zero) begin
            load_n <= ~lanes;
            moving <= '0;
            walk <= 1'b0;
            state <= LOADING;
          end else if (step) begin
            move <= lanes;
            walk <= 1'b0;
            direction <= down;
            state <= MOVE_HIGH;
          end
        end

        // LOADN low returns each delay to DEL_VALUE, which is zero
        LOADING: begin
          count <= count + 1'b1;
          if (count == 3'(LOAD_CYCLES - 1)) begin
            load_n <= '1;
            if (walk) state <= CHECK;
            else state <= IDLE;
          end
        end

        CHECK: begin
          count <= '0;
          if ((moving & ~arrived) == '0) begin
            state <= IDLE;
          end else begin
            moving <= moving & ~arrived;
            move <= moving & ~arrived;
            state <= MOVE_HIGH;
          end
        end

        // DIRECTION is sampled on the falling edge of MOVE
        MOVE_HIGH: begin
          count <= count + 1'b1;
          if (count == 3'(MOVE_CYCLES - 1)) begin
            count <= '0;
            move <= '0;
            state <= MOVE_LOW;
          end
        end

        MOVE_LOW: begin
          count <= count + 1'b1;
          if (count == 3'(MOVE_CYCLES - 1)) begin
            if (walk) state <= CHECK;
            else state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
