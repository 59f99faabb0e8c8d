// Fit window writer

module fit_window #(
  parameter bit TRAILING = 1'b0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        word_valid,
  input  logic signed [18:0] word_freq,
  input  logic        word_gate,
  input  logic        word_dropped,
  input  logic        start,
  input  logic        stop,
  input  logic        hold,
  output logic        accept,

  output logic        write_en,
  output logic [9:0]  write_addr,
  output logic [28:0] write_data,

  output logic        busy,
  output logic        closed,
  output logic        dropped,
  output logic [10:0] count_gray
);

  typedef enum logic [1:0] {IDLE, FILL, CLOSED} state_t;

  state_t             state;
  logic [1:0]         phase;
  logic signed [20:0] block_sum;
  logic               block_gate;
  logic               block_dropped;
  logic [10:0]        count;
  logic signed [20:0] sum_next;
  logic               gate_next;
  logic               last_word;

  assign accept = (state == IDLE) && !hold;
  assign busy = (state != IDLE);
  assign closed = (state == CLOSED);

  assign sum_next = block_sum + 21'(word_freq);
  assign gate_next = block_gate && word_valid && word_gate;
  assign last_word = (phase == 2'd3);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state <= IDLE;
      phase <= '0;
      block_sum <= '0;
      block_gate <= 1'b0;
      block_dropped <= 1'b0;
      dropped <= 1'b0;
      count <= '0;
      count_gray <= '0;
      write_en <= 1'b0;
      write_addr <= '0;
      write_data <= '0;
    end else begin
      write_en <= 1'b0;

      // Publish the count on the edge that writes the block. A count seen in
      // sram_clk must never cover a write still waiting for a dp_clk edge,
      // because a port A stop can take that edge away for good.
      if (write_en) count_gray <= count ^ (count >> 1);

      case (state)
        IDLE: begin
          if (start && !hold) begin
            state <= FILL;
            phase <= 2'd1;
            block_sum <= 21'(word_freq);
            block_gate <= word_valid && word_gate;
            block_dropped <= word_dropped;
            dropped <= 1'b0;
            count <= '0;
            count_gray <= '0;
          end
        end

        FILL: begin
          // end the leading window at the trailing trigger, partial block dropped
          if (!TRAILING && stop) begin
            state <= CLOSED;
          end else begin
            phase <= phase + 2'd1;
            block_sum <= last_word ? '0 : sum_next;
            block_gate <= last_word ? 1'b1 : gate_next;
            block_dropped <= !last_word && (block_dropped || word_dropped);
            if (last_word) begin
              // note a dropped capture word in every block that is written or that closes the window
              dropped <= dropped || block_dropped || word_dropped;
              if (TRAILING && !gate_next) begin
                state <= CLOSED;
              end else begin
                write_en <= 1'b1;
                write_addr <= count[9:0];
                write_data <= {7'd0, gate_next, sum_next};
                count <= count + 11'd1;
                if (count == 11'd1023) state <= CLOSED;
              end
            end
          end
        end

        CLOSED: begin
          if (hold) state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
