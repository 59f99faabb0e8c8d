// SECDED encoder in two stages
//
// The code word is that of secded_enc for the data taken at the last clock
// edge. The clock edge registers the data word and, for each check bit and
// for the overall parity, the parities of groups of up to four of the data
// bits it covers. The code word is formed from these registers without
// another register: each check bit is the parity of its group parities, and
// the overall parity is the parity of its own groups of data bits (the bits
// covered by an even number of check bits), so that no group parity reaches
// two bits of the code word. A single upset in any of the registers
// therefore changes one bit of the code word against the code of the word
// that was taken, and the decoder corrects it, as it would in a registered
// code word.

module secded_enc_staged #(
  parameter int DATA_BITS = 12,
  localparam int CHECK_BITS = secded_pkg::check_bits(DATA_BITS)
) (
  input  logic                            clk,
  input  logic [DATA_BITS-1:0]            data,
  output logic [DATA_BITS+CHECK_BITS:0]   code
);

  localparam int GROUP = 4;

  // data bits of parity row r: a check bit for r < CHECK_BITS, the overall
  // parity for r == CHECK_BITS
  function automatic logic [DATA_BITS-1:0] row_mask(int r);
    logic [DATA_BITS-1:0] mask, covered_odd, check;
    if (r < CHECK_BITS) return DATA_BITS'(secded_pkg::check_mask(DATA_BITS, r));
    covered_odd = '0;
    for (int c = 0; c < CHECK_BITS; c++) begin
      check = DATA_BITS'(secded_pkg::check_mask(DATA_BITS, c));
      covered_odd = covered_odd ^ check;
    end
    mask = ~covered_odd;
    return mask;
  endfunction

  // the members of row r's mask with rank GROUP * g to GROUP * g + GROUP - 1
  function automatic logic [DATA_BITS-1:0] group_mask(int r, int g);
    logic [DATA_BITS-1:0] mask, row;
    int rank;
    mask = '0;
    row = row_mask(r);
    rank = 0;
    for (int i = 0; i < DATA_BITS; i++) begin
      if (row[i]) begin
        if (rank / GROUP == g) mask[i] = 1'b1;
        rank++;
      end
    end
    return mask;
  endfunction

  function automatic int group_count(int r);
    logic [DATA_BITS-1:0] row;
    int members;
    row = row_mask(r);
    members = 0;
    for (int i = 0; i < DATA_BITS; i++) members += int'(row[i]);
    return (members + GROUP - 1) / GROUP;
  endfunction

  logic [DATA_BITS-1:0]  data_q;
  logic [CHECK_BITS:0]   parity;

  always_ff @(posedge clk) data_q <= data;

  for (genvar r = 0; r <= CHECK_BITS; r++) begin : g_row
    localparam int GROUPS = group_count(r);
    logic [GROUPS-1:0] part;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      localparam logic [DATA_BITS-1:0] MASK = group_mask(r, g);
      always_ff @(posedge clk) part[g] <= ^(data & MASK);
    end

    assign parity[r] = ^part;
  end

  assign code = {parity[CHECK_BITS], parity[CHECK_BITS-1:0], data_q};

endmodule
