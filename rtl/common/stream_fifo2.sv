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

  // The FIFOs stay filled across pulses, so a single upset in a pointer or a
  // fill flag would add or lose an entry and shift every later item. The
  // state is kept in three copies, each reloaded from the vote every clock.
  // A copy holds the read pointer, the output valid, the input ready and one
  // load flag an entry, which marks the free entry under the write pointer.
  // Each output and data enable is then the vote of three flops, so neither
  // in_valid nor a late out_ready reaches the data registers.
  logic             read_pointer_copy [3];
  logic             valid_copy [3];
  logic             ready_copy [3];
  logic [1:0]       load_copy [3];
  logic             read_pointer;
  logic             valid;
  logic             ready;
  logic [1:0]       load;
  logic             write_pointer;
  logic [1:0]       filled;
  logic             write_pointer_next;
  logic             read_pointer_next;
  logic [1:0]       filled_next;
  logic             ready_next;
  logic             valid_next;
  logic [1:0]       load_next;
  logic             take;
  logic             give;
  logic [WIDTH-1:0] entry [2];

  function automatic logic vote(logic a, logic b, logic c);
    return (a && b) || (a && c) || (b && c);
  endfunction

  assign read_pointer = vote(read_pointer_copy[0], read_pointer_copy[1], read_pointer_copy[2]);
  assign valid = vote(valid_copy[0], valid_copy[1], valid_copy[2]);
  assign ready = vote(ready_copy[0], ready_copy[1], ready_copy[2]);
  for (genvar index = 0; index < 2; index++) begin : g_load
    assign load[index] = vote(load_copy[0][index], load_copy[1][index], load_copy[2][index]);
  end

  assign in_ready = ready;
  assign out_valid = valid;
  assign out_data = entry[read_pointer];
  assign take = in_valid && ready;
  assign give = valid && out_ready;

  // Recover the pointers and fill flags. A full FIFO and the first clock
  // after reset have ready low, with the write pointer on the read pointer.
  assign write_pointer = ready ? load[1] : read_pointer;
  for (genvar index = 0; index < 2; index++) begin : g_filled
    assign filled[index] = valid && (!ready || read_pointer == 1'(index));
  end

  always_comb begin
    write_pointer_next = take ? !write_pointer : write_pointer;
    read_pointer_next = give ? !read_pointer : read_pointer;
    for (int index = 0; index < 2; index++) begin
      if (take && write_pointer == 1'(index)) filled_next[index] = 1'b1;
      else if (give && read_pointer == 1'(index)) filled_next[index] = 1'b0;
      else filled_next[index] = filled[index];
    end
    ready_next = !filled_next[write_pointer_next];
    valid_next = filled_next[read_pointer_next];
    for (int index = 0; index < 2; index++) load_next[index] = ready_next && write_pointer_next == 1'(index);
  end

  // keep the copies apart, which synthesis would otherwise merge
  for (genvar copy = 0; copy < 3; copy++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        read_pointer_copy[copy] <= 1'b0;
        valid_copy[copy] <= 1'b0;
        ready_copy[copy] <= 1'b0;
        load_copy[copy] <= '0;
      end else begin
        read_pointer_copy[copy] <= read_pointer_next;
        valid_copy[copy] <= valid_next;
        ready_copy[copy] <= ready_next;
        load_copy[copy] <= load_next;
      end
    end
  end

  // keep data without reset, read only while filled
  always_ff @(posedge clk) begin
    if (load[0]) entry[0] <= in_data;
    if (load[1]) entry[1] <= in_data;
  end

endmodule
