// Asynchronous FIFO

module async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,

  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0] storage [DEPTH];

  logic [DEPTH_LOG2:0] wr_bin, wr_gray, rd_bin, rd_gray;
  logic [DEPTH_LOG2:0] rd_gray_seen, wr_gray_seen;

  function automatic logic [DEPTH_LOG2:0] to_gray(logic [DEPTH_LOG2:0] value);
    return value ^ (value >> 1);
  endfunction

  sync_bits #(.WIDTH(DEPTH_LOG2 + 1)) rd_ptr_sync (.clk(wr_clk), .rst(wr_rst), .d(rd_gray), .q(rd_gray_seen));
  sync_bits #(.WIDTH(DEPTH_LOG2 + 1)) wr_ptr_sync (.clk(rd_clk), .rst(rd_rst), .d(wr_gray), .q(wr_gray_seen));

  // Refuse transfers in reset from a local flag, because a reset net read by
  // logic runs from its one synchronizer flop across the die. Keep each flag,
  // which synthesis would otherwise merge with every other one.
  logic wr_running, rd_running;

  (* keep *)
  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) wr_running <= 1'b0;
    else wr_running <= 1'b1;
  end

  (* keep *)
  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) rd_running <= 1'b0;
    else rd_running <= 1'b1;
  end

  // full when the pointers differ only in the two top bits of the Gray code
  assign wr_ready = wr_running && (wr_gray != {~rd_gray_seen[DEPTH_LOG2:DEPTH_LOG2-1], rd_gray_seen[DEPTH_LOG2-2:0]});

  always_ff @(posedge wr_clk) begin
    if (wr_valid && wr_ready) storage[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;
  end

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (wr_valid && wr_ready) begin
      wr_bin <= wr_bin + 1'b1;
      wr_gray <= to_gray(wr_bin + 1'b1);
    end
  end

  assign rd_valid = rd_running && (rd_gray != wr_gray_seen);
  assign rd_data = storage[rd_bin[DEPTH_LOG2-1:0]];

  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (rd_valid && rd_ready) begin
      rd_bin <= rd_bin + 1'b1;
      rd_gray <= to_gray(rd_bin + 1'b1);
    end
  end

endmodule
