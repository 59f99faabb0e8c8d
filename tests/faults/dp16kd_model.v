// EBR behavioural model for netlist simulation

// The installed cell library declares DP16KD as a black box, so this model
// is read ahead of it. It covers the modes that synthesis maps to: widths 9,
// 18 and 36, no output register, chip select decode, byte enables on the
// low address bits. Any other setting stops the simulation. The contents are
// held as 1024 words of 18 bits, a 36-bit word taking two of them. The
// module keeps the cell's name and ports, the output enables matter only
// with an output register, so they go unused, and both ports write the one
// array, as the two ports of the cell do.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2,
  input  DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2,
  output DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2,
  input  DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2,
  output DOB1, DOB0
);
  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter [127:0] REGMODE_A = "NOREG";
  parameter [127:0] REGMODE_B = "NOREG";
  parameter [127:0] RESETMODE = "SYNC";
  parameter [127:0] ASYNC_RESET_RELEASE = "SYNC";
  parameter [127:0] CSDECODE_A = "0b000";
  parameter [127:0] CSDECODE_B = "0b000";
  parameter [127:0] WRITEMODE_A = "NORMAL";
  parameter [127:0] WRITEMODE_B = "NORMAL";
  parameter [127:0] CLKAMUX = "CLKA";
  parameter [127:0] CLKBMUX = "CLKB";
  parameter [127:0] GSR = "ENABLED";
  parameter [127:0] INIT_DATA = "STATIC";
  parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0;
  parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0;
  parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0;
  parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0;
  parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0;
  parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0;
  parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0;
  parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0;
  parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0;
  parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0;
  parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0;
  parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0;
  parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0;
  parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0;
  parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0;
  parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0;

  reg [17:0] storage [0:1023];

  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4,
                        DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4,
                        DIB3, DIB2, DIB1, DIB0};
  wire [2:0]  select_a = {CSA2, CSA1, CSA0};
  wire [2:0]  select_b = {CSB2, CSB1, CSB0};
  wire        clock_a = CLKAMUX == "INV" ? !CLKA : CLKA;
  wire        clock_b = CLKBMUX == "INV" ? !CLKB : CLKB;

  // CSDECODE is a string "0b" followed by three digits
  wire enable_a = select_a == {CSDECODE_A[16], CSDECODE_A[8], CSDECODE_A[0]};
  wire enable_b = select_b == {CSDECODE_B[16], CSDECODE_B[8], CSDECODE_B[0]};

  reg [17:0] out_a;
  reg [17:0] out_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2,
          DOA1, DOA0} = out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2,
          DOB1, DOB0} = out_b;

  integer word;
  reg [319:0] row;

  initial begin
    out_a = 18'd0;
    out_b = 18'd0;
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG"
        || !(DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18 || DATA_WIDTH_A == 36)
        || !(DATA_WIDTH_B == 9 || DATA_WIDTH_B == 18 || DATA_WIDTH_B == 36)
        || (DATA_WIDTH_A == 36) != (DATA_WIDTH_B == 36)) begin
      $display("DP16KD model: unsupported mode A %0d %s B %0d %s", DATA_WIDTH_A, REGMODE_A, DATA_WIDTH_B, REGMODE_B);
      $fatal(1, "DP16KD model: unsupported mode");
    end
    for (word = 0; word < 1024; word = word + 1) begin
      case (word / 16)
        'h00: row = INITVAL_00; 'h01: row = INITVAL_01; 'h02: row = INITVAL_02; 'h03: row = INITVAL_03;
        'h04: row = INITVAL_04; 'h05: row = INITVAL_05; 'h06: row = INITVAL_06; 'h07: row = INITVAL_07;
        'h08: row = INITVAL_08; 'h09: row = INITVAL_09; 'h0A: row = INITVAL_0A; 'h0B: row = INITVAL_0B;
        'h0C: row = INITVAL_0C; 'h0D: row = INITVAL_0D; 'h0E: row = INITVAL_0E; 'h0F: row = INITVAL_0F;
        'h10: row = INITVAL_10; 'h11: row = INITVAL_11; 'h12: row = INITVAL_12; 'h13: row = INITVAL_13;
        'h14: row = INITVAL_14; 'h15: row = INITVAL_15; 'h16: row = INITVAL_16; 'h17: row = INITVAL_17;
        'h18: row = INITVAL_18; 'h19: row = INITVAL_19; 'h1A: row = INITVAL_1A; 'h1B: row = INITVAL_1B;
        'h1C: row = INITVAL_1C; 'h1D: row = INITVAL_1D; 'h1E: row = INITVAL_1E; 'h1F: row = INITVAL_1F;
        'h20: row = INITVAL_20; 'h21: row = INITVAL_21; 'h22: row = INITVAL_22; 'h23: row = INITVAL_23;
        'h24: row = INITVAL_24; 'h25: row = INITVAL_25; 'h26: row = INITVAL_26; 'h27: row = INITVAL_27;
        'h28: row = INITVAL_28; 'h29: row = INITVAL_29; 'h2A: row = INITVAL_2A; 'h2B: row = INITVAL_2B;
        'h2C: row = INITVAL_2C; 'h2D: row = INITVAL_2D; 'h2E: row = INITVAL_2E; 'h2F: row = INITVAL_2F;
        'h30: row = INITVAL_30; 'h31: row = INITVAL_31; 'h32: row = INITVAL_32; 'h33: row = INITVAL_33;
        'h34: row = INITVAL_34; 'h35: row = INITVAL_35; 'h36: row = INITVAL_36; 'h37: row = INITVAL_37;
        'h38: row = INITVAL_38; 'h39: row = INITVAL_39; 'h3A: row = INITVAL_3A; 'h3B: row = INITVAL_3B;
        'h3C: row = INITVAL_3C; 'h3D: row = INITVAL_3D; 'h3E: row = INITVAL_3E; default: row = INITVAL_3F;
      endcase
      storage[word] = row[(word % 16) * 20 +: 18];
    end
  end

  // One edge of one port: the read sees the old contents, and the write
  // lands after every read of the same edge, as two ports on one clock do.
  task access(input integer width, input [13:0] address, input [17:0] low, input [17:0] high, input write,
              input through, output [17:0] data_low, output [17:0] data_high);
    reg [9:0]  index;
    reg [17:0] word_low, word_high;
    begin
      index = width == 36 ? {address[13:5], 1'b0} : address[13:4];
      word_low = storage[index];
      word_high = storage[index | 10'd1];
      data_low = width == 9 ? {9'd0, address[3] ? word_low[17:9] : word_low[8:0]} : word_low;
      data_high = word_high;
      if (write) begin
        if (width == 9) begin
          if (address[3]) word_low[17:9] = low[8:0];
          else word_low[8:0] = low[8:0];
        end else begin
          if (address[0]) word_low[8:0] = low[8:0];
          if (address[1]) word_low[17:9] = low[17:9];
          if (width == 36 && address[2]) word_high[8:0] = high[8:0];
          if (width == 36 && address[3]) word_high[17:9] = high[17:9];
        end
        storage[index] <= word_low;
        if (width == 36) storage[index | 10'd1] <= word_high;
        if (through) begin
          data_low = width == 9 ? {9'd0, low[8:0]} : word_low;
          data_high = word_high;
        end
      end
    end
  endtask

  reg [17:0] low_a, high_a, low_b, high_b;

  // the output latch reset is modelled at the clock edge only
  always @(posedge RSTA or posedge RSTB) begin
    if (RESETMODE == "ASYNC") $fatal(1, "DP16KD model: asynchronous output reset is not modelled");
  end

  // write log for choosing upset words: +log_memory
  reg log_writes = 1'b0;

  // only the clean netlist of a pair logs, to keep the log short
  initial begin
    string path;
    path = $sformatf("%m");
    log_writes = $test$plusargs("log_memory");
    for (int i = 0; i + 7 <= path.len(); i++) if (path.substr(i, i + 6) == "faulty.") log_writes = 1'b0;
  end

  // optional window of the log: +log_from and +log_to in ns
  real log_from = 0.0, log_to = 1.0e12;

  initial begin
    void'($value$plusargs("log_from=%f", log_from));
    void'($value$plusargs("log_to=%f", log_to));
  end

  always @(posedge clock_a) begin
    if (log_writes && CEA && enable_a && WEA && $realtime >= log_from && $realtime <= log_to)
      $display("WRITE %m %0d %0.1f", DATA_WIDTH_A == 36 ? {address_a[13:5], 1'b0} : address_a[13:4], $realtime);
  end

  always @(posedge clock_b) begin
    if (log_writes && CEB && enable_b && WEB && DATA_WIDTH_B != 36 && $realtime >= log_from && $realtime <= log_to)
      $display("WRITE %m %0d %0.1f", address_b[13:4], $realtime);
  end

  // Reads go to the log as runs, one line for each word read on consecutive
  // clocks of one port with its first and last read, because some ports read
  // on every clock. A 36-bit read is logged at its even word.
  reg        run_open_a = 1'b0, run_open_b = 1'b0;
  reg [9:0]  run_word_a, run_word_b;
  real       run_first_a, run_last_a, run_first_b, run_last_b;

  wire       read_a = CEA && enable_a && DATA_WIDTH_A != 36 && !(WEA && WRITEMODE_A == "NORMAL");
  wire       read_b = CEB && enable_b && (DATA_WIDTH_B == 36 || !(WEB && WRITEMODE_B == "NORMAL"));
  wire [9:0] word_a = address_a[13:4];
  wire [9:0] word_b = DATA_WIDTH_B == 36 ? {address_b[13:5], 1'b0} : address_b[13:4];

  always @(posedge clock_a) begin
    if (log_writes && run_open_a && (!read_a || word_a != run_word_a || $realtime > log_to)) begin
      $display("READ %m %0d %0.1f %0.1f", run_word_a, run_first_a, run_last_a);
      run_open_a = 1'b0;
    end
    if (log_writes && read_a && $realtime >= log_from && $realtime <= log_to) begin
      if (!run_open_a) begin
        run_word_a = word_a;
        run_first_a = $realtime;
      end
      run_open_a = 1'b1;
      run_last_a = $realtime;
    end
  end

  always @(posedge clock_b) begin
    if (log_writes && run_open_b && (!read_b || word_b != run_word_b || $realtime > log_to)) begin
      $display("READ %m %0d %0.1f %0.1f", run_word_b, run_first_b, run_last_b);
      run_open_b = 1'b0;
    end
    if (log_writes && read_b && $realtime >= log_from && $realtime <= log_to) begin
      if (!run_open_b) begin
        run_word_b = word_b;
        run_first_b = $realtime;
      end
      run_open_b = 1'b1;
      run_last_b = $realtime;
    end
  end

  always @(posedge clock_a) begin
    if (CEA && enable_a) begin
      access(DATA_WIDTH_A, address_a, data_a, data_b, WEA, WRITEMODE_A == "WRITETHROUGH", low_a, high_a);
      if (DATA_WIDTH_A != 36 && !(WEA && WRITEMODE_A == "NORMAL")) out_a <= low_a;
    end
    if (RSTA && DATA_WIDTH_A != 36) out_a <= 18'd0;
  end

  // in the 36-bit mode port A writes and port B reads both halves
  always @(posedge clock_b) begin
    if (CEB && enable_b) begin
      access(DATA_WIDTH_B, address_b, data_b, data_b, DATA_WIDTH_B == 36 ? 1'b0 : WEB,
             WRITEMODE_B == "WRITETHROUGH", low_b, high_b);
      if (DATA_WIDTH_B == 36) begin
        out_a <= low_b;
        out_b <= high_b;
      end else if (!(WEB && WRITEMODE_B == "NORMAL")) begin
        out_b <= low_b;
      end
    end
    if (RSTB) begin
      out_b <= 18'd0;
      if (DATA_WIDTH_B == 36) out_a <= 18'd0;
    end
  end

endmodule
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on MULTIDRIVEN */
/* verilator lint_on DECLFILENAME */
