// Four-state top-level run
`timescale 1ps/1ps

module xcheck_tb #(
  parameter int SEG_LOG2 = 6,
  parameter int PHY_RESET_LOG2 = 8,
  parameter logic [23:0] CLOCK_WAIT = 24'd500
);

  // ADC
  logic [11:0] adc_a_data = '0;
  logic [11:0] adc_b_data = '0;
  logic        adc_a_dco = 1'b0;
  logic        adc_b_dco = 1'b0;
  logic        adc_spi_sclk, adc_spi_csn, adc_reset_n;
  wire         adc_spi_sdio;

  // SRAM
  wire  [71:0] sram_dq;
  logic [18:0] sram_addr;
  logic        sram_we_n, sram_ce_n, sram_adv_ld, sram_oe_n, sram_cke_n;
  logic [1:0]  sram_clk_out;

  // Ethernet
  logic [3:0]  rgmii_txd;
  logic        rgmii_tx_ctl, rgmii_txc;
  logic [3:0]  rgmii_rxd;
  logic        rgmii_rx_ctl = 1'b0;
  logic        rgmii_rxc = 1'b0;
  logic        eth_mdc, eth_phy_reset_n;
  wire         eth_mdio;

  // machine interface, flash, oscillator
  logic        osc_50m = 1'b0;
  logic        interlock_permit;
  logic        postmortem_in = 1'b0;
  logic        fiducial_in = 1'b0;
  logic [3:0]  led;
  logic        flash_csn, flash_mosi;
  logic        flash_miso = 1'b1;

  algedi_top #(
    .SEG_LOG2       (SEG_LOG2),
    .PHY_RESET_LOG2 (PHY_RESET_LOG2)
  ) dut (
    .osc_50m          (osc_50m),
    .adc_a_data       (adc_a_data),
    .adc_a_dco        (adc_a_dco),
    .adc_spi_sclk     (adc_spi_sclk),
    .adc_spi_csn      (adc_spi_csn),
    .adc_spi_sdio     (adc_spi_sdio),
    .adc_reset_n      (adc_reset_n),
    .adc_b_data       (adc_b_data),
    .adc_b_dco        (adc_b_dco),
    .sram_dq          (sram_dq),
    .sram_addr        (sram_addr),
    .sram_we_n        (sram_we_n),
    .sram_ce_n        (sram_ce_n),
    .sram_adv_ld      (sram_adv_ld),
    .sram_oe_n        (sram_oe_n),
    .sram_cke_n       (sram_cke_n),
    .sram_clk_out     (sram_clk_out),
    .rgmii_txd        (rgmii_txd),
    .rgmii_tx_ctl     (rgmii_tx_ctl),
    .rgmii_txc        (rgmii_txc),
    .rgmii_rxd        (rgmii_rxd),
    .rgmii_rx_ctl     (rgmii_rx_ctl),
    .rgmii_rxc        (rgmii_rxc),
    .eth_mdc          (eth_mdc),
    .eth_mdio         (eth_mdio),
    .eth_phy_reset_n  (eth_phy_reset_n),
    .interlock_permit (interlock_permit),
    .postmortem_in    (postmortem_in),
    .fiducial_in      (fiducial_in),
    .led              (led),
    .flash_csn        (flash_csn),
    .flash_mosi       (flash_mosi),
    .flash_miso       (flash_miso)
  );

  // Shorten the clock wait of the three control copies from 1 ms to 10 us,
  // as the Verilator bench does with a register write, because this bench
  // has no PHY model to send one.
  defparam dut.core.g_copy[0].control.CLOCK_WAIT_DEFAULT = CLOCK_WAIT;
  defparam dut.core.g_copy[1].control.CLOCK_WAIT_DEFAULT = CLOCK_WAIT;
  defparam dut.core.g_copy[2].control.CLOCK_WAIT_DEFAULT = CLOCK_WAIT;

  // SRAMs
  for (genvar chip = 0; chip < 2; chip++) begin : g_sram
    xcheck_sram #(.CHIP(chip)) sram (
      .clk    (sram_clk_out[chip]),
      .addr   (sram_addr),
      .we_n   (sram_we_n),
      .ce_n   (sram_ce_n),
      .adv_ld (sram_adv_ld),
      .oe_n   (sram_oe_n),
      .cke_n  (sram_cke_n),
      .dq     (sram_dq[36 * chip +: 36])
    );
  end

  // board pull-up on MDIO, no PHY answers
  assign (weak1, weak0) eth_mdio = 1'b1;

  // 50 MHz oscillator
  initial forever #10_000 osc_50m = !osc_50m;

  // RGMII receive at 125 MHz, data centred on both RXC edges. Idle carries
  // the in-band status of a 1000 Mb/s full-duplex link (0xD on both nibbles).
  logic [8:0] rx_symbols [0:127];
  int         rx_count = 0;
  int         rx_index = 0;
  logic       rx_go = 1'b0;

  initial begin : rgmii_receive
    logic [8:0] symbol;
    rgmii_rxd = 4'hD;
    #1_000;
    forever begin
      symbol = 9'h0DD;
      if (rx_go && rx_index < rx_count) begin
        symbol = rx_symbols[rx_index];
        rx_index++;
      end
      rgmii_rxd = symbol[3:0];
      rgmii_rx_ctl = symbol[8];
      #2_000 rgmii_rxc = 1'b1;
      #2_000;
      rgmii_rxd = symbol[7:4];
      rgmii_rx_ctl = symbol[8];
      #2_000 rgmii_rxc = 1'b0;
      #2_000;
    end
  end

  // Send one ARP request for the default address 192.168.1.10 at 20 us, so
  // that the transmit path answers inside the run.
  function automatic logic [31:0] crc32_step(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc ^ 32'(data);
    for (int step = 0; step < 8; step++) value = value[0] ? (value >> 1) ^ 32'hEDB88320 : value >> 1;
    return value;
  endfunction

  initial begin : arp_request
    logic [7:0]  frame [0:59];
    logic [31:0] crc;
    for (int index = 0; index < 60; index++) frame[index] = 8'h00;

    // fill the Ethernet header and the ARP body
    for (int index = 0; index < 6; index++) frame[index] = 8'hFF;
    {frame[6], frame[7], frame[8], frame[9], frame[10], frame[11]} = 48'h02_00_00_00_00_02;
    {frame[12], frame[13]} = 16'h0806;
    {frame[14], frame[15], frame[16], frame[17]} = {16'd1, 16'h0800};
    {frame[18], frame[19], frame[20], frame[21]} = {8'd6, 8'd4, 16'd1};
    {frame[22], frame[23], frame[24], frame[25], frame[26], frame[27]} = 48'h02_00_00_00_00_02;
    {frame[28], frame[29], frame[30], frame[31]} = {8'd192, 8'd168, 8'd1, 8'd1};
    {frame[38], frame[39], frame[40], frame[41]} = {8'd192, 8'd168, 8'd1, 8'd10};

    // queue preamble, frame and FCS
    for (int index = 0; index < 7; index++) rx_symbols[index] = 9'h155;
    rx_symbols[7] = 9'h1D5;
    crc = 32'hFFFF_FFFF;
    for (int index = 0; index < 60; index++) begin
      rx_symbols[8 + index] = {1'b1, frame[index]};
      crc = crc32_step(crc, frame[index]);
    end
    crc = ~crc;
    for (int index = 0; index < 4; index++) rx_symbols[68 + index] = {1'b1, crc[8 * index +: 8]};
    rx_count = 72;

    #20_000_000;
    rx_go = 1'b1;
    $display("XCHECK INFO  ARP request sent at %0d ns", $time / 1000);
  end

  // count transmitted frames and note their ethertype
  int tx_frames = 0;
  int tx_byte = 0;
  logic [15:0] tx_type = '0;

  always @(posedge dut.eth_tx_clk) begin
    if (dut.eth_tx_en === 1'b1) begin
      if (tx_byte == 20) tx_type[15:8] = dut.eth_tx_data;
      if (tx_byte == 21) begin
        tx_type[7:0] = dut.eth_tx_data;
        tx_frames++;
        $display("XCHECK INFO  frame %0d sent at %0d ns, ethertype 0x%h", tx_frames, $time / 1000, tx_type);
      end
      tx_byte++;
    end else begin
      tx_byte = 0;
    end
  end

  // Run both ADC ports at 320 Mb/s a lane with the DCO centred in each bit.
  // The lanes carry a ramp, port A the even samples and port B the odd ones,
  // and port B lags port A by 700 ps.
  localparam int BIT_PS = 3_125;
  localparam int PORT_B_LAG_PS = 700;

  initial begin : adc_a
    logic [11:0] sample;
    sample = '0;
    #1_000;
    forever begin
      adc_a_data = sample;
      sample = sample + 12'd2;
      #(BIT_PS / 2) adc_a_dco = !adc_a_dco;
      #(BIT_PS - BIT_PS / 2);
    end
  end

  initial begin : adc_b
    logic [11:0] sample;
    sample = 12'd1;
    #(1_000 + PORT_B_LAG_PS);
    forever begin
      adc_b_data = sample;
      sample = sample + 12'd2;
      #(BIT_PS / 2) adc_b_dco = !adc_b_dco;
      #(BIT_PS - BIT_PS / 2);
    end
  end

  // Outputs and their domains. A planted unknown is inserted by the runner
  // in a copy of the RTL, never here.
  logic ctrl_rst, dp_rst, sram_rst, eth_tx_rst;

  assign ctrl_rst = dut.core.ctrl_rst;
  assign dp_rst = dut.core.dp_rst;
  assign sram_rst = dut.core.sram_rst;
  assign eth_tx_rst = dut.core.eth_tx_rst;

  localparam int WATCHES = 38;
  logic [WATCHES-1:0] report = '0;
  logic [WATCHES-1:0] failed;

  // control clock
  xcheck_watch #(.NAME("interlock_permit"), .DOMAIN("ctrl")) w0 (.value(interlock_permit), .domain_rst(ctrl_rst), .report(report[0]), .failed(failed[0]));
  xcheck_watch #(.NAME("adc_clock_stop"), .DOMAIN("ctrl")) w1 (.value(dut.adc_clock_stop), .domain_rst(ctrl_rst), .report(report[1]), .failed(failed[1]));
  xcheck_watch #(.NAME("adc_clock_div_reset"), .DOMAIN("ctrl")) w2 (.value(dut.adc_clock_div_reset), .domain_rst(ctrl_rst), .report(report[2]), .failed(failed[2]));
  xcheck_watch #(.NAME("adc_spi_sclk"), .DOMAIN("ctrl")) w3 (.value(adc_spi_sclk), .domain_rst(ctrl_rst), .report(report[3]), .failed(failed[3]));
  xcheck_watch #(.NAME("adc_spi_csn"), .DOMAIN("ctrl")) w4 (.value(adc_spi_csn), .domain_rst(ctrl_rst), .report(report[4]), .failed(failed[4]));
  xcheck_watch #(.NAME("adc_spi_sdio_oe"), .DOMAIN("ctrl")) w5 (.value(dut.adc_spi_sdio_oe), .domain_rst(ctrl_rst), .report(report[5]), .failed(failed[5]));
  xcheck_watch #(.NAME("adc_reset_n"), .DOMAIN("ctrl")) w6 (.value(adc_reset_n), .domain_rst(ctrl_rst), .report(report[6]), .failed(failed[6]));
  xcheck_watch #(.NAME("flash_csn"), .DOMAIN("ctrl")) w7 (.value(flash_csn), .domain_rst(ctrl_rst), .report(report[7]), .failed(failed[7]));
  xcheck_watch #(.NAME("flash_sck"), .DOMAIN("ctrl")) w8 (.value(dut.flash_sck), .domain_rst(ctrl_rst), .report(report[8]), .failed(failed[8]));
  xcheck_watch #(.NAME("led"), .DOMAIN("ctrl"), .WIDTH(4)) w9 (.value(led), .domain_rst(ctrl_rst), .report(report[9]), .failed(failed[9]));

  // datapath clock, DELAYF controls of both ports
  xcheck_watch #(.NAME("adc_a_delay_load_n"), .DOMAIN("dp"), .WIDTH(12)) w10 (.value(dut.adc_a_delay_load_n), .domain_rst(dp_rst), .report(report[10]), .failed(failed[10]));
  xcheck_watch #(.NAME("adc_a_delay_move"), .DOMAIN("dp"), .WIDTH(12)) w11 (.value(dut.adc_a_delay_move), .domain_rst(dp_rst), .report(report[11]), .failed(failed[11]));
  xcheck_watch #(.NAME("adc_a_delay_direction"), .DOMAIN("dp"), .WIDTH(12)) w12 (.value(dut.adc_a_delay_direction), .domain_rst(dp_rst), .report(report[12]), .failed(failed[12]));
  xcheck_watch #(.NAME("adc_b_delay_load_n"), .DOMAIN("dp"), .WIDTH(12)) w13 (.value(dut.adc_b_delay_load_n), .domain_rst(dp_rst), .report(report[13]), .failed(failed[13]));
  xcheck_watch #(.NAME("adc_b_delay_move"), .DOMAIN("dp"), .WIDTH(12)) w14 (.value(dut.adc_b_delay_move), .domain_rst(dp_rst), .report(report[14]), .failed(failed[14]));
  xcheck_watch #(.NAME("adc_b_delay_direction"), .DOMAIN("dp"), .WIDTH(12)) w15 (.value(dut.adc_b_delay_direction), .domain_rst(dp_rst), .report(report[15]), .failed(failed[15]));

  // SRAM clock
  xcheck_watch #(.NAME("sram_addr"), .DOMAIN("sram"), .WIDTH(19)) w16 (.value(sram_addr), .domain_rst(sram_rst), .report(report[16]), .failed(failed[16]));
  xcheck_watch #(.NAME("sram_we_n"), .DOMAIN("sram")) w17 (.value(sram_we_n), .domain_rst(sram_rst), .report(report[17]), .failed(failed[17]));
  xcheck_watch #(.NAME("sram_ce_n"), .DOMAIN("sram")) w18 (.value(sram_ce_n), .domain_rst(sram_rst), .report(report[18]), .failed(failed[18]));
  xcheck_watch #(.NAME("sram_adv_ld"), .DOMAIN("sram")) w19 (.value(sram_adv_ld), .domain_rst(sram_rst), .report(report[19]), .failed(failed[19]));
  xcheck_watch #(.NAME("sram_oe_n"), .DOMAIN("sram")) w20 (.value(sram_oe_n), .domain_rst(sram_rst), .report(report[20]), .failed(failed[20]));
  xcheck_watch #(.NAME("sram_cke_n"), .DOMAIN("sram")) w21 (.value(sram_cke_n), .domain_rst(sram_rst), .report(report[21]), .failed(failed[21]));
  xcheck_watch #(.NAME("sram_clk_out"), .DOMAIN("sram"), .WIDTH(2)) w22 (.value(sram_clk_out), .domain_rst(sram_rst), .report(report[22]), .failed(failed[22]));
  xcheck_watch #(.NAME("sram_dq_tristate"), .DOMAIN("sram"), .WIDTH(72)) w23 (.value(dut.shell.sram_dq_tristate), .domain_rst(sram_rst), .report(report[23]), .failed(failed[23]));

  // RGMII transmit clock
  xcheck_watch #(.NAME("eth_tx_en"), .DOMAIN("eth_tx")) w24 (.value(dut.eth_tx_en), .domain_rst(eth_tx_rst), .report(report[24]), .failed(failed[24]));
  xcheck_watch #(.NAME("eth_tx_er"), .DOMAIN("eth_tx")) w25 (.value(dut.eth_tx_er), .domain_rst(eth_tx_rst), .report(report[25]), .failed(failed[25]));
  xcheck_watch #(.NAME("rgmii_tx_ctl"), .DOMAIN("eth_tx")) w26 (.value(rgmii_tx_ctl), .domain_rst(eth_tx_rst), .report(report[26]), .failed(failed[26]));
  xcheck_watch #(.NAME("rgmii_txc"), .DOMAIN("eth_tx")) w27 (.value(rgmii_txc), .domain_rst(eth_tx_rst), .report(report[27]), .failed(failed[27]));
  xcheck_watch #(.NAME("eth_phy_reset_n"), .DOMAIN("eth_tx")) w28 (.value(eth_phy_reset_n), .domain_rst(eth_tx_rst), .report(report[28]), .failed(failed[28]));
  xcheck_watch #(.NAME("eth_mdc"), .DOMAIN("eth_tx")) w29 (.value(eth_mdc), .domain_rst(eth_tx_rst), .report(report[29]), .failed(failed[29]));
  xcheck_watch #(.NAME("eth_mdio_oe"), .DOMAIN("eth_tx")) w30 (.value(dut.eth_mdio_oe), .domain_rst(eth_tx_rst), .report(report[30]), .failed(failed[30]));

  // data outputs, reported only
  xcheck_watch #(.NAME("flash_mosi"), .DOMAIN("ctrl"), .CHECKED(1'b0)) w31 (.value(flash_mosi), .domain_rst(ctrl_rst), .report(report[31]), .failed(failed[31]));
  xcheck_watch #(.NAME("adc_spi_sdio_out"), .DOMAIN("ctrl"), .CHECKED(1'b0)) w32 (.value(dut.adc_spi_sdio_out), .domain_rst(ctrl_rst), .report(report[32]), .failed(failed[32]));
  xcheck_watch #(.NAME("sram_dq_data"), .DOMAIN("sram"), .WIDTH(72), .CHECKED(1'b0)) w33 (.value(dut.shell.sram_dq_data), .domain_rst(sram_rst), .report(report[33]), .failed(failed[33]));
  xcheck_watch #(.NAME("rgmii_txd"), .DOMAIN("eth_tx"), .WIDTH(4), .CHECKED(1'b0)) w34 (.value(rgmii_txd), .domain_rst(eth_tx_rst), .report(report[34]), .failed(failed[34]));
  xcheck_watch #(.NAME("eth_tx_data"), .DOMAIN("eth_tx"), .WIDTH(8), .CHECKED(1'b0)) w35 (.value(dut.eth_tx_data), .domain_rst(eth_tx_rst), .report(report[35]), .failed(failed[35]));
  xcheck_watch #(.NAME("eth_mdio_out"), .DOMAIN("eth_tx"), .CHECKED(1'b0)) w36 (.value(dut.eth_mdio_out), .domain_rst(eth_tx_rst), .report(report[36]), .failed(failed[36]));
  xcheck_watch #(.NAME("sram_dq_in"), .DOMAIN("sram"), .WIDTH(72), .CHECKED(1'b0)) w37 (.value(dut.sram_dq_in), .domain_rst(sram_rst), .report(report[37]), .failed(failed[37]));

  // progress every 5 us
  initial forever begin
    #5_000_000;
    $display("XCHECK PROGRESS %0d us: resets ctrl %b dp %b sram %b eth_tx %b, pll_locked %b, permit %b, leds %b",
             $time / 1_000_000, ctrl_rst, dp_rst, sram_rst, eth_tx_rst, dut.pll_locked, interlock_permit, led);
    $fflush();
  end

  // judge every output at the end of the run
  localparam int JUDGED = 31;

  initial begin
    longint run_us;
    int     failures;
    run_us = 40;
    void'($value$plusargs("run_us=%d", run_us));
    $display("XCHECK INFO  run of %0d us, SEG_LOG2 %0d, PHY_RESET_LOG2 %0d, clock wait %0d cycles",
             run_us, SEG_LOG2, PHY_RESET_LOG2, CLOCK_WAIT);
    #(run_us * 1_000_000);
    failures = 0;
    for (int index = 0; index < WATCHES; index++) begin
      report[index] = 1'b1;
      #1;
      failures += failed[index];
    end
    $display("XCHECK INFO  SRAM writes %0d and %0d, reads %0d and %0d, unknown write words %0d, unknown control edges %0d",
             g_sram[0].sram.writes, g_sram[1].sram.writes, g_sram[0].sram.reads, g_sram[1].sram.reads,
             g_sram[0].sram.unknown_writes + g_sram[1].sram.unknown_writes,
             g_sram[0].sram.unknown_controls + g_sram[1].sram.unknown_controls);
    if (failures == 0) $display("XCHECK RESULT PASS: %0d control outputs known after their domain resets", JUDGED);
    else $display("XCHECK RESULT FAIL: %0d of %0d control outputs unknown after their domain resets", failures, JUDGED);
    $finish;
  end

endmodule
