// Two-entry FIFO of a valid/ready stream

module stream_fifo2 #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             ready;
  logic             write_pointer;
  logic             write_pointer_next;
  logic [1:0]       filled_next;
  logic             read_pointer;
  logic [1:0]       filled;
  logic             take;
  logic             give;
  logic [WIDTH-1:0] entry [2];

  // Unlike a skid slice, the entry under the write pointer loads in every
  // cycle in which it is free, so its enable comes from flops alone and
  // neither in_valid nor a late out_ready reaches the data register. The
  // input ready is a flop of its own, loaded with the next state's free flag,
  // so the writer's enables never wait for a compare at the FIFO and back.
  assign in_ready = ready;
  assign out_valid = filled[read_pointer];
  assign out_data = entry[read_pointer];
  assign take = in_valid && in_ready;
  assign give = out_valid && out_ready;

  always_comb begin
    write_pointer_next = take ? !write_pointer : write_pointer;
    for (int index = 0; index < 2; index++) begin
      if (take && write_pointer == 1'(index)) filled_next[index] = 1'b1;
      else if (give && read_pointer == 1'(index)) filled_next[index] = 1'b0;
      else filled_next[index] = filled[index];
    end
  end

  // keep the ready flop of every FIFO, which synthesis would otherwise merge
  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) ready <= 1'b0;
    else ready <= !filled_next[write_pointer_next];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      filled <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      if (give) read_pointer <= !read_pointer;
      filled <= filled_next;
    end
  end

  // keep data without reset, read only while filled; ready is the free flag
  // of the entry under the write pointer
  always_ff @(posedge clk) begin
    if (ready && !write_pointer) entry[0] <= in_data;
    if (ready && write_pointer) entry[1] <= in_data;
  end

endmodule
