// RGMII PHY model with frame checker and request injector
`timescale 1ps/1ps

module tb_phy (
  input  logic       txc,
  input  logic [3:0] txd,
  input  logic       tx_ctl,
  output logic       rxc,
  output logic [3:0] rxd,
  output logic       rx_ctl,
  input  logic       mdc,
  inout  wire        mdio,
  input  logic       phy_reset_n
);

  localparam int RECORD_PORT = 41001;
  localparam int REQUEST_PORT = 41000;
  localparam int HOST_PORT = 50000;
  localparam longint RESPONSE_TIMEOUT_PS = 400_000_000;
  localparam logic [9:0] IDLE_SYMBOL = {1'b0, 1'b0, 8'hDD};

  byte unsigned dut_mac [6] = '{8'h02, 8'h00, 8'hA1, 8'hDE, 8'h00, 8'h01};
  byte unsigned host_mac [6] = '{8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h02};
  byte unsigned dut_ip [4] = '{8'd192, 8'd168, 8'd1, 8'd10};
  byte unsigned host_ip [4] = '{8'd192, 8'd168, 8'd1, 8'd1};

  int records_file = 0;
  int responses_file = 0;
  int requests_file = 0;
  int frames_file = 0;
  int frame_count = 0;
  int arp_replies = 0;
  int ping_replies = 0;
  int retries = 0;
  int response_seen [int];
  real eth_ppm = 0.0;

  initial begin
    void'($value$plusargs("eth_ppm=%f", eth_ppm));
    #1;
    records_file = $fopen(tb_pkg::path("records.txt"), "w");
    responses_file = $fopen(tb_pkg::path("responses.txt"), "w");
    requests_file = $fopen(tb_pkg::path("requests_sent.txt"), "w");
    frames_file = $fopen(tb_pkg::path("frames.txt"), "w");
  end

  // transmit side, low nibble and TX_EN on the rising edge of TXC
  logic [3:0] rise_nibble = '0;
  logic       rise_ctl = 1'b0;
  byte unsigned frame [$];
  bit         in_frame = 1'b0;
  bit         frame_error = 1'b0;
  int         idle_bytes = 1000;

  always @(posedge txc) begin
    rise_nibble = txd;
    rise_ctl = tx_ctl;
  end

  always @(negedge txc) begin
    if (rise_ctl) begin
      if (!in_frame) begin
        in_frame = 1'b1;
        frame.delete();
        frame_error = 1'b0;
        if (idle_bytes < 12) tb_pkg::error($sformatf("PHY: inter-frame gap of %0d bytes before frame %0d", idle_bytes, frame_count));
      end
      frame.push_back({txd, rise_nibble});
      if (!tx_ctl) frame_error = 1'b1;
    end else begin
      if (in_frame) begin
        in_frame = 1'b0;
        idle_bytes = 0;
        check_frame();
      end
      if (tx_ctl && idle_bytes < 100000) tb_pkg::error("PHY: TX_ER asserted outside a frame");
      idle_bytes++;
    end
  end

  task automatic check_frame();
    byte unsigned body [$];
    logic [31:0] fcs;
    int length;
    int ethertype;
    frame_count++;
    tb_pkg::last_frame_ps = $time;

    // skip the checks of a frame that a transmit reset cut short
    if (tb_pkg::tx_cut_ps >= 0 && $time - tb_pkg::tx_cut_ps < 1_000_000) begin
      tb_pkg::note($sformatf("PHY: frame %0d of %0d bytes cut by a transmit reset", frame_count, frame.size()));
      tb_pkg::tx_cut_ps = -1;
      return;
    end

    // preamble, SFD and FCS
    for (int index = 0; index < 7; index++)
      if (frame.size() <= index || frame[index] != 8'h55) begin
        tb_pkg::error($sformatf("PHY: frame %0d has a bad preamble", frame_count));
        return;
      end
    if (frame.size() < 8 || frame[7] != 8'hD5) begin
      tb_pkg::error($sformatf("PHY: frame %0d has no SFD", frame_count));
      return;
    end
    body = frame[8:$];
    length = body.size();
    if (frame_error) tb_pkg::error($sformatf("PHY: TX_ER inside frame %0d", frame_count));
    if (length < 64) begin
      tb_pkg::error($sformatf("PHY: frame %0d is %0d bytes, below 64", frame_count, length));
      if (length < 18) return;
    end
    fcs = tb_pkg::crc32(body, 0, length - 4);
    if (fcs != {body[length - 1], body[length - 2], body[length - 3], body[length - 4]}) begin
      tb_pkg::error($sformatf("PHY: frame %0d has a bad FCS", frame_count));
      return;
    end

    ethertype = tb_pkg::get16(body, 12);
    if (ethertype == 16'h0806) check_arp(body);
    else if (ethertype == 16'h0800) check_ipv4(body, length - 4);
    else tb_pkg::error($sformatf("PHY: frame %0d has ethertype 0x%04x", frame_count, ethertype));
  endtask

  task automatic check_arp(const ref byte unsigned body [$]);
    if (tb_pkg::get16(body, 20) != 2) begin
      tb_pkg::error("PHY: ARP frame from the analyzer is not a reply");
      return;
    end
    for (int index = 0; index < 6; index++)
      if (body[22 + index] != dut_mac[index]) tb_pkg::error("PHY: ARP reply carries a wrong sender MAC");
    for (int index = 0; index < 4; index++)
      if (body[28 + index] != dut_ip[index]) tb_pkg::error("PHY: ARP reply carries a wrong sender IP");
    arp_replies++;
    $fdisplay(frames_file, "%0d arp_reply %s", $time, tb_pkg::hex_bytes(body, 0, 42));
  endtask

  task automatic check_ipv4(const ref byte unsigned body [$], input int length);
    int header;
    int total;
    int protocol;
    header = 4 * int'(body[14][3:0]);
    total = tb_pkg::get16(body, 16);
    protocol = body[23];
    if (body[14][7:4] != 4 || header < 20) begin
      tb_pkg::error("PHY: IPv4 header with a bad version or length");
      return;
    end
    if (14 + total > length) begin
      tb_pkg::error($sformatf("PHY: IPv4 total length %0d exceeds the frame", total));
      return;
    end
    if (tb_pkg::ones_sum(body, 14, header, 0) != 32'hFFFF) tb_pkg::error($sformatf("PHY: frame %0d has a bad IPv4 header checksum", frame_count));

    if (protocol == 17) check_udp(body, 14 + header, total - header);
    else if (protocol == 1) check_icmp(body, 14 + header, total - header);
    else tb_pkg::error($sformatf("PHY: IPv4 protocol %0d", protocol));
  endtask

  task automatic check_udp(const ref byte unsigned body [$], input int first, input int count);
    int source;
    int destination;
    int udp_length;
    int checksum;
    string payload;
    source = tb_pkg::get16(body, first);
    destination = tb_pkg::get16(body, first + 2);
    udp_length = tb_pkg::get16(body, first + 4);
    checksum = tb_pkg::get16(body, first + 6);
    if (udp_length > count || udp_length < 8) begin
      tb_pkg::error($sformatf("PHY: UDP length %0d against %0d bytes", udp_length, count));
      return;
    end

    // pseudo header: addresses, protocol and length
    if (checksum != 0) begin
      logic [31:0] sum;
      sum = tb_pkg::ones_sum(body, 26, 8, 32'(17 + udp_length));
      sum = tb_pkg::ones_sum(body, first, udp_length, sum);
      if (sum != 32'hFFFF) tb_pkg::error($sformatf("PHY: frame %0d has a bad UDP checksum", frame_count));
    end

    payload = tb_pkg::hex_bytes(body, first + 8, udp_length - 8);
    if (source == RECORD_PORT) begin
      tb_pkg::record_packets++;
      $fdisplay(records_file, "%s", payload);
      $fdisplay(frames_file, "%0d record %s %s %0d", $time, tb_pkg::hex_bytes(body, 0, 6), tb_pkg::hex_bytes(body, 30, 4), destination);
    end else if (source == REQUEST_PORT) begin
      int seq = udp_length >= 14 ? tb_pkg::get16(body, first + 12) : -1;
      tb_pkg::response_packets++;
      if (response_seen.exists(seq)) response_seen[seq]++;
      else response_seen[seq] = 1;
      $fdisplay(responses_file, "%0d %s %s %0d %s", $time, tb_pkg::hex_bytes(body, 0, 6), tb_pkg::hex_bytes(body, 30, 4), destination, payload);
    end else begin
      tb_pkg::error($sformatf("PHY: UDP from port %0d", source));
    end
  endtask

  task automatic check_icmp(const ref byte unsigned body [$], input int first, input int count);
    if (tb_pkg::ones_sum(body, first, count, 0) != 32'hFFFF) tb_pkg::error("PHY: bad ICMP checksum");
    if (body[first] != 0) tb_pkg::error($sformatf("PHY: ICMP type %0d from the analyzer", body[first]));
    else ping_replies++;
    $fdisplay(frames_file, "%0d icmp_reply %s", $time, tb_pkg::hex_bytes(body, first, count));
  endtask

  // receive side, data centred between the edges of RXC
  logic [9:0] rx_symbols [$];

  initial begin
    real next_ps;
    real quarter_ps;
    logic [9:0] symbol;
    rxc = 1'b0;
    rxd = 4'hD;
    rx_ctl = 1'b0;
    #2;
    quarter_ps = 2000.0 / (1.0 + eth_ppm * 1.0e-6);
    next_ps = 3000.0;
    forever begin
      symbol = rx_symbols.size() > 0 ? rx_symbols.pop_front() : IDLE_SYMBOL;
      #(longint'(next_ps) - $time);
      rxd = symbol[3:0];
      rx_ctl = symbol[8];
      next_ps += quarter_ps;
      #(longint'(next_ps) - $time);
      rxc = 1'b1;
      next_ps += quarter_ps;
      #(longint'(next_ps) - $time);
      rxd = symbol[7:4];
      rx_ctl = symbol[8] ^ symbol[9];
      next_ps += quarter_ps;
      #(longint'(next_ps) - $time);
      rxc = 1'b0;
      next_ps += quarter_ps;
    end
  end

  // queue one frame with preamble, padding and FCS, then wait until sent
  task automatic send_frame(byte unsigned data [$], bit bad_fcs);
    logic [31:0] fcs;
    while (data.size() < 60) data.push_back(8'h00);
    fcs = tb_pkg::crc32(data, 0, data.size());
    if (bad_fcs) fcs ^= 32'h0000_0001;
    for (int index = 0; index < 7; index++) rx_symbols.push_back({2'b01, 8'h55});
    rx_symbols.push_back({2'b01, 8'hD5});
    foreach (data[index]) rx_symbols.push_back({2'b01, data[index]});
    for (int index = 0; index < 4; index++) rx_symbols.push_back({2'b01, fcs[8 * index +: 8]});
    for (int index = 0; index < 12; index++) rx_symbols.push_back(IDLE_SYMBOL);
    wait (rx_symbols.size() == 0);
  endtask

  function automatic void put_ethernet(ref byte unsigned data [$], input int ethertype, input bit broadcast);
    foreach (dut_mac[index]) data.push_back(broadcast ? 8'hFF : dut_mac[index]);
    foreach (host_mac[index]) data.push_back(host_mac[index]);
    tb_pkg::put16(data, ethertype);
  endfunction

  function automatic void put_ipv4(ref byte unsigned data [$], input int protocol, input int payload_bytes);
    logic [31:0] sum;
    int first;
    first = data.size();
    data.push_back(8'h45);
    data.push_back(8'h00);
    tb_pkg::put16(data, 20 + payload_bytes);
    tb_pkg::put16(data, 16'h1234);
    tb_pkg::put16(data, 16'h4000);
    data.push_back(8'd64);
    data.push_back(8'(protocol));
    tb_pkg::put16(data, 0);
    foreach (host_ip[index]) data.push_back(host_ip[index]);
    foreach (dut_ip[index]) data.push_back(dut_ip[index]);
    sum = tb_pkg::ones_sum(data, first, 20, 0);
    data[first + 10] = 8'(~sum[15:8]);
    data[first + 11] = 8'(~sum[7:0]);
  endfunction

  task automatic send_request(int seq, int op, int address, longint value, int check, bit bad_fcs);
    byte unsigned data [$];
    byte unsigned checked [$];
    byte unsigned payload [$];
    logic [31:0] sum;
    int udp_first;

    // payload and its check
    checked.push_back(8'(op));
    tb_pkg::put16(checked, address);
    tb_pkg::put32(checked, value);
    if (check < 0) check = int'(tb_pkg::crc16(checked));
    tb_pkg::put16(payload, 16'hA1DE);
    payload.push_back(8'h10);
    payload.push_back(8'(op));
    tb_pkg::put16(payload, seq);
    tb_pkg::put16(payload, address);
    tb_pkg::put32(payload, value);
    tb_pkg::put16(payload, check);

    put_ethernet(data, 16'h0800, 1'b0);
    put_ipv4(data, 17, 8 + payload.size());
    udp_first = data.size();
    tb_pkg::put16(data, HOST_PORT);
    tb_pkg::put16(data, REQUEST_PORT);
    tb_pkg::put16(data, 8 + payload.size());
    tb_pkg::put16(data, 0);
    foreach (payload[index]) data.push_back(payload[index]);
    sum = tb_pkg::ones_sum(data, 26, 8, 32'(17 + 8 + payload.size()));
    sum = tb_pkg::ones_sum(data, udp_first, 8 + payload.size(), sum);
    data[udp_first + 6] = 8'(~sum[15:8]);
    data[udp_first + 7] = 8'(~sum[7:0]);

    $fdisplay(requests_file, "%0d %0d %0d %0d %0d %0d %0d", $time, seq, op, address, value, check, bad_fcs);
    send_frame(data, bad_fcs);
  endtask

  task automatic send_arp_request();
    byte unsigned data [$];
    put_ethernet(data, 16'h0806, 1'b1);
    tb_pkg::put16(data, 1);
    tb_pkg::put16(data, 16'h0800);
    data.push_back(8'd6);
    data.push_back(8'd4);
    tb_pkg::put16(data, 1);
    foreach (host_mac[index]) data.push_back(host_mac[index]);
    foreach (host_ip[index]) data.push_back(host_ip[index]);
    for (int index = 0; index < 6; index++) data.push_back(8'h00);
    foreach (dut_ip[index]) data.push_back(dut_ip[index]);
    send_frame(data, 1'b0);
  endtask

  task automatic send_ping(int sequence_number);
    byte unsigned data [$];
    byte unsigned icmp [$];
    logic [31:0] sum;
    icmp.push_back(8'd8);
    icmp.push_back(8'd0);
    tb_pkg::put16(icmp, 0);
    tb_pkg::put16(icmp, 16'h7A11);
    tb_pkg::put16(icmp, sequence_number);
    for (int index = 0; index < 32; index++) icmp.push_back(8'(index * 7 + 3));
    sum = tb_pkg::ones_sum(icmp, 0, icmp.size(), 0);
    icmp[2] = 8'(~sum[15:8]);
    icmp[3] = 8'(~sum[7:0]);
    put_ethernet(data, 16'h0800, 1'b0);
    put_ipv4(data, 1, icmp.size());
    foreach (icmp[index]) data.push_back(icmp[index]);
    send_frame(data, 1'b0);
  endtask

  function automatic int responses_for(int seq);
    return response_seen.exists(seq) ? response_seen[seq] : 0;
  endfunction

  // wait for a reply counter to move, false on a time-out
  task automatic wait_response(int seq, int previous, longint timeout_ps, output bit seen);
    longint waited = 0;
    seen = 1'b0;
    while (waited < timeout_ps) begin
      #(100_000);
      waited += 100_000;
      if (responses_for(seq) > previous) begin
        seen = 1'b1;
        return;
      end
    end
  endtask

  task automatic run_request(int index);
    string kind;
    int seq;
    int previous;
    bit seen;
    kind = tb_pkg::request_kind[index];
    seq = tb_pkg::request_seq[index];
    previous = responses_for(seq);
    if (kind == "pause") begin
      tb_pkg::note($sformatf("PHY: receive pause of %0d ns", tb_pkg::request_data[index]));
      #(tb_pkg::request_data[index] * 1000);
      return;
    end
    if (kind == "arp") begin
      int arp_before = arp_replies;
      send_arp_request();
      for (int step = 0; step < 1000 && arp_replies == arp_before; step++) #(100_000);
      if (arp_replies == arp_before) tb_pkg::error("PHY: no ARP reply");
      else tb_pkg::note("PHY: ARP reply received");
      return;
    end
    if (kind == "ping") begin
      int ping_before = ping_replies;
      send_ping(seq);
      for (int step = 0; step < 1000 && ping_replies == ping_before; step++) #(100_000);
      if (ping_replies == ping_before) tb_pkg::error("PHY: no ICMP echo reply");
      else tb_pkg::note("PHY: ICMP echo reply received");
      return;
    end

    for (int attempt = 0; attempt < tb_pkg::request_attempts; attempt++) begin
      send_request(seq, tb_pkg::request_op[index], tb_pkg::request_addr[index], tb_pkg::request_data[index],
                   tb_pkg::request_check[index], kind == "badfcs");
      if (kind == "nowait") return;
      if (kind == "badfcs") begin
        #(20_000_000);
        return;
      end
      wait_response(seq, previous, RESPONSE_TIMEOUT_PS, seen);
      if (seen) return;
      retries++;
      tb_pkg::note($sformatf("PHY: no response to seq %0d, sending it again", seq));
    end
    tb_pkg::error($sformatf("PHY: no response to seq %0d after %0d attempts", seq, tb_pkg::request_attempts));
  endtask

  // request sequence: configuration first, then requests tied to the samples
  initial begin
    longint start_ns = 20_000;
    void'($value$plusargs("eth_start_ns=%d", start_ns));
    #(start_ns * 1000);
    if (!phy_reset_n) begin
      tb_pkg::note("PHY: waiting for the PHY reset to be released");
      wait (phy_reset_n);
      #(10_000_000);
    end
    for (int index = 0; index < tb_pkg::request_at.size(); index++) begin
      if (tb_pkg::request_at[index] != -1) begin
        if (!tb_pkg::requests_done) tb_pkg::note("PHY: configuration requests done");
        tb_pkg::requests_done = 1'b1;
      end

      // -2 waits for training after a clock return
      if (tb_pkg::request_at[index] == -2) begin
        wait (tb_pkg::retrains > 0);
        #(longint'(20_000_000));
      end else if (tb_pkg::request_at[index] == -3) begin
        // -3 waits for the last sample and the expected records, at most 2 ms
        wait (tb_pkg::play_done);
        for (int step = 0; step < 20_000 && tb_pkg::record_packets < tb_pkg::expect_packets; step++) #(100_000);
        #(longint'(20_000_000));
      end else if (tb_pkg::request_at[index] >= 0) begin
        wait (tb_pkg::play_index >= tb_pkg::request_at[index]);
      end
      run_request(index);
    end
    if (!tb_pkg::requests_done) tb_pkg::note("PHY: configuration requests done");
    tb_pkg::requests_done = 1'b1;
    tb_pkg::requests_finished = 1'b1;
  end

  // MDIO, clause 22, any PHY address
  logic [15:0] phy_registers [32];
  int          mdio_ones = 0;
  int          mdio_bits = -1;
  logic [15:0] mdio_shift = '0;
  logic        mdio_drive = 1'b0;
  logic        mdio_value = 1'b1;
  logic        mdio_read = 1'b0;
  logic [4:0]  mdio_register = '0;

  initial begin
    foreach (phy_registers[index]) phy_registers[index] = '0;
    phy_registers[0] = 16'h1140;
    phy_registers[1] = 16'h796D;
    phy_registers[2] = 16'h0022;
    phy_registers[3] = 16'h1622;
    phy_registers[4] = 16'h01E1;
    phy_registers[5] = 16'hCDE1;
    phy_registers[9] = 16'h0300;
    phy_registers[10] = 16'h3C00;
  end

  assign mdio = mdio_drive ? mdio_value : 1'bz;

  always @(posedge mdc) begin
    logic sampled;
    sampled = mdio_drive ? mdio_value : mdio;
    if (mdio_bits < 0) begin
      if (sampled) mdio_ones++;
      else begin
        if (mdio_ones >= 32) mdio_bits = 1;
        mdio_ones = 0;
        mdio_shift = '0;
      end
    end else begin
      mdio_bits++;
      mdio_shift = {mdio_shift[14:0], sampled};
      if (mdio_bits == 14) begin
        // ST, OP, PHYAD, REGAD received
        mdio_read = mdio_shift[11:10] == 2'b10;
        mdio_register = mdio_shift[4:0];
        if (mdio_shift[13:12] != 2'b01 || mdio_shift[11] == mdio_shift[10]) begin
          tb_pkg::error("PHY: malformed MDIO frame");
          mdio_bits = -1;
        end
      end else if (mdio_read && mdio_bits >= 15 && mdio_bits <= 31) begin
        #(10_000);
        mdio_drive = 1'b1;
        mdio_value = mdio_bits == 15 ? 1'b0 : phy_registers[mdio_register][31 - mdio_bits];
      end else if (mdio_read && mdio_bits == 32) begin
        #(10_000);
        mdio_drive = 1'b0;
        mdio_bits = -1;
      end else if (!mdio_read && mdio_bits == 32) begin
        phy_registers[mdio_register] = mdio_shift[15:0];
        if (mdio_register == 0) phy_registers[0][15] = 1'b0;
        tb_pkg::note($sformatf("PHY: MDIO write register %0d = 0x%04x", mdio_register, mdio_shift[15:0]));
        mdio_bits = -1;
      end
    end
  end

  final begin
    tb_pkg::note($sformatf("PHY: %0d frames, %0d records, %0d responses, %0d ARP replies, %0d echo replies, %0d retries",
                           frame_count, tb_pkg::record_packets, tb_pkg::response_packets, arp_replies, ping_replies, retries));
    if (in_frame) tb_pkg::error("PHY: run ended inside a frame");
  end

endmodule
