// SPI configuration flash model
`timescale 1ps/1ps

module tb_flash (
  input  logic csn,
  input  logic mosi,
  output logic miso
);

  localparam longint BUSY_PS = 20_000_000;
  localparam longint SCK_PERIOD_PS = 80_000;

  logic [7:0] memory [int];
  logic [7:0] command = '0;
  logic [7:0] shift_in = '0;
  logic [7:0] shift_out = '1;
  int         bits = 0;
  int         bytes = 0;
  logic [23:0] address = '0;
  bit         write_enable = 1'b0;
  longint     busy_until = 0;
  int         log_file = 0;

  // protection and timing that the checks hold the updater to
  logic [23:0] golden_end = 24'h40_0000;
  longint     busy_ps = BUSY_PS;
  longint     sck_period_ps = SCK_PERIOD_PS;
  bit         hide_busy = 1'b0;
  logic       sck_idle = 1'b0;
  longint     last_rise_ps = -1;
  int         idle_errors = 0;
  int         period_errors = 0;
  bit         golden_reported = 1'b0;

  initial begin
    int plant;
    miso = 1'b1;

    // Move every limit with +flash_plant=1, so that each check below must fire
    // on an updater that obeys the real ones.
    if ($value$plusargs("flash_plant=%d", plant) && plant != 0) begin
      golden_end = 24'h40_0200;
      busy_ps = 1_000_000_000;
      hide_busy = 1'b1;
      sck_period_ps = 100_000;
      sck_idle = 1'b1;
    end
    #1 log_file = $fopen(tb_pkg::path("flash.txt"), "w");
  end

  // unwritten bytes hold an earlier image, erased ones read 0xFF
  function automatic logic [7:0] old_byte(logic [23:0] at);
    return at[23:16] ^ at[15:8] ^ at[7:0] ^ 8'hA5;
  endfunction

  function automatic logic [7:0] read_byte(logic [23:0] at);
    return memory.exists(int'(at)) ? memory[int'(at)] : old_byte(at);
  endfunction

  function automatic logic [7:0] status();
    return {6'b0, write_enable, $time < busy_until && !hide_busy};
  endfunction

  always @(negedge csn) begin
    check_idle("low");
    bits = 0;
    bytes = 0;
    shift_out = '1;
    last_rise_ps = -1;
    golden_reported = 1'b0;
  end

  // mode 0: sample on the rising edge, shift out on the falling edge
  always @(posedge ecp5_sim_pkg::usrmclk_clock) begin
    if (!csn) begin
      check_period();
      shift_in = {shift_in[6:0], mosi};
      bits++;
      if (bits % 8 == 0) take_byte(shift_in);
    end
  end

  always @(negedge ecp5_sim_pkg::usrmclk_clock) begin
    if (!csn) begin
      miso = shift_out[7];
      shift_out = {shift_out[6:0], 1'b1};
    end
  end

  always @(posedge csn) begin
    if ($time > 0) check_idle("high");
    miso = 1'b1;
    if (bytes > 0 && (command == 8'h02 || command == 8'h20 || command == 8'hD8)) write_enable = 1'b0;
  end

  // check the clock idles low at both ends of a frame, as mode 0 needs
  task automatic check_idle(string level);
    if (ecp5_sim_pkg::usrmclk_clock !== sck_idle) begin
      idle_errors++;
      if (idle_errors <= 3)
        tb_pkg::error($sformatf("flash: SCK is %b when CS# goes %s, SPI mode 0 idles low", ecp5_sim_pkg::usrmclk_clock, level));
    end
  endtask

  // compare each SCK period inside a frame with 12.5 MHz, within 1 %
  task automatic check_period();
    longint period;
    if (last_rise_ps >= 0) begin
      period = $time - last_rise_ps;
      if (100 * period < 99 * sck_period_ps || 100 * period > 101 * sck_period_ps) begin
        period_errors++;
        if (period_errors <= 3)
          tb_pkg::error($sformatf("flash: SCK period of %0d ps, expected %0d ps", period, sck_period_ps));
      end
    end
    last_rise_ps = $time;
  endtask

  task automatic take_byte(logic [7:0] value);
    bytes++;
    if (bytes == 1) begin
      command = value;

      // a real part ignores everything but a status read while it writes
      if ($time < busy_until && value != 8'h05)
        tb_pkg::error($sformatf("flash: command 0x%02x while a program or erase is in progress", value));
      case (value)
        8'h9F: shift_out = 8'hEF;
        8'h05: shift_out = status();
        8'h06: write_enable = 1'b1;
        8'h04: write_enable = 1'b0;
        default: ;
      endcase
      $fdisplay(log_file, "%0d command 0x%02x", $time, value);
      return;
    end
    case (command)
      8'h9F: shift_out = bytes == 2 ? 8'h40 : 8'h18;
      8'h05: shift_out = status();
      8'h03, 8'h0B, 8'h02, 8'h20, 8'hD8: begin
        if (bytes <= 4) address = {address[15:0], value};
        if (bytes == 4) begin
          $fdisplay(log_file, "%0d command 0x%02x address 0x%06x", $time, command, address);
          if (command == 8'h20 || command == 8'hD8) erase(address, command == 8'h20 ? 4096 : 65536);
          if (command == 8'h03) shift_out = read_byte(address);
        end
        if (bytes > 4 && command == 8'h02) write_byte(address, 8'(bytes - 5), value);
        if (bytes >= 4 && command == 8'h03) shift_out = read_byte(address + 24'(bytes - 4));
        if (bytes >= 5 && command == 8'h0B) shift_out = read_byte(address + 24'(bytes - 5));
      end
      default: ;
    endcase
  endtask

  // page program wraps inside its 256-byte page, as the part does
  task automatic write_byte(logic [23:0] start, logic [7:0] offset, logic [7:0] value);
    logic [23:0] target;
    target = {start[23:8], start[7:0] + offset};
    if (!write_enable) begin
      tb_pkg::error("flash: page program without write enable");
      return;
    end
    if (target < golden_end) begin
      if (!golden_reported) tb_pkg::error($sformatf("flash: program at 0x%06x inside the golden image", target));
      golden_reported = 1'b1;
      return;
    end
    memory[int'(target)] = read_byte(target) & value;
    busy_until = $time + busy_ps;
  endtask

  task automatic erase(logic [23:0] at, int size);
    int first;
    if (!write_enable) begin
      tb_pkg::error("flash: erase without write enable");
      return;
    end
    first = int'(at) / size * size;
    if (first < int'(golden_end)) begin
      tb_pkg::error($sformatf("flash: erase at 0x%06x inside the golden image", at));
      return;
    end
    for (int offset = 0; offset < size; offset++) memory[first + offset] = 8'hFF;
    busy_until = $time + busy_ps;
  endtask

endmodule
