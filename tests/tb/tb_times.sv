// Record timing monitor
`timescale 1ps/1ps

module tb_times
  import algedi_pkg::*;
(
  input logic        dp_clk,
  input logic        sram_clk,
  input trigger_t    trigger_a,
  input trigger_t    trigger_b,
  input trigger_t    trigger_c,
  input logic [2:0]  reapply,
  input logic [1:0]  desc_valid,
  input logic [1:0]  desc_ready,
  input seg_desc_t   desc_lead,
  input seg_desc_t   desc_trail,
  input logic [1:0]  drain_valid,
  input logic [1:0]  drain_ready,
  input logic [1:0]  drain_last,
  input logic        fit_valid,
  input logic        fit_ready,
  input fit_result_t fit_result,
  input logic [18:0] sram_addr,
  input logic        sram_we_n,
  input logic        sram_ce_n,
  input logic        sram_cke_n
);

  int file = 0;

  initial begin
    #1;
    file = $fopen(tb_pkg::path("times.txt"), "w");
  end

  function automatic void line(string text);
    if (file != 0) $fdisplay(file, "%0d %s", $time, text);
  endfunction

  // voted triggers and tap reloads
  trigger_t trigger;
  assign trigger = (trigger_a & trigger_b) | (trigger_a & trigger_c) | (trigger_b & trigger_c);

  always @(posedge dp_clk) begin
    if (trigger.lead) line($sformatf("trigger lead %0d %0d", trigger.pulse, trigger.lane));
    if (trigger.trail) line($sformatf("trigger trail %0d %0d", trigger.pulse, trigger.lane));
    if ((reapply[0] & reapply[1]) | (reapply[0] & reapply[2]) | (reapply[1] & reapply[2])) line("reload");
  end

  // descriptors, drains and fit results
  logic [1:0] draining = '0;

  always @(posedge sram_clk) begin
    if (desc_valid[0] && desc_ready[0])
      line($sformatf("desc 0 %0d %0d %0d %0d", desc_lead.pulse, desc_lead.lost, desc_lead.short_seg, desc_lead.length));
    if (desc_valid[1] && desc_ready[1])
      line($sformatf("desc 1 %0d %0d %0d %0d", desc_trail.pulse, desc_trail.lost, desc_trail.short_seg, desc_trail.length));
    for (int unit = 0; unit < 2; unit++) begin
      if (drain_valid[unit] && drain_ready[unit] && !draining[unit]) line($sformatf("drain_start %0d", unit));
      if (drain_valid[unit] && drain_ready[unit] && drain_last[unit]) line($sformatf("drain_done %0d", unit));
      if (drain_valid[unit] && drain_ready[unit]) draining[unit] = !drain_last[unit];
    end
    if (fit_valid && fit_ready)
      line($sformatf("fit %0d %0d %0d %0d", fit_result.edge_type, fit_result.pulse, fit_result.status, fit_result.blocks));
  end

  // SRAM writes, one line for each run of writes into one slot. A pause of
  // more than 64 cycles also ends a run, so that scrub write-backs, which
  // are at least 188 cycles apart, do not join a drain's run.
  int     run_slot = -1;
  longint run_first = 0;
  longint run_last = 0;
  int     run_words = 0;
  int     run_new = 0;
  longint cycle = 0;
  longint run_cycle = 0;

  // words of each slot written since its pulse's leading descriptor, which
  // also ends a run
  bit written [32][16384];

  function automatic void close_run();
    if (run_slot >= 0 && file != 0)
      $fdisplay(file, "%0d sram_writes %0d %0d %0d %0d", run_last, run_slot, run_first, run_words, run_new);
  endfunction

  always @(posedge sram_clk) begin
    cycle++;
    if (desc_valid[0] && desc_ready[0]) begin
      close_run();
      run_slot = -1;
      for (int word = 0; word < 16384; word++) written[32'(desc_lead.pulse[4:0])][word] = 1'b0;
    end
    if (!sram_ce_n && !sram_we_n && !sram_cke_n) begin
      if (32'(sram_addr[18:14]) != run_slot || cycle - run_cycle > 64) begin
        close_run();
        run_slot = 32'(sram_addr[18:14]);
        run_first = $time;
        run_words = 0;
        run_new = 0;
      end
      run_last = $time;
      run_cycle = cycle;
      run_words++;
      if (!written[run_slot][sram_addr[13:0]]) run_new++;
      written[run_slot][sram_addr[13:0]] = 1'b1;
    end
  end

  final close_run();

endmodule

bind algedi_core tb_times times (
  .dp_clk      (dp_clk),
  .sram_clk    (sram_clk),
  .trigger_a   (trigger[0]),
  .trigger_b   (trigger[1]),
  .trigger_c   (trigger[2]),
  .reapply     (reapply),
  .desc_valid  (desc_valid),
  .desc_ready  (desc_ready),
  .desc_lead   (desc[0]),
  .desc_trail  (desc[1]),
  .drain_valid (drain_valid),
  .drain_ready (drain_ready),
  .drain_last  (drain_last),
  .fit_valid   (fit_valid),
  .fit_ready   (fit_ready),
  .fit_result  (fit_result),
  .sram_addr   (sram_addr),
  .sram_we_n   (sram_we_n),
  .sram_ce_n   (sram_ce_n),
  .sram_cke_n  (sram_cke_n)
);
