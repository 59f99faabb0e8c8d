#!/usr/bin/env python3
"""Datapath block for the upset campaign, derived from the core"""
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

HEADER = """// Datapath of the core with its control copies

// Generated from the core by tests/faults/make_datapath_block.py, so run that
// script again after a change of the core. The block is the core without the
// register router and the flash updater. Register requests reach the copies
// from the testbench, and the copies take their training answer from the
// testbench, so a run needs no 2.3 ms lane training. The capture's own
// engine is started only by engine_start.
module fault_datapath_block
  import algedi_pkg::*;
#(
  parameter int SEG_LOG2 = 6,
  parameter int PHY_RESET_LOG2 = 8
) (
  input  logic              dp_clk,
  input  logic              adc_b_clk,
  input  logic              ctrl_clk,
  input  logic              sram_clk,
  input  logic              eth_tx_clk,
  input  logic              eth_rx_clk,
  input  logic              pll_locked,
  input  logic              por,

  // ADC ports and the capture
  input  logic [11:0][3:0]  adc_a_bits,
  input  logic [11:0][3:0]  adc_b_bits,
  output logic [11:0]       adc_a_delay_load_n,
  output logic [11:0]       adc_a_delay_move,
  output logic [11:0]       adc_a_delay_direction,
  output logic [11:0]       adc_b_delay_load_n,
  output logic [11:0]       adc_b_delay_move,
  output logic [11:0]       adc_b_delay_direction,
  output logic              adc_clock_stop,
  output logic              adc_clock_div_reset,
  output logic              adc_spi_sclk,
  output logic              adc_spi_csn,
  output logic              adc_spi_sdio_out,
  output logic              adc_spi_sdio_oe,
  input  logic              adc_spi_sdio_in,
  output logic              adc_reset_n,
  input  logic [2:0]        engine_start,
  output train_result_t     train_result,
  input  train_result_t     copy_train_result,
  output logic [2:0]        copy_train_start,
  output sample_word_t      smp_word,
  output logic              smp_valid,

  // SRAM bus
  output logic [18:0]       sram_addr,
  output logic              sram_we_n,
  output logic              sram_ce_n,
  output logic              sram_adv_ld,
  output logic              sram_oe_n,
  output logic              sram_cke_n,
  output logic [71:0]       sram_dq_out,
  output logic              sram_dq_oe,
  input  logic [71:0]       sram_dq_in,

  // Ethernet after the DDR registers
  input  logic [7:0]        eth_rx_data,
  input  logic              eth_rx_dv,
  input  logic              eth_rx_er,
  output logic [7:0]        eth_tx_data,
  output logic              eth_tx_en,
  output logic              eth_tx_er,
  output logic              eth_mdc,
  output logic              eth_mdio_out,
  output logic              eth_mdio_oe,
  input  logic              eth_mdio_in,
  output logic              eth_phy_reset_n,
  output logic              eth_req_valid,
  output reg_req_t          eth_req,

  // register bus of the copies and the counters
  input  logic              copy_req_valid,
  input  reg_req_t          copy_req,
  output logic              copy_rsp_valid_voted,
  output logic [31:0]       copy_rsp_data_voted,
  output logic [7:0]        copy_rsp_status_voted,
  output logic [ctrl_pkg::COUNTERS-1:0][15:0] counters_gray,

  // machine interface
  output logic              interlock_permit,
  input  logic              postmortem_in,
  input  logic              fiducial_in,
  output logic [3:0]        led
);

"""

VOTED_ANSWERS = """  // register answers of the copies, voted as the router votes them
  assign copy_rsp_valid_voted = vote_bit(copy_rsp_valid[0], copy_rsp_valid[1], copy_rsp_valid[2]);
  assign copy_rsp_data_voted = (copy_rsp_data[0] & copy_rsp_data[1]) | (copy_rsp_data[0] & copy_rsp_data[2])
                               | (copy_rsp_data[1] & copy_rsp_data[2]);
  assign copy_rsp_status_voted = (copy_rsp_status[0] & copy_rsp_status[1])
                                 | (copy_rsp_status[0] & copy_rsp_status[2])
                                 | (copy_rsp_status[1] & copy_rsp_status[2]);

"""


def derive(core):
    body = core[core.index("  // control copies and their voted outputs"):]

    def rep(old, new):
        nonlocal body
        if body.count(old) != 1:
            raise SystemExit(f"the core changed where the block is derived: {old.strip()[:60]}")
        body = body.replace(old, new)

    # drop the flash updater and the register router
    body = body[:body.index("  flash_updater flash (")] + body[body.index("endmodule"):]
    rep("      .train_result     (train_result),\n      .loss_seal_ack",
        "      .train_result     (copy_train_result),\n      .loss_seal_ack")
    rep("    .train_start       (train_start),\n", "    .train_start       (engine_start),\n")
    rep("  assign led = (copy_led[0] & copy_led[1]) | (copy_led[0] & copy_led[2]) | (copy_led[1] & copy_led[2]);\n",
        "  assign led = (copy_led[0] & copy_led[1]) | (copy_led[0] & copy_led[2]) | (copy_led[1] & copy_led[2]);\n"
        "  assign copy_train_start = train_start;\n")
    rep("    .req_valid        (reg_req_valid),\n    .req              (reg_req),\n    .rsp_valid        (reg_rsp_valid),\n"
        "    .rsp_data         (reg_rsp_data),\n    .rsp_status       (reg_rsp_status),\n",
        "    .req_valid        (eth_req_valid),\n    .req              (eth_req),\n    .rsp_valid        (1'b0),\n"
        "    .rsp_data         (32'h0),\n    .rsp_status       (8'h0),\n")
    start = body.index("  // register bus\n")
    stop = body.index("  // clock-loss seal handshake")

    # the copies' answers leave voted
    body = body[:start] + VOTED_ANSWERS + body[stop:]
    for name in ("  sample_word_t    smp_word;\n", "  logic            smp_valid;\n", "  train_result_t   train_result;\n"):
        rep(name, "")
    return HEADER + body


def main():
    print("make_datapath_block: deriving tests/faults/fault_datapath_block.sv from the core")
    core = (ROOT / "rtl" / "core" / "algedi_core.sv").read_text()
    (ROOT / "tests" / "faults" / "fault_datapath_block.sv").write_text(derive(core))


if __name__ == "__main__":
    main()
