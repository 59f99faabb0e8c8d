// Port checks against domain resets
`timescale 1ps/1ps

module tb_ports (
  input logic clk,
  input logic rst,
  input logic take
);

  // a port takes no transfer in a cycle that ends in reset
  always @(posedge clk) begin
    if (rst && take) tb_pkg::error($sformatf("%m: transfer taken while the port is in reset"));
  end

endmodule

bind async_fifo tb_ports write_check (.clk(wr_clk), .rst(wr_rst), .take(wr_valid && wr_ready));
bind async_fifo tb_ports read_check (.clk(rd_clk), .rst(rd_rst), .take(rd_valid && rd_ready));
bind cdc_handshake tb_ports source_check (.clk(src_clk), .rst(src_rst), .take(src_valid && src_ready));
bind cdc_handshake tb_ports destination_check (.clk(dst_clk), .rst(dst_rst), .take(dst_valid));
bind stream_slice tb_ports input_check (.clk(clk), .rst(rst), .take(in_valid && in_ready));
bind stream_slice tb_ports output_check (.clk(clk), .rst(rst), .take(out_valid && out_ready));
bind eth_record_fifo tb_ports write_check (.clk(sram_clk), .rst(sram_rst), .take(rec_valid && rec_ready));
bind eth_record_fifo tb_ports read_check (.clk(tx_clk), .rst(tx_rst), .take(head_valid && head_pop));
