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

  // The FIFOs that carry pulse entries live across pulses, so a single upset
  // in a pointer or in a pointer synchronizer would shift every later entry.
  // Each side keeps its pointer in three copies, each copy crosses through
  // its own synchronizer, and the far side votes the three after them. A
  // copy that disagrees is rewritten from the vote in the next cycle. Each
  // synchronized copy holds either the old or the new Gray value, which
  // differ in one bit, so the vote is one of the two as well.
  logic [DEPTH_LOG2:0] wr_bin_copy [3], wr_gray_copy [3], rd_bin_copy [3], rd_gray_copy [3];
  logic [DEPTH_LOG2:0] rd_gray_seen [3], wr_gray_seen [3];
  logic [DEPTH_LOG2:0] wr_bin, wr_gray, rd_bin, rd_gray;
  logic                wr_take, rd_take;
  logic                wr_room_copy [3], rd_filled_copy [3];

  function automatic logic [DEPTH_LOG2:0] to_gray(logic [DEPTH_LOG2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [DEPTH_LOG2:0] vote(logic [DEPTH_LOG2:0] a, logic [DEPTH_LOG2:0] b, logic [DEPTH_LOG2:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  for (genvar copy = 0; copy < 3; copy++) begin : g_copy
    sync_bits #(.WIDTH(DEPTH_LOG2 + 1)) rd_ptr_sync (.clk(wr_clk), .rst(wr_rst), .d(rd_gray_copy[copy]), .q(rd_gray_seen[copy]));
    sync_bits #(.WIDTH(DEPTH_LOG2 + 1)) wr_ptr_sync (.clk(rd_clk), .rst(rd_rst), .d(wr_gray_copy[copy]), .q(wr_gray_seen[copy]));
  end

  assign wr_bin = vote(wr_bin_copy[0], wr_bin_copy[1], wr_bin_copy[2]);
  assign wr_gray = vote(wr_gray_copy[0], wr_gray_copy[1], wr_gray_copy[2]);
  assign rd_bin = vote(rd_bin_copy[0], rd_bin_copy[1], rd_bin_copy[2]);
  assign rd_gray = vote(rd_gray_copy[0], rd_gray_copy[1], rd_gray_copy[2]);

  function automatic logic [DEPTH_LOG2:0] full_at(logic [DEPTH_LOG2:0] read_gray);
    return {~read_gray[DEPTH_LOG2:DEPTH_LOG2-1], read_gray[DEPTH_LOG2-2:0]};
  endfunction

  // Decide room and fill from registered flags, so that the handshakes start
  // at a vote of three flops and not at two votes and a compare. Each flag
  // compares the pointer its side will hold with the far pointer from its
  // own copy's synchronizer, one clock old, which can only hide a free entry
  // or a word for a clock. An upset in a copy, a synchronizer or a flag
  // reaches one flag, and the vote of three outweighs it. The flags clear in
  // reset, so no transfer is taken in reset either.
  assign wr_ready = (wr_room_copy[0] && wr_room_copy[1]) || (wr_room_copy[0] && wr_room_copy[2])
                 || (wr_room_copy[1] && wr_room_copy[2]);
  assign wr_take = wr_valid && wr_ready;

  always_ff @(posedge wr_clk) begin
    if (wr_take) storage[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;
  end

  // keep the copies apart, which synthesis would otherwise merge
  for (genvar copy = 0; copy < 3; copy++) begin : g_write
    (* keep *)
    always_ff @(posedge wr_clk or posedge wr_rst) begin
      if (wr_rst) begin
        wr_bin_copy[copy] <= '0;
        wr_gray_copy[copy] <= '0;
        wr_room_copy[copy] <= 1'b0;
      end else if (wr_take) begin
        wr_bin_copy[copy] <= wr_bin + 1'b1;
        wr_gray_copy[copy] <= to_gray(wr_bin + 1'b1);
        wr_room_copy[copy] <= to_gray(wr_bin + 1'b1) != full_at(rd_gray_seen[copy]);
      end else begin
        wr_bin_copy[copy] <= wr_bin;
        wr_gray_copy[copy] <= wr_gray;
        wr_room_copy[copy] <= wr_gray != full_at(rd_gray_seen[copy]);
      end
    end
  end

  assign rd_valid = (rd_filled_copy[0] && rd_filled_copy[1]) || (rd_filled_copy[0] && rd_filled_copy[2])
                 || (rd_filled_copy[1] && rd_filled_copy[2]);
  assign rd_data = storage[rd_bin[DEPTH_LOG2-1:0]];
  assign rd_take = rd_valid && rd_ready;

  for (genvar copy = 0; copy < 3; copy++) begin : g_read
    (* keep *)
    always_ff @(posedge rd_clk or posedge rd_rst) begin
      if (rd_rst) begin
        rd_bin_copy[copy] <= '0;
        rd_gray_copy[copy] <= '0;
        rd_filled_copy[copy] <= 1'b0;
      end else if (rd_take) begin
        rd_bin_copy[copy] <= rd_bin + 1'b1;
        rd_gray_copy[copy] <= to_gray(rd_bin + 1'b1);
        rd_filled_copy[copy] <= to_gray(rd_bin + 1'b1) != wr_gray_seen[copy];
      end else begin
        rd_bin_copy[copy] <= rd_bin;
        rd_gray_copy[copy] <= rd_gray;
        rd_filled_copy[copy] <= rd_gray != wr_gray_seen[copy];
      end
    end
  end

endmodule
