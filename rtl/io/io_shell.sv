// I/O primitive shell

module io_shell (
  // oscillator and clocks to the core
  input  logic              osc_50m,
  output logic              ctrl_clk,
  output logic              sram_clk,
  output logic              eth_tx_clk,
  output logic              pll_locked,

  // ADC ports, LVDS true pins
  input  logic [11:0]       adc_a_data,
  input  logic              adc_a_dco,
  input  logic [11:0]       adc_b_data,
  input  logic              adc_b_dco,
  output logic              dp_clk,
  output logic              adc_b_clk,
  output logic [11:0][3:0]  adc_a_bits,
  output logic [11:0][3:0]  adc_b_bits,
  input  logic [11:0]       adc_a_delay_load_n,
  input  logic [11:0]       adc_a_delay_move,
  input  logic [11:0]       adc_a_delay_direction,
  input  logic [11:0]       adc_b_delay_load_n,
  input  logic [11:0]       adc_b_delay_move,
  input  logic [11:0]       adc_b_delay_direction,
  input  logic              adc_clock_stop,
  input  logic              adc_clock_div_reset,

  // ADC SPI data
  inout  wire               adc_spi_sdio,
  input  logic              adc_spi_sdio_out,
  input  logic              adc_spi_sdio_oe,
  output logic              adc_spi_sdio_in,

  // SRAM data and clocks, write data and enable a clock ahead of the pins
  inout  wire  [71:0]       sram_dq,
  input  logic [71:0]       sram_dq_out,
  input  logic              sram_dq_oe,
  output logic [71:0]       sram_dq_in,
  output logic [1:0]        sram_clk_out,

  // RGMII
  output logic [3:0]        rgmii_txd,
  output logic              rgmii_tx_ctl,
  output logic              rgmii_txc,
  input  logic [3:0]        rgmii_rxd,
  input  logic              rgmii_rx_ctl,
  input  logic              rgmii_rxc,
  output logic              eth_rx_clk,
  output logic [7:0]        eth_rx_data,
  output logic              eth_rx_dv,
  output logic              eth_rx_er,
  input  logic [7:0]        eth_tx_data,
  input  logic              eth_tx_en,
  input  logic              eth_tx_er,
  inout  wire               eth_mdio,
  input  logic              eth_mdio_out,
  input  logic              eth_mdio_oe,
  output logic              eth_mdio_in,

  // configuration flash clock
  input  logic              flash_sck
);

  // unused primitive outputs (INTLOCK, REFCLK, CLKINTFB, CFLAG) stay open
  /* verilator lint_off PINCONNECTEMPTY */

  logic eth_tx_clk_90;
  logic sram_clk_forward;
  logic adc_a_eclk;
  logic adc_b_eclk;
  logic [11:0] adc_a_delayed;
  logic [11:0] adc_b_delayed;
  logic rx_ctl_rise;
  logic rx_ctl_fall;
  logic [71:0] sram_dq_data;
  logic [71:0] sram_dq_tristate;

  // control clock straight from the oscillator pin
  assign ctrl_clk = osc_50m;

  // PLL, VCO 500 MHz: 100 MHz, 125 MHz, 125 MHz at 90 degrees and the
  // forwarded SRAM clock. CLKOS3 runs 8.5 ns after sram_clk, which is 1.5 ns
  // ahead of its next edge, so the SRAM takes write data and returns read
  // data early enough for the hold and read budgets.
  (* FREQUENCY_PIN_CLKI = "50" *)
  (* FREQUENCY_PIN_CLKOP = "100" *)
  (* FREQUENCY_PIN_CLKOS = "125" *)
  (* FREQUENCY_PIN_CLKOS2 = "125" *)
  (* FREQUENCY_PIN_CLKOS3 = "100" *)
  (* ICP_CURRENT = "12" *)
  (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *)
  (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV         (1),
    .CLKFB_DIV        (2),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (5),
    .CLKOP_CPHASE     (4),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (4),
    .CLKOS_CPHASE     (3),
    .CLKOS_FPHASE     (0),
    .CLKOS2_ENABLE    ("ENABLED"),
    .CLKOS2_DIV       (4),
    .CLKOS2_CPHASE    (4),
    .CLKOS2_FPHASE    (0),
    .CLKOS3_ENABLE    ("ENABLED"),
    .CLKOS3_DIV       (5),
    .CLKOS3_CPHASE    (8),
    .CLKOS3_FPHASE    (2),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED")
  ) pll (
    .CLKI         (osc_50m),
    .CLKFB        (sram_clk),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (sram_clk),
    .CLKOS        (eth_tx_clk),
    .CLKOS2       (eth_tx_clk_90),
    .CLKOS3       (sram_clk_forward),
    .LOCK         (pll_locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // ADC edge clocks and their divided clocks
  ECLKSYNCB adc_a_eclk_sync (.ECLKI(adc_a_dco), .STOP(adc_clock_stop), .ECLKO(adc_a_eclk));
  ECLKSYNCB adc_b_eclk_sync (.ECLKI(adc_b_dco), .STOP(adc_clock_stop), .ECLKO(adc_b_eclk));

  CLKDIVF #(.DIV("2.0")) adc_a_divider (
    .CLKI(adc_a_eclk), .RST(adc_clock_div_reset), .ALIGNWD(1'b0), .CDIVX(dp_clk)
  );

  CLKDIVF #(.DIV("2.0")) adc_b_divider (
    .CLKI(adc_b_eclk), .RST(adc_clock_div_reset), .ALIGNWD(1'b0), .CDIVX(adc_b_clk)
  );

  // ADC lanes: input delay and 1:4 gearing, word alignment is done in fabric
  for (genvar lane = 0; lane < 12; lane++) begin : g_adc_lane
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) adc_a_delay (
      .A         (adc_a_data[lane]),
      .LOADN     (adc_a_delay_load_n[lane]),
      .MOVE      (adc_a_delay_move[lane]),
      .DIRECTION (adc_a_delay_direction[lane]),
      .Z         (adc_a_delayed[lane]),
      .CFLAG     ()
    );

    IDDRX2F adc_a_gearing (
      .D       (adc_a_delayed[lane]),
      .SCLK    (dp_clk),
      .ECLK    (adc_a_eclk),
      .RST     (adc_clock_div_reset),
      .ALIGNWD (1'b0),
      .Q0      (adc_a_bits[lane][0]),
      .Q1      (adc_a_bits[lane][1]),
      .Q2      (adc_a_bits[lane][2]),
      .Q3      (adc_a_bits[lane][3])
    );

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) adc_b_delay (
      .A         (adc_b_data[lane]),
      .LOADN     (adc_b_delay_load_n[lane]),
      .MOVE      (adc_b_delay_move[lane]),
      .DIRECTION (adc_b_delay_direction[lane]),
      .Z         (adc_b_delayed[lane]),
      .CFLAG     ()
    );

    IDDRX2F adc_b_gearing (
      .D       (adc_b_delayed[lane]),
      .SCLK    (adc_b_clk),
      .ECLK    (adc_b_eclk),
      .RST     (adc_clock_div_reset),
      .ALIGNWD (1'b0),
      .Q0      (adc_b_bits[lane][0]),
      .Q1      (adc_b_bits[lane][1]),
      .Q2      (adc_b_bits[lane][2]),
      .Q3      (adc_b_bits[lane][3])
    );
  end

  // Slow bidirectional pins are written as tristate drivers, which synthesis
  // turns into the pin's own output enable.
  assign adc_spi_sdio = adc_spi_sdio_oe ? adc_spi_sdio_out : 1'bz;
  assign adc_spi_sdio_in = adc_spi_sdio;

  assign eth_mdio = eth_mdio_oe ? eth_mdio_out : 1'bz;
  assign eth_mdio_in = eth_mdio;

  // SRAM data pins, write data and enable registered in each pin's I/O cell.
  // A register must drive its BB directly, since an inverter keeps it in the
  // fabric, and both registers of a cell share clock enable and reset, so
  // the data register loads in every cycle. Each pin has its own enable
  // register, so an upset drives or releases one bit, which SECDED corrects.
  // The enable registers come up released from the GSR at configuration and,
  // like the write pipeline, are never reset.
  for (genvar bit_index = 0; bit_index < 72; bit_index++) begin : g_sram_dq
    OFS1P3DX #(.GSR("ENABLED")) data_register (
      .D(sram_dq_out[bit_index]), .SP(1'b1), .SCLK(sram_clk), .CD(1'b0), .Q(sram_dq_data[bit_index])
    );

    OFS1P3BX #(.GSR("ENABLED")) tristate_register (
      .D(!sram_dq_oe), .SP(1'b1), .SCLK(sram_clk), .PD(1'b0), .Q(sram_dq_tristate[bit_index])
    );

    BB pad (.I(sram_dq_data[bit_index]), .T(sram_dq_tristate[bit_index]), .O(sram_dq_in[bit_index]), .B(sram_dq[bit_index]));
  end

  // forwarded SRAM clocks
  for (genvar index = 0; index < 2; index++) begin : g_sram_clock
    ODDRX1F sram_clock_output (.SCLK(sram_clk_forward), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sram_clk_out[index]));
  end

  // RGMII transmit: low nibble and TX_EN on the rising edge, high nibble and
  // TX_EN xor TX_ER on the falling edge, TXC from the 90 degree clock
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_rgmii_tx
    ODDRX1F txd_output (
      .SCLK(eth_tx_clk), .RST(1'b0), .D0(eth_tx_data[bit_index]), .D1(eth_tx_data[bit_index + 4]),
      .Q(rgmii_txd[bit_index])
    );
  end

  ODDRX1F tx_ctl_output (.SCLK(eth_tx_clk), .RST(1'b0), .D0(eth_tx_en), .D1(eth_tx_en ^ eth_tx_er), .Q(rgmii_tx_ctl));
  ODDRX1F txc_output (.SCLK(eth_tx_clk_90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));

  // RGMII receive, the same coding on RXC
  assign eth_rx_clk = rgmii_rxc;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_rgmii_rx
    IDDRX1F rxd_input (
      .D(rgmii_rxd[bit_index]), .SCLK(eth_rx_clk), .RST(1'b0),
      .Q0(eth_rx_data[bit_index]), .Q1(eth_rx_data[bit_index + 4])
    );
  end

  IDDRX1F rx_ctl_input (.D(rgmii_rx_ctl), .SCLK(eth_rx_clk), .RST(1'b0), .Q0(rx_ctl_rise), .Q1(rx_ctl_fall));

  assign eth_rx_dv = rx_ctl_rise;
  assign eth_rx_er = rx_ctl_rise ^ rx_ctl_fall;

  // configuration flash clock through the dedicated pin
  USRMCLK flash_clock (.USRMCLKI(flash_sck), .USRMCLKTS(1'b0));

  /* verilator lint_on PINCONNECTEMPTY */

endmodule
