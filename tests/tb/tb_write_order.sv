// Write order checks at clock crossings
`timescale 1ps/1ps

// A value that another clock reads may never cover a word that the memory
// has not yet taken, because the writer's clock can stop after any edge and
// its domain is then reset. Each check runs at an edge of the writer's clock
// and judges the state that the previous edge left, with write high when the
// memory takes a word at this edge. The kinds:
//   count   a Gray count or pointer covers only words written
//   window  the same, with the tally restarting where the count returns to zero
//   step    a Gray count that marks whole blocks steps only with no write waiting
//   flag    a finished flag is high only with no write waiting
// A count that has a finished flag must also be final while the flag is high.
module tb_write_order #(
  parameter int    WIDTH = 1,
  parameter string KIND = "count"
) (
  input logic             clk,
  input logic             rst,
  input logic             write,
  input logic [WIDTH-1:0] published,
  input logic             finished
);

  logic [WIDTH-1:0] written = '0;
  logic [WIDTH-1:0] last = '0;
  logic [WIDTH-1:0] covered;
  logic [WIDTH-1:0] ahead;

  // convert the Gray value
  always_comb begin
    covered[WIDTH-1] = published[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) covered[i] = covered[i+1] ^ published[i];
  end

  assign ahead = covered - written;

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      written <= '0;
      last <= '0;
    end else begin
      last <= published;
      written <= written + WIDTH'(write);
      if (finished && write) tb_pkg::error($sformatf("%m: finished while a write waits"));
      case (KIND)
        "count", "window": begin
          if (KIND == "window" && covered == '0) written <= WIDTH'(write);
          else if (ahead != '0 && !ahead[WIDTH-1])
            tb_pkg::error($sformatf("%m: count %0d published with %0d words written", covered, written));
          if (finished && ahead != '0)
            tb_pkg::error($sformatf("%m: finished at count %0d with %0d words written", covered, written));
        end
        "step": begin
          if (published != last && write) tb_pkg::error($sformatf("%m: count stepped while a write waits"));
        end
        default: ;
      endcase
    end
  end

endmodule

// fit events and trigger entries
bind async_fifo tb_write_order #(.WIDTH(DEPTH_LOG2 + 1)) write_order_0 (
  .clk(wr_clk), .rst(wr_rst), .write(wr_take), .published(wr_gray_copy[0]), .finished(1'b0));
bind async_fifo tb_write_order #(.WIDTH(DEPTH_LOG2 + 1)) write_order_1 (
  .clk(wr_clk), .rst(wr_rst), .write(wr_take), .published(wr_gray_copy[1]), .finished(1'b0));
bind async_fifo tb_write_order #(.WIDTH(DEPTH_LOG2 + 1)) write_order_2 (
  .clk(wr_clk), .rst(wr_rst), .write(wr_take), .published(wr_gray_copy[2]), .finished(1'b0));

// port B FIFO, written at every edge out of reset
bind capture_fifo tb_write_order #(.WIDTH(4)) write_order (
  .clk(adc_b_clk), .rst(adc_b_rst), .write(1'b1), .published(write_gray), .finished(1'b0));

// segment lane memories: write count and half claims
bind segment_buffer tb_write_order #(.WIDTH(SEG_LOG2 + 2)) write_order (
  .clk(dp_clk), .rst(write_rst), .write(ram_write), .published(count_gray), .finished(1'b0));
bind segment_buffer tb_write_order #(.KIND("flag")) half_0_order (
  .clk(dp_clk), .rst(write_rst), .write(ram_write && !ram_addr[SEG_LOG2]), .published(1'b0), .finished(!claim[0]));
bind segment_buffer tb_write_order #(.KIND("flag")) half_1_order (
  .clk(dp_clk), .rst(write_rst), .write(ram_write && ram_addr[SEG_LOG2]), .published(1'b0), .finished(!claim[1]));

// record FIFO: word pointer copies and packet counts
bind eth_record_fifo tb_write_order #(.WIDTH(DEPTH_LOG2 + 1)) write_order_0 (
  .clk(sram_clk), .rst(wr_rst), .write(stored_en), .published(wr_gray_published_copy[0]), .finished(1'b0));
bind eth_record_fifo tb_write_order #(.WIDTH(DEPTH_LOG2 + 1)) write_order_1 (
  .clk(sram_clk), .rst(wr_rst), .write(stored_en), .published(wr_gray_published_copy[1]), .finished(1'b0));
bind eth_record_fifo tb_write_order #(.WIDTH(DEPTH_LOG2 + 1)) write_order_2 (
  .clk(sram_clk), .rst(wr_rst), .write(stored_en), .published(wr_gray_published_copy[2]), .finished(1'b0));
bind eth_record_fifo tb_write_order #(.WIDTH(PACKETS_LOG2), .KIND("step")) packet_order_0 (
  .clk(sram_clk), .rst(wr_rst), .write(stored_en), .published(wr_packets_gray_copy[0]), .finished(1'b0));
bind eth_record_fifo tb_write_order #(.WIDTH(PACKETS_LOG2), .KIND("step")) packet_order_1 (
  .clk(sram_clk), .rst(wr_rst), .write(stored_en), .published(wr_packets_gray_copy[1]), .finished(1'b0));
bind eth_record_fifo tb_write_order #(.WIDTH(PACKETS_LOG2), .KIND("step")) packet_order_2 (
  .clk(sram_clk), .rst(wr_rst), .write(stored_en), .published(wr_packets_gray_copy[2]), .finished(1'b0));

// fit trace buffers: block counts, with the closed flags that make them final
bind settling_fit tb_write_order #(.WIDTH(11), .KIND("window")) trace_0_order (
  .clk(dp_clk), .rst(window_rst), .write(write_en[0]), .published(count_gray[0]), .finished(closed_dp[0]));
bind settling_fit tb_write_order #(.WIDTH(11), .KIND("window")) trace_1_order (
  .clk(dp_clk), .rst(window_rst), .write(write_en[1]), .published(count_gray[1]), .finished(closed_dp[1]));

// receive buffer: the parsed frame leaves for eth_tx_clk with its last byte written
bind eth_rx tb_write_order #(.KIND("flag")) frame_order (
  .clk(clk), .rst(rst), .write(buffer_we), .published(1'b0), .finished(desc_valid));
