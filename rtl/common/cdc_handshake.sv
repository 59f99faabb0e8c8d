// Four-phase handshake bus crossing

module cdc_handshake #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_valid,
  output logic             src_ready,
  input  logic [WIDTH-1:0] src_data,

  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  logic             request;
  logic             acknowledge;
  logic [WIDTH-1:0] held_data;
  logic             ack_seen;
  logic             req_seen;

  sync_bits ack_sync (.clk(src_clk), .rst(src_rst), .d(acknowledge), .q(ack_seen));

  // hold the word from request until the acknowledge returns low
  always_ff @(posedge src_clk or posedge src_rst) begin
    if (src_rst) begin
      request <= 1'b0;
      held_data <= '0;
    end else if (src_valid && src_ready) begin
      request <= 1'b1;
      held_data <= src_data;
    end else if (request && ack_seen) begin
      request <= 1'b0;
    end
  end

  // Refuse transfers in reset from a local flag, because a reset net read by
  // logic runs from its one synchronizer flop across the die. Keep each flag,
  // which synthesis would otherwise merge with every other one.
  logic src_running;

  (* keep *)
  always_ff @(posedge src_clk or posedge src_rst) begin
    if (src_rst) src_running <= 1'b0;
    else src_running <= 1'b1;
  end

  assign src_ready = !request && !ack_seen && src_running;

  sync_bits req_sync (.clk(dst_clk), .rst(dst_rst), .d(request), .q(req_seen));

  // held_data has been stable for two dst cycles when req_seen rises
  always_ff @(posedge dst_clk or posedge dst_rst) begin
    if (dst_rst) begin
      acknowledge <= 1'b0;
      dst_valid <= 1'b0;
      dst_data <= '0;
    end else begin
      dst_valid <= req_seen && !acknowledge;
      if (req_seen && !acknowledge) dst_data <= held_data;
      acknowledge <= req_seen;
    end
  end

endmodule
