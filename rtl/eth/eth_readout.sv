// Ethernet readout and register bus

module eth_readout
  import algedi_pkg::*;
  import eth_pkg::*;
#(
  parameter logic [4:0] PHY_ADDRESS = 5'd0,
  parameter int PHY_RESET_LOG2 = 20,
  parameter int MDIO_POLL_LOG2 = 17
) (
  input  logic          eth_tx_clk,
  input  logic          eth_tx_rst,
  input  logic          eth_rx_clk,
  input  logic          eth_rx_rst,
  input  logic          sram_clk,
  input  logic          sram_rst,
  input  logic          ctrl_clk,
  input  logic          ctrl_rst,

  // RGMII as single-rate bytes
  input  logic [7:0]    rx_data,
  input  logic          rx_dv,
  input  logic          rx_er,
  output logic [7:0]    tx_data,
  output logic          tx_en,
  output logic          tx_er,

  // PHY management
  output logic          mdc,
  output logic          mdio_out,
  output logic          mdio_oe,
  input  logic          mdio_in,
  output logic          phy_reset_n,

  // record stream, sram_clk
  input  logic          rec_valid,
  output logic          rec_ready,
  input  logic [31:0]   rec_data,
  input  logic          rec_last,
  input  logic [15:0]   rec_bytes,

  // settings from the three control copies, ctrl_clk
  input  net_word_t     net_a,
  input  net_word_t     net_b,
  input  net_word_t     net_c,

  // register bus, ctrl_clk
  output logic          req_valid,
  output reg_req_t      req,
  input  logic          rsp_valid,
  input  logic [31:0]   rsp_data,
  input  logic [7:0]    rsp_status,

  // status counters, eth_tx_clk
  output logic [15:0]   sent_gray,
  output logic [15:0]   dropped_gray,
  output logic [15:0]   fifo_corrected_gray,
  output logic [15:0]   fifo_uncorrectable_gray,
  output logic [15:0]   buffer_uncorrectable_gray
);

  // voted settings in each Ethernet domain
  net_settings_t net_tx;
  logic [79:0]   local_rx;

  eth_settings_sync #(.BYTES(NET_BYTES)) tx_settings (
    .clk      (eth_tx_clk),
    .rst      (eth_tx_rst),
    .copy_a   (net_a),
    .copy_b   (net_b),
    .copy_c   (net_c),
    .settings (net_tx)
  );

  // the local address takes the first ten bytes
  eth_settings_sync #(.BYTES(10)) rx_settings (
    .clk      (eth_rx_clk),
    .rst      (eth_rx_rst),
    .copy_a   (net_a),
    .copy_b   (net_b),
    .copy_c   (net_c),
    .settings (local_rx)
  );

  // receiver
  logic        inband_link, heartbeat;
  logic        buffer_we;
  logic [10:0] buffer_wr_addr, buffer_rd_addr;
  logic [7:0]  buffer_wr_byte, buffer_rd_byte;
  logic        buffer_uncorrectable;
  logic        buffer_release;
  logic        rx_desc_valid, rx_desc_ready;
  rx_desc_t    rx_desc;

  eth_rx receiver (
    .clk            (eth_rx_clk),
    .rst            (eth_rx_rst),
    .rx_data        (rx_data),
    .rx_dv          (rx_dv),
    .rx_er          (rx_er),
    .local_mac      (local_rx[79:32]),
    .local_ip       (local_rx[31:0]),
    .inband_link    (inband_link),
    .heartbeat      (heartbeat),
    .buffer_we      (buffer_we),
    .buffer_addr    (buffer_wr_addr),
    .buffer_data    (buffer_wr_byte),
    .buffer_release (buffer_release),
    .desc_valid     (rx_desc_valid),
    .desc_ready     (rx_desc_ready),
    .desc           (rx_desc)
  );

  // receive buffer, one SECDED byte per frame offset
  logic [12:0] buffer_wr_code, buffer_rd_code;

  secded_enc #(.DATA_BITS(8)) buffer_encoder (.data(buffer_wr_byte), .code(buffer_wr_code));

  eth_ram #(.WIDTH(13), .DEPTH_LOG2(11)) buffer_storage (
    .wr_clk  (eth_rx_clk),
    .wr_en   (buffer_we),
    .wr_addr (buffer_wr_addr),
    .wr_data (buffer_wr_code),
    .rd_clk  (eth_tx_clk),
    .rd_en   (1'b1),
    .rd_addr (buffer_rd_addr),
    .rd_data (buffer_rd_code)
  );

  // A frame lives in the buffer for microseconds only, so a corrected byte
  // is neither written back nor counted.
  /* verilator lint_off PINCONNECTEMPTY */
  eth_secded_pipe #(.DATA_BITS(8)) buffer_decoder (
    .clk           (eth_tx_clk),
    .rst           (eth_tx_rst),
    .in_valid      (1'b1),
    .code          (buffer_rd_code),
    .out_valid     (),
    .data          (buffer_rd_byte),
    .corrected     (),
    .uncorrectable (buffer_uncorrectable)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // parsed frames into eth_tx_clk
  logic     tx_desc_valid;
  rx_desc_t tx_desc;

  cdc_handshake #(.WIDTH($bits(rx_desc_t))) desc_crossing (
    .src_clk   (eth_rx_clk),
    .src_rst   (eth_rx_rst),
    .src_valid (rx_desc_valid),
    .src_ready (rx_desc_ready),
    .src_data  (rx_desc),
    .dst_clk   (eth_tx_clk),
    .dst_rst   (eth_tx_rst),
    .dst_valid (tx_desc_valid),
    .dst_data  (tx_desc)
  );

  // link state: receive clock present, in-band status, and MDIO when the PHY answers
  logic [1:0] rx_status;
  logic       beat_last;
  logic [7:0] beat_age;
  logic       rx_alive;
  logic       mdio_answered, mdio_link;
  logic       link_up;

  sync_bits #(.WIDTH(2)) link_sync (.clk(eth_tx_clk), .rst(eth_tx_rst), .d({inband_link, heartbeat}), .q(rx_status));

  always_ff @(posedge eth_tx_clk or posedge eth_tx_rst) begin
    if (eth_tx_rst) begin
      beat_last <= 1'b0;
      beat_age <= '1;
      rx_alive <= 1'b0;
      link_up <= 1'b0;
    end else begin
      beat_last <= rx_status[0];
      if (rx_status[0] != beat_last) beat_age <= '0;
      else if (beat_age != '1) beat_age <= beat_age + 1'b1;
      rx_alive <= beat_age != '1;
      link_up <= rx_alive && rx_status[1] && !(mdio_answered && !mdio_link);
    end
  end

  eth_mdio #(
    .PHY_ADDRESS (PHY_ADDRESS),
    .RESET_LOG2  (PHY_RESET_LOG2),
    .POLL_LOG2   (MDIO_POLL_LOG2)
  ) management (
    .clk         (eth_tx_clk),
    .rst         (eth_tx_rst),
    .phy_reset_n (phy_reset_n),
    .mdc         (mdc),
    .mdio_out    (mdio_out),
    .mdio_oe     (mdio_oe),
    .mdio_in     (mdio_in),
    .answered    (mdio_answered),
    .link_status (mdio_link)
  );

  // answers and register requests
  logic       agent_valid, agent_ready;
  agent_req_t agent_req_tx, agent_req_ctrl;
  logic       agent_req_arrived;
  logic       agent_rsp_valid, agent_rsp_ready, agent_rsp_arrived;
  agent_rsp_t agent_rsp_ctrl, agent_rsp_tx;
  logic       reply_valid, reply_taken;
  reply_t     reply;
  logic       busy_release, sent_release;

  eth_responder responder (
    .clk             (eth_tx_clk),
    .rst             (eth_tx_rst),
    .desc_valid      (tx_desc_valid),
    .desc            (tx_desc),
    .busy_release    (busy_release),
    .agent_valid     (agent_valid),
    .agent_ready     (agent_ready),
    .agent_req       (agent_req_tx),
    .agent_rsp_valid (agent_rsp_arrived),
    .agent_rsp       (agent_rsp_tx),
    .reply_valid     (reply_valid),
    .reply           (reply),
    .reply_taken     (reply_taken)
  );

  cdc_handshake #(.WIDTH($bits(agent_req_t))) request_crossing (
    .src_clk   (eth_tx_clk),
    .src_rst   (eth_tx_rst),
    .src_valid (agent_valid),
    .src_ready (agent_ready),
    .src_data  (agent_req_tx),
    .dst_clk   (ctrl_clk),
    .dst_rst   (ctrl_rst),
    .dst_valid (agent_req_arrived),
    .dst_data  (agent_req_ctrl)
  );

  eth_reg_agent agent (
    .clk        (ctrl_clk),
    .rst        (ctrl_rst),
    .in_valid   (agent_req_arrived),
    .in_req     (agent_req_ctrl),
    .req_valid  (req_valid),
    .req        (req),
    .rsp_valid  (rsp_valid),
    .rsp_data   (rsp_data),
    .rsp_status (rsp_status),
    .out_valid  (agent_rsp_valid),
    .out_ready  (agent_rsp_ready),
    .out_rsp    (agent_rsp_ctrl)
  );

  cdc_handshake #(.WIDTH($bits(agent_rsp_t))) response_crossing (
    .src_clk   (ctrl_clk),
    .src_rst   (ctrl_rst),
    .src_valid (agent_rsp_valid),
    .src_ready (agent_rsp_ready),
    .src_data  (agent_rsp_ctrl),
    .dst_clk   (eth_tx_clk),
    .dst_rst   (eth_tx_rst),
    .dst_valid (agent_rsp_arrived),
    .dst_data  (agent_rsp_tx)
  );

  // hand the receive buffer back with a toggle
  always_ff @(posedge eth_tx_clk or posedge eth_tx_rst) begin
    if (eth_tx_rst) buffer_release <= 1'b0;
    else if (busy_release || sent_release) buffer_release <= !buffer_release;
  end

  // record FIFO
  logic        head_valid, head_header, head_uncorrectable, head_pop, packet_ready;
  logic [31:0] head_data;
  logic        corrected_pulse, uncorrectable_pulse;

  eth_record_fifo record_fifo (
    .sram_clk            (sram_clk),
    .sram_rst            (sram_rst),
    .rec_valid           (rec_valid),
    .rec_ready           (rec_ready),
    .rec_data            (rec_data),
    .rec_last            (rec_last),
    .rec_bytes           (rec_bytes),
    .tx_clk              (eth_tx_clk),
    .tx_rst              (eth_tx_rst),
    .head_valid          (head_valid),
    .head_header         (head_header),
    .head_data           (head_data),
    .head_uncorrectable  (head_uncorrectable),
    .packet_ready        (packet_ready),
    .head_pop            (head_pop),
    .corrected_pulse     (corrected_pulse),
    .uncorrectable_pulse (uncorrectable_pulse)
  );

  // transmitter
  logic sent_pulse, dropped_pulse, buffer_error_pulse;

  eth_tx transmitter (
    .clk            (eth_tx_clk),
    .rst            (eth_tx_rst),
    .tx_data        (tx_data),
    .tx_en          (tx_en),
    .tx_er          (tx_er),
    .link_up        (link_up),
    .net            (net_tx),
    .reply_valid    (reply_valid),
    .reply          (reply),
    .reply_taken    (reply_taken),
    .buffer_release (sent_release),
    .buffer_addr    (buffer_rd_addr),
    .buffer_byte    (buffer_rd_byte),
    .buffer_uncorrectable (buffer_uncorrectable),
    .head_valid     (head_valid),
    .head_header    (head_header),
    .head_data      (head_data),
    .head_uncorrectable (head_uncorrectable),
    .packet_ready   (packet_ready),
    .head_pop       (head_pop),
    .sent_pulse     (sent_pulse),
    .dropped_pulse  (dropped_pulse),
    .buffer_error_pulse (buffer_error_pulse)
  );

  // status counters
  eth_gray_counter sent_counter (.clk(eth_tx_clk), .rst(eth_tx_rst), .event_pulse(sent_pulse), .gray(sent_gray));
  eth_gray_counter dropped_counter (.clk(eth_tx_clk), .rst(eth_tx_rst), .event_pulse(dropped_pulse), .gray(dropped_gray));
  eth_gray_counter corrected_counter (.clk(eth_tx_clk), .rst(eth_tx_rst), .event_pulse(corrected_pulse), .gray(fifo_corrected_gray));
  eth_gray_counter uncorrectable_counter (.clk(eth_tx_clk), .rst(eth_tx_rst), .event_pulse(uncorrectable_pulse), .gray(fifo_uncorrectable_gray));
  eth_gray_counter buffer_counter (.clk(eth_tx_clk), .rst(eth_tx_rst), .event_pulse(buffer_error_pulse), .gray(buffer_uncorrectable_gray));

endmodule
