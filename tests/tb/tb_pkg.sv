// Testbench shared state and helpers
`timescale 1ps/1ps

package tb_pkg;

  // run directory and log files
  string run_dir = ".";
  int    log_file = 0;
  int    error_count = 0;

  // progress of the ADC stream, shared by the models
  longint play_index = -1;
  bit     play_done = 1'b0;
  bit     requests_done = 1'b0;
  bit     requests_finished = 1'b0;
  longint play_start_ps = -1;
  int     retrains = 0;

  // counts kept by the PHY model
  int     record_packets = 0;
  int     expect_packets = -1;
  int     response_packets = 0;
  longint last_frame_ps = 0;

  // time at which a transmit reset cut a frame on the pins
  longint tx_cut_ps = -1;

  // attempts of a register request before it counts as unanswered
  int     request_attempts = 3;

  // scheduled stimulus, sorted by file sample index
  longint event_at [$];
  string  event_kind [$];
  longint event_arg0 [$];
  longint event_arg1 [$];
  longint event_arg2 [$];

  // register requests, at < 0 means before the samples start
  longint request_at [$];
  string  request_kind [$];
  int     request_seq [$];
  int     request_op [$];
  int     request_addr [$];
  longint request_data [$];
  int     request_check [$];

  function automatic void note(string text);
    $display("TB %0t ps %s", $time, text);
    if (log_file != 0) $fdisplay(log_file, "%0d %s", $time, text);
  endfunction

  function automatic void error(string text);
    error_count++;
    $display("TB ERROR %0t ps %s", $time, text);
    if (log_file != 0) $fdisplay(log_file, "%0d ERROR %s", $time, text);
  endfunction

  function automatic string path(string name);
    return {run_dir, "/", name};
  endfunction

  // Ethernet FCS, reflected CRC-32
  function automatic logic [31:0] crc32(const ref byte unsigned data [$], input int first, input int count);
    logic [31:0] crc = 32'hFFFFFFFF;
    for (int index = first; index < first + count; index++) begin
      crc ^= 32'(data[index]);
      for (int step = 0; step < 8; step++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // register request check, CRC-16/CCITT-FALSE
  function automatic logic [15:0] crc16(const ref byte unsigned data [$]);
    logic [15:0] crc = 16'hFFFF;
    foreach (data[index]) begin
      crc ^= {data[index], 8'h00};
      for (int step = 0; step < 8; step++) crc = crc[15] ? (crc << 1) ^ 16'h1021 : crc << 1;
    end
    return crc;
  endfunction

  // ones' complement sum of 16-bit words
  function automatic logic [31:0] ones_sum(const ref byte unsigned data [$], input int first, input int count, input logic [31:0] start);
    logic [31:0] sum = start;
    for (int index = 0; index < count; index += 2) begin
      sum += {16'h0, data[first + index], (index + 1 < count) ? data[first + index + 1] : 8'h00};
    end
    while (sum[31:16] != 0) sum = {16'h0, sum[15:0]} + {16'h0, sum[31:16]};
    return sum;
  endfunction

  function automatic string hex_bytes(const ref byte unsigned data [$], input int first, input int count);
    string text = "";
    for (int index = first; index < first + count; index++) text = {text, $sformatf("%02x", data[index])};
    return text;
  endfunction

  function automatic void put16(ref byte unsigned data [$], input int value);
    data.push_back(8'(value >> 8));
    data.push_back(8'(value));
  endfunction

  function automatic void put32(ref byte unsigned data [$], input longint value);
    put16(data, int'(value >> 16) & 16'hFFFF);
    put16(data, int'(value) & 16'hFFFF);
  endfunction

  function automatic int get16(const ref byte unsigned data [$], input int first);
    return {data[first], data[first + 1]};
  endfunction

  // split "a,b,c" into integers
  function automatic void parse_list(string text, ref int values [$]);
    int start = 0;
    values.delete();
    for (int index = 0; index <= text.len(); index++) begin
      if (index == text.len() || text.getc(index) == ",") begin
        if (index > start) values.push_back(text.substr(start, index - 1).atoi());
        start = index + 1;
      end
    end
  endfunction

endpackage
