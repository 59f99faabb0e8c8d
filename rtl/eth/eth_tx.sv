// Transmit MAC and frame builder

module eth_tx
  import algedi_pkg::*;
  import eth_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  output logic [7:0]    tx_data,
  output logic          tx_en,
  output logic          tx_er,

  input  logic          link_up,
  input  net_settings_t net,

  input  logic          reply_valid,
  input  reply_t        reply,
  output logic          reply_taken,
  output logic          buffer_release,

  // receive buffer, read every cycle, data BUFFER_LATENCY cycles after the address
  output logic [10:0]   buffer_addr,
  input  logic [7:0]    buffer_byte,
  input  logic          buffer_uncorrectable,

  // record FIFO head
  input  logic          head_valid,
  input  logic          head_header,
  input  logic [31:0]   head_data,
  input  logic          head_uncorrectable,
  input  logic          packet_ready,
  output logic          head_pop,

  output logic          sent_pulse,
  output logic          dropped_pulse,
  output logic          buffer_error_pulse
);

  localparam int HEAD_BYTES = 56;
  localparam int BUFFER_LEAD = BUFFER_LATENCY + 1;
  localparam int ICMP_BODY_START = 38;

  typedef enum logic [2:0] {S_IDLE, S_LATCH, S_PREAMBLE, S_HEADER, S_BODY, S_PAD, S_FCS, S_DROP} state_t;

  state_t      state;
  logic [3:0]  gap;
  logic [2:0]  step;
  logic [5:0]  header_left;
  logic [10:0] body_left;
  logic [10:0] frame_index;
  logic [1:0]  lane;
  logic [31:0] word;
  logic [8:0]  drop_words;
  logic        aborted;
  logic        sample_packet, in_samples;
  logic        choose_record;
  logic        frame_short, has_body, drop_empty;
  logic        header_last, body_last, header_load;
  // frame bytes are indexed in wire order, byte 0 first
  /* verilator lint_off ASCRANGE */
  logic [0:HEAD_BYTES-1][7:0] header, header_next;
  /* verilator lint_on ASCRANGE */

  // frame in progress
  kind_t        job_kind;
  logic [47:0]  job_dest_mac, job_local_mac;
  logic [31:0]  job_dest_ip, job_local_ip;
  logic [15:0]  job_source_port, job_dest_port;
  logic [15:0]  job_ip_length, job_udp_length;
  logic [10:0]  job_body_length;
  logic [15:0]  job_icmp_checksum;
  logic [111:0] job_payload;

  // stage A output
  logic [7:0]  a_byte;
  logic        a_en, a_er, a_crc, a_sfd, a_fcs;

  logic [15:0] record_bytes;
  logic        record_drop;
  logic        gap_done;

  assign record_bytes = head_data[15:0];
  assign record_drop = head_data[16] || head_uncorrectable;

  // IPv4 header checksum, five pipelined steps from the job registers
  logic [16:0] sum_fixed, sum_local, sum_dest, sum_dest_held;
  logic [17:0] sum_first;
  logic [18:0] sum_all;
  logic [16:0] sum_fold;
  logic [15:0] ip_checksum;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sum_fixed <= '0;
      sum_local <= '0;
      sum_dest <= '0;
      sum_dest_held <= '0;
      sum_first <= '0;
      sum_all <= '0;
      sum_fold <= '0;
      ip_checksum <= '0;
    end else begin
      sum_fixed <= 17'h0C500 + {1'b0, job_ip_length} + ((job_kind == KIND_ICMP) ? 17'd1 : 17'd17);
      sum_local <= {1'b0, job_local_ip[31:16]} + {1'b0, job_local_ip[15:0]};
      sum_dest <= {1'b0, job_dest_ip[31:16]} + {1'b0, job_dest_ip[15:0]};
      sum_first <= {1'b0, sum_fixed} + {1'b0, sum_local};
      sum_dest_held <= sum_dest;
      sum_all <= {1'b0, sum_first} + {2'b0, sum_dest_held};
      sum_fold <= {1'b0, sum_all[15:0]} + {14'd0, sum_all[18:16]};
      ip_checksum <= ~(sum_fold[15:0] + {15'd0, sum_fold[16]});
    end
  end

  // assemble the headers
  always_comb begin
    header_next = '0;
    header_next[0:5] = job_dest_mac;
    header_next[6:11] = job_local_mac;
    if (job_kind == KIND_ARP) begin
      header_next[12:13] = 16'h0806;
      header_next[14:21] = 64'h0001_0800_0604_0002;
      header_next[22:27] = job_local_mac;
      header_next[28:31] = job_local_ip;
      header_next[32:37] = job_dest_mac;
      header_next[38:41] = job_dest_ip;
    end else begin
      header_next[12:13] = 16'h0800;
      header_next[14:15] = 16'h4500;
      header_next[16:17] = job_ip_length;
      header_next[18:21] = 32'h0000_4000;
      header_next[22] = 8'h40;
      header_next[23] = (job_kind == KIND_ICMP) ? 8'd1 : 8'd17;
      header_next[24:25] = ip_checksum;
      header_next[26:29] = job_local_ip;
      header_next[30:33] = job_dest_ip;
      if (job_kind == KIND_ICMP) begin
        header_next[36:37] = job_icmp_checksum;
      end else begin
        header_next[34:35] = job_source_port;
        header_next[36:37] = job_dest_port;
        header_next[38:39] = job_udp_length;
        header_next[42:55] = job_payload;
      end
    end
  end

  // stage A: choose each byte
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state <= S_IDLE;
      gap <= '0;
      gap_done <= 1'b0;
      frame_short <= 1'b1;
      has_body <= 1'b0;
      drop_empty <= 1'b1;
      step <= '0;
      header_left <= '0;
      body_left <= '0;
      frame_index <= '0;
      lane <= '0;
      word <= '0;
      drop_words <= '0;
      aborted <= 1'b0;
      sample_packet <= 1'b0;
      in_samples <= 1'b0;
      choose_record <= 1'b0;
      header_last <= 1'b0;
      body_last <= 1'b0;
      header_load <= 1'b0;
      header <= '0;
      buffer_addr <= '0;
      job_kind <= KIND_ARP;
      job_dest_mac <= '0;
      job_local_mac <= '0;
      job_dest_ip <= '0;
      job_local_ip <= '0;
      job_source_port <= '0;
      job_dest_port <= '0;
      job_ip_length <= '0;
      job_udp_length <= '0;
      job_body_length <= '0;
      job_icmp_checksum <= '0;
      job_payload <= '0;
      a_byte <= '0;
      a_en <= 1'b0;
      a_er <= 1'b0;
      a_crc <= 1'b0;
      a_sfd <= 1'b0;
      a_fcs <= 1'b0;
      reply_taken <= 1'b0;
      buffer_release <= 1'b0;
      head_pop <= 1'b0;
      sent_pulse <= 1'b0;
      dropped_pulse <= 1'b0;
      buffer_error_pulse <= 1'b0;
    end else begin
      reply_taken <= 1'b0;
      buffer_release <= 1'b0;
      head_pop <= 1'b0;
      sent_pulse <= 1'b0;
      dropped_pulse <= 1'b0;
      buffer_error_pulse <= 1'b0;
      a_en <= 1'b0;
      a_er <= 1'b0;
      a_crc <= 1'b0;
      a_sfd <= 1'b0;
      a_fcs <= 1'b0;
      a_byte <= 8'h00;
      header_load <= 1'b0;
      header_last <= 1'b0;
      buffer_addr <= buffer_addr + 1'b1;

      // Decide at the eleventh idle byte and latch at the twelfth. The gap,
      // frame length, body and drop flags are registered a cycle ahead to
      // keep their compares out of the state decision.
      if (!gap_done && (state == S_IDLE || state == S_DROP)) begin
        gap <= gap + 1'b1;
        gap_done <= gap == 4'd9;
      end

      case (state)
        S_IDLE: begin
          // An answer goes ahead of a record, so the latch step takes a record
          // exactly when no answer was offered. Loading the choice in every
          // idle cycle keeps the start decision off its enable.
          choose_record <= !reply_valid;
          if (gap_done && !reply_taken && !head_pop) begin
            if (reply_valid) begin
              // answers go first; without a link they are discarded
              reply_taken <= 1'b1;
              if (link_up) begin
                state <= S_LATCH;
              end else if (reply.kind == KIND_ICMP) begin
                buffer_release <= 1'b1;
              end
            end else if (head_valid && !head_header) begin
              // a data word outside a packet after a read-side reset
              head_pop <= 1'b1;
            end else if (head_valid && packet_ready) begin
              if (link_up && !record_drop) begin
                state <= S_LATCH;
              end else begin
                head_pop <= 1'b1;
                dropped_pulse <= 1'b1;
                drop_words <= record_drop ? 9'd0 : 9'((record_bytes + 16'd3) >> 2);
                drop_empty <= record_drop || 9'((record_bytes + 16'd3) >> 2) == 9'd0;
                state <= S_DROP;
              end
            end
          end
        end

        // latch the job, and with it the destination, once per frame
        S_LATCH: begin
          if (choose_record) begin
            job_kind <= KIND_RECORD;
            job_dest_mac <= net.dest_mac;
            job_dest_ip <= net.dest_ip;
            job_source_port <= RECORD_PORT;
            job_dest_port <= net.dest_port;
            job_ip_length <= record_bytes + 16'd28;
            job_udp_length <= record_bytes + 16'd8;
            job_body_length <= record_bytes[10:0];
            job_payload <= '0;
            head_pop <= 1'b1;
          end else begin
            job_kind <= reply.kind;
            job_dest_mac <= reply.peer_mac;
            job_dest_ip <= reply.peer_ip;
            job_source_port <= REG_PORT;
            job_dest_port <= reply.peer_port;
            job_ip_length <= (reply.kind == KIND_ICMP) ? reply.ip_length : 16'd42;
            job_udp_length <= 16'd22;
            job_body_length <= (reply.kind == KIND_ICMP) ? reply.ip_length[10:0] - 11'd24 : 11'd0;
            job_icmp_checksum <= reply.icmp_checksum;
            job_payload <= reply.payload;
          end
          job_local_mac <= net.local_mac;
          job_local_ip <= net.local_ip;
          step <= '0;
          state <= S_PREAMBLE;
        end

        S_PREAMBLE: begin
          a_en <= 1'b1;
          a_byte <= (step == 3'd7) ? 8'hD5 : 8'h55;
          step <= step + 1'b1;
          header_load <= step == 3'd6;
          if (header_load) begin
            a_sfd <= 1'b1;
            header <= header_next;
            header_left <= (job_kind == KIND_REG) ? 6'd56 : (job_kind == KIND_ICMP) ? 6'd38 : 6'd42;
            body_left <= job_body_length;
            has_body <= job_body_length != '0;
            frame_index <= '0;
            frame_short <= 1'b1;
            lane <= '0;
            aborted <= 1'b0;
            in_samples <= 1'b0;
            state <= S_HEADER;
          end
        end

        S_HEADER: begin
          a_en <= 1'b1;
          a_er <= aborted;
          a_crc <= 1'b1;
          a_byte <= header[0];
          header <= {header[1:HEAD_BYTES-1], 8'h00};
          header_left <= header_left - 1'b1;
          header_last <= header_left == 6'd2;
          body_last <= body_left == 11'd1;
          frame_index <= frame_index + 1'b1;
          frame_short <= frame_index < 11'd58;
          if (header_left == 6'(BUFFER_LEAD)) buffer_addr <= 11'(ICMP_BODY_START);
          // An uncorrectable word outside the samples can hold a pulse number,
          // packet index or fit, which the host cannot check. It ends the frame
          // with tx_er instead, and the packet counts as dropped.
          if (header_last) begin
            if (job_kind == KIND_RECORD) begin
              word <= head_data;
              head_pop <= head_valid;
              sample_packet <= head_data[15:8] == 8'h02;
              if (!head_valid || head_uncorrectable) aborted <= 1'b1;
            end
            if (has_body) state <= S_BODY;
            else if (frame_short) state <= S_PAD;
            else state <= S_FCS;
          end
        end

        S_BODY: begin
          a_en <= 1'b1;
          a_er <= aborted;
          a_crc <= 1'b1;
          a_byte <= (job_kind == KIND_ICMP) ? buffer_byte : word[31:24];

          // An uncorrectable echo byte cannot be sent as read, because the
          // checksum was taken from the request. It ends the reply with tx_er
          // from that byte on and is counted.
          if (job_kind == KIND_ICMP && buffer_uncorrectable) begin
            a_er <= 1'b1;
            aborted <= 1'b1;
            buffer_error_pulse <= 1'b1;
          end

          body_left <= body_left - 1'b1;
          body_last <= body_left == 11'd2;
          frame_index <= frame_index + 1'b1;
          frame_short <= frame_index < 11'd58;
          lane <= lane + 1'b1;

          // samples start at payload byte 16, loaded at frame byte 57
          if (frame_index == 11'd56) in_samples <= sample_packet;

          // send both samples of an uncorrectable word as 0x8000
          if (job_kind == KIND_RECORD && lane == 2'd3 && !body_last) begin
            word <= (head_uncorrectable && in_samples) ? 32'h8000_8000 : head_data;
            head_pop <= head_valid;
            if (!head_valid || (head_uncorrectable && !in_samples)) aborted <= 1'b1;
          end else begin
            word <= {word[23:0], 8'h00};
          end
          if (body_last && frame_short) state <= S_PAD;
          else if (body_last) state <= S_FCS;
        end

        S_PAD: begin
          a_en <= 1'b1;
          a_er <= aborted;
          a_crc <= 1'b1;
          frame_index <= frame_index + 1'b1;
          frame_short <= frame_index < 11'd58;
          // frame_index never passes 59 in padding, so the flag marks byte 59
          if (!frame_short) state <= S_FCS;
        end

        S_FCS: begin
          a_en <= 1'b1;
          a_er <= aborted;
          a_fcs <= 1'b1;
          step <= step + 1'b1;
          if (step == 3'd3) begin
            gap <= '0;
            gap_done <= 1'b0;
            state <= S_IDLE;
            if (job_kind == KIND_RECORD) begin
              sent_pulse <= !aborted;
              dropped_pulse <= aborted;
            end
            if (job_kind == KIND_ICMP) buffer_release <= 1'b1;
          end
        end

        S_DROP:
          if (drop_empty) state <= S_IDLE;
          else if (head_valid) begin
            head_pop <= 1'b1;
            drop_words <= drop_words - 1'b1;
            drop_empty <= drop_words == 9'd1;
          end

        default: state <= S_IDLE;
      endcase
    end
  end

  // stage B: CRC and the FCS bytes
  logic [31:0] crc;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      crc <= '1;
      tx_data <= '0;
      tx_en <= 1'b0;
      tx_er <= 1'b0;
    end else begin
      tx_en <= a_en;
      tx_er <= a_er;
      tx_data <= a_fcs ? ~crc[7:0] : a_byte;
      if (a_sfd) crc <= '1;
      else if (a_crc) crc <= crc32_byte(crc, a_byte);
      else if (a_fcs) crc <= {8'hFF, crc[31:8]};
    end
  end

endmodule
