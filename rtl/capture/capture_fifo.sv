// Port B sample FIFO

module capture_fifo
  import algedi_pkg::*;
#(
  parameter int SPACING = 1
) (
  input  logic                    adc_b_clk,
  input  logic                    adc_b_rst,
  input  logic [11:0][3:0]        b_bits,

  input  logic                    dp_clk,
  input  logic                    dp_rst,
  input  logic                    spacing_load,
  input  logic                    spacing_shift,
  input  logic signed [2:0]       shift_words,
  output logic [2:0]              write_seen,
  output logic [2:0]              fill,
  output logic [11:0][3:0]        b_raw,
  output logic [3:0]              b_uncorrectable,
  output logic                    b_stale,
  output logic                    slipped,
  output logic [2:0]              slip_copies,
  output logic [2:0]              b_slip_copies
);

  localparam int ENTRIES = 8;
  localparam int SETTLE_CLOCKS = 8;
  localparam int LEARN_CLOCKS = 512;
  localparam int ARM_MOVES = 63;

  // spacing watch in dp_clk
  typedef struct packed {
    logic       learning;
    logic       armed;
    logic       slipped;
    logic [9:0] count;
    logic [4:0] centre;
    logic       centre_again;
    logic       below_seen;
    logic       above_seen;
  } spacing_watch_t;

  // reader watch in adc_b_clk
  typedef struct packed {
    logic       armed;
    logic       slipped;
    logic [5:0] moves;
  } reader_watch_t;

  typedef logic [3:0][CODE_BITS-1:0] entry_t;

  entry_t           storage [ENTRIES];
  logic [2:0]       lap_storage [ENTRIES];
  entry_t           write_code;
  logic [3:0]       write_copy [3];
  logic [3:0]       write_voted;
  logic [3:0]       write_gray;
  logic [3:0]       write_gray_seen;
  logic [3:0]       write_binary;
  logic [3:0]       write_late_gray;
  logic [3:0]       write_late_seen;
  logic [3:0]       write_late_binary;
  logic [2:0][3:0]  write_history;
  logic             stalled;
  logic [3:0]       read_copy [3];
  logic [3:0]       read_voted;
  logic [3:0]       read_next;
  entry_t           read_entry;
  logic [2:0]       read_lap;
  logic             read_lap_expected;
  logic             read_stalled;
  logic [3:0][11:0] read_column;
  logic [11:0][3:0] read_word;
  logic [3:0]       read_corrected;
  logic [3:0]       read_uncorrectable;

  spacing_watch_t   watch_copy [3];
  spacing_watch_t   watch_voted;
  spacing_watch_t   watch_next;
  logic [3:0]       spacing_early;
  logic [3:0]       spacing_late;
  logic [4:0]       spacing_seen;
  logic             at_centre;
  logic             below;
  logic             above;
  logic             outside;
  logic             drifted;
  logic [2:0]       outside_history;
  logic             outside_twice;

  logic [3:0]       read_gray;
  logic [3:0]       read_gray_seen;
  logic [3:0]       read_binary;
  logic [2:0][3:0]  read_history;
  logic             reader_stalled;
  reader_watch_t    reader_copy [3];
  reader_watch_t    reader_voted;
  reader_watch_t    reader_next;
  logic [2:0]       reader_slip_seen;
  logic             reader_slipped;
  logic             reader_slipped_last;
  logic             reader_slip_rise;

  // encode one codeword per bit time, lane j in data bit j
  for (genvar q = 0; q < 4; q++) begin : g_encode
    logic [11:0] column;

    for (genvar lane = 0; lane < 12; lane++) begin : g_lane
      assign column[lane] = b_bits[lane][q];
    end

    secded_enc #(.DATA_BITS(ADC_BITS)) encoder (.data(column), .code(write_code[q]));
  end

  // write pointer, three copies voted in adc_b_clk
  assign write_voted = (write_copy[0] & write_copy[1]) | (write_copy[0] & write_copy[2]) |
                       (write_copy[1] & write_copy[2]);

  // Each entry keeps three copies of its lap bit, the top bit of the write
  // pointer, so a read that has passed a stopped writer is seen at once.
  always_ff @(posedge adc_b_clk) begin
    storage[write_voted[2:0]] <= write_code;
    lap_storage[write_voted[2:0]] <= {3{write_voted[3]}};
  end

  // Keep the copies apart, because synthesis would otherwise merge the three
  // identical registers into one.
  for (genvar copy = 0; copy < 3; copy++) begin : g_write_copy
    (* keep *)
    always_ff @(posedge adc_b_clk or posedge adc_b_rst) begin
      if (adc_b_rst) write_copy[copy] <= '0;
      else write_copy[copy] <= write_voted + 1'b1;
    end
  end

  always_ff @(posedge adc_b_clk or posedge adc_b_rst) begin
    if (adc_b_rst) write_gray <= '0;
    else write_gray <= (write_voted + 1'b1) ^ ((write_voted + 1'b1) >> 1);
  end

  // write pointer as seen in dp_clk
  sync_bits #(.WIDTH(4)) write_pointer_sync (.clk(dp_clk), .rst(dp_rst), .d(write_gray), .q(write_gray_seen));

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_binary
    assign write_binary[bit_index] = ^write_gray_seen[3:bit_index];
  end

  // The same pointer half a port B clock later, sampled beside it. The two
  // samples change at port phases half a clock apart, so their sum gives the
  // spacing in half clocks.
  always_ff @(negedge adc_b_clk or posedge adc_b_rst) begin
    if (adc_b_rst) write_late_gray <= '0;
    else write_late_gray <= write_gray;
  end

  sync_bits #(.WIDTH(4)) write_late_sync (.clk(dp_clk), .rst(dp_rst), .d(write_late_gray), .q(write_late_seen));

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_late_binary
    assign write_late_binary[bit_index] = ^write_late_seen[3:bit_index];
  end

  assign write_seen = write_binary[2:0];
  assign fill = write_binary[2:0] - read_voted[2:0];

  // Both ports run from one sample clock, so the sampled write pointer steps
  // in every clock or two. Four equal samples mean port B has stopped, and
  // one upset in the history cannot make four of them equal.
  always_ff @(posedge dp_clk) write_history <= {write_history[1:0], write_binary};

  assign stalled = write_binary == write_history[0] && write_history[0] == write_history[1]
                   && write_history[1] == write_history[2];

  // read pointer, three copies voted in dp_clk
  // The spacing is loaded from the sampled write pointer only while training;
  // afterwards both pointers advance once per clock and are never corrected
  // from a sampled fill, which can alternate by one at some port phases.
  assign read_voted = (read_copy[0] & read_copy[1]) | (read_copy[0] & read_copy[2]) |
                      (read_copy[1] & read_copy[2]);

  always_comb begin
    if (spacing_load) read_next = write_binary - 4'(SPACING);
    else if (spacing_shift) read_next = read_voted + 1'b1 - 4'(shift_words);
    else read_next = read_voted + 1'b1;
  end

  for (genvar copy = 0; copy < 3; copy++) begin : g_read_copy
    (* keep *)
    always_ff @(posedge dp_clk or posedge dp_rst) begin
      if (dp_rst) read_copy[copy] <= '0;
      else read_copy[copy] <= read_next;
    end
  end

  // Register the entry under the read pointer before decoding. The read
  // pointer copies sit near the training engine, across the die from the
  // storage, and this keeps the decoder out of that path.
  always_ff @(posedge dp_clk) begin
    read_entry <= storage[read_voted[2:0]];
    read_lap <= lap_storage[read_voted[2:0]];
    read_lap_expected <= read_voted[3];
    read_stalled <= stalled;
  end

  for (genvar q = 0; q < 4; q++) begin : g_decode
    secded_dec #(.DATA_BITS(ADC_BITS)) decoder (
      .code          (read_entry[q]),
      .data          (read_column[q]),
      .corrected     (read_corrected[q]),
      .uncorrectable (read_uncorrectable[q])
    );

    for (genvar lane = 0; lane < 12; lane++) begin : g_lane
      assign read_word[lane][q] = read_column[q][lane];
    end
  end

  // mark an entry of an earlier lap, or any entry once port B has stopped
  always_ff @(posedge dp_clk) begin
    b_raw <= read_word;
    b_uncorrectable <= read_uncorrectable;
    b_stale <= read_stalled || vote_bit(read_lap[0], read_lap[1], read_lap[2]) != read_lap_expected;
  end

  // A stop of either port clock shorter than the control copies' watchdog
  // shifts the spacing by the length of the stop, and only a training can
  // pair the ports again. The spacing seen through the two synchronized
  // write pointers, in half clocks, is learnt after each spacing change as
  // the one value or two neighbouring values it takes. A value outside them
  // in two of four clocks, or a stopped writer, latches the slip. A first
  // value that is not seen again, or three values, mean an upset or a stop
  // while learning, so the learning starts over.
  //
  // A drift of the port phase across the dp_clk edge that samples one of
  // the pointers moves the sum by one while the true spacing stays, so a
  // neighbour of a single learnt value joins the learnt pair. A stop of one
  // clock or more moves both samples and the sum by two, out of the pair.
  assign spacing_early = write_binary - read_voted;
  assign spacing_late = write_late_binary - read_voted;
  assign spacing_seen = 5'(spacing_early) + 5'(spacing_late);
  assign at_centre = spacing_seen == watch_voted.centre;
  assign below = spacing_seen == watch_voted.centre - 1'b1;
  assign above = spacing_seen == watch_voted.centre + 1'b1;
  assign outside = !(at_centre || (below && watch_voted.below_seen) || (above && watch_voted.above_seen));
  assign drifted = (below || above) && !watch_voted.below_seen && !watch_voted.above_seen;

  always_ff @(posedge dp_clk) outside_history <= {outside_history[1:0], outside};

  // The current value counts, so a neighbour just added to the pair cannot
  // latch the slip from the history it leaves behind.
  assign outside_twice = outside && outside_history != '0;

  assign watch_voted = (watch_copy[0] & watch_copy[1]) | (watch_copy[0] & watch_copy[2]) |
                       (watch_copy[1] & watch_copy[2]);

  always_comb begin
    watch_next = watch_voted;
    if (spacing_load || spacing_shift) begin
      watch_next = '0;
      watch_next.learning = 1'b1;
    end else if (watch_voted.learning) begin
      watch_next.count = watch_voted.count + 1'b1;
      if (watch_voted.count == 10'(SETTLE_CLOCKS)) begin
        watch_next.centre = spacing_seen;
      end else if (watch_voted.count > 10'(SETTLE_CLOCKS)) begin
        if (at_centre) watch_next.centre_again = 1'b1;
        if (below) watch_next.below_seen = 1'b1;
        if (above) watch_next.above_seen = 1'b1;
      end
      if (watch_voted.count == 10'(LEARN_CLOCKS - 1)) begin
        if (watch_voted.centre_again && !(watch_voted.below_seen && watch_voted.above_seen)) begin
          watch_next.learning = 1'b0;
          watch_next.armed = 1'b1;
        end else begin
          watch_next = '0;
          watch_next.learning = 1'b1;
        end
      end
    end else if (watch_voted.armed && outside_twice && drifted && !stalled && !reader_slip_rise) begin
      watch_next.below_seen = below;
      watch_next.above_seen = above;
    end else if (watch_voted.armed && (outside_twice || stalled || reader_slip_rise)) begin
      watch_next.slipped = 1'b1;
    end
  end

  for (genvar copy = 0; copy < 3; copy++) begin : g_watch_copy
    (* keep *)
    always_ff @(posedge dp_clk or posedge dp_rst) begin
      if (dp_rst) watch_copy[copy] <= '0;
      else watch_copy[copy] <= watch_next;
    end
  end

  assign slipped = watch_voted.slipped;

  // The control copies take each flop of the latch through a synchronizer of
  // their own and vote after it, because a vote ahead of a synchronizer could
  // glitch into it.
  for (genvar copy = 0; copy < 3; copy++) begin : g_watch_slip
    /* verilator lint_off UNUSEDSIGNAL */
    spacing_watch_t copy_state;
    /* verilator lint_on UNUSEDSIGNAL */

    assign copy_state = watch_copy[copy];
    assign slip_copies[copy] = copy_state.slipped;
  end

  // A stopped reader is seen from port B, because dp_clk itself stops. The
  // watch arms once the read pointer has moved, so a dp_clk domain still in
  // reset is not taken for a stop.
  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) read_gray <= '0;
    else read_gray <= read_next ^ (read_next >> 1);
  end

  sync_bits #(.WIDTH(4)) read_pointer_sync (.clk(adc_b_clk), .rst(adc_b_rst), .d(read_gray), .q(read_gray_seen));

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_read_binary
    assign read_binary[bit_index] = ^read_gray_seen[3:bit_index];
  end

  always_ff @(posedge adc_b_clk) read_history <= {read_history[1:0], read_binary};

  assign reader_stalled = read_binary == read_history[0] && read_history[0] == read_history[1]
                          && read_history[1] == read_history[2];

  assign reader_voted = (reader_copy[0] & reader_copy[1]) | (reader_copy[0] & reader_copy[2]) |
                        (reader_copy[1] & reader_copy[2]);

  always_comb begin
    reader_next = reader_voted;
    if (!reader_voted.armed) begin
      if (reader_stalled) reader_next.moves = '0;
      else if (read_binary != read_history[0]) reader_next.moves = reader_voted.moves + 1'b1;
      if (reader_voted.moves == 6'(ARM_MOVES)) reader_next.armed = 1'b1;
    end else if (reader_stalled) begin
      reader_next.slipped = 1'b1;
    end
  end

  for (genvar copy = 0; copy < 3; copy++) begin : g_reader_copy
    (* keep *)
    always_ff @(posedge adc_b_clk or posedge adc_b_rst) begin
      if (adc_b_rst) reader_copy[copy] <= '0;
      else reader_copy[copy] <= reader_next;
    end
  end


  // Each copy crosses on its own and is voted after, so one upset in a
  // synchronizer cannot latch a slip. Only the rise is taken, because a
  // dp_clk reset alone also stops the reader and is trained again without an
  // adc_b_clk reset.
  for (genvar copy = 0; copy < 3; copy++) begin : g_reader_slip
    /* verilator lint_off UNUSEDSIGNAL */
    reader_watch_t copy_state;
    /* verilator lint_on UNUSEDSIGNAL */

    assign copy_state = reader_copy[copy];
    assign b_slip_copies[copy] = copy_state.slipped;

    sync_bits reader_slip_sync (.clk(dp_clk), .rst(dp_rst), .d(copy_state.slipped), .q(reader_slip_seen[copy]));
  end

  assign reader_slipped = vote_bit(reader_slip_seen[0], reader_slip_seen[1], reader_slip_seen[2]);

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) reader_slipped_last <= 1'b0;
    else reader_slipped_last <= reader_slipped;
  end

  assign reader_slip_rise = reader_slipped && !reader_slipped_last;

  // Corrections go uncounted, because every entry is rewritten eight clocks
  // later.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_flags;
  assign unused_flags = ^read_corrected;
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
