# Reduced design for the flow test, LFE5U-85F-8BG554

# Clocks
LOCATE COMP "osc_50m" SITE "C2";
IOBUF PORT "osc_50m" IO_TYPE=LVCMOS33;
FREQUENCY PORT "osc_50m" 50 MHZ;

LOCATE COMP "rgmii_rxc" SITE "N21";
IOBUF PORT "rgmii_rxc" IO_TYPE=LVCMOS25;
FREQUENCY PORT "rgmii_rxc" 125 MHZ;

LOCATE COMP "dp_clk" SITE "A2";
IOBUF PORT "dp_clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "dp_clk" 80 MHZ;

LOCATE COMP "adc_b_clk" SITE "A3";
IOBUF PORT "adc_b_clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "adc_b_clk" 80 MHZ;

LOCATE COMP "sram_clk" SITE "B4";
IOBUF PORT "sram_clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "sram_clk" 100 MHZ;

LOCATE COMP "eth_tx_clk" SITE "A4";
IOBUF PORT "eth_tx_clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "eth_tx_clk" 125 MHZ;

# Reset, samples and results
LOCATE COMP "rst" SITE "D5";
IOBUF PORT "rst" IO_TYPE=LVCMOS33;
LOCATE COMP "sample[0]" SITE "C5";
IOBUF PORT "sample[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "sample[1]" SITE "E6";
IOBUF PORT "sample[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "sample[2]" SITE "D6";
IOBUF PORT "sample[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "sample[3]" SITE "C6";
IOBUF PORT "sample[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "sample[4]" SITE "B6";
IOBUF PORT "sample[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "sample[5]" SITE "A5";
IOBUF PORT "sample[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "sample[6]" SITE "A6";
IOBUF PORT "sample[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "sample[7]" SITE "A8";
IOBUF PORT "sample[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "status[0]" SITE "A9";
IOBUF PORT "status[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "status[1]" SITE "B8";
IOBUF PORT "status[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "status[2]" SITE "C8";
IOBUF PORT "status[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "status[3]" SITE "E8";
IOBUF PORT "status[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "drained[0]" SITE "D8";
IOBUF PORT "drained[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "drained[1]" SITE "D9";
IOBUF PORT "drained[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "drained[2]" SITE "C9";
IOBUF PORT "drained[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "drained[3]" SITE "E10";
IOBUF PORT "drained[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "drained[4]" SITE "D10";
IOBUF PORT "drained[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "drained[5]" SITE "C10";
IOBUF PORT "drained[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "drained[6]" SITE "B10";
IOBUF PORT "drained[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "drained[7]" SITE "A10";
IOBUF PORT "drained[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "link[0]" SITE "A11";
IOBUF PORT "link[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "link[1]" SITE "C11";
IOBUF PORT "link[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "link[2]" SITE "B11";
IOBUF PORT "link[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "link[3]" SITE "E11";
IOBUF PORT "link[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "link[4]" SITE "D11";
IOBUF PORT "link[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "link[5]" SITE "A12";
IOBUF PORT "link[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "link[6]" SITE "A13";
IOBUF PORT "link[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "link[7]" SITE "E13";
IOBUF PORT "link[7]" IO_TYPE=LVCMOS33;
