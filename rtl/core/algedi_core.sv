// Analyzer core

module algedi_core
  import algedi_pkg::*;
#(
  parameter int SEG_LOG2 = SEG_CLOCKS_LOG2_FULL,
  parameter int PHY_RESET_LOG2 = 20
) (
  // clocks from the I/O shell
  input  logic              dp_clk,
  input  logic              adc_b_clk,
  input  logic              ctrl_clk,
  input  logic              sram_clk,
  input  logic              eth_tx_clk,
  input  logic              eth_rx_clk,
  input  logic              pll_locked,

  // ADC ports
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

  // SRAM bus, sram_clk, write data and enable before their I/O registers
  output logic [18:0]       sram_addr,
  output logic              sram_we_n,
  output logic              sram_ce_n,
  output logic              sram_adv_ld,
  output logic              sram_oe_n,
  output logic              sram_cke_n,
  output logic [71:0]       sram_dq_out,
  output logic              sram_dq_oe,
  input  logic [71:0]       sram_dq_in,

  // RGMII after the DDR registers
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

  // configuration flash through USRMCLK
  output logic              flash_sck,
  output logic              flash_csn,
  output logic              flash_mosi,
  input  logic              flash_miso,

  // machine interface
  output logic              interlock_permit,
  input  logic              postmortem_in,
  input  logic              fiducial_in,
  output logic [3:0]        led
);

  // power-on reset from configuration
  /* verilator lint_off PROCASSINIT */
  logic [3:0] por_count = '0;
  /* verilator lint_on PROCASSINIT */
  logic       por;

  always_ff @(posedge ctrl_clk) begin
    if (por_count != 4'hF) por_count <= por_count + 1'b1;
  end

  assign por = por_count != 4'hF;

  // control copies and their voted outputs
  trigger_t        trigger [3];
  dp_settings_t    dp_settings [3];
  sram_settings_t  sram_settings [3];
  net_word_t       net_word [3];
  align_t          align [3];
  pulse_info_t     pulse_info [3];
  logic [2:0]      pulse_info_valid;
  logic [2:0]      train_start;
  logic [2:0]      reapply;
  logic [2:0]      permit;
  logic [2:0]      adc_hold;
  logic [2:0]      clock_stop;
  logic [2:0]      clock_div_reset;
  logic [2:0]      loss_seal_req;
  logic [2:0]      copy_rsp_valid;
  logic [31:0]     copy_rsp_data [3];
  logic [7:0]      copy_rsp_status [3];
  logic [3:0]      copy_led [3];
  logic [ctrl_pkg::CTRL_VOTED_BITS-1:0] ctrl_state [3];
  logic [ctrl_pkg::TRIG_VOTED_BITS-1:0] trig_state [3];
  logic [ctrl_pkg::SCRUB_BITS-1:0]      ctrl_scrub [3];
  logic [ctrl_pkg::SCRUB_BITS-1:0]      trig_scrub [3];

  // datapath signals
  sample_word_t    smp_word;
  logic            smp_valid;
  logic            smp_dropped;
  logic            smp_stale;
  logic [2:0]      capture_slip;
  logic [2:0]      capture_b_slip;
  logic            a_clock_toggle;
  logic            b_clock_toggle;
  train_result_t   train_result;
  logic [7:0][IQ_BITS-1:0]    i_word;
  logic [7:0][IQ_BITS-1:0]    q_word;
  logic                       iq_valid;
  logic [7:0][PHASE_BITS-1:0] phase_word;
  logic [7:0][MAG_BITS-1:0]   mag_word;
  logic                       polar_valid;
  detect_t         detect;
  logic            detect_dropped;

  // register bus
  logic            reg_req_valid;
  reg_req_t        reg_req;
  logic            reg_rsp_valid;
  logic [31:0]     reg_rsp_data;
  logic [7:0]      reg_rsp_status;
  logic            copy_req_valid;
  reg_req_t        copy_req;
  logic            flash_req_valid;
  reg_req_t        flash_req;
  logic            flash_rsp_valid;
  logic [31:0]     flash_rsp_data;
  logic [7:0]      flash_rsp_status;

  // status counters, Gray coded in their own domains
  logic [ctrl_pkg::COUNTERS-1:0][15:0] counters_gray;

  // clock-loss seal handshake
  logic [2:0] loss_seal_req_sync;
  logic       loss_seal_req_sram;
  logic       seal_ack_seg0, seal_ack_seg1, seal_ack_fit;
  logic       loss_seal_ack_all;

  // resets per domain
  logic dp_rst, adc_b_rst, ctrl_rst, sram_rst, eth_tx_rst, eth_rx_rst;
  logic adc_hold_voted;

  assign adc_hold_voted = vote_bit(adc_hold[0], adc_hold[1], adc_hold[2]);

  logic dp_rst_local, adc_b_rst_local, ctrl_rst_local, sram_rst_local, eth_tx_rst_local, eth_rx_rst_local;

  reset_sync dp_reset (.clk(dp_clk), .rst_in(por | adc_hold_voted), .rst_out(dp_rst_local));
  reset_sync adc_b_reset (.clk(adc_b_clk), .rst_in(por | adc_hold_voted), .rst_out(adc_b_rst_local));
  reset_sync ctrl_reset (.clk(ctrl_clk), .rst_in(por), .rst_out(ctrl_rst_local));
  reset_sync sram_reset (.clk(sram_clk), .rst_in(por | !pll_locked), .rst_out(sram_rst_local));
  reset_sync eth_tx_reset (.clk(eth_tx_clk), .rst_in(por | !pll_locked), .rst_out(eth_tx_rst_local));
  reset_sync eth_rx_reset (.clk(eth_rx_clk), .rst_in(por), .rst_out(eth_rx_rst_local));

  // The largest reset rides a primary network and the others fabric routing.
  // Only eight of the sixteen primary networks can reach LSR, block RAM and
  // multiplier pins, the five clocks with such loads need five of them, and
  // nextpnr may give the three clocks without such loads three more, so six
  // reset buffers left clocks without a network.
  global_buffer sram_reset_buffer (.in(sram_rst_local), .out(sram_rst));
  assign eth_tx_rst = eth_tx_rst_local;
  assign dp_rst = dp_rst_local;
  assign adc_b_rst = adc_b_rst_local;
  assign ctrl_rst = ctrl_rst_local;
  assign eth_rx_rst = eth_rx_rst_local;

  // three control copies
  for (genvar copy = 0; copy < 3; copy++) begin : g_copy
    localparam int NEXT = (copy + 1) % 3;
    localparam int LAST = (copy + 2) % 3;

    (* keep_hierarchy *)
    ctrl_copy #(.COPY(copy), .SEG_LOG2(SEG_LOG2)) control (
      .ctrl_clk         (ctrl_clk),
      .dp_clk           (dp_clk),
      .por              (por),
      .ctrl_state       (ctrl_state[copy]),
      .ctrl_state_next  (ctrl_state[NEXT]),
      .ctrl_state_last  (ctrl_state[LAST]),
      .trig_state       (trig_state[copy]),
      .trig_state_next  (trig_state[NEXT]),
      .trig_state_last  (trig_state[LAST]),
      .ctrl_scrub       (ctrl_scrub[copy]),
      .ctrl_scrub_next  (ctrl_scrub[NEXT]),
      .ctrl_scrub_last  (ctrl_scrub[LAST]),
      .trig_scrub       (trig_scrub[copy]),
      .trig_scrub_next  (trig_scrub[NEXT]),
      .trig_scrub_last  (trig_scrub[LAST]),
      .a_clock_toggle   (a_clock_toggle),
      .b_clock_toggle   (b_clock_toggle),
      .capture_slip     ({capture_b_slip, capture_slip}),
      .pll_locked       (pll_locked),
      .postmortem_in    (postmortem_in),
      .fiducial_in      (fiducial_in),
      .detect           (detect),
      .train_result     (train_result),
      .loss_seal_ack    (loss_seal_ack_all),
      .req_valid        (copy_req_valid),
      .req              (copy_req),
      .rsp_valid        (copy_rsp_valid[copy]),
      .rsp_data         (copy_rsp_data[copy]),
      .rsp_status       (copy_rsp_status[copy]),
      .trigger          (trigger[copy]),
      .dp_settings      (dp_settings[copy]),
      .align            (align[copy]),
      .train_start      (train_start[copy]),
      .reapply          (reapply[copy]),
      .sram_settings    (sram_settings[copy]),
      .net_word         (net_word[copy]),
      .pulse_info_valid (pulse_info_valid[copy]),
      .pulse_info       (pulse_info[copy]),
      .loss_seal_req    (loss_seal_req[copy]),
      .adc_hold         (adc_hold[copy]),
      .clock_stop       (clock_stop[copy]),
      .clock_div_reset  (clock_div_reset[copy]),
      .permit           (permit[copy]),
      .led              (copy_led[copy])
    );
  end

  // interlock pin straight from the voter, no flop after it
  assign interlock_permit = vote_bit(permit[0], permit[1], permit[2]);
  assign adc_clock_stop = vote_bit(clock_stop[0], clock_stop[1], clock_stop[2]);
  assign adc_clock_div_reset = vote_bit(clock_div_reset[0], clock_div_reset[1], clock_div_reset[2]);
  assign led = (copy_led[0] & copy_led[1]) | (copy_led[0] & copy_led[2]) | (copy_led[1] & copy_led[2]);

  // clock-loss seal request into sram_clk

  sync_bits #(.WIDTH(3)) loss_seal_sync (.clk(sram_clk), .rst(sram_rst), .d(loss_seal_req), .q(loss_seal_req_sync));

  assign loss_seal_req_sram = vote_bit(loss_seal_req_sync[0], loss_seal_req_sync[1], loss_seal_req_sync[2]);

  // register the acknowledges' AND, so that each copy's synchronizer takes one flop
  always_ff @(posedge sram_clk or posedge sram_rst) begin
    if (sram_rst) loss_seal_ack_all <= 1'b0;
    else loss_seal_ack_all <= seal_ack_seg0 & seal_ack_seg1 & seal_ack_fit;
  end

  // capture and lane alignment
  adc_capture capture (
    .dp_clk            (dp_clk),
    .dp_rst            (dp_rst),
    .adc_b_clk         (adc_b_clk),
    .adc_b_rst         (adc_b_rst),
    .ctrl_clk          (ctrl_clk),
    .ctrl_rst          (ctrl_rst),
    .a_bits            (adc_a_bits),
    .b_bits            (adc_b_bits),
    .a_delay_load_n    (adc_a_delay_load_n),
    .a_delay_move      (adc_a_delay_move),
    .a_delay_direction (adc_a_delay_direction),
    .b_delay_load_n    (adc_b_delay_load_n),
    .b_delay_move      (adc_b_delay_move),
    .b_delay_direction (adc_b_delay_direction),
    .a_clock_toggle    (a_clock_toggle),
    .b_clock_toggle    (b_clock_toggle),
    .align_a           (align[0]),
    .align_b           (align[1]),
    .align_c           (align[2]),
    .train_start       (train_start),
    .reapply           (reapply),
    .train_result      (train_result),
    .smp_word          (smp_word),
    .smp_valid         (smp_valid),
    .smp_dropped       (smp_dropped),
    .smp_stale         (smp_stale),
    .slip              (capture_slip),
    .b_slip            (capture_b_slip),
    .fifo_uncorrectable_gray (counters_gray[ctrl_pkg::CNT_CAPTURE_UNCORRECTABLE]),
    .spi_sclk          (adc_spi_sclk),
    .spi_csn           (adc_spi_csn),
    .spi_sdio_out      (adc_spi_sdio_out),
    .spi_sdio_oe       (adc_spi_sdio_oe),
    .spi_sdio_in       (adc_spi_sdio_in),
    .adc_reset_n       (adc_reset_n)
  );

  // analytic signal, phase and magnitude, detection
  hilbert_bank hilbert (
    .dp_clk    (dp_clk),
    .dp_rst    (dp_rst),
    .smp_word  (smp_word),
    .smp_valid (smp_valid),
    .smp_stale (smp_stale),
    .i_word    (i_word),
    .q_word    (q_word),
    .iq_valid  (iq_valid)
  );

  cordic_bank cordic (
    .dp_clk      (dp_clk),
    .dp_rst      (dp_rst),
    .i_word      (i_word),
    .q_word      (q_word),
    .iq_valid    (iq_valid),
    .phase_word  (phase_word),
    .mag_word    (mag_word),
    .polar_valid (polar_valid)
  );

  unwrap_detect detection (
    .dp_clk      (dp_clk),
    .dp_rst      (dp_rst),
    .phase_word  (phase_word),
    .mag_word    (mag_word),
    .polar_valid (polar_valid),
    .settings_a  (dp_settings[0]),
    .settings_b  (dp_settings[1]),
    .settings_c  (dp_settings[2]),
    .detect      (detect)
  );

  // Follow each dropped capture word to the detect words it reaches. The
  // Hilbert filter spans three words either side, so a dropped word changes
  // the detect words from three before it to three after it.
  localparam int DROPPED_REACH = 3;
  localparam int DROPPED_TAPS = EDGE_LATENCY + DROPPED_REACH - 1;

  logic [DROPPED_TAPS-1:0] dropped_line;

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      dropped_line <= '0;
      detect_dropped <= 1'b0;
    end else begin
      dropped_line <= {dropped_line[DROPPED_TAPS-2:0], smp_dropped};
      detect_dropped <= |dropped_line[DROPPED_TAPS-1 -: 2 * DROPPED_REACH + 1];
    end
  end

  // settling fit
  logic        fit_valid, fit_out_valid;
  logic        fit_ready, fit_out_ready;
  fit_result_t fit_result, fit_out;

  settling_fit fit (
    .dp_clk             (dp_clk),
    .dp_rst             (dp_rst),
    .detect             (detect),
    .detect_dropped     (detect_dropped),
    .trigger_a          (trigger[0]),
    .trigger_b          (trigger[1]),
    .trigger_c          (trigger[2]),
    .sram_clk           (sram_clk),
    .sram_rst           (sram_rst),
    .settings_a         (sram_settings[0]),
    .settings_b         (sram_settings[1]),
    .settings_c         (sram_settings[2]),
    .loss_seal_req      (loss_seal_req_sram),
    .loss_seal_ack      (seal_ack_fit),
    .result_valid       (fit_out_valid),
    .result_ready       (fit_out_ready),
    .result             (fit_out),
    .corrected_gray     (counters_gray[ctrl_pkg::CNT_FIT_CORRECTED]),
    .uncorrectable_gray (counters_gray[ctrl_pkg::CNT_FIT_UNCORRECTABLE]),
    .skipped_gray       (counters_gray[ctrl_pkg::CNT_FITS_SKIPPED])
  );

  // the fit engine and the record manager sit apart, so the result crosses a slice
  stream_fifo2 #(.WIDTH($bits(fit_result_t))) fit_slice (
    .clk       (sram_clk),
    .rst       (sram_rst),
    .in_valid  (fit_out_valid),
    .in_ready  (fit_out_ready),
    .in_data   (fit_out),
    .out_valid (fit_valid),
    .out_ready (fit_ready),
    .out_data  (fit_result)
  );

  // segment buffers, leading and trailing
  logic [1:0]        seg_desc_valid, seg_desc_ready;
  seg_desc_t         seg_desc [2];
  logic [1:0]        seg_drain_valid, seg_drain_ready, seg_drain_last;
  logic [71:0]       seg_drain_data [2];
  logic [1:0]        desc_valid, desc_ready;
  seg_desc_t         desc [2];
  logic [1:0]        drain_valid, drain_ready, drain_last;
  logic [71:0]       drain_data [2];
  logic [1:0]        seal_ack_seg;

  for (genvar unit = 0; unit < 2; unit++) begin : g_segment
    segment_buffer #(.EDGE(unit), .SEG_LOG2(SEG_LOG2)) segment (
      .dp_clk             (dp_clk),
      .dp_rst             (dp_rst),
      .smp_word           (smp_word),
      .smp_valid          (smp_valid),
      .trigger_a          (trigger[0]),
      .trigger_b          (trigger[1]),
      .trigger_c          (trigger[2]),
      .settings_a         (dp_settings[0]),
      .settings_b         (dp_settings[1]),
      .settings_c         (dp_settings[2]),
      .sram_clk           (sram_clk),
      .sram_rst           (sram_rst),
      .loss_seal_req      (loss_seal_req_sram),
      .loss_seal_ack      (seal_ack_seg[unit]),
      .desc_valid         (seg_desc_valid[unit]),
      .desc_ready         (seg_desc_ready[unit]),
      .desc               (seg_desc[unit]),
      .drain_valid        (seg_drain_valid[unit]),
      .drain_ready        (seg_drain_ready[unit]),
      .drain_data         (seg_drain_data[unit]),
      .drain_last         (seg_drain_last[unit]),
      .corrected_gray     (counters_gray[ctrl_pkg::CNT_SEG0_CORRECTED + 3 * unit]),
      .uncorrectable_gray (counters_gray[ctrl_pkg::CNT_SEG0_UNCORRECTABLE + 3 * unit]),
      .lost_gray          (counters_gray[ctrl_pkg::CNT_SEG0_LOST + 3 * unit])
    );

    // The segment block RAM rows lie far from the SRAM pins, so each drain
    // stream crosses the die through a register slice and a two-entry FIFO,
    // and each descriptor stream through a two-entry FIFO. The FIFOs at the
    // SRAM end keep the late drain and descriptor readies off their data
    // enables. All keep the order of words and pass every word, so a record
    // is the same with or without them.
    logic        mid_valid, mid_ready;
    logic [72:0] mid_word;
    seg_desc_t   desc_word;

    stream_slice #(.WIDTH(73)) drain_out_slice (
      .clk       (sram_clk),
      .rst       (sram_rst),
      .in_valid  (seg_drain_valid[unit]),
      .in_ready  (seg_drain_ready[unit]),
      .in_data   ({seg_drain_last[unit], seg_drain_data[unit]}),
      .out_valid (mid_valid),
      .out_ready (mid_ready),
      .out_data  (mid_word)
    );

    stream_fifo2 #(.WIDTH(73)) drain_in_slice (
      .clk       (sram_clk),
      .rst       (sram_rst),
      .in_valid  (mid_valid),
      .in_ready  (mid_ready),
      .in_data   (mid_word),
      .out_valid (drain_valid[unit]),
      .out_ready (drain_ready[unit]),
      .out_data  ({drain_last[unit], drain_data[unit]})
    );

    stream_fifo2 #(.WIDTH($bits(seg_desc_t))) desc_slice (
      .clk       (sram_clk),
      .rst       (sram_rst),
      .in_valid  (seg_desc_valid[unit]),
      .in_ready  (seg_desc_ready[unit]),
      .in_data   (seg_desc[unit]),
      .out_valid (desc_valid[unit]),
      .out_ready (desc_ready[unit]),
      .out_data  (desc_word)
    );

    assign desc[unit] = desc_word;
  end

  assign seal_ack_seg0 = seal_ack_seg[0];
  assign seal_ack_seg1 = seal_ack_seg[1];

  // pulse information into sram_clk, voted at the source
  logic        pulse_valid_voted;
  pulse_info_t pulse_info_voted;
  logic        pulse_valid_sram;
  pulse_info_t pulse_info_sram;
  // reports of one pulse are microseconds apart and the crossing takes
  // under 200 ns, so the source is always ready when a report comes
  /* verilator lint_off UNUSEDSIGNAL */
  logic        pulse_src_ready;
  /* verilator lint_on UNUSEDSIGNAL */

  assign pulse_valid_voted = vote_bit(pulse_info_valid[0], pulse_info_valid[1], pulse_info_valid[2]);
  assign pulse_info_voted = (pulse_info[0] & pulse_info[1]) | (pulse_info[0] & pulse_info[2]) | (pulse_info[1] & pulse_info[2]);

  cdc_handshake #(.WIDTH($bits(pulse_info_t))) pulse_crossing (
    .src_clk   (ctrl_clk),
    .src_rst   (ctrl_rst),
    .src_valid (pulse_valid_voted),
    .src_ready (pulse_src_ready),
    .src_data  (pulse_info_voted),
    .dst_clk   (sram_clk),
    .dst_rst   (sram_rst),
    .dst_valid (pulse_valid_sram),
    .dst_data  (pulse_info_sram)
  );

  // SRAM controller, record manager and readout
  logic        rec_valid;
  logic        rec_ready;
  logic [31:0] rec_data;
  logic        rec_last;
  logic [15:0] rec_bytes;

  sram_ctrl sram (
    .sram_clk           (sram_clk),
    .sram_rst           (sram_rst),
    .desc_valid         (desc_valid),
    .desc_ready         (desc_ready),
    .desc               (desc),
    .drain_valid        (drain_valid),
    .drain_ready        (drain_ready),
    .drain_data         (drain_data),
    .drain_last         (drain_last),
    .fit_valid          (fit_valid),
    .fit_ready          (fit_ready),
    .fit                (fit_result),
    .pulse_valid        (pulse_valid_sram),
    .pulse              (pulse_info_sram),
    .settings_a         (sram_settings[0]),
    .settings_b         (sram_settings[1]),
    .settings_c         (sram_settings[2]),
    .rec_valid          (rec_valid),
    .rec_ready          (rec_ready),
    .rec_data           (rec_data),
    .rec_last           (rec_last),
    .rec_bytes          (rec_bytes),
    .sram_addr          (sram_addr),
    .sram_we_n          (sram_we_n),
    .sram_ce_n          (sram_ce_n),
    .sram_adv_ld        (sram_adv_ld),
    .sram_oe_n          (sram_oe_n),
    .sram_cke_n         (sram_cke_n),
    .sram_dq_out        (sram_dq_out),
    .sram_dq_oe         (sram_dq_oe),
    .sram_dq_in         (sram_dq_in),
    .corrected_gray     (counters_gray[ctrl_pkg::CNT_SRAM_CORRECTED]),
    .uncorrectable_gray (counters_gray[ctrl_pkg::CNT_SRAM_UNCORRECTABLE]),
    .records_gray       (counters_gray[ctrl_pkg::CNT_RECORDS_STORED]),
    .cuts_gray          (counters_gray[ctrl_pkg::CNT_CLAIM_CUTS]),
    .drops_gray         (counters_gray[ctrl_pkg::CNT_CLAIM_DROPS])
  );

  // Ethernet, register bus and flash updater
  eth_readout #(.PHY_RESET_LOG2(PHY_RESET_LOG2)) ethernet (
    .eth_tx_clk       (eth_tx_clk),
    .eth_tx_rst       (eth_tx_rst),
    .eth_rx_clk       (eth_rx_clk),
    .eth_rx_rst       (eth_rx_rst),
    .sram_clk         (sram_clk),
    .sram_rst         (sram_rst),
    .ctrl_clk         (ctrl_clk),
    .ctrl_rst         (ctrl_rst),
    .rx_data          (eth_rx_data),
    .rx_dv            (eth_rx_dv),
    .rx_er            (eth_rx_er),
    .tx_data          (eth_tx_data),
    .tx_en            (eth_tx_en),
    .tx_er            (eth_tx_er),
    .mdc              (eth_mdc),
    .mdio_out         (eth_mdio_out),
    .mdio_oe          (eth_mdio_oe),
    .mdio_in          (eth_mdio_in),
    .phy_reset_n      (eth_phy_reset_n),
    .rec_valid        (rec_valid),
    .rec_ready        (rec_ready),
    .rec_data         (rec_data),
    .rec_last         (rec_last),
    .rec_bytes        (rec_bytes),
    .net_a            (net_word[0]),
    .net_b            (net_word[1]),
    .net_c            (net_word[2]),
    .req_valid        (reg_req_valid),
    .req              (reg_req),
    .rsp_valid        (reg_rsp_valid),
    .rsp_data         (reg_rsp_data),
    .rsp_status       (reg_rsp_status),
    .sent_gray        (counters_gray[ctrl_pkg::CNT_PACKETS_SENT]),
    .dropped_gray     (counters_gray[ctrl_pkg::CNT_PACKETS_DROPPED]),
    .fifo_corrected_gray     (counters_gray[ctrl_pkg::CNT_ETH_CORRECTED]),
    .fifo_uncorrectable_gray (counters_gray[ctrl_pkg::CNT_ETH_UNCORRECTABLE]),
    .buffer_uncorrectable_gray (counters_gray[ctrl_pkg::CNT_RX_BUFFER_UNCORRECTABLE])
  );

  flash_updater flash (
    .ctrl_clk   (ctrl_clk),
    .ctrl_rst   (ctrl_rst),
    .req_valid  (flash_req_valid),
    .req        (flash_req),
    .rsp_valid  (flash_rsp_valid),
    .rsp_data   (flash_rsp_data),
    .rsp_status (flash_rsp_status),
    .flash_sck  (flash_sck),
    .flash_csn  (flash_csn),
    .flash_mosi (flash_mosi),
    .flash_miso (flash_miso)
  );

  reg_router router (
    .ctrl_clk         (ctrl_clk),
    .ctrl_rst         (ctrl_rst),
    .req_valid        (reg_req_valid),
    .req              (reg_req),
    .rsp_valid        (reg_rsp_valid),
    .rsp_data         (reg_rsp_data),
    .rsp_status       (reg_rsp_status),
    .copy_req_valid   (copy_req_valid),
    .copy_req         (copy_req),
    .copy_rsp_valid   (copy_rsp_valid),
    .copy_rsp_data_a  (copy_rsp_data[0]),
    .copy_rsp_data_b  (copy_rsp_data[1]),
    .copy_rsp_data_c  (copy_rsp_data[2]),
    .copy_rsp_status_a(copy_rsp_status[0]),
    .copy_rsp_status_b(copy_rsp_status[1]),
    .copy_rsp_status_c(copy_rsp_status[2]),
    .flash_req_valid  (flash_req_valid),
    .flash_req        (flash_req),
    .flash_rsp_valid  (flash_rsp_valid),
    .flash_rsp_data   (flash_rsp_data),
    .flash_rsp_status (flash_rsp_status),
    .counters_gray    (counters_gray)
  );

endmodule
