// Analyzer top-level testbench
`timescale 1ps/1ps

`ifndef TB_CORE
`define TB_CORE dut.core
`endif

module tb_top #(
  parameter int SEG_LOG2 = 12,
  parameter int PHY_RESET_LOG2 = 20
);

  // ADC, only the true side of each LVDS pair reaches the design
  logic [11:0] adc_a_d_p, adc_b_d_p;
  logic        adc_a_dco_p, adc_b_dco_p;
  logic        adc_spi_sclk, adc_spi_csn, adc_reset_n;
  wire         adc_spi_sdio;

  // SRAM
  wire  [71:0] sram_dq;
  logic [18:0] sram_addr;
  logic        sram_we_n, sram_ce_n, sram_adv_ld, sram_oe_n, sram_cke_n;
  logic [1:0]  sram_clk_out;

  // Ethernet
  logic [3:0]  rgmii_txd, rgmii_rxd;
  logic        rgmii_tx_ctl, rgmii_txc, rgmii_rx_ctl, rgmii_rxc;
  logic        eth_mdc, eth_phy_reset_n;
  wire         eth_mdio;

  // machine interface, flash, oscillator
  logic        osc_clk = 1'b0;
  logic        interlock_permit;
  logic        postmortem_in = 1'b0;
  logic        fiducial_in = 1'b0;
  logic [3:0]  led;
  logic        flash_csn, flash_mosi, flash_miso;

  algedi_top #(
    .SEG_LOG2 (SEG_LOG2),
    .PHY_RESET_LOG2 (PHY_RESET_LOG2)
  ) dut (
    .osc_50m          (osc_clk),
    .adc_a_data       (adc_a_d_p),
    .adc_a_dco        (adc_a_dco_p),
    .adc_b_data       (adc_b_d_p),
    .adc_b_dco        (adc_b_dco_p),
    .adc_spi_sclk     (adc_spi_sclk),
    .adc_spi_csn      (adc_spi_csn),
    .adc_spi_sdio     (adc_spi_sdio),
    .adc_reset_n      (adc_reset_n),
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

  // The PHY reset of 2^20 transmit clocks (8.4 ms) only stretches every run,
  // so a run may end it early by setting the reset counter's done bit.

  tb_adc adc (
    .a_data_p    (adc_a_d_p),
    .a_dco_p     (adc_a_dco_p),
    .b_data_p    (adc_b_d_p),
    .b_dco_p     (adc_b_dco_p),
    .spi_sclk    (adc_spi_sclk),
    .spi_csn     (adc_spi_csn),
    .spi_sdio    (adc_spi_sdio),
    .reset_n     (adc_reset_n),
    .probe_clock (`TB_CORE.dp_clk),
    .probe_valid (`TB_CORE.smp_valid),
    .probe_word  (`TB_CORE.smp_word)
  );

  for (genvar chip = 0; chip < 2; chip++) begin : g_sram
    tb_sram #(.CHIP(chip)) sram (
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

  tb_phy phy (
    .txc         (rgmii_txc),
    .txd         (rgmii_txd),
    .tx_ctl      (rgmii_tx_ctl),
    .rxc         (rgmii_rxc),
    .rxd         (rgmii_rxd),
    .rx_ctl      (rgmii_rx_ctl),
    .mdc         (eth_mdc),
    .mdio        (eth_mdio),
    .phy_reset_n (eth_phy_reset_n)
  );

  tb_flash flash (
    .csn  (flash_csn),
    .mosi (flash_mosi),
    .miso (flash_miso)
  );

  // board pull-up on MDIO
  assign (weak1, weak0) eth_mdio = 1'b1;

  // run settings and stimulus files
  longint timeout_ps = 64'd20_000_000_000;
  longint quiet_ps = 1_500_000_000;
  int     expect_packets = -1;
  int     interlock_file = 0;
  bit     finished = 1'b0;

  initial begin
    string text;
    int    file;
    longint number;
    if ($value$plusargs("run_dir=%s", text)) tb_pkg::run_dir = text;
    if ($value$plusargs("timeout_us=%d", number)) timeout_ps = number * 1_000_000;
    if ($value$plusargs("quiet_us=%d", number)) quiet_ps = number * 1_000_000;
    void'($value$plusargs("expect_packets=%d", expect_packets));
    tb_pkg::expect_packets = expect_packets;
    tb_pkg::log_file = $fopen(tb_pkg::path("tb_log.txt"), "w");
    interlock_file = $fopen(tb_pkg::path("interlock.txt"), "w");

    // events: kind, file sample index, three arguments
    if ($value$plusargs("events=%s", text)) begin
      file = $fopen(text, "r");
      if (file == 0) tb_pkg::error($sformatf("cannot open %s", text));
      else begin
        string kind;
        longint at, arg0, arg1, arg2;
        while ($fscanf(file, "%s %d %d %d %d", kind, at, arg0, arg1, arg2) == 5) begin
          tb_pkg::event_kind.push_back(kind);
          tb_pkg::event_at.push_back(at);
          tb_pkg::event_arg0.push_back(arg0);
          tb_pkg::event_arg1.push_back(arg1);
          tb_pkg::event_arg2.push_back(arg2);
        end
        $fclose(file);
      end
    end

    // requests: file sample index (negative before the samples), kind, seq, op, address, data, check
    if ($value$plusargs("requests=%s", text)) begin
      file = $fopen(text, "r");
      if (file == 0) tb_pkg::error($sformatf("cannot open %s", text));
      else begin
        string kind;
        longint at, data;
        int seq, op, address, check;
        while ($fscanf(file, "%d %s %d %d %d %d %d", at, kind, seq, op, address, data, check) == 7) begin
          tb_pkg::request_at.push_back(at);
          tb_pkg::request_kind.push_back(kind);
          tb_pkg::request_seq.push_back(seq);
          tb_pkg::request_op.push_back(op);
          tb_pkg::request_addr.push_back(address);
          tb_pkg::request_data.push_back(data);
          tb_pkg::request_check.push_back(check);
        end
        $fclose(file);
      end
    end
    tb_pkg::note($sformatf("%0d events, %0d requests, SEG_LOG2 %0d", tb_pkg::event_kind.size(), tb_pkg::request_kind.size(), SEG_LOG2));
  end

  // 50 MHz oscillator
  initial begin
    real osc_ppm = 0.0;
    real half_ps;
    real next_ps;
    void'($value$plusargs("osc_ppm=%f", osc_ppm));
    half_ps = 10_000.0 / (1.0 + osc_ppm * 1.0e-6);
    next_ps = 5_000.0;
    forever begin
      #(longint'(next_ps) - $time);
      osc_clk = !osc_clk;
      next_ps += half_ps;
    end
  end

  // post-mortem and fiducial inputs follow the samples
  initial begin
    wait (tb_pkg::requests_done);
    for (int index = 0; index < tb_pkg::event_kind.size(); index++) begin
      if (tb_pkg::event_kind[index] == "postmortem" || tb_pkg::event_kind[index] == "fiducial") begin
        wait (tb_pkg::play_index >= tb_pkg::event_at[index]);
        if (tb_pkg::event_kind[index] == "postmortem") postmortem_in = tb_pkg::event_arg0[index] != 0;
        else fiducial_in = tb_pkg::event_arg0[index] != 0;
        tb_pkg::note($sformatf("%s input set to %0d at sample %0d", tb_pkg::event_kind[index], tb_pkg::event_arg0[index], tb_pkg::play_index));
      end
    end
  end

`ifndef TB_NO_PROBES
  // upsets, a lone sram_clk reset and a late pulse report, forced at a sample index
  `define TB_WRITER(unit) `TB_CORE.g_segment[unit].segment.writer

  task automatic upset_drain_busy(int unit);
    logic [1:0] busy;
    @(negedge `TB_CORE.sram_clk);
    busy = `TB_CORE.sram.manager.drain_busy;
    tb_pkg::note($sformatf("upset: drain-busy flag of unit %0d set, flags were %b", unit, busy));
    busy[unit] = 1'b1;
    force `TB_CORE.sram.manager.drain_busy = busy;
    #1 release `TB_CORE.sram.manager.drain_busy;
  endtask

  // flip pulse number bits of the next stored trigger entry while it waits for the crossing
  task automatic upset_entry_pulse(int unit, int mask);
    segment_pkg::seg_entry_t entry;
    forever begin
      @(posedge `TB_CORE.dp_clk);
      #1;
      if (unit == 0 && `TB_WRITER(0).entry_valid && `TB_WRITER(0).entry.stored) begin
        entry = `TB_WRITER(0).entry;
        break;
      end
      if (unit == 1 && `TB_WRITER(1).entry_valid && `TB_WRITER(1).entry.stored) begin
        entry = `TB_WRITER(1).entry;
        break;
      end
    end
    tb_pkg::note($sformatf("upset: unit %0d trigger entry of pulse %0d now names pulse %0d", unit, entry.pulse,
                           entry.pulse ^ 32'(mask)));
    entry.pulse ^= 32'(mask);
    if (unit == 0) begin
      force `TB_WRITER(0).entry = entry;
      #1 release `TB_WRITER(0).entry;
    end else begin
      force `TB_WRITER(1).entry = entry;
      #1 release `TB_WRITER(1).entry;
    end
  endtask

  // hold the sram_clk reset synchronizer set, as a PLL unlock would, without touching eth_tx_clk
  task automatic sram_reset_alone(longint duration_ns);
    tb_pkg::note($sformatf("sram_clk reset alone for %0d ns", duration_ns));
    force `TB_CORE.sram_reset.sync_reset = '1;
    #(duration_ns * 1000);
    release `TB_CORE.sram_reset.sync_reset;
    tb_pkg::note("sram_clk reset synchronizer released");
  endtask

  // Hold the next pulse report back from the record manager, as a slow
  // ctrl_clk crossing would, so that its descriptors can arrive first.
  task automatic delay_report(longint delay_ns);
    algedi_pkg::pulse_info_t report;
    do begin
      @(posedge `TB_CORE.sram_clk);
      #1;
    end while (!`TB_CORE.pulse_valid_sram);
    report = `TB_CORE.pulse_info_sram;
    force `TB_CORE.pulse_valid_sram = 1'b0;
    tb_pkg::note($sformatf("report of pulse %0d held back for %0d ns", report.pulse, delay_ns));
    #(delay_ns * 1000);
    @(negedge `TB_CORE.sram_clk);
    force `TB_CORE.pulse_info_sram = report;
    force `TB_CORE.pulse_valid_sram = 1'b1;
    @(negedge `TB_CORE.sram_clk);
    release `TB_CORE.pulse_valid_sram;
    release `TB_CORE.pulse_info_sram;
  endtask

  // Load one flash page buffer entry with a raw codeword, as a double upset
  // or unknown contents at power-up would leave it.
  task automatic load_page_buffer(int address, int code);
    @(negedge `TB_CORE.ctrl_clk);
    `TB_CORE.flash.page_storage.storage[address[7:0]] = code[12:0];
    tb_pkg::note($sformatf("flash page buffer byte %0d loaded with codeword 0x%04x", address, code));
  endtask

  // Fill the leading trace RAM with a double-error codeword (data bits 0 and
  // 1 set, check bits clear). The RAM starts as zeros in simulation, which
  // decode as a clean word, so a fit that reads a word its window never
  // wrote would otherwise go unseen.
  `define TB_LEAD_WINDOW `TB_CORE.fit.g_window[0]
  localparam logic [35:0] TRACE_POISON = 36'h3;

  task automatic poison_lead_trace();
    @(negedge `TB_CORE.sram_clk);
    for (int address = 0; address < 1024; address++) `TB_LEAD_WINDOW.trace.memory[address] = TRACE_POISON;
    tb_pkg::note($sformatf("leading trace RAM filled with the uncorrectable codeword 0x%09x", TRACE_POISON));
  endtask

  // Stop a port 9 ns after the leading writer has set up its write of one
  // block, which falls between that dp_clk edge and the next one, where the
  // block is written.
  localparam longint TRACE_STOP_DELAY_PS = 9_000;

  task automatic stop_at_trace_write(int block, int port, longint slots);
    longint edge_ps;
    do begin
      @(posedge `TB_CORE.dp_clk);
      edge_ps = $time;
      #1;
    end while (!(`TB_LEAD_WINDOW.writer.write_en && `TB_LEAD_WINDOW.writer.write_addr == 10'(block)));
    tb_pkg::note($sformatf("leading writer set up its write of block %0d at %0d ps, count Gray 0x%03x", block, edge_ps,
                           `TB_LEAD_WINDOW.writer.count_gray));
    adc.short_stop_after(port, slots, edge_ps + TRACE_STOP_DELAY_PS - $time);
  endtask

  initial begin
    wait (tb_pkg::requests_done);
    for (int index = 0; index < tb_pkg::event_kind.size(); index++) begin
      string kind;
      kind = tb_pkg::event_kind[index];
      if (kind != "upset_drain_busy" && kind != "upset_entry_pulse" && kind != "sram_reset" && kind != "delay_report"
          && kind != "page_buffer" && kind != "poison_lead_trace" && kind != "stop_at_trace_write")
        continue;
      wait (tb_pkg::play_index >= tb_pkg::event_at[index]);
      if (kind == "upset_drain_busy") upset_drain_busy(int'(tb_pkg::event_arg0[index]));
      else if (kind == "upset_entry_pulse") upset_entry_pulse(int'(tb_pkg::event_arg0[index]), int'(tb_pkg::event_arg1[index]));
      else if (kind == "delay_report") delay_report(tb_pkg::event_arg0[index]);
      else if (kind == "page_buffer") load_page_buffer(int'(tb_pkg::event_arg0[index]), int'(tb_pkg::event_arg1[index]));
      else if (kind == "poison_lead_trace") poison_lead_trace();
      else if (kind == "stop_at_trace_write")
        stop_at_trace_write(int'(tb_pkg::event_arg0[index]), int'(tb_pkg::event_arg1[index]), tb_pkg::event_arg2[index]);
      else sram_reset_alone(tb_pkg::event_arg0[index]);
    end
  end

  // Count the leading window's blocks that reach its trace RAM, sampled at
  // the RAM's own write edge, and log them when the window ends, by closing
  // and handing its buffer back or by a reset.
  int lead_blocks = 0;

  always @(posedge `TB_CORE.dp_clk) begin
    if (`TB_LEAD_WINDOW.writer.write_en) begin
      if (`TB_LEAD_WINDOW.writer.write_addr == '0) lead_blocks = 0;
      lead_blocks++;
    end
  end

  always @(negedge `TB_LEAD_WINDOW.writer.busy)
    tb_pkg::note($sformatf("leading fit window ends, %0d blocks written to its trace RAM", lead_blocks));

  // log the record manager's inputs for the protocol checks
  logic [1:0] desc_held = '0;
  logic       fit_held = 1'b0;

  always @(posedge `TB_CORE.sram_clk) begin
    if (`TB_CORE.sram.manager.pulse_valid)
      tb_pkg::note($sformatf("record manager: report of pulse %0d flags 0x%02x", `TB_CORE.sram.manager.pulse.pulse,
                             `TB_CORE.sram.manager.pulse.flags));
    for (int unit = 0; unit < 2; unit++) begin
      if (`TB_CORE.sram.manager.desc_valid[unit] && !desc_held[unit])
        tb_pkg::note($sformatf("record manager: unit %0d offers the descriptor of pulse %0d", unit,
                               `TB_CORE.sram.manager.desc[unit].pulse));
      desc_held[unit] <= `TB_CORE.sram.manager.desc_valid[unit] && !`TB_CORE.sram.manager.desc_ready[unit];
    end
    if (`TB_CORE.sram.manager.fit_valid && !fit_held)
      tb_pkg::note($sformatf("record manager: fit of pulse %0d edge %0d status 0x%02x blocks %0d", `TB_CORE.sram.manager.fit.pulse,
                             `TB_CORE.sram.manager.fit.edge_type, `TB_CORE.sram.manager.fit.status,
                             `TB_CORE.sram.manager.fit.blocks));
    fit_held <= `TB_CORE.sram.manager.fit_valid && !`TB_CORE.sram.manager.fit_ready;
  end

  // SRAM bus at the FPGA pins: the analyzer never drives DQ while an SRAM's read data is there
  int bus_conflicts = 0;

  always @(dut.shell.sram_dq_tristate, g_sram[0].sram.out_enable, g_sram[1].sram.out_enable) begin
    if (dut.shell.sram_dq_tristate != '1 && (g_sram[0].sram.out_enable || g_sram[1].sram.out_enable)) begin
      bus_conflicts++;
      if (bus_conflicts <= 3) tb_pkg::error("SRAM bus: DQ driven by the analyzer and an SRAM at once");
    end
  end

  // plant: drive DQ for 20 us, across scrub and readout reads, so that the check must fire
  initial if ($test$plusargs("plant_bus_conflict")) begin
    wait (tb_pkg::play_index >= 0);
    #(64'd20_000_000);
    tb_pkg::note("plant: DQ driven for 20 us");
    force dut.sram_dq_oe = 1'b1;
    #(64'd20_000_000);
    release dut.sram_dq_oe;
  end
`endif

  // status LEDs
  always @(led) tb_pkg::note($sformatf("LEDs 0x%x", led));

  // interlock pin with times
  initial begin
    #1;
    $fdisplay(interlock_file, "%0d %b", $time, interlock_permit);
    forever begin
      @(interlock_permit);
      $fdisplay(interlock_file, "%0d %b", $time, interlock_permit);
    end
  end

  // progress
  initial forever begin
    #(64'd200_000_000);
    $display("TB progress %0d us: sample %0d, %0d record packets, %0d responses",
             $time / 1_000_000, tb_pkg::play_index, tb_pkg::record_packets, tb_pkg::response_packets);
    $fflush();
  end

  // end of run: all samples played, all requests sent and the link quiet
  initial begin
    longint quiet;
    longint since;
    wait (tb_pkg::play_done && tb_pkg::requests_finished);
    since = $time;
    forever begin
      #(1_000_000);
      quiet = $time - (tb_pkg::last_frame_ps > since ? tb_pkg::last_frame_ps : since);
      if (expect_packets >= 0 && tb_pkg::record_packets >= expect_packets && quiet >= 20_000_000) break;
      if (quiet >= quiet_ps) break;
    end
    finish_run("done");
  end

  initial begin
    #(timeout_ps);
    tb_pkg::error($sformatf("time-out after %0d us", timeout_ps / 1_000_000));
    finish_run("timeout");
  end

  task automatic finish_run(string reason);
    int file;
    if (finished) return;
    finished = 1'b1;
    file = $fopen(tb_pkg::path("summary.txt"), "w");
    $fdisplay(file, "end %s", reason);
    $fdisplay(file, "time_ps %0d", $time);
    $fdisplay(file, "play_start_ps %0d", tb_pkg::play_start_ps);
    $fdisplay(file, "play_done %0d", tb_pkg::play_done);
    $fdisplay(file, "record_packets %0d", tb_pkg::record_packets);
    $fdisplay(file, "response_packets %0d", tb_pkg::response_packets);
    $fdisplay(file, "primitive_misuse %0d", ecp5_sim_pkg::misuse_count);
    $fdisplay(file, "errors %0d", tb_pkg::error_count + ecp5_sim_pkg::misuse_count);
    $fclose(file);
    tb_pkg::note($sformatf("run ends (%s), %0d errors", reason, tb_pkg::error_count + ecp5_sim_pkg::misuse_count));
    $finish;
  endtask

endmodule
