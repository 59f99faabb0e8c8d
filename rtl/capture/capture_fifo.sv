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
  output logic                    b_stale
);

  localparam int ENTRIES = 8;

  typedef logic [3:0][CODE_BITS-1:0] entry_t;

  entry_t           storage [ENTRIES];
  logic [2:0]       lap_storage [ENTRIES];
  entry_t           write_code;
  logic [3:0]       write_copy [3];
  logic [3:0]       write_voted;
  logic [3:0]       write_gray;
  logic [3:0]       write_gray_seen;
  logic [3:0]       write_binary;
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

  // Corrections go uncounted, because every entry is rewritten eight clocks
  // later.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_flags;
  assign unused_flags = ^read_corrected;
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
