// Hilbert filter bank

module hilbert_bank
  import algedi_pkg::*;
(
  input  logic                        dp_clk,
  input  logic                        dp_rst,
  input  sample_word_t                smp_word,
  input  logic                        smp_valid,
  input  logic                        smp_stale,
  output logic [LANES-1:0][IQ_BITS-1:0] i_word,
  output logic [LANES-1:0][IQ_BITS-1:0] q_word,
  output logic                        iq_valid
);

  // Words k-3 .. k+3 around the lanes' centre word k. The filter reaches
  // 23 samples ahead, so the word in delay[0] is three words past the centre.
  localparam int SPAN = 7;
  localparam int AHEAD = 3;
  localparam int REACH = 23;
  localparam int LANE_STAGES = 6;

  sample_word_t                  delay [SPAN];
  // the first and last samples of the span lie beyond every lane's reach
  /* verilator lint_off UNUSEDSIGNAL */
  sample_t [LANES*SPAN-1:0]      flat;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANE_STAGES-1:0][LANES-1:0][IQ_BITS-1:0] in_phase;
  logic [AHEAD-1:0]              primed;
  logic                          accept;
  logic [HILBERT_LATENCY-1:0]    valid;
  logic [SPAN-1:0]               stale_line;
  logic [LANE_STAGES-1:0]        span_stale;

  // The delay line has no reset and can hold samples from before it. Words
  // are refused for AHEAD clocks after reset, so neither a valid word nor the
  // lane 7 sample before it, which the detector differences against, reaches
  // back to those samples.
  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      primed <= '0;
      valid <= '0;
    end else begin
      primed <= {primed[AHEAD-2:0], 1'b1};
      valid <= {valid[HILBERT_LATENCY-2:0], accept};
    end
  end

  assign accept = smp_valid && primed[AHEAD-1];

  // Refused words enter the delay line as zeros, which pull the magnitude of
  // the words around them down. Where the refusal comes from a stopped port
  // B, that fall would look like the pulse's trailing edge, so no word whose
  // span holds a stale word leaves as valid.
  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      stale_line <= '0;
      span_stale <= '0;
    end else begin
      stale_line <= {stale_line[SPAN-2:0], smp_stale};
      span_stale <= {span_stale[LANE_STAGES-2:0], |stale_line};
    end
  end

  // shift the delay line, refused words enter as zeros
  always_ff @(posedge dp_clk) begin
    delay[0] <= accept ? smp_word : '0;
    for (int w = 1; w < SPAN; w++) delay[w] <= delay[w-1];
  end

  // flatten the line, earliest sample first
  for (genvar w = 0; w < SPAN; w++) begin : g_flat
    assign flat[LANES*w +: LANES] = delay[SPAN-1-w];
  end

  // quadrature, one filter per lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    hilbert_lane filter (
      .dp_clk     (dp_clk),
      .window     (flat[LANES*AHEAD + lane - REACH +: 2*REACH+1]),
      .quadrature (q_word[lane])
    );
  end

  // delay the in-phase part to match the filter
  always_ff @(posedge dp_clk) begin
    for (int lane = 0; lane < LANES; lane++)
      in_phase[0][lane] <= {delay[AHEAD][lane], 4'b0000};
    for (int s = 1; s < LANE_STAGES; s++) in_phase[s] <= in_phase[s-1];
  end

  assign i_word = in_phase[LANE_STAGES-1];
  assign iq_valid = valid[HILBERT_LATENCY-1] && !span_stale[LANE_STAGES-1];

endmodule
