// Gray event counter

module event_counter #(
  parameter int EVENT_BITS = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [EVENT_BITS-1:0] events,
  output logic [15:0]           count_gray
);

  // Bursts are queued and the count steps by one a clock, so the Gray
  // value never changes in more than one bit between two clocks.
  logic [EVENT_BITS-1:0] arrived;
  logic [7:0]            backlog;
  logic [7:0]            backlog_next;
  logic                  waiting;
  logic                  full;
  logic [15:0]           count;

  // Events are dropped while the backlog is above 223 instead of clamping
  // the sum. With one registered burst of at most 15 still on its way, the
  // backlog peaks at 251, so the add needs no compare behind it.
  if (EVENT_BITS > 4) begin : g_width_check
    $error("event_counter takes at most 15 events a clock");
  end

  assign full = &backlog[7:5];

  // The backlog's non-zero flag is a flop loaded from the next backlog, so
  // the step is not decided by a compare in front of the adder, and the
  // Gray value is taken from the count register, so no increment runs into
  // its exclusive-or. Both stay one bit of change a clock.
  assign backlog_next = backlog + 8'(arrived) - 8'(waiting);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      arrived <= '0;
      backlog <= '0;
      waiting <= 1'b0;
      count <= '0;
      count_gray <= '0;
    end else begin
      arrived <= full ? '0 : events;
      backlog <= backlog_next;
      waiting <= backlog_next != '0;
      if (waiting) count <= count + 1'b1;
      count_gray <= count ^ (count >> 1);
    end
  end

endmodule
