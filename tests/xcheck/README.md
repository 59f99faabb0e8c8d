# Four-state top-level run

The bench runs `algedi_top` in Icarus Verilog 13 (`iverilog -g2012`), where every fabric flop starts unknown, and checks that each control output carries no X or Z from the end of its domain's reset to the end of the run. Only flops with an initial value in the RTL start known, as the configuration sets them, so the power-on reset comes from the design's own counter and nothing is driven at a pin to reset it. The registers of the I/O primitive models start at their configuration value, so any unknown seen at a pin comes from the fabric.

## Running

| Command | What it does |
|---|---|
| `make xcheck` | 40 us from power-up, passes if every judged output stays known after its reset |
| `make xcheck-plant` | The same run on a copy of the RTL whose PHY reset flop has lost its reset; passes only if `eth_phy_reset_n` is flagged |

`run_xcheck.py` compiles into `build/xcheck/clean` (or `build/xcheck/plant_NAME`), prints the bench's progress every 5 us of simulated time and one line per output, and fails on a compile error, a crash, a time-out, a bench error or an incomplete set of verdicts. Use `--run-us` to change the run length. A run takes about 25 s.

## Stimulus

The 50 MHz oscillator, both ADC DCOs at 160 MHz with a ramp on the lanes, the RGMII receive clock at 125 MHz with in-band link status, and one ARP request at 20 us are applied. The PLL model locks 5 us after its reference starts (`+pll_lock_ns` changes it). Two pipelined SRAM models read unwritten words as a fixed pattern. MDIO has its board pull-up and no PHY answers, and ADC SDIO is left floating because no ADC register is read back. The clock wait of the control copies is set to 500 cycles and the PHY reset to 2^8 transmit clocks, so that every domain leaves reset inside the run.

| Domain reset | Outputs judged |
|---|---|
| ctrl_clk | `interlock_permit`, `adc_clock_stop`, `adc_clock_div_reset`, `adc_spi_sclk`, `adc_spi_csn`, `adc_spi_sdio_oe`, `adc_reset_n`, `flash_csn`, `flash_sck`, `led` |
| dp_clk | DELAYF `load_n`, `move` and `direction` of both ports |
| sram_clk | `sram_addr`, `sram_we_n`, `sram_ce_n`, `sram_adv_ld`, `sram_oe_n`, `sram_cke_n`, `sram_clk_out`, the 72 DQ tristate registers (`sram_dq_tristate`) |
| eth_tx_clk | `eth_tx_en`, `eth_tx_er`, `rgmii_tx_ctl`, `rgmii_txc`, `eth_phy_reset_n`, `eth_mdc`, `eth_mdio_oe` |

The data outputs (`flash_mosi`, ADC SDIO, SRAM data, RGMII data, MDIO data) are reported with their first known time but not judged, because their value is free while their strobe or enable is inactive.

## Coverage

The ADC model does not answer the SPI test-mode commands, so lane training runs for the whole run and never succeeds. Run mode, the interlock permit, records, MDIO polls and flash accesses are therefore not reached, and an output that does not change in the run is judged only at its reset value. Each output line gives its number of changes after reset.

## Icarus limits

Icarus 13 cannot select a member of an element of an unpacked array of structs (`desc[0].pulse`) and cannot evaluate an array pattern in a nonblocking assignment to an unpacked array (`got_desc <= '{2'b00, 2'b00}`), although a blocking one works. Write a packed copy or element assignments instead. It also warns that an `always_comb` with constant selects is sensitive to the whole vector, which costs speed only.
