// DP16KD model for the post-synthesis bench
`timescale 1ps/1ps

module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  parameter GSR = "ENABLED";
  parameter INIT_DATA = "STATIC";
  parameter WID = 0;
  parameter INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0;
  parameter INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0;
  parameter INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0;
  parameter INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0;
  parameter INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0;
  parameter INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0;
  parameter INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0;
  parameter INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0;
  parameter INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0;
  parameter INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0;
  parameter INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0;
  parameter INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0;
  parameter INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0;
  parameter INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0;
  parameter INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0;
  parameter INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0;

  // Port A writes 36 bits through DIA and DIB when it is 36 wide, and port B
  // then reads 36 bits onto DOA and DOB, as in PDPW16KD. Widths 1 to 4, the
  // output register and chip selects are not modelled and are reported.
  initial begin
    if (!(DATA_WIDTH_A inside {9, 18, 36}) || !(DATA_WIDTH_B inside {9, 18, 36}))
      ecp5_sim_pkg::misuse("DP16KD", $sformatf("data widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B));
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG" || CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      ecp5_sim_pkg::misuse("DP16KD", "output register or chip select decode is not modelled");
  end

  // contents, 1,024 words of two 9-bit bytes
  localparam logic [64 * 320 - 1:0] INIT = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
  };

  logic [17:0] memory [1024];

  initial
    for (int word = 0; word < 1024; word++)
      memory[word] = INIT[(word / 16) * 320 + (word % 16) * 20 +: 18];

  wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire        clock_a = CLKAMUX == "INV" ? !CLKA : CLKA;
  wire        clock_b = CLKBMUX == "INV" ? !CLKB : CLKB;
  wire        reset_a = RESETMODE == "ASYNC" ? RSTA : 1'b0;
  wire        reset_b = RESETMODE == "ASYNC" ? RSTB : 1'b0;
  logic [17:0] data_out_a = '0;
  logic [17:0] data_out_b = '0;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = data_out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = data_out_b;

  // word, byte enables and data of a write, all four bytes of a word pair
  function automatic logic [9:0] word_of(input logic [13:0] address, input int width);
    return width == 36 ? {address[13:5], 1'b0} : address[13:4];
  endfunction

  function automatic logic [3:0] enables_of(input logic [13:0] address, input int width);
    case (width)
      36: return address[3:0];
      18: return {2'b00, address[1:0]};
      default: return address[3] ? 4'b0010 : 4'b0001;
    endcase
  endfunction

  function automatic logic [35:0] merge(input logic [35:0] old, input logic [35:0] data, input logic [3:0] enables,
                                        input int width);
    logic [35:0] value = old;
    if (width == 9) data = {2{data[8:0], data[8:0]}};
    for (int lane = 0; lane < 4; lane++)
      if (enables[lane]) value[9 * lane +: 9] = data[9 * lane +: 9];
    return value;
  endfunction

  function automatic logic [17:0] read_of(input logic [35:0] pair, input logic [13:0] address, input int width);
    if (width == 9) return {9'b0, address[3] ? pair[17:9] : pair[8:0]};
    return pair[17:0];
  endfunction

  // port A
  always @(posedge clock_a or posedge reset_a) begin
    logic [9:0]  word;
    logic [35:0] pair;
    logic [35:0] written;
    word = word_of(address_a, DATA_WIDTH_A);
    pair = {memory[word | 10'd1], memory[word]};
    if (DATA_WIDTH_A != 36) pair = {18'b0, memory[word]};
    written = merge(pair, DATA_WIDTH_A == 36 ? {data_in_b, data_in_a} : {18'b0, data_in_a},
                    enables_of(address_a, DATA_WIDTH_A), DATA_WIDTH_A);
    if (RSTA) begin
      if (DATA_WIDTH_B != 36) data_out_a <= '0;
    end else if (CEA) begin
      if ((WEA || DATA_WIDTH_A == 36) && enables_of(address_a, DATA_WIDTH_A) != 0) begin
        memory[word] <= written[17:0];
        if (DATA_WIDTH_A == 36) memory[word | 10'd1] <= written[35:18];
        if (DATA_WIDTH_A != 36 && DATA_WIDTH_B != 36) begin
          if (WRITEMODE_A == "WRITETHROUGH") data_out_a <= read_of(written, address_a, DATA_WIDTH_A);
          else if (WRITEMODE_A == "READBEFOREWRITE") data_out_a <= read_of(pair, address_a, DATA_WIDTH_A);
        end
      end else if (DATA_WIDTH_A != 36 && DATA_WIDTH_B != 36) begin
        data_out_a <= read_of(pair, address_a, DATA_WIDTH_A);
      end
    end
  end

  // port B, which drives both outputs when it reads 36 bits
  always @(posedge clock_b or posedge reset_b) begin
    logic [9:0]  word;
    logic [35:0] pair;
    logic [35:0] written;
    word = word_of(address_b, DATA_WIDTH_B);
    pair = {memory[word | 10'd1], memory[word]};
    if (DATA_WIDTH_B != 36) pair = {18'b0, memory[word]};
    written = merge(pair, {18'b0, data_in_b}, enables_of(address_b, DATA_WIDTH_B), DATA_WIDTH_B);
    if (RSTB) begin
      data_out_b <= '0;
      if (DATA_WIDTH_B == 36) data_out_a <= '0;
    end else if (CEB) begin
      if (DATA_WIDTH_B == 36) begin
        data_out_a <= pair[17:0];
        data_out_b <= pair[35:18];
      end else if (WEB && DATA_WIDTH_A != 36 && enables_of(address_b, DATA_WIDTH_B) != 0) begin
        memory[word] <= written[17:0];
        if (WRITEMODE_B == "WRITETHROUGH") data_out_b <= read_of(written, address_b, DATA_WIDTH_B);
        else if (WRITEMODE_B == "READBEFOREWRITE") data_out_b <= read_of(pair, address_b, DATA_WIDTH_B);
      end else begin
        data_out_b <= read_of(pair, address_b, DATA_WIDTH_B);
      end
    end
  end

endmodule
