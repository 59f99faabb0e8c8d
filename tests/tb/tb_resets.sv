// Domain reset stimulus and checks
`timescale 1ps/1ps

module tb_resets;

  localparam longint WAIT_LIMIT_PS = 2_000_000_000;
  localparam longint FRAME_HELD_PS = 2_000_000;
  localparam longint RECEIVE_HELD_PS = 200_000;
  localparam int     DRAIN_WORDS = 32;

  int     file = 0;
  string  domain = "";
  bit     active = 1'b0;
  longint assert_ps = -1, assert_index = -1;
  longint release_ps = -1, end_ps = -1, end_index = -1;
  longint recover_ps = -1, recover_index = -1;

  initial begin
    #1;
    file = $fopen(tb_pkg::path("resets.txt"), "w");
  end

  // force one domain's synchronizers, or release them
  task automatic hold(string name, bit on);
    case (name)
      "ctrl_copy": begin
        if (on) force tb_top.dut.core.g_copy[0].control.ctrl_reset_sync.sync_reset = '1;
        else release tb_top.dut.core.g_copy[0].control.ctrl_reset_sync.sync_reset;
      end
      "ctrl": begin
        if (on) begin
          force tb_top.dut.core.ctrl_reset.sync_reset = '1;
          force tb_top.dut.core.g_copy[0].control.ctrl_reset_sync.sync_reset = '1;
          force tb_top.dut.core.g_copy[1].control.ctrl_reset_sync.sync_reset = '1;
          force tb_top.dut.core.g_copy[2].control.ctrl_reset_sync.sync_reset = '1;
        end else begin
          release tb_top.dut.core.ctrl_reset.sync_reset;
          release tb_top.dut.core.g_copy[0].control.ctrl_reset_sync.sync_reset;
          release tb_top.dut.core.g_copy[1].control.ctrl_reset_sync.sync_reset;
          release tb_top.dut.core.g_copy[2].control.ctrl_reset_sync.sync_reset;
        end
      end
      "dp": begin
        if (on) begin
          force tb_top.dut.core.dp_reset.sync_reset = '1;
          force tb_top.dut.core.adc_b_reset.sync_reset = '1;
          force tb_top.dut.core.g_copy[0].control.dp_reset_sync.sync_reset = '1;
          force tb_top.dut.core.g_copy[1].control.dp_reset_sync.sync_reset = '1;
          force tb_top.dut.core.g_copy[2].control.dp_reset_sync.sync_reset = '1;
        end else begin
          release tb_top.dut.core.dp_reset.sync_reset;
          release tb_top.dut.core.adc_b_reset.sync_reset;
          release tb_top.dut.core.g_copy[0].control.dp_reset_sync.sync_reset;
          release tb_top.dut.core.g_copy[1].control.dp_reset_sync.sync_reset;
          release tb_top.dut.core.g_copy[2].control.dp_reset_sync.sync_reset;
        end
      end
      "sram": begin
        if (on) force tb_top.dut.core.sram_reset.sync_reset = '1;
        else release tb_top.dut.core.sram_reset.sync_reset;
      end
      "eth_tx": begin
        if (on) force tb_top.dut.core.eth_tx_reset.sync_reset = '1;
        else release tb_top.dut.core.eth_tx_reset.sync_reset;
      end
      "eth_rx": begin
        if (on) force tb_top.dut.core.eth_rx_reset.sync_reset = '1;
        else release tb_top.dut.core.eth_rx_reset.sync_reset;
      end
      default: tb_pkg::error($sformatf("resets: unknown domain %s", name));
    endcase
  endtask

  // reset output of the domain, after its synchronizer
  function automatic bit in_reset(string name);
    case (name)
      "ctrl_copy": return tb_top.dut.core.g_copy[0].control.ctrl_rst;
      "ctrl":      return tb_top.dut.core.ctrl_rst;
      "dp":        return tb_top.dut.core.dp_rst;
      "sram":      return tb_top.dut.core.sram_rst;
      "eth_tx":    return tb_top.dut.core.eth_tx_rst;
      "eth_rx":    return tb_top.dut.core.eth_rx_rst;
      default:     return 1'b0;
    endcase
  endfunction

  // Wait for traffic before the reset: 1 a record frame on the transmit pins
  // for 2 us, 2 the 32nd word of a drain into the record manager, 3 a
  // register request held by the router, 4 a frame on the receive pins for
  // 200 ns, 5 the third SRAM read that the readout is granted while it
  // counts a record, so that its reads are in the command stages and the
  // SRAM's read pipeline when the reset asserts.
  task automatic wait_traffic(int kind, output bit seen);
    longint limit = $time + WAIT_LIMIT_PS;
    seen = 1'b1;
    case (kind)
      0: ;
      1: begin
        longint since = -1;
        while ($time < limit) begin
          @(posedge tb_top.rgmii_txc);
          if (!tb_top.rgmii_tx_ctl) since = -1;
          else if (since < 0) since = $time;
          else if ($time - since >= FRAME_HELD_PS) return;
        end
        seen = 1'b0;
      end
      2: begin
        int words = 0;
        while ($time < limit && words < DRAIN_WORDS) begin
          @(posedge tb_top.dut.core.sram_clk);
          if (|(tb_top.dut.core.drain_valid & tb_top.dut.core.drain_ready)) words++;
        end
        seen = words == DRAIN_WORDS;
      end
      3: begin
        while ($time < limit) begin
          @(posedge tb_top.dut.core.ctrl_clk);
          if (tb_top.dut.core.reg_req_valid) return;
        end
        seen = 1'b0;
      end
      4: begin
        longint since = -1;
        while ($time < limit) begin
          @(posedge tb_top.rgmii_rxc);
          if (!tb_top.rgmii_rx_ctl) since = -1;
          else if (since < 0) since = $time;
          else if ($time - since >= RECEIVE_HELD_PS) return;
        end
        seen = 1'b0;
      end
      5: begin
        int reads = 0;
        while ($time < limit && reads < 3) begin
          @(posedge tb_top.dut.core.sram_clk);
          if (tb_top.dut.core.sram.readout.state == 4'd2 && tb_top.dut.core.sram.queue.read_grant) reads++;
        end
        seen = reads == 3;
        if (seen)
          tb_pkg::note($sformatf("resets: %0d readout reads in the SRAM queue's tag pipeline",
                                 $countones(tb_top.dut.core.sram.queue.tag_read)));
      end
      default: begin
        tb_pkg::error($sformatf("resets: unknown traffic kind %0d", kind));
        seen = 1'b0;
      end
    endcase
  endtask

  // Hold the reset until a transfer waits at its port: 1 a register request
  // at the Ethernet side of the request crossing, 2 an answer of the router,
  // 3 a pulse report at the ctrl_clk side of its crossing, 4 the start of a
  // frame on the receive pins, 5 a parsed frame at the eth_rx_clk side of
  // its crossing.
  task automatic wait_pending(int kind, output bit seen);
    longint limit = $time + WAIT_LIMIT_PS;
    seen = 1'b1;
    case (kind)
      0: ;
      1: begin
        while ($time < limit && !tb_top.dut.core.ethernet.request_crossing.request) #(1000);
        seen = tb_top.dut.core.ethernet.request_crossing.request;
      end
      2: begin
        while ($time < limit) begin
          @(posedge tb_top.dut.core.ctrl_clk);
          if (tb_top.dut.core.reg_rsp_valid) return;
        end
        seen = 1'b0;
      end
      3: begin
        while ($time < limit && !tb_top.dut.core.pulse_crossing.request) #(1000);
        seen = tb_top.dut.core.pulse_crossing.request;
      end
      4: begin
        while ($time < limit && !tb_top.rgmii_rx_ctl) #(500);
        seen = tb_top.rgmii_rx_ctl;
      end
      5: begin
        while ($time < limit && !tb_top.dut.core.ethernet.desc_crossing.request) #(1000);
        seen = tb_top.dut.core.ethernet.desc_crossing.request;
      end
      default: begin
        tb_pkg::error($sformatf("resets: unknown pending kind %0d", kind));
        seen = 1'b0;
      end
    endcase
  endtask

  // reset events: kind reset_<domain>, length in ns, traffic kind, pending kind
  initial begin
    wait (tb_pkg::requests_done);
    for (int index = 0; index < tb_pkg::event_kind.size(); index++) begin
      string kind;
      bit seen;
      kind = tb_pkg::event_kind[index];
      if (kind.len() < 7 || kind.substr(0, 5) != "reset_") continue;
      domain = kind.substr(6, kind.len() - 1);
      wait (tb_pkg::play_index >= tb_pkg::event_at[index]);

      // assert at the traffic, or at once
      wait_traffic(int'(tb_pkg::event_arg1[index]), seen);
      if (!seen) tb_pkg::error($sformatf("resets: no traffic of kind %0d for the %s reset", tb_pkg::event_arg1[index], domain));
      if (domain == "eth_tx" && tb_top.rgmii_tx_ctl) tb_pkg::tx_cut_ps = $time;

      // The responder waits 1.05 ms for the answer to a request that a
      // ctrl_clk reset lost and drops every request meanwhile, so the host
      // keeps repeating it for 2 ms.
      if (domain == "ctrl") tb_pkg::request_attempts = 5;
      hold(domain, 1'b1);
      active = 1'b1;
      assert_ps = $time;
      assert_index = tb_pkg::play_index;
      tb_pkg::note($sformatf("resets: %s reset asserted at sample %0d", domain, assert_index));

      // hold for the length, then until a transfer waits
      #(tb_pkg::event_arg0[index] * 1000);
      wait_pending(int'(tb_pkg::event_arg2[index]), seen);
      if (!seen) tb_pkg::error($sformatf("resets: no transfer of kind %0d waited for the %s reset", tb_pkg::event_arg2[index], domain));
      hold(domain, 1'b0);
      release_ps = $time;
      while (in_reset(domain)) #(1000);
      active = 1'b0;
      end_ps = $time;
      end_index = tb_pkg::play_index;
      tb_pkg::note($sformatf("resets: %s reset released, its synchronizer output fell %0d ps later at sample %0d",
                             domain, end_ps - release_ps, end_index));
      write_record();
      fork count_to_transfer(int'(tb_pkg::event_arg2[index])); join_none

      // a reset that restarts training ends when the scenario plays again
      if (domain == "ctrl" || domain == "dp") fork watch_recovery(); join_none
    end
  end

  // count the port's clock edges from the end of the reset to the transfer that waited
  task automatic count_to_transfer(int kind);
    int edges = 0;
    case (kind)
      1: while (edges < 1000 && !tb_top.dut.core.reg_req_valid) begin
        @(posedge tb_top.dut.core.ctrl_clk);
        edges++;
      end
      3: while (edges < 1000 && !tb_top.dut.core.pulse_valid_sram) begin
        @(posedge tb_top.dut.core.sram_clk);
        edges++;
      end
      5: while (edges < 1000 && !tb_top.dut.core.ethernet.tx_desc_valid) begin
        @(posedge tb_top.dut.core.eth_tx_clk);
        edges++;
      end
      default: return;
    endcase
    tb_pkg::note($sformatf("resets: the waiting transfer reached its port %0d clock edges after the %s reset ended", edges, domain));
  endtask

  task automatic watch_recovery();
    longint limit = $time + 20 * WAIT_LIMIT_PS;
    while ($time < limit && tb_top.adc.aligned) #(10_000);
    while ($time < limit && !(tb_top.adc.aligned && tb_top.adc.trained)) #(10_000);
    if (tb_top.adc.aligned && tb_top.adc.trained) begin
      recover_ps = $time;
      recover_index = tb_pkg::play_index;
      tb_pkg::note($sformatf("resets: analyzer trained and aligned again at sample %0d", recover_index));
      write_record();
    end
  endtask

  function automatic void write_record();
    if (file == 0) return;
    $fdisplay(file, "%s %0d %0d %0d %0d %0d %0d %0d", domain, assert_ps, assert_index, release_ps, end_ps, end_index,
              recover_ps, recover_index);
    $fflush(file);
  endfunction

  // log the pulse reports that reach the record manager
  always @(posedge tb_top.dut.core.sram_clk) begin
    if (tb_top.dut.core.pulse_valid_sram)
      tb_pkg::note($sformatf("resets: pulse report of pulse %0d, flags 0x%02x", tb_top.dut.core.pulse_info_sram.pulse,
                             tb_top.dut.core.pulse_info_sram.flags));
  end

  // check ports against the forced reset
  bit [3:0] sram_reset_last = 4'b0000;

  always @(posedge tb_top.sram_clk_out[0]) begin
    // a command on the pins or in the three command stages when the reset asserts may complete
    if (active && domain == "sram" && sram_reset_last == 4'b1111 && tb_top.dut.core.sram_rst && !tb_top.sram_ce_n)
      tb_pkg::error("resets: SRAM command issued while the sram_clk domain is in reset");
    sram_reset_last = {sram_reset_last[2:0], tb_top.dut.core.sram_rst};
  end

  bit tx_ctl_last = 1'b0;

  always @(posedge tb_top.rgmii_txc) begin
    if (active && domain == "eth_tx" && tb_top.dut.core.eth_tx_rst && tb_top.rgmii_tx_ctl && !tx_ctl_last)
      tb_pkg::error("resets: frame started while the eth_tx_clk domain is in reset");
    tx_ctl_last = tb_top.rgmii_tx_ctl;
  end

  always @(posedge tb_top.dut.core.dp_clk) begin
    if (active && domain == "dp" && tb_top.dut.core.dp_rst && tb_top.dut.core.smp_valid)
      tb_pkg::error("resets: sample word valid while the dp_clk domain is in reset");
  end

  always @(posedge tb_top.dut.core.ctrl_clk) begin
    if (active && domain == "ctrl" && tb_top.dut.core.ctrl_rst && tb_top.dut.core.reg_rsp_valid)
      tb_pkg::error("resets: register answer while the ctrl_clk domain is in reset");
  end

  // The record FIFO's sram_clk side must be held in reset with its eth_tx_clk
  // side. Its own synchronizer takes up to three sram_clk edges to follow.
  int tx_reset_edges = 0;

  always @(posedge tb_top.dut.core.sram_clk) begin
    tx_reset_edges = tb_top.dut.core.eth_tx_rst ? tx_reset_edges + 1 : 0;
    if (tx_reset_edges > 3 && tb_top.dut.core.rec_valid && tb_top.dut.core.rec_ready)
      tb_pkg::error("resets: record FIFO took a word while its eth_tx_clk side was in reset");
  end

endmodule

bind tb_top tb_resets resets ();
