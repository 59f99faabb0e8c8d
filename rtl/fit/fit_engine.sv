// Fit engine

module fit_engine (
  input  logic               clk,
  input  logic               rst,

  input  logic               event_valid,
  input  logic               event_edge,
  input  logic               event_skipped,
  input  logic [31:0]        event_pulse,
  input  logic               event_parity,
  input  logic               event_uncorrectable,
  output logic               event_pop,

  input  logic [1:0]         owned,
  input  logic [10:0]        owned_count [2],
  input  logic [1:0]         owned_loss,
  input  logic [1:0]         owned_dropped,
  input  logic [1:0]         closed_seen,
  input  logic [1:0]         busy_seen,
  output logic [1:0]         grab,
  output logic [1:0]         release_buffer,

  input  logic [15:0]        band,
  input  logic [3:0]         smooth_log2,

  output logic               read_en,
  output logic               read_buffer,
  output logic [9:0]         read_addr,
  input  logic [35:0]        read_code [2],

  output logic               result_valid,
  input  logic               result_ready,
  output algedi_pkg::fit_result_t result,
  output logic               skipped_count,
  output logic               uncorrectable_count,
  output logic               idle
);

  import algedi_pkg::*;

  localparam logic [14:0] U_MIN = 15'd1024;
  localparam logic [14:0] U_MAX = 15'd25600;
  localparam logic [23:0] SETTLING_MAX = 24'hFFFFFF;
  localparam logic [10:0] SIGNIFICANCE_OFFSET = 11'd13;

  typedef enum logic [6:0] {
    IDLE, GRAB, P0_ISSUE, P0_DRAIN, P0_CHECK, SHORT_DIV,
    Q_START, Q_WAIT, PASS_ISSUE, PASS_DRAIN,
    E_DET1, E_DET2, E_NUMA1, E_NUMA2, E_NORMA, E_NORMD, E_SQ, E_DIV, E_KEY, E_NEXT, E_DECIDE, E_INSERT, E_PLACE, E_ADVANCE, E_CHOOSE, E_COARSE_END,
    F_DET1, F_DET2, F_NUMA1, F_NUMA2, F_NUMC1, F_NUMC2, F_DIVC, F_DIVA, F_AMP, F_OFFSET_MEAN, F_OFFSET_SUM, F_FREQ, F_SXX1, F_SXX2,
    F_SIGX, F_NORMX, F_NORMS, F_SIGLEN, F_SIGCMP, F_SIGDECIDE, F_MEAN, F_MEAN_DONE, F_MEAN_FREQ, F_MEAN_SUM, S_MEAN_OUT,
    L_NORM, L_SETUP, L_SQUARE, L_STEP,
    S_START, S_LOGB, S_LOGQ, S_DIV, S_DIVIDE, S_RESULT, S_CHECK, S_DECIDE,
    O_INIT, O_NEW, O_OLD, O_WAIT, O_SUM, O_EXCURSION, O_UPDATE, O_CHECK, O_DIV, O_DONE,
    FIN, OUT, OUT_WAIT, OUT_DONE, ARITH_WAIT
  } state_t;

  // Keep the state one-hot, indexed by the step names, so that its decode fits the sram_clk period.
  localparam int STATES = 78;

  logic [STATES-1:0] state;
  state_t            resume, log_return;

  function automatic logic [STATES-1:0] hot(state_t step);
    return STATES'(1) << step;
  endfunction

  assign idle = state[IDLE];

  // sequential arithmetic
  logic                arith_start, arith_busy, arith_clear, arith_negate, arith_overflow;
  logic [1:0]          arith_op;
  logic [99:0]         arith_a;
  logic [35:0]         arith_b;
  logic [111:0]        arith_dividend;
  logic [71:0]         arith_divisor;
  logic [6:0]          arith_steps;
  logic [103:0]        acc_magnitude;
  // the engine reads the low 72 bits; wider results pass through the registered magnitude
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [103:0] acc;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                acc_zero, acc_negative;
  logic [40:0]         quotient;
  logic [6:0]          norm_length;
  logic [63:0]         norm_mantissa;

  fit_arith arith (
    .clk(clk), .rst(rst), .start(arith_start), .op(arith_op), .clear(arith_clear), .negate(arith_negate),
    .operand_a(arith_a), .operand_b(arith_b), .dividend(arith_dividend), .divisor(arith_divisor), .divide_steps(arith_steps),
    .busy(arith_busy), .acc(acc), .acc_zero(acc_zero), .acc_negative(acc_negative), .acc_magnitude(acc_magnitude), .quotient(quotient), .overflow(arith_overflow),
    .length(norm_length), .mantissa(norm_mantissa)
  );

  localparam logic [1:0] OP_MAC = 2'd0;
  localparam logic [1:0] OP_DIV = 2'd1;
  localparam logic [1:0] OP_NORM = 2'd2;

  // block reader, four clocks from address to block: memory, code, decode, difference
  logic               read_first, read_slot;
  logic [2:0]         tag_valid, tag_first, tag_slot;
  logic               tag_buffer;
  logic [35:0]        code_q;
  // spare data bits are zero, and corrections on this path are left to the scrubber to count
  /* verilator lint_off UNUSEDSIGNAL */
  logic [28:0]        decoded;
  logic               decoded_corrected;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               decoded_bad;
  logic signed [20:0] block_raw;
  logic               raw_gate, raw_bad;
  logic signed [21:0] block_b;
  logic               block_gate, block_valid, block_slot, block_bad;
  logic signed [20:0] reference;
  logic               reference_found, reference_scan;

  secded_dec #(.DATA_BITS(29)) block_decoder (
    .code(code_q), .data(decoded), .corrected(decoded_corrected), .uncorrectable(decoded_bad)
  );

  // both differences at once, so the magnitude costs no second carry chain
  logic signed [21:0] below;
  logic [20:0]        above;
  logic [20:0]        block_magnitude;

  assign below = 22'(block_raw) - 22'(reference);
  assign above = 21'(reference) - 21'(block_raw);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tag_valid <= '0;
      tag_first <= '0;
      tag_slot <= '0;
      tag_buffer <= 1'b0;
      code_q <= '0;
      block_raw <= '0;
      raw_gate <= 1'b0;
      raw_bad <= 1'b0;
      block_b <= '0;
      block_magnitude <= '0;
      block_gate <= 1'b0;
      block_valid <= 1'b0;
      block_slot <= 1'b0;
      block_bad <= 1'b0;
      reference <= '0;
      reference_found <= 1'b0;
    end else begin
      tag_valid <= {tag_valid[1:0], read_en};
      tag_first <= {tag_first[1:0], read_en && read_first};
      tag_slot <= {tag_slot[1:0], read_slot};
      tag_buffer <= read_buffer;
      code_q <= read_code[tag_buffer];

      block_raw <= decoded[20:0];
      raw_gate <= decoded[21] && !decoded_bad;
      raw_bad <= tag_valid[1] && decoded_bad;

      // first gated block sets the reference during the sums pass
      block_valid <= tag_valid[2];
      block_slot <= tag_slot[2];
      block_bad <= raw_bad;
      block_gate <= raw_gate;
      if (reference_scan && tag_valid[2] && raw_gate && !reference_found) begin
        reference <= block_raw;
        reference_found <= 1'b1;
        block_b <= '0;
        block_magnitude <= '0;
      end else begin
        block_b <= below;
        block_magnitude <= below[21] ? above : below[20:0];
      end
      if (state[IDLE]) reference_found <= 1'b0;
    end
  end

  // pass datapath
  logic               pass_clear, pass_square;
  logic [23:0]        q_a, q_b;
  logic [33:0]        s1_a, s1_b;
  logic [57:0]        s2_a, s2_b;
  logic signed [55:0] y1_a, y1_b;
  logic [10:0]        pass_s0;
  logic signed [32:0] pass_y0;
  logic [52:0]        pass_yy;

  assign pass_clear = tag_first[2];

  fit_pass pass (
    .clk(clk), .rst(rst), .clear(pass_clear), .square(pass_square), .q_a(q_a), .q_b(q_b),
    .in_valid(block_valid), .in_slot(block_slot), .in_gate(block_gate), .in_b(block_b),
    .in_magnitude(block_magnitude),
    .s1_a(s1_a), .s1_b(s1_b), .s2_a(s2_a), .s2_b(s2_b), .y1_a(y1_a), .y1_b(y1_b),
    .s0(pass_s0), .y0(pass_y0), .yy(pass_yy)
  );

  // trial factor from u
  logic [14:0] decay_u;
  logic [23:0] decay_q;

  fit_decay decay (.clk(clk), .u(decay_u), .q(decay_q));

  // fit state
  localparam logic [1:0] PHASE_COARSE = 2'd0;
  localparam logic [1:0] PHASE_REFINE = 2'd1;
  localparam logic [1:0] PHASE_FINAL = 2'd2;

  logic                edge_now;
  logic                skipped_now;
  logic [31:0]         pulse_now;
  logic                parity_now;
  logic                uncorrectable_now;
  logic [10:0]         blocks;
  logic [10:0]         window;
  logic                clock_loss;
  logic [10:0]         s0;
  logic signed [32:0]  y0;
  logic [52:0]         yy;
  logic [31:0]         y0_magnitude;
  logic [1:0]          phase;
  logic [3:0]          pass_index;
  logic                basin_now;
  logic [14:0]         step, step_floor;
  logic [14:0]         u_a, u_b;
  logic                valid_a, valid_b;
  logic                slot;
  logic [11:0]         read_count;
  logic [3:0]          wait_count;
  logic [33:0]         s1_now;
  logic [57:0]         s2_now;
  logic signed [55:0]  y1_now;
  logic [71:0]         determinant;
  logic [71:0]         numerator_a;
  logic                numerator_a_negative;
  logic                numerator_c_negative;
  logic [6:0]          length_a, length_d;
  logic [23:0]         mantissa_a, mantissa_d;
  logic [23:0]         best_q;
  logic signed [41:0]  offset;
  logic signed [41:0]  amplitude;
  logic                amplitude_zero, amplitude_positive, smooth_over_window;
  logic [40:0]         amplitude_magnitude;
  logic signed [63:0]  freq_sum;
  logic [63:0]         sxx;
  logic [6:0]          length_x;
  logic [63:0]         mantissa_x;
  logic signed [11:0]  length_lhs;
  logic [7:0]          status;
  logic signed [31:0]  final_freq;
  logic [23:0]         settling;
  logic [15:0]         overshoot;
  logic [15:0]         band_now;
  logic [3:0]          smooth_now;

  // keys as {valid, exponent, mantissa}; an invalid key is below every key
  typedef logic [35:0] key_t;

  function automatic logic better(key_t a, key_t b);
    return a[35] && (!b[35] || $signed(a[34:25]) > $signed(b[34:25])
                     || (a[34:25] == b[34:25] && a[24:0] > b[24:0]));
  endfunction

  key_t        key;
  key_t        previous_key;
  logic [14:0] previous_u;
  logic        previous_rising;
  key_t        insert_key;
  logic [14:0] insert_u;
  key_t        basin_key [2];
  logic [14:0] basin_u [2];
  logic [1:0]  basin_exists;
  key_t        best_key;
  logic        key_up, key_down, key_gain, insert_first, insert_second, second_better;
  logic        determinant_ok, sxx_zero, length_above, length_equal, mantissa_above;
  logic        within_band, at_edge, overrun, worst_zero;
  logic        final_basin;
  logic        first_point;
  state_t      insert_return;

  assign first_point = (pass_index == 0) && !slot;

  // logarithm loop
  logic [99:0]         log_input;
  logic [31:0]         log_mantissa;
  logic [28:0]         log_fraction;
  logic [6:0]          log_length;
  logic [4:0]          log_steps;
  logic [36:0]         log_result;
  logic [36:0]         log_amplitude, log_band;
  logic [37:0]         log_ratio, log_decay;
  logic [55:0]         amplitude_scaled;
  logic [55:0]         y1_magnitude;
  logic                y1_negative;
  logic [31:0]         y0_magnitude_q;
  logic [10:0]         s0_offset;
  logic [32:0]         square_shifted;

  assign square_shifted = acc[63:31];

  // overshoot scan
  logic [10:0]         scan_n;
  logic signed [33:0]  scan_total;
  logic [11:0]         scan_gated;
  logic signed [59:0]  scan_worst;
  logic signed [59:0]  scan_excursion;
  logic signed [21:0]  scan_new_b, scan_old_b;
  logic                scan_new_gate, scan_old_gate;
  logic                scan_full;
  logic                worst_take;
  logic [10:0]         smooth_length;
  logic signed [59:0]  offset_scaled;

  // quotient bit length for the key: 23, 24 or 25
  logic [1:0]  quotient_length_extra;

  always_comb begin
    if (quotient[24]) quotient_length_extra = 2'd2;
    else if (quotient[23]) quotient_length_extra = 2'd1;
    else quotient_length_extra = 2'd0;
  end

  assign y0_magnitude = y0_magnitude_q;
  assign s1_now = slot ? s1_b : s1_a;
  assign s2_now = slot ? s2_b : s2_a;
  assign y1_now = slot ? y1_b : y1_a;

  function automatic logic [55:0] magnitude56(logic signed [55:0] value);
    return value[55] ? 56'(-value) : value;
  endfunction

  function automatic logic signed [31:0] saturate32(logic signed [63:0] value);
    if (value > 64'sd2147483647) return 32'sh7FFFFFFF;
    if (value < -64'sd2147483647) return -32'sd2147483647;
    return value[31:0];
  endfunction

  function automatic logic [40:0] limit41(logic [40:0] value, logic overflow);
    return (overflow || value[40]) ? 41'h0FFFFFFFFFF : value;
  endfunction

  // operand sources of the sequential arithmetic, chosen one clock ahead of the start
  typedef enum logic [3:0] {
    A_S2, A_S1, A_Y1, A_Y0, A_MANTISSA, A_ACC, A_DETERMINANT, A_YY, A_KEY, A_SXX, A_LOG_INPUT, A_LOG_MANTISSA
  } a_select_t;
  typedef enum logic [2:0] {B_S0, B_S1, B_Y0, B_MANTISSA, B_S0_OFFSET, B_LOG_MANTISSA} b_select_t;
  typedef enum logic [2:0] {X_MEAN, X_KEY, X_OFFSET, X_AMPLITUDE, X_LOG, X_OVERSHOOT} x_select_t;
  typedef enum logic [2:0] {D_S0, D_MANTISSA, D_DETERMINANT, D_LOG, D_AMPLITUDE} d_select_t;

  a_select_t a_select;
  b_select_t b_select;
  x_select_t x_select;
  d_select_t d_select;

  always_comb begin
    case (a_select)
      A_S2:           arith_a = 100'(s2_now);
      A_S1:           arith_a = 100'(s1_now);
      A_Y1:           arith_a = 100'(y1_magnitude);
      A_Y0:           arith_a = 100'(y0_magnitude);
      A_MANTISSA:     arith_a = 100'(mantissa_a);
      A_ACC:          arith_a = acc_magnitude[99:0];
      A_DETERMINANT:  arith_a = 100'(determinant);
      A_YY:           arith_a = 100'(yy);
      A_KEY:          arith_a = 100'(best_key[24:0]);
      A_SXX:          arith_a = 100'(sxx);
      A_LOG_INPUT:    arith_a = log_input;
      default:        arith_a = 100'(log_mantissa);
    endcase
    case (b_select)
      B_S0:           arith_b = 36'(s0);
      B_S1:           arith_b = 36'(s1_now);
      B_Y0:           arith_b = 36'(y0_magnitude);
      B_MANTISSA:     arith_b = 36'(mantissa_a);
      B_S0_OFFSET:    arith_b = 36'(s0_offset);
      default:        arith_b = 36'(log_mantissa);
    endcase
    case (x_select)
      X_MEAN:         arith_dividend = 112'(y0_magnitude) << 11;
      X_KEY:          arith_dividend = {acc[47:0], 64'd0};
      X_OFFSET:       arith_dividend = 112'(acc_magnitude) << 11;
      X_AMPLITUDE:    arith_dividend = 112'(numerator_a) << 35;
      X_LOG:          arith_dividend = 112'(log_ratio) << 5;
      default:        arith_dividend = 112'(scan_worst) << 15;
    endcase
    case (d_select)
      D_S0:           arith_divisor = 72'(s0);
      D_MANTISSA:     arith_divisor = 72'(mantissa_d);
      D_DETERMINANT:  arith_divisor = determinant;
      D_LOG:          arith_divisor = 72'(log_decay);
      default:        arith_divisor = 72'(amplitude_scaled);
    endcase
  end

  // issue a sequential arithmetic step and come back to next_state
  task automatic mac(input a_select_t a, input b_select_t b, input logic negative, input logic fresh,
                     input state_t next_state);
    arith_start <= 1'b1;
    arith_op <= OP_MAC;
    a_select <= a;
    b_select <= b;
    arith_negate <= negative;
    arith_clear <= fresh;
    resume <= next_state;
    state <= hot(ARITH_WAIT);
  endtask

  task automatic divide(input x_select_t x, input d_select_t d, input logic [6:0] steps, input state_t next_state);
    arith_start <= 1'b1;
    arith_op <= OP_DIV;
    x_select <= x;
    d_select <= d;
    arith_steps <= steps;
    resume <= next_state;
    state <= hot(ARITH_WAIT);
  endtask

  task automatic normalize(input a_select_t a, input state_t next_state);
    arith_start <= 1'b1;
    arith_op <= OP_NORM;
    a_select <= a;
    resume <= next_state;
    state <= hot(ARITH_WAIT);
  endtask

  // wide compares of held values, registered because the overshoot scan reads them several states later
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      amplitude_zero <= 1'b0;
      amplitude_positive <= 1'b0;
      smooth_over_window <= 1'b0;
    end else begin
      amplitude_zero <= amplitude == 0;
      amplitude_positive <= amplitude > 0;
      smooth_over_window <= smooth_length > window;
    end
  end

  // A finishing state only notes its outcome in a few flops. The result
  // registers are loaded in FIN from these alone, so their enables are one
  // state bit each and not the decode of every state that can finish.
  typedef enum logic [1:0] {SETTLE_ZERO, SETTLE_MAX, SETTLE_KEEP} settle_pick_t;

  logic [7:0]   fin_flags;
  settle_pick_t fin_settle;
  logic         fin_peak;
  logic [15:0]  peak_q;

  task automatic finish(input logic [7:0] flags, input settle_pick_t settle, input logic peak);
    fin_flags <= flags;
    fin_settle <= settle;
    fin_peak <= peak;
    state <= hot(FIN);
  endtask

  // The overshoot ratio, registered every clock. The quotient stays as O_DONE
  // left it until the next division starts, which is after FIN.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) peak_q <= '0;
    else peak_q <= (arith_overflow || quotient[40:16] != 0) ? 16'hFFFF : quotient[15:0];
  end

  // The buffer state of the edge under way, selected and registered every
  // clock. GRAB acts on it from its second clock, when it shows the edge
  // that IDLE picked, so the selects by edge_now stay out of its enables.
  logic        sel_owned, sel_loss, sel_dropped, sel_closed, sel_abandon, grab_settled;
  logic [10:0] sel_count;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sel_owned <= 1'b0;
      sel_loss <= 1'b0;
      sel_dropped <= 1'b0;
      sel_closed <= 1'b0;
      sel_abandon <= 1'b0;
      sel_count <= '0;
      grab_settled <= 1'b0;
    end else begin
      sel_owned <= owned[edge_now];
      sel_loss <= owned_loss[edge_now];
      sel_dropped <= owned_dropped[edge_now];
      sel_closed <= closed_seen[edge_now];
      sel_abandon <= !busy_seen[edge_now] && wait_count >= 4'd8;
      sel_count <= owned_count[edge_now];
      grab_settled <= state[GRAB];
    end
  end

  // Mark the edge when its event entry, its window or any trace word read for
  // it was uncorrectable. The mark is kept apart from the finishing states and
  // joins the status at the hand-over.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) uncorrectable_now <= 1'b0;
    else if (state[IDLE]) uncorrectable_now <= event_uncorrectable;
    else if ((state[P0_ISSUE] && sel_dropped) || block_bad) uncorrectable_now <= 1'b1;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state <= hot(IDLE);
      resume <= IDLE;
      log_return <= IDLE;
      arith_start <= 1'b0;
      arith_op <= OP_MAC;
      a_select <= A_S2;
      b_select <= B_S0;
      x_select <= X_MEAN;
      d_select <= D_S0;
      arith_negate <= 1'b0;
      arith_clear <= 1'b0;
      arith_steps <= '0;
      event_pop <= 1'b0;
      grab <= '0;
      release_buffer <= '0;
      read_en <= 1'b0;
      read_first <= 1'b0;
      read_slot <= 1'b0;
      read_buffer <= 1'b0;
      read_addr <= '0;
      reference_scan <= 1'b0;
      pass_square <= 1'b0;
      result_valid <= 1'b0;
      result <= '0;
      skipped_count <= 1'b0;
      uncorrectable_count <= 1'b0;
      edge_now <= 1'b0;
      skipped_now <= 1'b0;
      pulse_now <= '0;
      parity_now <= 1'b0;
      blocks <= '0;
      window <= '0;
      clock_loss <= 1'b0;
      s0 <= '0;
      y0 <= '0;
      yy <= '0;
      phase <= PHASE_COARSE;
      pass_index <= '0;
      basin_now <= 1'b0;
      step <= '0;
      step_floor <= '0;
      u_a <= '0;
      u_b <= '0;
      valid_a <= 1'b0;
      valid_b <= 1'b0;
      q_a <= '0;
      q_b <= '0;
      decay_u <= '0;
      slot <= 1'b0;
      read_count <= '0;
      wait_count <= '0;
      determinant <= '0;
      numerator_a <= '0;
      numerator_a_negative <= 1'b0;
      numerator_c_negative <= 1'b0;
      length_a <= '0;
      length_d <= '0;
      mantissa_a <= '0;
      mantissa_d <= '0;
      key <= '0;
      previous_key <= '0;
      previous_u <= '0;
      previous_rising <= 1'b0;
      insert_key <= '0;
      insert_u <= '0;
      basin_key[0] <= '0;
      basin_key[1] <= '0;
      basin_u[0] <= '0;
      basin_u[1] <= '0;
      basin_exists <= '0;
      best_key <= '0;
      key_up <= 1'b0;
      key_down <= 1'b0;
      key_gain <= 1'b0;
      insert_first <= 1'b0;
      insert_second <= 1'b0;
      second_better <= 1'b0;
      determinant_ok <= 1'b0;
      sxx_zero <= 1'b0;
      length_above <= 1'b0;
      length_equal <= 1'b0;
      mantissa_above <= 1'b0;
      within_band <= 1'b0;
      at_edge <= 1'b0;
      overrun <= 1'b0;
      worst_zero <= 1'b0;
      final_basin <= 1'b0;
      insert_return <= IDLE;
      best_q <= '0;
      offset <= '0;
      amplitude <= '0;
      amplitude_magnitude <= '0;
      freq_sum <= '0;
      sxx <= '0;
      length_x <= '0;
      mantissa_x <= '0;
      length_lhs <= '0;
      status <= '0;
      final_freq <= '0;
      settling <= '0;
      overshoot <= '0;
      fin_flags <= '0;
      fin_settle <= SETTLE_ZERO;
      fin_peak <= 1'b0;
      band_now <= '0;
      smooth_now <= '0;
      smooth_length <= '0;
      offset_scaled <= '0;
      log_input <= '0;
      log_mantissa <= '0;
      log_fraction <= '0;
      log_length <= '0;
      log_steps <= '0;
      log_result <= '0;
      log_amplitude <= '0;
      log_band <= '0;
      log_ratio <= '0;
      log_decay <= '0;
      amplitude_scaled <= '0;
      y1_magnitude <= '0;
      y1_negative <= 1'b0;
      y0_magnitude_q <= '0;
      s0_offset <= '0;
      scan_n <= '0;
      scan_total <= '0;
      scan_gated <= '0;
      scan_worst <= '0;
      scan_excursion <= '0;
      worst_take <= 1'b0;
      scan_new_b <= '0;
      scan_old_b <= '0;
      scan_new_gate <= 1'b0;
      scan_old_gate <= 1'b0;
      scan_full <= 1'b0;
    end else begin
      arith_start <= 1'b0;
      event_pop <= 1'b0;
      grab <= '0;
      release_buffer <= '0;
      read_en <= 1'b0;
      read_first <= 1'b0;
      skipped_count <= 1'b0;
      uncorrectable_count <= block_bad && reference_scan;
      second_better <= better(basin_key[1], basin_key[0]);
      y0_magnitude_q <= y0[32] ? 32'(-y0) : y0[31:0];
      y1_magnitude <= magnitude56(y1_now);
      y1_negative <= y1_now[55];
      s0_offset <= s0 + SIGNIFICANCE_OFFSET;

      unique case (1'b1)
        // take the oldest edge
        state[IDLE]: begin
          final_freq <= '0;
          if (wait_count != 4'hF) wait_count <= wait_count + 4'd1;
          // the queue head, registered three times, needs four clocks to show a pop
          if (event_valid && wait_count >= 4'd4) begin
            wait_count <= '0;
            edge_now <= event_edge;
            skipped_now <= event_skipped;
            pulse_now <= event_pulse;
            parity_now <= event_parity;
            band_now <= band;
            smooth_now <= smooth_log2;
            smooth_length <= 11'd1 << smooth_log2;
            state <= hot(GRAB);
          end
        end

        state[GRAB]: begin
          if (wait_count != 4'hF) wait_count <= wait_count + 4'd1;
          blocks <= '0;
          if (skipped_now) begin
            skipped_count <= 1'b1;
            finish(8'(1 << FIT_NOT_FITTED), SETTLE_ZERO, 1'b0);
          end else if (!grab_settled) begin
            // the selects show the previous edge in the first clock
          end else if (sel_owned) begin
            window <= sel_count;
            clock_loss <= sel_loss;
            read_buffer <= edge_now;
            read_count <= '0;
            reference_scan <= 1'b1;
            pass_square <= 1'b1;
            state <= hot(P0_ISSUE);
          end else if (sel_closed) begin
            grab[edge_now] <= 1'b1;
          end else if (sel_abandon) begin
            // window abandoned by a datapath reset without a seal
            skipped_count <= 1'b1;
            finish(8'(1 << FIT_NOT_FITTED), SETTLE_ZERO, 1'b0);
          end
        end

        // sums pass: S0, Y0, YY and the reference block
        state[P0_ISSUE]: begin
          if (read_count == 12'(window)) begin
            wait_count <= '0;
            state <= hot(P0_DRAIN);
          end else begin
            read_en <= 1'b1;
            read_first <= (read_count == 0);
            read_slot <= 1'b0;
            read_addr <= read_count[9:0];
            read_count <= read_count + 12'd1;
          end
        end

        state[P0_DRAIN]: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'd11) state <= hot(P0_CHECK);
        end

        state[P0_CHECK]: begin
          reference_scan <= 1'b0;
          s0 <= (window == 0) ? 11'd0 : pass_s0;
          y0 <= pass_y0;
          yy <= pass_yy;
          blocks <= (window == 0) ? 11'd0 : pass_s0;
          phase <= PHASE_COARSE;
          pass_index <= '0;
          basin_exists <= '0;
          previous_key <= '0;
          if (window == 0 || pass_s0 == 0) finish(8'(1 << FIT_SHORT_WINDOW), SETTLE_ZERO, 1'b0);
          else if (pass_s0 < 11'd8) begin
            status <= 8'(1 << FIT_SHORT_WINDOW);
            state <= hot(SHORT_DIV);
          end
          else state <= hot(Q_START);
        end

        state[SHORT_DIV]: divide(X_MEAN, D_S0, 7'd112, F_MEAN_FREQ);

        // trial factors of the next pass
        state[Q_START]: begin
          case (phase)
            PHASE_COARSE: begin
              u_a <= 15'd1024 + {pass_index[2:0], 12'd0};
              u_b <= 15'd3072 + {pass_index[2:0], 12'd0};
              valid_a <= 1'b1;
              valid_b <= (pass_index < 4'd6);
              decay_u <= 15'd1024 + {pass_index[2:0], 12'd0};
            end
            PHASE_REFINE: begin
              u_a <= basin_u[basin_now] - step;
              u_b <= basin_u[basin_now] + step;
              valid_a <= basin_u[basin_now] >= step_floor;
              decay_u <= basin_u[basin_now] - step;
            end
            default: begin
              u_a <= basin_u[final_basin];
              valid_a <= 1'b1;
              valid_b <= 1'b0;
              decay_u <= basin_u[final_basin];
              best_key <= basin_key[final_basin];
            end
          endcase
          wait_count <= '0;
          state <= hot(Q_WAIT);
        end

        state[Q_WAIT]: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'd0) begin
            decay_u <= u_b;
            if (phase == PHASE_REFINE) valid_b <= (u_b <= U_MAX);
          end
          if (wait_count == 4'd5) q_a <= decay_q;
          if (wait_count == 4'd6) begin
            q_b <= decay_q;
            read_count <= '0;
            pass_square <= 1'b0;
            state <= hot(PASS_ISSUE);
          end
        end

        // trial pass, each block read for slot A then slot B
        state[PASS_ISSUE]: begin
          if (read_count == {window, 1'b0}) begin
            wait_count <= '0;
            state <= hot(PASS_DRAIN);
          end else begin
            read_en <= 1'b1;
            read_first <= (read_count == 0);
            read_slot <= read_count[0];
            read_addr <= read_count[10:1];
            read_count <= read_count + 12'd1;
          end
        end

        state[PASS_DRAIN]: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'd11) begin
            slot <= 1'b0;
            if (phase == PHASE_FINAL) begin
              best_q <= q_a;
              state <= hot(F_DET1);
            end else begin
              if (valid_a) state <= hot(E_DET1);
              else state <= hot(E_NEXT);
            end
          end
        end

        // trial key: (numerator_a^2 / determinant) as exponent and mantissa
        state[E_DET1]: mac(A_S2, B_S0, 1'b0, 1'b1, E_DET2);
        state[E_DET2]: mac(A_S1, B_S1, 1'b1, 1'b0, E_NUMA1);

        state[E_NUMA1]: begin
          determinant <= acc[71:0];
          if (acc_zero || acc_negative) begin
            key <= '0;
            state <= hot(E_NEXT);
          end else begin
            mac(A_Y1, B_S0, y1_negative, 1'b1, E_NUMA2);
          end
        end

        state[E_NUMA2]: mac(A_Y0, B_S1, !y0[32], 1'b0, E_NORMA);

        state[E_NORMA]: begin
          if (acc_zero) begin
            key <= '0;
            state <= hot(E_NEXT);
          end else begin
            normalize(A_ACC, E_NORMD);
          end
        end

        state[E_NORMD]: begin
          length_a <= norm_length;
          mantissa_a <= norm_mantissa[63:40];
          normalize(A_DETERMINANT, E_SQ);
        end

        state[E_SQ]: begin
          length_d <= norm_length;
          mantissa_d <= norm_mantissa[63:40];
          mac(A_MANTISSA, B_MANTISSA, 1'b0, 1'b1, E_DIV);
        end

        state[E_DIV]: divide(X_KEY, D_MANTISSA, 7'd48, E_KEY);

        state[E_KEY]: begin
          key <= {1'b1, 10'(2 * length_a) - 10'(length_d) + 10'(23 + quotient_length_extra),
                  quotient[24:0] << (2'd2 - quotient_length_extra)};
          state <= hot(E_NEXT);
        end

        // scan: track local maxima; refinement: move the basin centre
        state[E_NEXT]: begin
          key_up <= better(key, previous_key);
          key_down <= better(previous_key, key);
          key_gain <= better(key, basin_key[basin_now]);
          state <= hot(E_DECIDE);
        end

        state[E_DECIDE]: begin
          state <= hot(E_ADVANCE);
          if (slot ? valid_b : valid_a) begin
            if (phase == PHASE_COARSE) begin
              previous_key <= key;
              previous_u <= slot ? u_b : u_a;
              previous_rising <= first_point || !key_down;
              if (!first_point && previous_rising && !key_up) begin
                insert_key <= previous_key;
                insert_u <= previous_u;
                insert_return <= E_ADVANCE;
                state <= hot(E_INSERT);
              end
            end else if (key_gain) begin
              basin_key[basin_now] <= key;
              basin_u[basin_now] <= slot ? u_b : u_a;
            end
          end
        end

        // keep the two highest local maxima, the earlier one first on a tie
        state[E_INSERT]: begin
          insert_first <= !basin_exists[0] || better(insert_key, basin_key[0]);
          insert_second <= !basin_exists[1] || better(insert_key, basin_key[1]);
          state <= hot(E_PLACE);
        end

        state[E_PLACE]: begin
          if (insert_first) begin
            basin_key[0] <= insert_key;
            basin_u[0] <= insert_u;
            basin_key[1] <= basin_key[0];
            basin_u[1] <= basin_u[0];
            basin_exists <= {basin_exists[0], 1'b1};
          end else if (insert_second) begin
            basin_key[1] <= insert_key;
            basin_u[1] <= insert_u;
            basin_exists[1] <= 1'b1;
          end
          state <= hot(insert_return);
        end

        state[E_ADVANCE]: begin
          if (!slot && valid_b) begin
            slot <= 1'b1;
            state <= hot(E_DET1);
          end else if (phase == PHASE_COARSE) begin
            if (pass_index == 4'd6) begin
              state <= hot(E_COARSE_END);
            end else begin
              pass_index <= pass_index + 4'd1;
              state <= hot(Q_START);
            end
          end else if (!basin_now && basin_exists[1]) begin
            basin_now <= 1'b1;
            state <= hot(Q_START);
          end else begin
            basin_now <= 1'b0;
            pass_index <= pass_index + 4'd1;
            step <= step >> 1;
            step_floor <= U_MIN + (step >> 1);
            if (pass_index == 4'd8) begin
              phase <= PHASE_FINAL;
              state <= hot(E_CHOOSE);
            end else begin
              state <= hot(Q_START);
            end
          end
        end

        state[E_CHOOSE]: begin
          final_basin <= basin_exists[1] && second_better;
          state <= hot(Q_START);
        end

        state[E_COARSE_END]: begin
          phase <= PHASE_REFINE;
          pass_index <= '0;
          step <= 15'd1024;
          step_floor <= U_MIN + 15'd1024;
          basin_now <= 1'b0;
          state <= hot(Q_START);
          if (previous_rising) begin
            insert_key <= previous_key;
            insert_u <= previous_u;
            insert_return <= Q_START;
            state <= hot(E_INSERT);
          end
        end

        // final offset and amplitude at the chosen factor, sums of the final pass in slot A
        state[F_DET1]: mac(A_S2, B_S0, 1'b0, 1'b1, F_DET2);
        state[F_DET2]: mac(A_S1, B_S1, 1'b1, 1'b0, F_NUMA1);

        state[F_NUMA1]: begin
          determinant <= acc[71:0];
          determinant_ok <= !acc_zero && !acc_negative;
          mac(A_Y1, B_S0, y1_negative, 1'b1, F_NUMA2);
        end

        state[F_NUMA2]: mac(A_Y0, B_S1, !y0[32], 1'b0, F_NUMC1);

        state[F_NUMC1]: begin
          numerator_a <= acc_magnitude[71:0];
          numerator_a_negative <= acc_negative;
          mac(A_S2, B_Y0, y0[32], 1'b1, F_NUMC2);
        end

        state[F_NUMC2]: mac(A_Y1, B_S1, !y1_negative, 1'b0, F_DIVC);

        state[F_DIVC]: begin
          numerator_c_negative <= acc_negative;
          if (!determinant_ok) begin
            amplitude <= '0;
            amplitude_magnitude <= '0;
            resume <= F_OFFSET_MEAN;
            state <= hot(F_MEAN);
          end else begin
            divide(X_OFFSET, D_DETERMINANT, 7'd112, F_DIVA);
          end
        end

        state[F_DIVA]: begin
          offset <= numerator_c_negative ? -42'(limit41(quotient, arith_overflow)) : 42'(limit41(quotient, arith_overflow));
          divide(X_AMPLITUDE, D_DETERMINANT, 7'd112, F_AMP);
        end

        state[F_AMP]: begin
          amplitude_magnitude <= limit41(quotient, arith_overflow);
          amplitude <= numerator_a_negative ? -42'(limit41(quotient, arith_overflow)) : 42'(limit41(quotient, arith_overflow));
          freq_sum <= (64'(reference) <<< 11) + 64'(offset);
          state <= hot(F_FREQ);
        end

        state[F_OFFSET_MEAN]: begin
          offset <= y0[32] ? -42'(quotient) : 42'(quotient);
          state <= hot(F_OFFSET_SUM);
        end

        state[F_OFFSET_SUM]: begin
          freq_sum <= (64'(reference) <<< 11) + 64'(offset);
          state <= hot(F_FREQ);
        end

        state[F_FREQ]: begin
          final_freq <= saturate32(freq_sum);
          within_band <= amplitude_magnitude <= (41'(band_now) << 11);
          at_edge <= (basin_u[final_basin] == U_MIN) || (basin_u[final_basin] == U_MAX);
          offset_scaled <= 60'(offset) <<< smooth_now;
          state <= hot(F_SXX1);
        end

        state[F_SXX1]: mac(A_YY, B_S0, 1'b0, 1'b1, F_SXX2);
        state[F_SXX2]: mac(A_Y0, B_Y0, 1'b1, 1'b0, F_SIGX);

        state[F_SIGX]: begin
          sxx <= acc[63:0];
          sxx_zero <= acc_zero;
          if (at_edge) begin
            finish(8'((1 << FIT_SEARCH_EDGE) | (1 << FIT_NO_SETTLING)), SETTLE_MAX, 1'b0);
          end else if (!best_key[35]) begin
            resume <= F_MEAN_DONE;
            state <= hot(F_MEAN);
          end else begin
            mac(A_KEY, B_S0_OFFSET, 1'b0, 1'b1, F_NORMX);
          end
        end

        state[F_NORMX]: normalize(A_ACC, F_NORMS);

        state[F_NORMS]: begin
          length_x <= norm_length;
          mantissa_x <= norm_mantissa;
          normalize(A_SXX, F_SIGLEN);
        end

        state[F_SIGLEN]: begin
          length_lhs <= 12'(length_x) + 12'($signed(best_key[34:25])) - 12'sd53;
          state <= hot(F_SIGCMP);
        end

        // exact test of X * 2^(exponent - 53) >= Sxx on normalized forms
        state[F_SIGCMP]: begin
          length_above <= length_lhs > $signed(12'(norm_length));
          length_equal <= length_lhs == $signed(12'(norm_length));
          mantissa_above <= mantissa_x >= norm_mantissa;
          state <= hot(F_SIGDECIDE);
        end

        state[F_SIGDECIDE]: begin
          if (sxx_zero || length_above || (length_equal && mantissa_above)) begin
            state <= hot(S_START);
          end else begin
            resume <= F_MEAN_DONE;
            state <= hot(F_MEAN);
          end
        end

        state[F_MEAN]: divide(X_MEAN, D_S0, 7'd112, resume);

        state[F_MEAN_DONE]: begin
          status <= 8'(1 << FIT_NO_SETTLING);
          state <= hot(F_MEAN_FREQ);
        end

        state[F_MEAN_FREQ]: begin
          offset <= y0[32] ? -42'(quotient) : 42'(quotient);
          state <= hot(F_MEAN_SUM);
        end

        state[F_MEAN_SUM]: begin
          freq_sum <= (64'(reference) <<< 11) + 64'(offset);
          state <= hot(S_MEAN_OUT);
        end

        state[S_MEAN_OUT]: begin
          final_freq <= saturate32(freq_sum);
          settling <= '0;
          overshoot <= '0;
          state <= hot(OUT);
        end

        // settling time from base-2 logarithms
        state[S_START]: begin
          if (within_band) begin
            settling <= '0;
            state <= hot(O_INIT);
          end else if (band_now == 0) begin
            settling <= SETTLING_MAX;
            state <= hot(S_CHECK);
          end else begin
            log_input <= 100'(amplitude_magnitude);
            log_return <= S_LOGB;
            state <= hot(L_NORM);
          end
        end

        state[S_LOGB]: begin
          log_amplitude <= log_result;
          log_input <= 100'(band_now) << 11;
          log_return <= S_LOGQ;
          state <= hot(L_NORM);
        end

        state[S_LOGQ]: begin
          log_band <= log_result;
          log_input <= 100'(best_q);
          log_return <= S_DIV;
          state <= hot(L_NORM);
        end

        state[S_DIV]: begin
          log_ratio <= 38'(log_amplitude) - 38'(log_band);
          log_decay <= 38'(37'd24 << 30) - 38'(log_result);
          state <= hot(S_DIVIDE);
        end

        state[S_DIVIDE]: divide(X_LOG, D_LOG, 7'd112, S_RESULT);

        state[S_RESULT]: begin
          settling <= (arith_overflow || quotient[40:24] != 0) ? SETTLING_MAX : quotient[23:0];
          state <= hot(S_CHECK);
        end

        // a curve that stays outside the band over the whole window never settles
        state[S_CHECK]: begin
          overrun <= 35'(settling) > {19'd0, window, 5'd0};
          state <= hot(S_DECIDE);
        end

        state[S_DECIDE]: begin
          if (overrun) finish(8'(1 << FIT_NO_SETTLING), SETTLE_KEEP, 1'b0);
          else state <= hot(O_INIT);
        end

        // log2 by repeated squaring
        state[L_NORM]: normalize(A_LOG_INPUT, L_SETUP);

        state[L_SETUP]: begin
          log_length <= norm_length;
          log_mantissa <= norm_mantissa[63:32];
          log_fraction <= '0;
          log_steps <= 5'd30;
          state <= hot(L_SQUARE);
        end

        state[L_SQUARE]: mac(A_LOG_MANTISSA, B_LOG_MANTISSA, 1'b0, 1'b1, L_STEP);

        state[L_STEP]: begin
          log_fraction <= {log_fraction[27:0], square_shifted[32]};
          log_mantissa <= square_shifted[32] ? square_shifted[32:1] : square_shifted[31:0];
          log_steps <= log_steps - 5'd1;
          if (log_steps == 5'd1) begin
            log_result <= {log_length - 7'd1, log_fraction[28:0], square_shifted[32]};
            state <= hot(log_return);
          end else begin
            state <= hot(L_SQUARE);
          end
        end

        // overshoot of the smoothed trace beyond the final value
        state[O_INIT]: begin
          scan_n <= '0;
          scan_total <= '0;
          scan_gated <= '0;
          scan_worst <= '0;
          worst_take <= 1'b0;
          if (amplitude_zero || smooth_over_window) finish(8'(1 << FIT_OK), SETTLE_KEEP, 1'b0);
          else state <= hot(O_NEW);
        end

        state[O_NEW]: begin
          if (worst_take) scan_worst <= scan_excursion;
          worst_take <= 1'b0;
          read_en <= 1'b1;
          read_slot <= 1'b0;
          read_addr <= scan_n[9:0];
          state <= hot(O_OLD);
        end

        state[O_OLD]: begin
          read_en <= (scan_n >= smooth_length);
          read_addr <= 10'(scan_n - smooth_length);
          wait_count <= '0;
          state <= hot(O_WAIT);
        end

        state[O_WAIT]: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'd3) begin
            scan_new_b <= block_b;
            scan_new_gate <= block_gate;
          end
          if (wait_count == 4'd4) begin
            scan_old_b <= (scan_n >= smooth_length) ? block_b : '0;
            scan_old_gate <= (scan_n >= smooth_length) && block_gate;
            state <= hot(O_SUM);
          end
        end

        state[O_SUM]: begin
          scan_total <= scan_total + 34'(scan_new_b) - 34'(scan_old_b);
          scan_gated <= scan_gated + 12'(scan_new_gate) - 12'(scan_old_gate);
          scan_full <= (scan_n >= smooth_length - 11'd1);
          state <= hot(O_EXCURSION);
        end

        state[O_EXCURSION]: begin
          scan_excursion <= amplitude_positive ? offset_scaled - (60'(scan_total) <<< 11)
                                            : (60'(scan_total) <<< 11) - offset_scaled;
          scan_full <= scan_full && (scan_gated == 12'(smooth_length));
          state <= hot(O_UPDATE);
        end

        state[O_UPDATE]: begin
          // Load the new worst a state later, so the 60-bit compare ends
          // at one flop instead of enabling the whole register.
          worst_take <= scan_full && scan_excursion > scan_worst;
          scan_n <= scan_n + 11'd1;
          if (scan_n + 11'd1 == window) state <= hot(O_CHECK);
          else state <= hot(O_NEW);
        end

        state[O_CHECK]: begin
          // a pending worst is above the held one, which is never negative
          if (worst_take) scan_worst <= scan_excursion;
          worst_take <= 1'b0;
          worst_zero <= !worst_take && (scan_worst <= 0);
          amplitude_scaled <= 56'(amplitude_magnitude) << smooth_now;
          state <= hot(O_DIV);
        end

        state[O_DIV]: begin
          if (worst_zero) finish(8'(1 << FIT_OK), SETTLE_KEEP, 1'b0);
          else divide(X_OVERSHOOT, D_AMPLITUDE, 7'd112, O_DONE);
        end

        state[O_DONE]: finish(8'(1 << FIT_OK), SETTLE_KEEP, 1'b1);

        state[FIN]: begin
          status <= fin_flags;
          if (fin_settle == SETTLE_ZERO) settling <= '0;
          else if (fin_settle == SETTLE_MAX) settling <= SETTLING_MAX;
          overshoot <= fin_peak ? peak_q : 16'd0;
          state <= hot(OUT);
        end

        // hand the result over, then free the edge and its buffer
        state[OUT]: begin
          result_valid <= 1'b1;
          // fields in declaration order: pulse, edge, status, final_freq, settling, overshoot, blocks, parity
          result <= {pulse_now, edge_now,
                     status | ((clock_loss && !skipped_now) ? 8'(1 << FIT_CLOCK_LOSS) : 8'd0)
                            | (uncorrectable_now ? 8'(1 << FIT_UNCORRECTABLE) : 8'd0),
                     final_freq, settling, overshoot, blocks, parity_now};
          state <= hot(OUT_WAIT);
        end

        state[OUT_WAIT]: begin
          if (result_ready) begin
            result_valid <= 1'b0;
            state <= hot(OUT_DONE);
          end
        end

        state[OUT_DONE]: begin
          event_pop <= 1'b1;
          if (!skipped_now && status != 8'(1 << FIT_NOT_FITTED)) release_buffer[edge_now] <= 1'b1;
          clock_loss <= 1'b0;
          wait_count <= '0;
          state <= hot(IDLE);
        end

        state[ARITH_WAIT]: begin
          if (!arith_start && !arith_busy) state <= hot(resume);
        end

        default: state <= hot(IDLE);
      endcase
    end
  end

endmodule
