// Ethernet readout testbench

`timescale 1ps / 1ps

module tb_eth_readout;
  import algedi_pkg::*;

  typedef logic [7:0] bytes_t[$];

  localparam logic [47:0] LOCAL_MAC = 48'h02_00_A1_DE_00_01;
  localparam logic [31:0] LOCAL_IP = 32'hC0A8_010A;
  localparam logic [47:0] DEST_MAC = 48'h02_00_00_00_00_99;
  localparam logic [31:0] DEST_IP = 32'hC0A8_0114;
  localparam logic [15:0] DEST_PORT = 16'd41001;
  localparam logic [47:0] PEER_MAC = 48'h02_00_00_00_00_77;
  localparam logic [31:0] PEER_IP = 32'hC0A8_014D;
  localparam logic [15:0] PEER_PORT = 16'd50123;
  localparam logic [4:0]  PHY_ADDRESS = 5'd3;

  // clocks, the two Ethernet clocks slightly apart
  logic eth_tx_clk = 0, eth_rx_clk = 0, sram_clk = 0, ctrl_clk = 0;
  always #4000 eth_rx_clk = !eth_rx_clk;
  always #4003 eth_tx_clk = !eth_tx_clk;
  always #5000 sram_clk = !sram_clk;
  always #10000 ctrl_clk = !ctrl_clk;

  logic eth_tx_rst = 1, eth_rx_rst = 1, sram_rst = 1, ctrl_rst = 1;

  logic [7:0]  rx_data = 8'h00;
  logic        rx_dv = 0, rx_er = 0;
  logic [7:0]  tx_data;
  logic        tx_en, tx_er;
  logic        mdc, mdio_out, mdio_oe, phy_reset_n;
  logic        mdio_in;
  logic        rec_valid = 0, rec_ready, rec_last = 0;
  logic [31:0] rec_data = '0;
  logic [15:0] rec_bytes = '0;
  net_word_t   net_a, net_b, net_c;
  logic        req_valid;
  reg_req_t    req;
  logic        rsp_valid = 0;
  logic [31:0] rsp_data = '0;
  logic [7:0]  rsp_status = '0;
  logic [15:0] sent_gray, dropped_gray, fifo_corrected_gray, fifo_uncorrectable_gray;
  logic [15:0] buffer_uncorrectable_gray;

  eth_readout #(
    .PHY_ADDRESS    (PHY_ADDRESS),
    .PHY_RESET_LOG2 (6),
    .MDIO_POLL_LOG2 (8)
  ) dut (.*);

  // settings: copy C disagrees in the destination IP, the vote hides it
  net_settings_t settings_a, settings_b, settings_c;
  logic [7:0]    net_count = '0;

  initial begin
    settings_a = '{local_mac: LOCAL_MAC, local_ip: LOCAL_IP, dest_mac: DEST_MAC, dest_ip: DEST_IP, dest_port: DEST_PORT};
    settings_b = settings_a;
    settings_c = settings_a;
    settings_c.dest_ip = 32'h0A00_0001;
  end

  // send each copy's settings a byte every eight ctrl_clk cycles, as the copies do
  function automatic net_word_t net_word_of(net_settings_t settings, logic [4:0] index);
    logic [NET_BYTES-1:0][7:0] bytes;
    bytes = settings;
    return '{index: index, data: index < 5'(NET_BYTES) ? bytes[5'(NET_BYTES - 1) - index] : 8'd0};
  endfunction

  always @(posedge ctrl_clk or posedge ctrl_rst) begin
    if (ctrl_rst) begin
      net_count <= '0;
      {net_a, net_b, net_c} <= '0;
    end else begin
      net_count <= net_count + 8'd1;
      net_a <= net_word_of(settings_a, net_count[7:3]);
      net_b <= net_word_of(settings_b, net_count[7:3]);
      net_c <= net_word_of(settings_c, net_count[7:3]);
    end
  end

  // checks and the planted wrong expectation
  int break_id = 0;
  int failures = 0;
  int checks = 0;

  // end a run with a planted expectation at its first failure
  function automatic void stop_on_planted();
    if (break_id != 0) $fatal(1, "eth: FAILED with the planted expectation");
  endfunction

  function automatic void check_value(int id, string what, longint got, longint expected);
    checks++;
    if (id == break_id) expected = expected + 1;
    if (got != expected) begin
      failures++;
      $display("FAIL check %0d %s: got %0d expected %0d", id, what, got, expected);
      stop_on_planted();
    end else begin
      $display("ok   check %0d %s", id, what);
    end
  endfunction

  // reference CRCs and checksums
  function automatic logic [31:0] crc32(bytes_t data);
    logic [31:0] crc = '1;
    foreach (data[i]) begin
      crc ^= {24'd0, data[i]};
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic logic [15:0] crc16(bytes_t data);
    logic [15:0] crc = 16'hFFFF;
    foreach (data[i]) begin
      crc ^= {data[i], 8'd0};
      for (int b = 0; b < 8; b++) crc = crc[15] ? (crc << 1) ^ 16'h1021 : crc << 1;
    end
    return crc;
  endfunction

  function automatic logic [15:0] ones_sum(bytes_t data);
    logic [31:0] sum = 0;
    for (int i = 0; i < data.size(); i += 2)
      sum += {data[i], (i + 1 < data.size()) ? data[i + 1] : 8'h00};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return ~sum[15:0];
  endfunction

  function automatic void put(ref bytes_t data, input logic [63:0] value, input int count);
    for (int i = count - 1; i >= 0; i--) data.push_back(value[8 * i +: 8]);
  endfunction

  function automatic void append(ref bytes_t data, input bytes_t tail);
    foreach (tail[i]) data.push_back(tail[i]);
  endfunction

  // frame builders
  function automatic bytes_t ethernet(logic [47:0] dest, logic [47:0] source, logic [15:0] kind, bytes_t body);
    bytes_t frame;
    put(frame, dest, 6);
    put(frame, source, 6);
    put(frame, kind, 2);
    append(frame, body);
    return frame;
  endfunction

  function automatic bytes_t ipv4(logic [7:0] protocol, logic [31:0] source, logic [31:0] dest,
                                  logic [15:0] ident, logic [15:0] flags, logic [7:0] ttl, bytes_t body);
    bytes_t header;
    put(header, 16'h4500, 2);
    put(header, 16'(20 + body.size()), 2);
    put(header, ident, 2);
    put(header, flags, 2);
    put(header, {ttl, protocol}, 2);
    put(header, 16'h0000, 2);
    put(header, source, 4);
    put(header, dest, 4);
    {header[10], header[11]} = ones_sum(header);
    append(header, body);
    return header;
  endfunction

  function automatic bytes_t udp(logic [15:0] source, logic [15:0] dest, bytes_t body);
    bytes_t datagram;
    put(datagram, source, 2);
    put(datagram, dest, 2);
    put(datagram, 16'(8 + body.size()), 2);
    put(datagram, 16'h0000, 2);
    append(datagram, body);
    return datagram;
  endfunction

  function automatic bytes_t icmp_echo(logic [7:0] kind, logic [15:0] ident, logic [15:0] seq, bytes_t payload);
    bytes_t message;
    put(message, {kind, 8'h00}, 2);
    put(message, 16'h0000, 2);
    put(message, ident, 2);
    put(message, seq, 2);
    append(message, payload);
    {message[2], message[3]} = ones_sum(message);
    return message;
  endfunction

  function automatic bytes_t arp(logic [15:0] oper, logic [47:0] sha, logic [31:0] spa, logic [47:0] tha, logic [31:0] tpa);
    bytes_t body;
    put(body, 64'h0001_0800_0604_0000 | {48'd0, oper}, 8);
    put(body, sha, 6);
    put(body, spa, 4);
    put(body, tha, 6);
    put(body, tpa, 4);
    return body;
  endfunction

  function automatic bytes_t request(logic [7:0] op, logic [15:0] seq, logic [15:0] addr, logic [31:0] data, int check_error);
    bytes_t body, covered;
    logic [15:0] check;
    put(covered, op, 1);
    put(covered, addr, 2);
    put(covered, data, 4);
    check = crc16(covered) ^ 16'(check_error);
    put(body, 16'hA1DE, 2);
    put(body, 8'h10, 1);
    put(body, op, 1);
    put(body, seq, 2);
    put(body, addr, 2);
    put(body, data, 4);
    put(body, check, 2);
    return body;
  endfunction

  function automatic bytes_t response(logic [7:0] op, logic [15:0] seq, logic [15:0] addr, logic [31:0] data, logic [7:0] status);
    bytes_t body;
    put(body, 16'hA1DE, 2);
    put(body, 8'h11, 1);
    put(body, op, 1);
    put(body, seq, 2);
    put(body, addr, 2);
    put(body, data, 4);
    put(body, status, 1);
    put(body, 8'h00, 1);
    return body;
  endfunction

  // pad to 60 bytes and append the FCS
  function automatic bytes_t with_fcs(bytes_t frame);
    bytes_t padded = frame;
    logic [31:0] fcs;
    while (padded.size() < 60) padded.push_back(8'h00);
    fcs = crc32(padded);
    for (int i = 0; i < 4; i++) padded.push_back(fcs[8 * i +: 8]);
    return padded;
  endfunction

  function automatic bytes_t reply_frame(logic [7:0] protocol, bytes_t body);
    return with_fcs(ethernet(PEER_MAC, LOCAL_MAC, 16'h0800, ipv4(protocol, LOCAL_IP, PEER_IP, 16'h0000, 16'h4000, 8'd64, body)));
  endfunction

  function automatic bytes_t record_frame(bytes_t payload);
    return with_fcs(ethernet(DEST_MAC, LOCAL_MAC, 16'h0800,
                    ipv4(8'd17, LOCAL_IP, DEST_IP, 16'h0000, 16'h4000, 8'd64, udp(16'd41001, DEST_PORT, payload))));
  endfunction

  function automatic bytes_t pattern(int count, int seed);
    bytes_t data;
    for (int i = 0; i < count; i++) data.push_back(8'((i * 7 + seed * 13 + (i >> 3)) & 8'hFF));
    return data;
  endfunction

  // sample packet payload with sign-extended 12-bit samples
  function automatic bytes_t sample_packet(logic [31:0] pulse, logic [15:0] index, int count, int seed);
    bytes_t body;
    put(body, 32'hA1DE_0200, 4);
    put(body, pulse, 4);
    put(body, {index, 16'(count)}, 4);
    put(body, 32'h0000_0000, 4);
    for (int i = 0; i < count; i++) begin
      logic [11:0] sample = 12'(i * 37 + seed * 101);
      put(body, {{4{sample[11]}}, sample}, 2);
    end
    return body;
  endfunction

  // error bytes of the frames that the checks expect to be aborted
  int aborted_errors = 0;

  // take the next frame and report the first byte sent with tx_er and the bytes after it
  int error_first, error_after;

  task automatic take_errors();
    int slot;
    for (int wait_cycles = 0; wait_cycles < 40000 && captured_count == taken; wait_cycles++) @(posedge eth_tx_clk);
    error_first = -2;
    error_after = -1;
    if (captured_count == taken) return;
    slot = taken % 32;
    taken++;
    error_first = captured_error_first[slot];
    error_after = captured_length[slot] - captured_error_bytes[slot] - (error_first < 0 ? 0 : error_first);
  endtask

  // PHY receive side: in-band status between frames, link up at 1000 Mb/s full duplex
  logic link = 1'b1;
  logic sending = 1'b0;

  always @(negedge eth_rx_clk) if (!sending) rx_data <= link ? 8'hDD : 8'h00;

  task automatic phy_send(bytes_t frame, int fcs_error, int data_error);
    bytes_t line_bytes = with_fcs(frame);
    if (fcs_error != 0) line_bytes[line_bytes.size() - 1] ^= 8'h01;
    sending = 1'b1;
    @(negedge eth_rx_clk);
    for (int i = 0; i < 7; i++) begin
      rx_dv <= 1'b1;
      rx_data <= 8'h55;
      @(negedge eth_rx_clk);
    end
    rx_data <= 8'hD5;
    @(negedge eth_rx_clk);
    foreach (line_bytes[i]) begin
      rx_data <= line_bytes[i];
      rx_er <= (data_error != 0 && i == 20);
      @(negedge eth_rx_clk);
    end
    rx_dv <= 1'b0;
    rx_er <= 1'b0;
    rx_data <= link ? 8'hDD : 8'h00;
    repeat (12) @(negedge eth_rx_clk);
    sending = 1'b0;
  endtask

  // PHY transmit side: collect frames, check preamble, FCS and gap
  logic [7:0] captured [32][2048];
  int         captured_length [32];
  int         captured_gap [32];
  int         captured_error_first [32];
  int         captured_error_bytes [32];
  int         captured_count = 0;
  int         taken = 0;
  int         wire_errors = 0;
  int         in_frame = 0;
  int         idle_run = 1000;

  always @(negedge eth_tx_clk) begin
    if (tx_en) begin
      if (in_frame == 0) begin
        captured_gap[captured_count % 32] = idle_run;
        captured_error_first[captured_count % 32] = -1;
        captured_error_bytes[captured_count % 32] = 0;
      end
      if (tx_er) begin
        if (captured_error_first[captured_count % 32] < 0) begin
          $display("     transmit error in frame %0d from byte %0d at %0t", captured_count, in_frame, $time);
          captured_error_first[captured_count % 32] = in_frame;
        end
        captured_error_bytes[captured_count % 32]++;
        wire_errors++;
      end
      captured[captured_count % 32][in_frame] = tx_data;
      in_frame++;
      idle_run = 0;
    end else begin
      if (in_frame != 0) begin
        captured_length[captured_count % 32] = in_frame;
        captured_count++;
        in_frame = 0;
      end
      idle_run++;
    end
  end

  // wait for the next frame and compare it byte for byte after the preamble
  task automatic expect_frame(int id, string what, bytes_t expected);
    int slot, length, errors;
    bytes_t got;
    if (id == break_id) expected[expected.size() / 2] ^= 8'h40;
    checks++;
    for (int wait_cycles = 0; wait_cycles < 40000 && captured_count == taken; wait_cycles++) @(posedge eth_tx_clk);
    if (captured_count == taken) begin
      failures++;
      $display("FAIL check %0d %s: no frame", id, what);
      stop_on_planted();
      return;
    end
    slot = taken % 32;
    taken++;
    length = captured_length[slot];
    errors = 0;
    for (int i = 0; i < 8 && i < length; i++)
      if (captured[slot][i] != ((i == 7) ? 8'hD5 : 8'h55)) errors++;
    for (int i = 8; i < length; i++) got.push_back(captured[slot][i]);
    if (got.size() != expected.size()) begin
      failures++;
      $display("FAIL check %0d %s: %0d bytes, expected %0d", id, what, got.size(), expected.size());
      stop_on_planted();
      return;
    end
    foreach (expected[i]) begin
      if (got[i] != expected[i]) begin
        if (errors < 4) $display("     byte %0d: got %02h expected %02h", i, got[i], expected[i]);
        errors++;
      end
    end
    if (errors != 0 || captured_gap[slot] < 12) begin
      failures++;
      $display("FAIL check %0d %s: %0d byte errors, gap %0d", id, what, errors, captured_gap[slot]);
      stop_on_planted();
    end else begin
      $display("ok   check %0d %s (%0d bytes)", id, what, got.size());
    end
  endtask

  task automatic expect_silence(int id, string what, int cycles);
    int earlier = captured_count;
    repeat (cycles) @(posedge eth_tx_clk);
    check_value(id, what, captured_count - earlier, 0);
    taken = captured_count;
  endtask

  // control copies: answer each request a few cycles later
  reg_req_t requests [$];

  // sample at the falling edge, where every DUT output has settled
  initial begin
    bytes_t covered;
    reg_req_t seen;
    forever begin
      @(negedge ctrl_clk);
      if (req_valid) begin
        seen = req;
        requests.push_back(seen);
        covered = {};
        put(covered, {7'd0, seen.write}, 1);
        put(covered, seen.addr, 2);
        put(covered, seen.data, 4);
        repeat (5) @(negedge ctrl_clk);
        rsp_valid <= 1'b1;
        rsp_data <= 32'hC0DE_0000 | {16'd0, seen.addr};
        rsp_status <= (crc16(covered) == seen.check) ? 8'd0 : 8'd1;
        @(negedge ctrl_clk);
        rsp_valid <= 1'b0;
      end
    end
  end

  // MDIO PHY: answer reads of register 1 with the link bit
  int mdio_reads = 0;
  logic [13:0] mdio_command;

  initial begin
    logic [63:0] shift;
    int bits;
    mdio_in = 1'b1;
    bits = 0;
    shift = '0;
    forever begin
      @(posedge mdc);
      shift = {shift[62:0], mdio_oe ? mdio_out : 1'b1};
      bits++;
      if (shift[45:14] == 32'hFFFF_FFFF && shift[13:10] == 4'b0110) begin
        mdio_command = shift[13:0];
        mdio_reads++;
        // turnaround low, then BMSR with link status in bit 2
        @(negedge mdc);
        mdio_in = 1'b0;
        @(negedge mdc);
        for (int b = 15; b >= 0; b--) begin
          @(negedge mdc);
          mdio_in = (16'h7969 | (link ? 16'h0004 : 16'h0000)) >> b;
        end
        @(negedge mdc);
        mdio_in = 1'b1;
        shift = '0;
      end
    end
  end

  // record stream producer with gaps in valid; it drives and samples at the
  // falling edge, so a transfer happens at the rising edge after a ready seen there
  task automatic send_record(bytes_t payload, int announced);
    int words = (payload.size() + 3) / 4;
    for (int w = 0; w < words; w++) begin
      logic [31:0] word = '0;
      for (int b = 0; b < 4; b++) if (4 * w + b < payload.size()) word[31 - 8 * b -: 8] = payload[4 * w + b];
      @(negedge sram_clk);
      if (w % 5 == 3) begin
        rec_valid = 1'b0;
        @(negedge sram_clk);
      end
      rec_valid = 1'b1;
      rec_data = word;
      rec_last = w == words - 1;
      rec_bytes = (w == 0) ? 16'(announced) : 16'hFFFF;
      #1;
      while (!rec_ready) @(negedge sram_clk);
    end
    @(negedge sram_clk);
    rec_valid = 1'b0;
    rec_last = 1'b0;
  endtask

  // flip bits of the next record word as it is written into the FIFO
  task automatic corrupt_next_word(int skip, logic [39:0] mask, bit length_word = 1'b0);
    int seen = 0;
    forever begin
      @(negedge sram_clk);
      #2;
      if (dut.record_fifo.write_en && dut.record_fifo.write_word[32] == length_word) begin
        if (seen == skip) begin
          logic [8:0] address = dut.record_fifo.wr_bin[8:0];
          // the word reaches the block RAM a clock after it is taken
          repeat (2) @(posedge sram_clk);
          #1;
          $display("     corrupting word %0d at address %0d: %h", seen, address, dut.record_fifo.record_storage.storage[address]);
          dut.record_fifo.record_storage.storage[address] = dut.record_fifo.record_storage.storage[address] ^ mask;
          return;
        end
        seen++;
      end
    end
  endtask

  // flip bits of one receive buffer byte just after the receiver writes it
  task automatic corrupt_buffer_byte(int address, logic [12:0] mask);
    forever begin
      @(negedge eth_rx_clk);
      if (dut.buffer_we && dut.buffer_wr_addr == 11'(address)) begin
        @(posedge eth_rx_clk);
        #1;
        $display("     corrupting receive buffer byte %0d: %h", address, dut.buffer_storage.storage[address]);
        dut.buffer_storage.storage[address] = dut.buffer_storage.storage[address] ^ mask;
        return;
      end
    end
  endtask

  // two figures in one checked value, printed as first * 4096 + second
  function automatic longint pair(longint first, longint second);
    return first * 4096 + second;
  endfunction

  function automatic int gray_value(logic [15:0] gray);
    logic [15:0] value;
    value[15] = gray[15];
    for (int i = 14; i >= 0; i--) value[i] = value[i + 1] ^ gray[i];
    return int'(value);
  endfunction

  // kept network settings of each copy on the Ethernet side
  function automatic logic [NET_BYTES*8-1:0] tx_kept(int copy);
    case (copy)
      0: return dut.tx_settings.g_copy[0].held;
      1: return dut.tx_settings.g_copy[1].held;
      default: return dut.tx_settings.g_copy[2].held;
    endcase
  endfunction

  function automatic logic [79:0] rx_kept(int copy);
    case (copy)
      0: return dut.rx_settings.g_copy[0].held;
      1: return dut.rx_settings.g_copy[1].held;
      default: return dut.rx_settings.g_copy[2].held;
    endcase
  endfunction

  // wait until a copy has just taken the byte, so that an upset stays for a full pass
  task automatic wait_taken(bit receive_side, int copy, int index);
    bit taken_now;
    forever begin
      if (receive_side) @(negedge eth_rx_clk);
      else @(negedge eth_tx_clk);
      case ({receive_side, 2'(copy)})
        3'b000: taken_now = dut.tx_settings.g_copy[0].equal_reads == 2'd2 && dut.tx_settings.g_copy[0].last.index == 5'(index);
        3'b001: taken_now = dut.tx_settings.g_copy[1].equal_reads == 2'd2 && dut.tx_settings.g_copy[1].last.index == 5'(index);
        3'b010: taken_now = dut.tx_settings.g_copy[2].equal_reads == 2'd2 && dut.tx_settings.g_copy[2].last.index == 5'(index);
        3'b100: taken_now = dut.rx_settings.g_copy[0].equal_reads == 2'd2 && dut.rx_settings.g_copy[0].last.index == 5'(index);
        3'b101: taken_now = dut.rx_settings.g_copy[1].equal_reads == 2'd2 && dut.rx_settings.g_copy[1].last.index == 5'(index);
        default: taken_now = dut.rx_settings.g_copy[2].equal_reads == 2'd2 && dut.rx_settings.g_copy[2].last.index == 5'(index);
      endcase
      if (taken_now) break;
    end
    repeat (2) @(negedge eth_tx_clk);
  endtask

  // invert one bit of a copy's kept settings, as an upset would
  task automatic upset_settings(bit receive_side, int copy, int position);
    if (receive_side) $display("     upset of receive copy %0d, settings bit %0d, at %0t", copy, position, $time);
    else $display("     upset of transmit copy %0d, settings bit %0d, at %0t", copy, position, $time);
    if (!receive_side) begin
      case (copy)
        0: dut.tx_settings.g_copy[0].held[position / 8][position % 8] = !dut.tx_settings.g_copy[0].held[position / 8][position % 8];
        1: dut.tx_settings.g_copy[1].held[position / 8][position % 8] = !dut.tx_settings.g_copy[1].held[position / 8][position % 8];
        default: dut.tx_settings.g_copy[2].held[position / 8][position % 8] = !dut.tx_settings.g_copy[2].held[position / 8][position % 8];
      endcase
    end else begin
      case (copy)
        0: dut.rx_settings.g_copy[0].held[position / 8][position % 8] = !dut.rx_settings.g_copy[0].held[position / 8][position % 8];
        1: dut.rx_settings.g_copy[1].held[position / 8][position % 8] = !dut.rx_settings.g_copy[1].held[position / 8][position % 8];
        default: dut.rx_settings.g_copy[2].held[position / 8][position % 8] = !dut.rx_settings.g_copy[2].held[position / 8][position % 8];
      endcase
    end
  endtask

  // whether the upset bit still differs when the next frame starts on the wire
  bit upset_seen;

  task automatic watch_upset(bit receive_side, int copy, int position, logic expected);
    upset_seen = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 20000 && !tx_en; wait_cycles++) @(posedge eth_tx_clk);
    if (tx_en) upset_seen = receive_side ? rx_kept(copy)[position] != expected : tx_kept(copy)[position] != expected;
  endtask

  // invert one bit of one copy of the record FIFO's next packet count just
  // after a header has left, and see the copy reloaded from the vote
  logic [9:0] upset_copy_value, upset_vote_value;

  task automatic upset_next_packet_count(int copy, int position);
    @(posedge eth_tx_clk iff dut.record_fifo.head_packet_pop);
    #1;
    $display("     upset of read copy %0d, next packet count bit %0d, at %0t", copy, position, $time);
    case (copy)
      0: dut.record_fifo.rd_packets_gray_next_copy[0][position] = !dut.record_fifo.rd_packets_gray_next_copy[0][position];
      1: dut.record_fifo.rd_packets_gray_next_copy[1][position] = !dut.record_fifo.rd_packets_gray_next_copy[1][position];
      default: dut.record_fifo.rd_packets_gray_next_copy[2][position] = !dut.record_fifo.rd_packets_gray_next_copy[2][position];
    endcase
    @(posedge eth_tx_clk);
    #1;
    upset_copy_value = dut.record_fifo.rd_packets_gray_next_copy[copy];
    upset_vote_value = dut.record_fifo.rd_packets_gray_next;
  endtask

  // count reads of an empty record FIFO and the largest fill of its prefetch queue
  int empty_reads = 0;
  int queue_peak = 0;

  always @(posedge eth_tx_clk) begin
    int fill;
    if (dut.record_fifo.read_en && dut.record_fifo.rd_gray == dut.record_fifo.wr_gray) begin
      $display("     record FIFO read while empty at %0t", $time);
      empty_reads++;
    end
    fill = int'(dut.record_fifo.queue_count) + int'(dut.record_fifo.ram_valid) + int'(dut.record_fifo.pending[0])
           + int'(dut.record_fifo.pending[1]) + int'(dut.record_fifo.decoded_valid);
    if (fill > queue_peak) queue_peak = fill;
  end

  // Upset one read-side copy while the FIFO is empty and watch read_en for
  // a few cycles. Kind 0 inverts bit 0 of the write pointer leaving a copy's
  // synchronizer, kind 1 sets a copy's not-empty flag and kind 2 inverts bit
  // 0 of a copy's Gray pointer plus one.
  logic upset_flag_seen;
  int   upset_reads;

  task automatic upset_read_copy(int kind, int copy);
    wait (dut.record_fifo.rd_gray == dut.record_fifo.wr_gray && dut.record_fifo.queue_count == 0 && !tx_en);
    @(posedge eth_tx_clk);
    #1;
    $display("     upset of kind %0d in read copy %0d at %0t", kind, copy, $time);
    case ({2'(kind), 2'(copy)})
      4'b0000: dut.record_fifo.g_write_pointer[0].write_pointer_sync.sync_stage[1][0] = !dut.record_fifo.g_write_pointer[0].write_pointer_sync.sync_stage[1][0];
      4'b0001: dut.record_fifo.g_write_pointer[1].write_pointer_sync.sync_stage[1][0] = !dut.record_fifo.g_write_pointer[1].write_pointer_sync.sync_stage[1][0];
      4'b0010: dut.record_fifo.g_write_pointer[2].write_pointer_sync.sync_stage[1][0] = !dut.record_fifo.g_write_pointer[2].write_pointer_sync.sync_stage[1][0];
      4'b0100: dut.record_fifo.not_empty_copy[0] = 1'b1;
      4'b0101: dut.record_fifo.not_empty_copy[1] = 1'b1;
      4'b0110: dut.record_fifo.not_empty_copy[2] = 1'b1;
      4'b1000: dut.record_fifo.rd_gray_ahead_copy[0][0] = !dut.record_fifo.rd_gray_ahead_copy[0][0];
      4'b1001: dut.record_fifo.rd_gray_ahead_copy[1][0] = !dut.record_fifo.rd_gray_ahead_copy[1][0];
      default: dut.record_fifo.rd_gray_ahead_copy[2][0] = !dut.record_fifo.rd_gray_ahead_copy[2][0];
    endcase
    upset_flag_seen = 1'b0;
    upset_reads = 0;
    repeat (4) begin
      @(posedge eth_tx_clk);
      #1;
      if (dut.record_fifo.not_empty_copy[copy]) upset_flag_seen = 1'b1;
      if (dut.record_fifo.ram_valid) upset_reads++;
    end
  endtask

  // Invert one copy's bit of the record FIFO's read-side prefetch state.
  // Kind 0 inverts bit 3 of the queue's stored count while the FIFO is
  // empty, kind 1 the flag of the word in the decoder's first stage while a
  // packet is read.
  logic [3:0] upset_stored_copy, upset_stored_vote;

  task automatic upset_prefetch(int kind, int copy);
    if (kind == 0) begin
      wait (dut.record_fifo.rd_gray == dut.record_fifo.wr_gray && dut.record_fifo.queue_count == 0 && !tx_en);
      @(posedge eth_tx_clk);
    end else begin
      @(posedge eth_tx_clk iff dut.record_fifo.pending[0]);
    end
    #1;
    $display("     upset of kind %0d in prefetch copy %0d at %0t", kind, copy, $time);
    case ({2'(kind), 2'(copy)})
      4'b0000: dut.record_fifo.queue_stored_copy[0][3] = !dut.record_fifo.queue_stored_copy[0][3];
      4'b0001: dut.record_fifo.queue_stored_copy[1][3] = !dut.record_fifo.queue_stored_copy[1][3];
      4'b0010: dut.record_fifo.queue_stored_copy[2][3] = !dut.record_fifo.queue_stored_copy[2][3];
      4'b0100: dut.record_fifo.pending_copy[0][1] = !dut.record_fifo.pending_copy[0][1];
      4'b0101: dut.record_fifo.pending_copy[1][1] = !dut.record_fifo.pending_copy[1][1];
      default: dut.record_fifo.pending_copy[2][1] = !dut.record_fifo.pending_copy[2][1];
    endcase
    @(posedge eth_tx_clk);
    #1;
    upset_stored_copy = dut.record_fifo.queue_stored_copy[copy];
    upset_stored_vote = dut.record_fifo.queue_stored;
  endtask

  // FIFO double and single errors in record-formatted packets
  task automatic fifo_error_cases();
    bytes_t payload, expected;
    int sent_before, dropped_before, corrected_before, uncorrectable_before;

    $display("eth: FIFO errors in sample and header packets");
    payload = sample_packet(32'd7, 16'd3, 64, 1);
    corrected_before = gray_value(fifo_corrected_gray);
    uncorrectable_before = gray_value(fifo_uncorrectable_gray);
    sent_before = gray_value(sent_gray);
    dropped_before = gray_value(dropped_gray);
    fork
      corrupt_next_word(6, 40'h00_0000_0400);
      send_record(payload, payload.size());
    join
    expect_frame(52, "single error in a sample word corrected", record_frame(payload));
    check_value(53, "no tx_er for a single error", captured_error_first[(taken - 1) % 32], -1);
    check_value(54, "single error counted as corrected only",
                pair(gray_value(fifo_corrected_gray) - corrected_before, gray_value(fifo_uncorrectable_gray) - uncorrectable_before), pair(1, 0));

    expected = payload;
    {expected[24], expected[25], expected[26], expected[27]} = {8'h80, 8'h00, 8'h80, 8'h00};
    fork
      corrupt_next_word(6, 40'h00_0000_0401);
      send_record(payload, payload.size());
    join
    expect_frame(55, "double error in a sample word sent as two 0x8000 samples", record_frame(expected));
    check_value(56, "no tx_er for a marked sample word", captured_error_first[(taken - 1) % 32], -1);
    repeat (20) @(posedge eth_tx_clk);
    check_value(57, "double error counted as uncorrectable only",
                pair(gray_value(fifo_corrected_gray) - corrected_before, gray_value(fifo_uncorrectable_gray) - uncorrectable_before), pair(1, 1));
    check_value(58, "both sample packets counted as sent",
                pair(gray_value(sent_gray) - sent_before, gray_value(dropped_gray) - dropped_before), pair(2, 0));

    // word 3 is the last header word before the samples
    sent_before = gray_value(sent_gray);
    dropped_before = gray_value(dropped_gray);
    fork
      corrupt_next_word(3, 40'h00_0000_0401);
      send_record(payload, payload.size());
    join
    take_errors();
    check_value(59, "double error in a sample packet's header sets tx_er from its word to the end",
                pair(error_first, error_after), pair(8 + 42 + 12, 0));
    aborted_errors += captured_error_bytes[(taken - 1) % 32];

    payload = pattern(72, 30);
    payload[2] = 8'h01;
    fork
      corrupt_next_word(8, 40'h00_0000_0401);
      send_record(payload, 72);
    join
    take_errors();
    check_value(60, "double error in a header packet word past byte 16 sets tx_er from its word",
                pair(error_first, error_after), pair(8 + 42 + 32, 0));
    aborted_errors += captured_error_bytes[(taken - 1) % 32];
    repeat (20) @(posedge eth_tx_clk);
    check_value(61, "both aborted packets counted as dropped, not sent",
                pair(gray_value(dropped_gray) - dropped_before, gray_value(sent_gray) - sent_before), pair(2, 0));

    // the data words of a dropped packet are discarded as words outside a packet
    payload = sample_packet(32'd8, 16'd0, 64, 2);
    dropped_before = gray_value(dropped_gray);
    fork
      corrupt_next_word(0, 40'h00_0000_0003, 1'b1);
      send_record(payload, payload.size());
    join
    expect_silence(62, "packet with an uncorrectable length word not sent", 3000);
    check_value(63, "packet with an uncorrectable length word counted as dropped", gray_value(dropped_gray) - dropped_before, 1);
    payload = sample_packet(32'd8, 16'd1, 64, 3);
    send_record(payload, payload.size());
    expect_frame(64, "next packet sent whole", record_frame(payload));
    check_value(65, "no further transmit errors", wire_errors - aborted_errors, 0);
  endtask

  initial begin
    bytes_t payload, expected;
    int sent_before, dropped_before, errors_before;
    longint start_time;
    void'($value$plusargs("break=%d", break_id));
    if (break_id != 0) $display("eth: expectation of check %0d planted wrong", break_id);

    // reset each domain
    repeat (4) @(posedge ctrl_clk);
    ctrl_rst <= 0;
    @(posedge sram_clk) sram_rst <= 0;
    @(posedge eth_rx_clk) eth_rx_rst <= 0;
    @(posedge eth_tx_clk) eth_tx_rst <= 0;

    $display("eth: reference CRC");
    check_value(1, "CRC-32 of 123456789", crc32('{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39}), 32'hCBF43926);
    check_value(2, "CRC-16 of 123456789", crc16('{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39}), 16'h29B1);

    $display("eth: PHY reset and MDIO poll");
    repeat (100) @(posedge eth_tx_clk);
    check_value(3, "PHY reset released", phy_reset_n, 1);
    wait (mdio_reads >= 1);
    check_value(4, "MDIO read of BMSR at the PHY address", mdio_command, {4'b0110, PHY_ADDRESS, 5'd1});
    wait (dut.link_up);

    $display("eth: ARP");
    phy_send(ethernet(48'hFFFF_FFFF_FFFF, PEER_MAC, 16'h0806, arp(16'd1, PEER_MAC, PEER_IP, 48'd0, LOCAL_IP)), 0, 0);
    expect_frame(5, "ARP reply", with_fcs(ethernet(PEER_MAC, LOCAL_MAC, 16'h0806, arp(16'd2, LOCAL_MAC, LOCAL_IP, PEER_MAC, PEER_IP))));
    phy_send(ethernet(48'hFFFF_FFFF_FFFF, PEER_MAC, 16'h0806, arp(16'd1, PEER_MAC, PEER_IP, 48'd0, LOCAL_IP + 1)), 0, 0);
    expect_silence(6, "ARP for another address ignored", 3000);

    $display("eth: ICMP echo");
    payload = pattern(32, 1);
    phy_send(ethernet(LOCAL_MAC, PEER_MAC, 16'h0800, ipv4(8'd1, PEER_IP, LOCAL_IP, 16'h1234, 16'h0000, 8'd128, icmp_echo(8'd8, 16'h0101, 16'h0007, payload))), 0, 0);
    expect_frame(7, "echo reply, 32 bytes", reply_frame(8'd1, icmp_echo(8'd0, 16'h0101, 16'h0007, payload)));
    payload = pattern(1472, 2);
    phy_send(ethernet(LOCAL_MAC, PEER_MAC, 16'h0800, ipv4(8'd1, PEER_IP, LOCAL_IP, 16'h1235, 16'h0000, 8'd128, icmp_echo(8'd8, 16'h0101, 16'h0008, payload))), 0, 0);
    expect_frame(8, "echo reply, 1472 bytes", reply_frame(8'd1, icmp_echo(8'd0, 16'h0101, 16'h0008, payload)));
    payload = pattern(1, 3);
    phy_send(ethernet(LOCAL_MAC, PEER_MAC, 16'h0800, ipv4(8'd1, PEER_IP, LOCAL_IP, 16'h1236, 16'h0000, 8'd128, icmp_echo(8'd8, 16'h0101, 16'h0009, payload))), 0, 0);
    expect_frame(9, "echo reply, 1 byte, padded", reply_frame(8'd1, icmp_echo(8'd0, 16'h0101, 16'h0009, payload)));

    $display("eth: frames that must be dropped");
    payload = pattern(32, 4);
    phy_send(ethernet(LOCAL_MAC, PEER_MAC, 16'h0800, ipv4(8'd1, PEER_IP, LOCAL_IP, 16'h1237, 16'h0000, 8'd128, icmp_echo(8'd8, 16'h0101, 16'h000A, payload))), 1, 0);
    expect_silence(10, "bad FCS dropped", 3000);
    expected = ethernet(LOCAL_MAC, PEER_MAC, 16'h0800, ipv4(8'd1, PEER_IP, LOCAL_IP, 16'h1238, 16'h0000, 8'd128, icmp_echo(8'd8, 16'h0101, 16'h000B, payload)));
    expected[24] ^= 8'h01;
    phy_send(expected, 0, 0);
    expect_silence(11, "bad IPv4 header checksum dropped", 3000);
    phy_send(ethernet(48'h02_00_A1_DE_00_02, PEER_MAC, 16'h0800, ipv4(8'd1, PEER_IP, LOCAL_IP, 16'h1239, 16'h0000, 8'd128, icmp_echo(8'd8, 16'h0101, 16'h000C, payload))), 0, 0);
    expect_silence(12, "other MAC dropped", 3000);
    phy_send(ethernet(LOCAL_MAC, PEER_MAC, 16'h0800, ipv4(8'd1, PEER_IP, LOCAL_IP, 16'h123A, 16'h0000, 8'd128, icmp_echo(8'd8, 16'h0101, 16'h000D, payload))), 0, 1);
    expect_silence(13, "receive error dropped", 3000);

    $display("eth: register requests");
    phy_send(ethernet(LOCAL_MAC, PEER_MAC, 16'h0800, ipv4(8'd17, PEER_IP, LOCAL_IP, 16'h2000, 16'h4000, 8'd64,
             udp(PEER_PORT, 16'd41000, request(8'd0, 16'd1, REG_STATUS, 32'd0, 0)))), 0, 0);
    expect_frame(14, "read response", reply_frame(8'd17, udp(16'd41000, PEER_PORT, response(8'd0, 16'd1, REG_STATUS, 32'hC0DE_0003, 8'd0))));
    check_value(15, "read request reaches ctrl_clk", requests.size(), 1);
    check_value(16, "read request fields", {requests[0].write, requests[0].addr}, {1'b0, REG_STATUS});

    phy_send(ethernet(LOCAL_MAC, PEER_MAC, 16'h0800, ipv4(8'd17, PEER_IP, LOCAL_IP, 16'h2001, 16'h4000, 8'd64,
             udp(PEER_PORT, 16'd41000, request(8'd1, 16'd2, REG_MAG_ON, 32'h0000_1234, 0)))), 0, 0);
    expect_frame(17, "write response", reply_frame(8'd17, udp(16'd41000, PEER_PORT, response(8'd1, 16'd2, REG_MAG_ON, 32'h0000_1234, 8'd0))));
    check_value(18, "write request fields", {requests[1].write, requests[1].addr, requests[1].data}, {1'b1, REG_MAG_ON, 32'h0000_1234});

    phy_send(ethernet(LOCAL_MAC, PEER_MAC, 16'h0800, ipv4(8'd17, PEER_IP, LOCAL_IP, 16'h2002, 16'h4000, 8'd64,
             udp(PEER_PORT, 16'd41000, request(8'd1, 16'd2, REG_MAG_ON, 32'h0000_1234, 0)))), 0, 0);
    expect_frame(19, "repeated sequence answered from store", reply_frame(8'd17, udp(16'd41000, PEER_PORT, response(8'd1, 16'd2, REG_MAG_ON, 32'h0000_1234, 8'd0))));
    check_value(20, "repeated sequence not executed", requests.size(), 2);

    phy_send(ethernet(LOCAL_MAC, PEER_MAC, 16'h0800, ipv4(8'd17, PEER_IP, LOCAL_IP, 16'h2003, 16'h4000, 8'd64,
             udp(PEER_PORT, 16'd41000, request(8'd1, 16'd3, REG_MAG_OFF, 32'h0000_0042, 16'h0100)))), 0, 0);
    expect_frame(21, "bad check answered with status 1", reply_frame(8'd17, udp(16'd41000, PEER_PORT, response(8'd1, 16'd3, REG_MAG_OFF, 32'h0000_0042, 8'd1))));
    check_value(22, "bad check passed through", requests[2].check, crc16('{8'h01, 8'h00, 8'h05, 8'h00, 8'h00, 8'h00, 8'h42}) ^ 16'h0100);

    phy_send(ethernet(LOCAL_MAC, PEER_MAC, 16'h0800, ipv4(8'd17, PEER_IP, LOCAL_IP, 16'h2004, 16'h4000, 8'd64,
             udp(PEER_PORT, 16'd41000, request(8'd2, 16'd4, REG_MAG_OFF, 32'h0000_0042, 0)))), 0, 0);
    expect_silence(23, "unknown operation dropped", 3000);

    $display("eth: record packets");
    sent_before = gray_value(sent_gray);
    payload = pattern(72, 5);
    send_record(payload, 72);
    expect_frame(24, "record header packet", record_frame(payload));
    payload = pattern(1040, 6);
    send_record(payload, 1040);
    expect_frame(25, "sample packet, 1040 bytes", record_frame(payload));
    payload = pattern(13, 7);
    send_record(payload, 13);
    expect_frame(26, "13-byte packet, padded", record_frame(payload));
    repeat (20) @(posedge eth_tx_clk);
    check_value(27, "packets sent", gray_value(sent_gray) - sent_before, 3);

    $display("eth: back-to-back packets keep the gap");
    fork
      begin
        send_record(pattern(100, 8), 100);
        send_record(pattern(100, 9), 100);
      end
    join
    expect_frame(28, "first of two", record_frame(pattern(100, 8)));
    expect_frame(29, "second of two, gap checked", record_frame(pattern(100, 9)));
    check_value(30, "gap of 12 bytes", captured_gap[(taken - 1) % 32], 12);

    $display("eth: FIFO SECDED");
    payload = pattern(64, 10);
    expected = payload;
    fork
      corrupt_next_word(2, 40'h00_0000_0100);
      send_record(payload, 64);
    join
    expect_frame(31, "single error corrected", record_frame(payload));
    check_value(32, "corrected words", gray_value(fifo_corrected_gray), 1);
    // the pattern's byte 2 is not the sample packet type, so word 3 holds no samples
    sent_before = gray_value(sent_gray);
    dropped_before = gray_value(dropped_gray);
    fork
      corrupt_next_word(3, 40'h00_0000_0011);
      send_record(payload, 64);
    join
    expected[15] ^= 8'h11;
    expect_frame(33, "double error outside the samples, bytes as read", record_frame(expected));
    check_value(34, "uncorrectable words", gray_value(fifo_uncorrectable_gray), 1);
    aborted_errors = captured_error_bytes[(taken - 1) % 32];
    check_value(49, "tx_er from the first byte of the word", captured_error_first[(taken - 1) % 32], 8 + 42 + 12);
    check_value(50, "tx_er to the end of the frame", captured_length[(taken - 1) % 32] - captured_error_first[(taken - 1) % 32], aborted_errors);
    repeat (20) @(posedge eth_tx_clk);
    check_value(51, "aborted packet counted as dropped, not sent",
                pair(gray_value(dropped_gray) - dropped_before, gray_value(sent_gray) - sent_before), pair(1, 0));

    $display("eth: oversized packet dropped");
    dropped_before = gray_value(dropped_gray);
    send_record(pattern(1500, 11), 1500);
    expect_silence(35, "oversized packet not sent", 3000);
    check_value(36, "oversized packet counted", gray_value(dropped_gray) - dropped_before, 1);

    $display("eth: link down");
    link = 1'b0;
    wait (!dut.link_up);
    dropped_before = gray_value(dropped_gray);
    start_time = $time;
    for (int i = 0; i < 6; i++) send_record(pattern(1040, 12 + i), 1040);
    check_value(37, "producer not held by the missing link", ($time - start_time) < 6 * 400 * 10000 ? 1 : 0, 1);
    expect_silence(38, "nothing sent without a link", 3000);
    check_value(39, "packets dropped without a link", gray_value(dropped_gray) - dropped_before, 6);
    phy_send(ethernet(48'hFFFF_FFFF_FFFF, PEER_MAC, 16'h0806, arp(16'd1, PEER_MAC, PEER_IP, 48'd0, LOCAL_IP)), 0, 0);
    expect_silence(40, "no answer without a link", 3000);

    $display("eth: link back");
    link = 1'b1;
    wait (dut.link_up);
    payload = pattern(200, 20);
    send_record(payload, 200);
    expect_frame(41, "record after the link returns", record_frame(payload));
    check_value(42, "no transmit errors outside the aborted packet", wire_errors - aborted_errors, 0);

    // Each case upsets one kept bit just after its byte was taken, so that it
    // would stay until that byte comes again, and sends a frame that uses it.
    $display("eth: upsets in one copy of the kept settings");
    wait_taken(1'b0, 0, 12);
    fork
      upset_settings(1'b0, 0, NET_BYTES * 8 - 1 - 12 * 8 - 3);
      watch_upset(1'b0, 0, NET_BYTES * 8 - 1 - 12 * 8 - 3, DEST_MAC[47 - 2 * 8 - 3]);
      send_record(pattern(72, 21), 72);
    join
    expect_frame(43, "record with an upset in transmit copy 0's DEST_MAC", record_frame(pattern(72, 21)));
    check_value(44, "upset still held as the record left", upset_seen, 1);

    wait_taken(1'b0, 1, 8);
    fork
      upset_settings(1'b0, 1, NET_BYTES * 8 - 1 - 8 * 8 - 6);
      watch_upset(1'b0, 1, NET_BYTES * 8 - 1 - 8 * 8 - 6, LOCAL_IP[31 - 2 * 8 - 6]);
      phy_send(ethernet(48'hFFFF_FFFF_FFFF, PEER_MAC, 16'h0806, arp(16'd1, PEER_MAC, PEER_IP, 48'd0, LOCAL_IP)), 0, 0);
    join
    expect_frame(45, "ARP reply with an upset in transmit copy 1's LOCAL_IP", with_fcs(ethernet(PEER_MAC, LOCAL_MAC, 16'h0806, arp(16'd2, LOCAL_MAC, LOCAL_IP, PEER_MAC, PEER_IP))));
    check_value(46, "upset still held as the reply left", upset_seen, 1);

    wait_taken(1'b1, 2, 5);
    payload = pattern(32, 22);
    fork
      upset_settings(1'b1, 2, 79 - 5 * 8 - 7);
      watch_upset(1'b1, 2, 79 - 5 * 8 - 7, LOCAL_MAC[0]);
      phy_send(ethernet(LOCAL_MAC, PEER_MAC, 16'h0800, ipv4(8'd1, PEER_IP, LOCAL_IP, 16'h123B, 16'h0000, 8'd128, icmp_echo(8'd8, 16'h0101, 16'h000E, payload))), 0, 0);
    join
    expect_frame(47, "echo to LOCAL_MAC with an upset in receive copy 2's LOCAL_MAC", reply_frame(8'd1, icmp_echo(8'd0, 16'h0101, 16'h000E, payload)));
    check_value(48, "upset still held as the reply left", upset_seen, 1);

    fifo_error_cases();

    $display("eth: upset in one copy of the record FIFO's next packet count");
    sent_before = gray_value(sent_gray);
    fork
      upset_next_packet_count(1, 0);
      begin
        send_record(pattern(100, 23), 100);
        send_record(pattern(100, 24), 100);
      end
    join
    check_value(66, "upset copy reloaded from the vote", upset_copy_value, upset_vote_value);
    expect_frame(67, "first packet after the upset", record_frame(pattern(100, 23)));
    expect_frame(68, "second packet after the upset", record_frame(pattern(100, 24)));
    repeat (20) @(posedge eth_tx_clk);
    check_value(69, "both packets counted as sent", gray_value(sent_gray) - sent_before, 2);

    // A copy's flag must rise for each of the first two kinds, or the case
    // would not reach read_en at all.
    $display("eth: upsets in one read copy of the empty record FIFO");
    upset_read_copy(0, 1);
    check_value(70, "write pointer stage upset raises copy 1's not-empty flag", upset_flag_seen, 1);
    check_value(71, "no read after a write pointer stage upset", upset_reads, 0);
    upset_read_copy(1, 2);
    check_value(72, "no read after a not-empty flag upset", upset_reads, 0);
    check_value(73, "upset flag cleared", dut.record_fifo.not_empty_copy[2], 0);
    upset_read_copy(2, 0);
    check_value(74, "no read after a pointer-plus-one upset", upset_reads, 0);
    check_value(75, "upset pointer-plus-one copy reloaded from the vote", dut.record_fifo.rd_gray_ahead_copy[0], dut.record_fifo.rd_gray_ahead);
    sent_before = gray_value(sent_gray);
    send_record(pattern(100, 25), 100);
    send_record(pattern(100, 26), 100);
    expect_frame(76, "first packet after the read copy upsets", record_frame(pattern(100, 25)));
    expect_frame(77, "second packet after the read copy upsets", record_frame(pattern(100, 26)));
    repeat (20) @(posedge eth_tx_clk);
    check_value(78, "both packets counted as sent", gray_value(sent_gray) - sent_before, 2);

    // cut_packet is set only between packets, so an upset there takes the
    // next packet whole and nothing after it
    $display("eth: upset of the write side's packet boundary flag between packets");
    sent_before = gray_value(sent_gray);
    dropped_before = gray_value(dropped_gray);
    @(negedge sram_clk);
    dut.record_fifo.cut_packet = !dut.record_fifo.cut_packet;
    send_record(pattern(100, 27), 100);
    send_record(pattern(100, 28), 100);
    send_record(pattern(100, 29), 100);
    expect_frame(79, "packet after the one taken by the upset", record_frame(pattern(100, 28)));
    expect_frame(80, "next packet", record_frame(pattern(100, 29)));
    repeat (20) @(posedge eth_tx_clk);
    check_value(81, "two packets sent, none counted as dropped",
                pair(gray_value(sent_gray) - sent_before, gray_value(dropped_gray) - dropped_before), pair(2, 0));

    check_value(82, "no read of an empty record FIFO", empty_reads, 0);
    check_value(83, "prefetch queue never above eight words", queue_peak <= 8 ? 1 : 0, 1);

    // data byte 10 of the echo lies at frame offset 52
    $display("eth: receive buffer errors in an echo request");
    payload = pattern(32, 31);
    errors_before = gray_value(buffer_uncorrectable_gray);
    fork
      corrupt_buffer_byte(52, 13'h0004);
      phy_send(ethernet(LOCAL_MAC, PEER_MAC, 16'h0800, ipv4(8'd1, PEER_IP, LOCAL_IP, 16'h123C, 16'h0000, 8'd128, icmp_echo(8'd8, 16'h0101, 16'h000F, payload))), 0, 0);
    join
    expect_frame(84, "echo reply with a single error in the buffer sent whole", reply_frame(8'd1, icmp_echo(8'd0, 16'h0101, 16'h000F, payload)));
    check_value(85, "no tx_er for a corrected echo byte", captured_error_first[(taken - 1) % 32], -1);
    fork
      corrupt_buffer_byte(52, 13'h0005);
      phy_send(ethernet(LOCAL_MAC, PEER_MAC, 16'h0800, ipv4(8'd1, PEER_IP, LOCAL_IP, 16'h123D, 16'h0000, 8'd128, icmp_echo(8'd8, 16'h0101, 16'h0010, payload))), 0, 0);
    join
    take_errors();
    check_value(86, "uncorrectable echo byte sets tx_er from that byte to the end",
                pair(error_first, error_after), pair(8 + 52, 0));
    repeat (20) @(posedge eth_tx_clk);
    check_value(87, "only the uncorrectable echo byte counted", gray_value(buffer_uncorrectable_gray) - errors_before, 1);
    payload = pattern(32, 32);
    phy_send(ethernet(LOCAL_MAC, PEER_MAC, 16'h0800, ipv4(8'd1, PEER_IP, LOCAL_IP, 16'h123E, 16'h0000, 8'd128, icmp_echo(8'd8, 16'h0101, 16'h0011, payload))), 0, 0);
    expect_frame(88, "next echo reply sent whole", reply_frame(8'd1, icmp_echo(8'd0, 16'h0101, 16'h0011, payload)));
    check_value(89, "no tx_er in the next echo reply", captured_error_first[(taken - 1) % 32], -1);

    // An upset in the prefetch count or in the decoder's valid stage must
    // leave every later packet whole.
    $display("eth: upset in one copy of the record FIFO's prefetch count while empty");
    sent_before = gray_value(sent_gray);
    upset_prefetch(0, 2);
    check_value(90, "upset prefetch count copy reloaded from the vote", upset_stored_copy, upset_stored_vote);
    send_record(pattern(100, 33), 100);
    send_record(pattern(100, 34), 100);
    expect_frame(91, "first packet after the prefetch count upset", record_frame(pattern(100, 33)));
    expect_frame(92, "second packet after the prefetch count upset", record_frame(pattern(100, 34)));
    repeat (20) @(posedge eth_tx_clk);
    check_value(93, "both packets counted as sent", gray_value(sent_gray) - sent_before, 2);

    $display("eth: upset in one copy of the decoder's valid stage while a packet is read");
    sent_before = gray_value(sent_gray);
    fork
      upset_prefetch(1, 0);
      begin
        send_record(pattern(100, 35), 100);
        send_record(pattern(100, 36), 100);
      end
    join
    expect_frame(94, "packet read during the decoder stage upset", record_frame(pattern(100, 35)));
    expect_frame(95, "next packet", record_frame(pattern(100, 36)));
    repeat (20) @(posedge eth_tx_clk);
    check_value(96, "both packets counted as sent", gray_value(sent_gray) - sent_before, 2);

    $display("eth: %0d checks, %0d failed, %0t simulated", checks, failures, $time);
    if (failures != 0) $fatal(1, "eth: FAILED");
    $display("eth: PASSED");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "eth: timeout");
  end

endmodule
