// Reduced design for the place-and-route flow test

(* keep_hierarchy *)
module flow_copy (
  input  logic       ctrl_clk,
  input  logic       ctrl_rst,
  input  logic       dp_clk,
  input  logic [7:0] step,
  output logic [7:0] count,
  output logic [7:0] dp_count
);

  // a dp_clk part with its own reset synchronizer, as each control copy has
  logic dp_rst;

  reset_sync dp_reset_sync (.clk(dp_clk), .rst_in(ctrl_rst), .rst_out(dp_rst));

  always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
    if (ctrl_rst) count <= '0;
    else count <= count + step;
  end

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) dp_count <= '0;
    else dp_count <= dp_count + step;
  end

endmodule

module flow_unit #(
  parameter int STAGES = 1
) (
  input  logic        dp_clk,
  input  logic        dp_rst,
  input  logic        sram_clk,
  input  logic        sram_rst,
  input  logic [15:0] sample,
  output logic [17:0] drained
);

  logic [15:0] chain [STAGES + 1];
  logic [15:0] folded;
  logic [8:0]  write_addr, read_addr;
  logic [8:0]  write_gray, write_gray_seen;
  logic [17:0] storage [512];

  // Chain mixing steps without registers, one LUT level each, so STAGES sets
  // the logic depth of the dp_clk path into the block RAM.
  always_ff @(posedge dp_clk) chain[0] <= sample;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    assign chain[stage + 1] = {chain[stage][14:0], chain[stage][15]} ^ (chain[stage] & {chain[stage][0], chain[stage][15:1]});
  end

  assign folded = chain[STAGES];

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      write_addr <= '0;
      write_gray <= '0;
    end else begin
      write_addr <= write_addr + 1'b1;
      write_gray <= (write_addr + 1'b1) ^ ((write_addr + 1'b1) >> 1);
    end
  end

  always_ff @(posedge dp_clk) storage[write_addr] <= {2'b00, folded};

  sync_bits #(.WIDTH(9)) count_sync (.clk(sram_clk), .rst(sram_rst), .d(write_gray), .q(write_gray_seen));

  always_ff @(posedge sram_clk or posedge sram_rst) begin
    if (sram_rst) read_addr <= '0;
    else if (read_addr != write_gray_seen) read_addr <= read_addr + 1'b1;
  end

  always_ff @(posedge sram_clk) drained <= storage[read_addr];

endmodule

module flow_mult (
  input  logic        clk,
  input  logic [17:0] a,
  input  logic [17:0] b,
  output logic [35:0] p
);

  logic [17:0] a_held, b_held;

  always_ff @(posedge clk) begin
    a_held <= a;
    b_held <= b;
    p <= a_held * b_held;
  end

endmodule

module flow_core #(
  parameter int STAGES = 1
) (
  input  logic        osc_50m,
  input  logic        dp_clk,
  input  logic        adc_b_clk,
  input  logic        sram_clk,
  input  logic        eth_tx_clk,
  input  logic        rgmii_rxc,
  input  logic        rst,
  input  logic [15:0] sample,
  output logic [7:0]  status,
  output logic [17:0] drained,
  output logic [15:0] link
);

  logic ctrl_rst, dp_rst, b_rst, sram_rst, tx_rst, rx_rst;

  reset_sync ctrl_reset (.clk(osc_50m), .rst_in(rst), .rst_out(ctrl_rst));
  reset_sync dp_reset (.clk(dp_clk), .rst_in(rst), .rst_out(dp_rst));
  reset_sync b_reset (.clk(adc_b_clk), .rst_in(rst), .rst_out(b_rst));
  reset_sync sram_reset (.clk(sram_clk), .rst_in(rst), .rst_out(sram_rst));
  reset_sync tx_reset (.clk(eth_tx_clk), .rst_in(rst), .rst_out(tx_rst));
  reset_sync rx_reset (.clk(rgmii_rxc), .rst_in(rst), .rst_out(rx_rst));

  // three control copies
  logic [7:0] count [3];
  logic [7:0] dp_count [3];

  for (genvar copy = 0; copy < 3; copy++) begin : g_copy
    flow_copy control (
      .ctrl_clk (osc_50m),
      .ctrl_rst (ctrl_rst),
      .dp_clk   (dp_clk),
      .step     (8'(copy) + 8'd1),
      .count    (count[copy]),
      .dp_count (dp_count[copy])
    );
  end

  assign status = ((count[0] & count[1]) | (count[0] & count[2]) | (count[1] & count[2]))
                ^ ((dp_count[0] & dp_count[1]) | (dp_count[0] & dp_count[2]) | (dp_count[1] & dp_count[2]));

  // two segment units, dp_clk into sram_clk through block RAM
  logic [17:0] unit_drained [2];

  for (genvar unit = 0; unit < 2; unit++) begin : g_segment
    flow_unit #(.STAGES(unit == 0 ? STAGES : 1)) buffer (
      .dp_clk   (dp_clk),
      .dp_rst   (dp_rst),
      .sram_clk (sram_clk),
      .sram_rst (sram_rst),
      .sample   (sample ^ 16'(unit)),
      .drained  (unit_drained[unit])
    );
  end

  // multipliers of the filter and the fit
  logic [35:0] filter_product, fit_product;

  flow_mult hilbert (.clk(dp_clk), .a({2'b10, sample ^ 16'h00ff}), .b({2'b01, ~sample}), .p(filter_product));
  flow_mult fit (.clk(sram_clk), .a(unit_drained[1]), .b(unit_drained[0]), .p(fit_product));

  // port B words into dp_clk and network words into eth_tx_clk through LUT RAM FIFOs
  logic [15:0] b_word, b_seen, rx_word, rx_seen;
  logic        b_valid, rx_valid;

  always_ff @(posedge adc_b_clk) b_word <= sample + 16'd3;
  always_ff @(posedge rgmii_rxc) rx_word <= sample ^ 16'h5a5a;

  async_fifo #(.WIDTH(16), .DEPTH_LOG2(3)) port_b_fifo (
    .wr_clk(adc_b_clk), .wr_rst(b_rst), .wr_valid(1'b1), .wr_ready(), .wr_data(b_word),
    .rd_clk(dp_clk), .rd_rst(dp_rst), .rd_valid(b_valid), .rd_ready(1'b1), .rd_data(b_seen)
  );

  async_fifo #(.WIDTH(16), .DEPTH_LOG2(3)) receive_fifo (
    .wr_clk(rgmii_rxc), .wr_rst(rx_rst), .wr_valid(1'b1), .wr_ready(), .wr_data(rx_word),
    .rd_clk(eth_tx_clk), .rd_rst(tx_rst), .rd_valid(rx_valid), .rd_ready(1'b1), .rd_data(rx_seen)
  );

  logic [15:0] b_held, rx_held;

  always_ff @(posedge dp_clk) if (b_valid) b_held <= b_seen ^ filter_product[31:16];
  always_ff @(posedge eth_tx_clk) if (rx_valid) rx_held <= rx_seen;

  always_ff @(posedge sram_clk) drained <= unit_drained[0] ^ fit_product[35:18];
  assign link = rx_held ^ b_held;

endmodule

module flow_case #(
  parameter int STAGES = 1
) (
  input  logic       osc_50m,
  input  logic       dp_clk,
  input  logic       adc_b_clk,
  input  logic       sram_clk,
  input  logic       eth_tx_clk,
  input  logic       rgmii_rxc,
  input  logic       rst,
  input  logic [7:0] sample,
  output logic [3:0] status,
  output logic [7:0] drained,
  output logic [7:0] link
);

  logic [7:0]  core_status;
  logic [17:0] core_drained;
  logic [15:0] core_link;

  flow_core #(.STAGES(STAGES)) core (
    .osc_50m    (osc_50m),
    .dp_clk     (dp_clk),
    .adc_b_clk  (adc_b_clk),
    .sram_clk   (sram_clk),
    .eth_tx_clk (eth_tx_clk),
    .rgmii_rxc  (rgmii_rxc),
    .rst        (rst),
    .sample     ({sample, ~sample}),
    .status     (core_status),
    .drained    (core_drained),
    .link       (core_link)
  );

  // fold the wide results onto few pins
  assign status = core_status[7:4] ^ core_status[3:0];
  assign drained = core_drained[15:8] ^ core_drained[7:0] ^ {6'd0, core_drained[17:16]};
  assign link = core_link[15:8] ^ core_link[7:0];

endmodule
