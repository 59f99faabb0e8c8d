// Receive MAC and frame parser

module eth_rx
  import eth_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic [7:0]  rx_data,
  input  logic        rx_dv,
  input  logic        rx_er,

  input  logic [47:0] local_mac,
  input  logic [31:0] local_ip,

  output logic        inband_link,
  output logic        heartbeat,

  // frame buffer write port, one byte per frame offset
  output logic        buffer_we,
  output logic [10:0] buffer_addr,
  output logic [7:0]  buffer_data,
  input  logic        buffer_release,

  output logic        desc_valid,
  input  logic        desc_ready,
  output rx_desc_t    desc
);

  localparam int HEAD_BYTES = 56;

  // frame bytes are indexed in wire order, byte 0 first
  /* verilator lint_off ASCRANGE */

  typedef enum logic [1:0] {S_IDLE, S_PREAMBLE, S_FRAME, S_DISCARD} state_t;

  state_t      state;
  logic [7:0]  in_data;
  logic        in_dv, in_er;
  logic        in_preamble, in_sfd;
  logic [10:0] count;
  logic [31:0] crc;
  logic        bad;
  logic [0:HEAD_BYTES-1][7:0] head;
  /* verilator lint_on ASCRANGE */
  logic [47:0] frame_mac;
  logic [31:0] frame_ip;
  logic        ip_window;
  logic [7:0]  ip_high;
  logic [19:0] ip_sum;
  logic        buffer_busy, frame_buffered;
  logic [16:0] busy_age;
  logic        release_seen, release_last;
  logic [3:0]  beat_count;
  logic        frame_end, eval_1, eval_2;
  logic        head_open;

  // Register the inputs, with the preamble and start-of-frame compares, which
  // would otherwise sit in front of the wide frame-start enable.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      in_data <= '0;
      in_dv <= 1'b0;
      in_er <= 1'b0;
      in_preamble <= 1'b0;
      in_sfd <= 1'b0;
    end else begin
      in_data <= rx_data;
      in_dv <= rx_dv;
      in_er <= rx_er;
      in_preamble <= rx_data == 8'h55;
      in_sfd <= rx_data == 8'hD5;
    end
  end

  // take the in-band link status between frames
  always_ff @(posedge clk or posedge rst) begin
    if (rst) inband_link <= 1'b0;
    else if (!in_dv && !in_er) inband_link <= in_data[0];
  end

  // divide the receive clock for the transmit-side activity watchdog
  always_ff @(posedge clk or posedge rst) begin
    if (rst) beat_count <= '0;
    else beat_count <= beat_count + 1'b1;
  end

  assign heartbeat = beat_count[3];

  // frame delineation
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state <= S_IDLE;
      frame_end <= 1'b0;
    end else begin
      frame_end <= 1'b0;
      case (state)
        S_IDLE:
          if (in_dv && in_preamble && !frame_end && !eval_1 && !eval_2) state <= S_PREAMBLE;
          else if (in_dv) state <= S_DISCARD;
        S_PREAMBLE:
          if (!in_dv) state <= S_IDLE;
          else if (in_sfd) state <= S_FRAME;
          else if (!in_preamble) state <= S_DISCARD;
        S_FRAME:
          if (!in_dv) begin
            state <= S_IDLE;
            frame_end <= 1'b1;
          end
        default:
          if (!in_dv) state <= S_IDLE;
      endcase
    end
  end

  // count and check the frame
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      count <= '0;
      crc <= '1;
      bad <= 1'b0;
      frame_mac <= '0;
      frame_ip <= '0;
      frame_buffered <= 1'b0;
    end else if (state == S_PREAMBLE && in_dv && in_sfd) begin
      count <= '0;
      crc <= '1;
      bad <= 1'b0;
      frame_mac <= local_mac;
      frame_ip <= local_ip;
      frame_buffered <= !buffer_busy;
    end else if (state == S_FRAME && in_dv) begin
      if (count != 11'h7FF) count <= count + 1'b1;
      crc <= crc32_byte(crc, in_data);
      if (in_er) bad <= 1'b1;
    end
  end

  // keep bytes 0 to 55 with an enable that is one flop deep
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      head_open <= 1'b0;
      head <= '0;
    end else if (state == S_PREAMBLE) begin
      head_open <= 1'b1;
    end else if (state == S_FRAME && in_dv && head_open) begin
      head <= {head[1:HEAD_BYTES-1], in_data};
      if (count == 11'(HEAD_BYTES - 1)) head_open <= 1'b0;
    end
  end

  // sum the IPv4 header words, bytes 14 to 33
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ip_window <= 1'b0;
      ip_high <= '0;
      ip_sum <= '0;
    end else if (state != S_FRAME) begin
      ip_window <= 1'b0;
      ip_sum <= '0;
    end else if (in_dv) begin
      if (count == 11'd13) ip_window <= 1'b1;
      if (count == 11'd33) ip_window <= 1'b0;
      if (ip_window && !count[0]) ip_high <= in_data;
      if (ip_window && count[0]) ip_sum <= ip_sum + {4'd0, ip_high, in_data};
    end
  end

  // write every byte into the buffer while the transmitter does not own it
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      buffer_we <= 1'b0;
      buffer_addr <= '0;
      buffer_data <= '0;
    end else begin
      buffer_we <= state == S_FRAME && in_dv && frame_buffered && count != 11'h7FF;
      buffer_addr <= count;
      buffer_data <= in_data;
    end
  end

  // end of frame, stage 1: field checks
  logic        crc_ok, length_ok, dest_ok, arp_ok, ip_base_ok, icmp_ok, reg_ok, covered;
  logic [16:0] ip_fold;
  logic [15:0] icmp_reply_checksum;
  logic [15:0] ip_length;
  logic [16:0] icmp_sum;

  assign ip_length = head[16:17];

  // Form the sums of header fields a cycle early. The header bytes are
  // stable for at least eight cycles before an accepted frame ends.
  logic [15:0] covered_length;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      icmp_sum <= '0;
      covered_length <= '0;
    end else begin
      icmp_sum <= {1'b0, ~head[36:37]} + 17'h0F7FF;
      covered_length <= ip_length + 16'd18;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      eval_1 <= 1'b0;
      crc_ok <= 1'b0;
      length_ok <= 1'b0;
      dest_ok <= 1'b0;
      arp_ok <= 1'b0;
      ip_base_ok <= 1'b0;
      icmp_ok <= 1'b0;
      reg_ok <= 1'b0;
      covered <= 1'b0;
      ip_fold <= '0;
      icmp_reply_checksum <= '0;
    end else begin
      eval_1 <= frame_end;
      crc_ok <= crc == CRC_RESIDUE;
      length_ok <= count >= 11'(MIN_FRAME) && count <= 11'(MAX_FRAME) && !bad;
      dest_ok <= head[0:5] == frame_mac || head[0:5] == 48'hFFFF_FFFF_FFFF;
      arp_ok <= head[12:13] == 16'h0806 && head[14:21] == 64'h0001_0800_0604_0001 && head[38:41] == frame_ip;
      ip_base_ok <= head[12:13] == 16'h0800 && head[14] == 8'h45 && head[20][5:0] == 6'd0 && head[21] == 8'h00
                    && head[30:33] == frame_ip;
      icmp_ok <= head[23] == 8'd1 && head[34:35] == 16'h0800 && ip_length >= 16'd28 && ip_length <= 16'd1500
                 && frame_buffered;
      reg_ok <= head[23] == 8'd17 && head[36:37] == REG_PORT && head[38:39] == 16'd22 && ip_length == 16'd42
                && head[42:43] == MAGIC && head[44] == TYPE_REQUEST && head[45][7:1] == 7'd0;
      covered <= {5'd0, count} >= covered_length;
      ip_fold <= {1'b0, ip_sum[15:0]} + {13'd0, ip_sum[19:16]};
      icmp_reply_checksum <= ~(icmp_sum[15:0] + {15'd0, icmp_sum[16]});
    end
  end

  // end of frame, stage 2: classify
  logic frame_good, ip_ok, is_arp, is_icmp, is_reg;

  assign frame_good = crc_ok && length_ok && dest_ok;
  assign ip_ok = ip_base_ok && ip_fold == 17'h0FFFF && covered;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      eval_2 <= 1'b0;
      is_arp <= 1'b0;
      is_icmp <= 1'b0;
      is_reg <= 1'b0;
    end else begin
      eval_2 <= eval_1;
      is_arp <= frame_good && arp_ok;
      is_icmp <= frame_good && ip_ok && icmp_ok;
      is_reg <= frame_good && ip_ok && reg_ok;
    end
  end

  // end of frame, stage 3: pass the frame on
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      desc_valid <= 1'b0;
      desc <= '0;
    end else begin
      desc_valid <= eval_2 && (is_arp || is_icmp || is_reg) && desc_ready;
      if (is_arp) desc.kind <= KIND_ARP;
      else if (is_icmp) desc.kind <= KIND_ICMP;
      else desc.kind <= KIND_REG;
      desc.peer_mac <= is_arp ? head[22:27] : head[6:11];
      desc.peer_ip <= is_arp ? head[28:31] : head[26:29];
      desc.peer_port <= head[34:35];
      desc.ip_length <= ip_length;
      desc.icmp_checksum <= icmp_reply_checksum;
      desc.write <= head[45][0];
      desc.seq <= head[46:47];
      desc.addr <= head[48:49];
      desc.data <= head[50:53];
      desc.check <= head[54:55];
    end
  end

  // hold the buffer from an accepted echo request until the transmitter releases it
  sync_bits release_sync (.clk(clk), .rst(rst), .d(buffer_release), .q(release_seen));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      release_last <= 1'b0;
      buffer_busy <= 1'b0;
      busy_age <= '0;
    end else begin
      release_last <= release_seen;
      busy_age <= buffer_busy ? busy_age + 1'b1 : '0;
      // a lost release frees the buffer after about 1 ms
      if (eval_2 && is_icmp && desc_ready) buffer_busy <= 1'b1;
      else if (release_seen != release_last || &busy_age) buffer_busy <= 1'b0;
    end
  end

endmodule
