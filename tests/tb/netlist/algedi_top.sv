// Synthesized analyzer top with the bench's probes
`timescale 1ps/1ps

module algedi_top #(
  parameter int SEG_LOG2 = 12,
  parameter int PHY_RESET_LOG2 = 20
) (
  input  logic        osc_50m,
  input  logic [11:0] adc_a_data,
  input  logic        adc_a_dco,
  output logic        adc_spi_sclk,
  output logic        adc_spi_csn,
  inout  wire         adc_spi_sdio,
  output logic        adc_reset_n,
  input  logic [11:0] adc_b_data,
  input  logic        adc_b_dco,
  inout  wire  [71:0] sram_dq,
  output logic [18:0] sram_addr,
  output logic        sram_we_n,
  output logic        sram_ce_n,
  output logic        sram_adv_ld,
  output logic        sram_oe_n,
  output logic        sram_cke_n,
  output logic [1:0]  sram_clk_out,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  output logic        rgmii_txc,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  input  logic        rgmii_rxc,
  output logic        eth_mdc,
  inout  wire         eth_mdio,
  output logic        eth_phy_reset_n,
  output logic        interlock_permit,
  input  logic        postmortem_in,
  input  logic        fiducial_in,
  output logic [3:0]  led,
  output logic        flash_csn,
  output logic        flash_mosi,
  input  logic        flash_miso
);

  algedi_netlist netlist (.*);

  // capture output for the ADC model, under the names of the RTL core
  wire        dp_clk = netlist.\core.dp_clk ;
  wire        smp_valid = netlist.\core.smp_valid ;
  wire [95:0] smp_word = netlist.\core.smp_word ;

  // The sizes are fixed at synthesis, so a bench built for other sizes stops.
  initial begin
    if (SEG_LOG2 != `NETLIST_SEG_LOG2 || PHY_RESET_LOG2 != `NETLIST_PHY_RESET_LOG2) begin
      $display("TB ERROR netlist synthesized with SEG_LOG2 %0d and PHY_RESET_LOG2 %0d, bench built for %0d and %0d",
               `NETLIST_SEG_LOG2, `NETLIST_PHY_RESET_LOG2, SEG_LOG2, PHY_RESET_LOG2);
      $finish;
    end
  end

endmodule
