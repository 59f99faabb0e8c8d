// Record FIFO from sram_clk to eth_tx_clk

module eth_record_fifo
  import eth_pkg::*;
#(
  parameter int DEPTH_LOG2 = 9
) (
  input  logic        sram_clk,
  input  logic        sram_rst,
  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic [31:0] rec_data,
  input  logic        rec_last,
  input  logic [15:0] rec_bytes,

  input  logic        tx_clk,
  input  logic        tx_rst,
  output logic        head_valid,
  output logic        head_header,
  output logic [31:0] head_data,
  output logic        head_uncorrectable,
  output logic        packet_ready,
  input  logic        head_pop,
  output logic        corrected_pulse,
  output logic        uncorrectable_pulse
);

  localparam int WORD_BITS = 33;
  localparam int CODE_BITS = WORD_BITS + secded_pkg::check_bits(WORD_BITS) + 1;
  localparam int PACKETS_LOG2 = DEPTH_LOG2 + 1;

  function automatic logic [DEPTH_LOG2:0] to_gray(logic [DEPTH_LOG2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PACKETS_LOG2-1:0] packet_gray(logic [PACKETS_LOG2-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [DEPTH_LOG2:0] vote(logic [DEPTH_LOG2:0] a, logic [DEPTH_LOG2:0] b, logic [DEPTH_LOG2:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  // The FIFO lives across records, so a single upset in a word pointer, a
  // packet count or one of their synchronizers would shift every later
  // record. Each is kept in three copies, each copy crosses through its own
  // synchronizer, and the far side votes the three after them. A copy that
  // disagrees is rewritten from the vote in the next cycle.
  localparam int POINTER_BITS = DEPTH_LOG2 + 1;

  // Hold each side in reset while the other side is, so the pointers clear
  // together. The synchronizers are voted, because an upset in one stage
  // would reset one side alone.
  logic wr_rst, rd_rst;
  logic [DEPTH_LOG2:0] rd_bin, rd_gray;
  logic [DEPTH_LOG2:0] rd_gray_copy [3];

  // Each side takes each domain reset through a voted synchronizer of its
  // own and ORs the two outputs. One synchronizer fed by the OR of both
  // resets put a LUT ahead of its flops' LSR pins, which the placer left far
  // from both sources, and the path from the tx_clk reset flop through it
  // missed eth_tx_clk. A side leaves reset three of its edges after both
  // domain resets have fallen, as before.
  logic wr_rst_own, wr_rst_far, rd_rst_own, rd_rst_far;

  reset_sync #(.VOTED(1'b1)) write_reset_sync (.clk(sram_clk), .rst_in(sram_rst), .rst_out(wr_rst_own));
  reset_sync #(.VOTED(1'b1)) write_reset_far (.clk(sram_clk), .rst_in(tx_rst), .rst_out(wr_rst_far));
  reset_sync #(.VOTED(1'b1)) read_reset_sync (.clk(tx_clk), .rst_in(tx_rst), .rst_out(rd_rst_own));
  reset_sync #(.VOTED(1'b1)) read_reset_far (.clk(tx_clk), .rst_in(sram_rst), .rst_out(rd_rst_far));
  assign wr_rst = wr_rst_own | wr_rst_far;
  assign rd_rst = rd_rst_own | rd_rst_far;

  // write side
  typedef enum logic [1:0] {W_HEADER, W_DATA, W_PAD, W_COMMIT} write_state_t;

  write_state_t            write_state;
  logic [DEPTH_LOG2:0]     wr_bin, wr_gray;
  logic [PACKETS_LOG2-1:0] wr_packets, wr_packets_gray;
  logic [DEPTH_LOG2:0]     wr_bin_copy [3], wr_gray_copy [3], rd_gray_seen_copy [3];
  logic [DEPTH_LOG2:0]     wr_gray_ahead, wr_gray_ahead_copy [3];
  logic                    room_copy [3];
  logic [DEPTH_LOG2:0]     wr_gray_published_copy [3];
  logic [DEPTH_LOG2-1:0]   stored_addr_copy [3], stored_addr;
  logic                    stored_en_copy [3];
  logic                    stored_en;
  logic [CODE_BITS-1:0]    stored_code;
  logic [PACKETS_LOG2-1:0] wr_packets_copy [3], wr_packets_gray_copy [3];
  logic                    packet_commit;
  logic [9:0]              words_left;
  logic                    dropping;
  logic                    room;
  logic                    write_en;
  logic [WORD_BITS-1:0]    write_word;
  logic                    bytes_ok;
  logic                    cut_packet;

  for (genvar copy = 0; copy < 3; copy++) begin : g_read_pointer
    sync_bits #(.WIDTH(POINTER_BITS)) read_pointer_sync (
      .clk(sram_clk), .rst(wr_rst), .d(rd_gray_copy[copy]), .q(rd_gray_seen_copy[copy])
    );
  end
  assign wr_bin = vote(wr_bin_copy[0], wr_bin_copy[1], wr_bin_copy[2]);
  assign wr_gray = vote(wr_gray_copy[0], wr_gray_copy[1], wr_gray_copy[2]);
  assign wr_gray_ahead = vote(wr_gray_ahead_copy[0], wr_gray_ahead_copy[1], wr_gray_ahead_copy[2]);
  assign wr_packets = vote(wr_packets_copy[0], wr_packets_copy[1], wr_packets_copy[2]);
  assign wr_packets_gray = vote(wr_packets_gray_copy[0], wr_packets_gray_copy[1], wr_packets_gray_copy[2]);

  // A word is written when two of three registered room flags are set. Each
  // copy's flag compares the Gray pointer that the copy will hold in the
  // next cycle with the full pattern of the read pointer from its own
  // synchronizer, so an upset in a copy, a synchronizer stage or a flag
  // reaches one flag and is outvoted. The read pointer in the compare is a
  // cycle older than the write pointer, which can delay a word by a cycle
  // but never writes a full FIFO. The handshake thus decides from flops, and
  // no pointer compare lies in front of the pointer increment.
  assign room = room_copy[0] && room_copy[1] || room_copy[0] && room_copy[2] || room_copy[1] && room_copy[2];
  assign bytes_ok = rec_bytes != 16'd0 && rec_bytes <= 16'(MAX_UDP_PAYLOAD);

  // Track packet boundaries of the record stream on the sram_clk reset alone.
  // An eth_tx_clk reset can end in the middle of a packet that the readout
  // goes on writing, and that packet's tail is then taken and dropped.
  always_ff @(posedge sram_clk or posedge sram_rst) begin
    if (sram_rst) cut_packet <= 1'b0;
    else if (rec_valid && rec_ready) cut_packet <= !rec_last;
  end

  always_comb begin
    rec_ready = 1'b0;
    write_en = 1'b0;
    write_word = {1'b0, rec_data};
    case (write_state)
      W_HEADER: begin
        rec_ready = cut_packet;
        write_en = rec_valid && !cut_packet && room;
        write_word = {1'b1, 15'd0, !bytes_ok, rec_bytes};
      end
      W_DATA: begin
        rec_ready = dropping || words_left == '0 || room;
        write_en = rec_valid && !dropping && words_left != '0 && room;
      end
      W_PAD: begin
        write_en = room;
        write_word = '0;
      end
      default: ;
    endcase
    if (wr_rst) begin
      rec_ready = 1'b0;
      write_en = 1'b0;
    end
  end

  // write exactly the words that the header announces, padding or discarding
  always_ff @(posedge sram_clk or posedge wr_rst) begin
    if (wr_rst) begin
      write_state <= W_HEADER;
      words_left <= '0;
      dropping <= 1'b0;
    end else begin
      case (write_state)
        W_HEADER:
          if (write_en) begin
            dropping <= !bytes_ok;
            words_left <= bytes_ok ? 10'((rec_bytes + 16'd3) >> 2) : 10'd0;
            write_state <= W_DATA;
          end
        W_DATA:
          if (rec_valid && rec_ready) begin
            if (write_en) words_left <= words_left - 1'b1;
            if (rec_last && words_left > 10'(write_en)) write_state <= W_PAD;
            else if (rec_last) write_state <= W_COMMIT;
          end
        W_PAD:
          if (write_en) begin
            words_left <= words_left - 1'b1;
            if (words_left == 10'd1) write_state <= W_COMMIT;
          end
        default: write_state <= W_HEADER;
      endcase
    end
  end

  // publish the packet one cycle after its last word
  assign packet_commit = write_state == W_COMMIT;

  // keep the copies apart, which synthesis would otherwise merge
  for (genvar copy = 0; copy < 3; copy++) begin : g_write_copy
    (* keep *)
    always_ff @(posedge sram_clk or posedge wr_rst) begin
      if (wr_rst) begin
        wr_bin_copy[copy] <= '0;
        wr_gray_copy[copy] <= '0;
        wr_gray_ahead_copy[copy] <= POINTER_BITS'(1);
        room_copy[copy] <= 1'b0;
        wr_gray_published_copy[copy] <= '0;
        stored_addr_copy[copy] <= '0;
        stored_en_copy[copy] <= 1'b0;
        wr_packets_copy[copy] <= '0;
        wr_packets_gray_copy[copy] <= '0;
      end else begin
        wr_bin_copy[copy] <= write_en ? wr_bin + 1'b1 : wr_bin;
        wr_gray_copy[copy] <= write_en ? wr_gray_ahead : wr_gray;
        wr_gray_ahead_copy[copy] <= write_en ? to_gray(wr_bin + POINTER_BITS'(2)) : wr_gray_ahead;
        room_copy[copy] <= (write_en ? wr_gray_ahead_copy[copy] : wr_gray_copy[copy])
                           != {~rd_gray_seen_copy[copy][DEPTH_LOG2:DEPTH_LOG2-1], rd_gray_seen_copy[copy][DEPTH_LOG2-2:0]};
        wr_gray_published_copy[copy] <= wr_gray_copy[copy];
        stored_addr_copy[copy] <= wr_bin[DEPTH_LOG2-1:0];
        stored_en_copy[copy] <= write_en;
        wr_packets_copy[copy] <= packet_commit ? wr_packets + 1'b1 : wr_packets;
        wr_packets_gray_copy[copy] <= packet_commit ? packet_gray(wr_packets + 1'b1) : wr_packets_gray;
      end
    end
  end

  logic [CODE_BITS-1:0]  read_code;
  logic                  read_en;

  // The block RAM is written a cycle after the word is taken, from registers
  // that the placer can put beside it, because the encoder and the input mux
  // left 10.6 ns to a RAM placed across the die. The read side sees each
  // pointer copy a cycle later too, so no word is read before it is written.
  // The encoder is split at those registers: the cycle of the take forms
  // parities of groups of up to four bits behind the input mux, and the
  // code word is formed from them on the way to the RAM.
  secded_enc_staged #(.DATA_BITS(WORD_BITS)) encoder (.clk(sram_clk), .data(write_word), .code(stored_code));

  assign stored_addr = stored_addr_copy[0] & stored_addr_copy[1] | stored_addr_copy[0] & stored_addr_copy[2]
                       | stored_addr_copy[1] & stored_addr_copy[2];
  assign stored_en = stored_en_copy[0] && stored_en_copy[1] || stored_en_copy[0] && stored_en_copy[2]
                     || stored_en_copy[1] && stored_en_copy[2];

  eth_ram #(.WIDTH(CODE_BITS), .DEPTH_LOG2(DEPTH_LOG2)) record_storage (
    .wr_clk  (sram_clk),
    .wr_en   (stored_en),
    .wr_addr (stored_addr),
    .wr_data (stored_code),
    .rd_clk  (tx_clk),
    .rd_en   (read_en),
    .rd_addr (rd_bin[DEPTH_LOG2-1:0]),
    .rd_data (read_code)
  );

  // read side: prefetch into an eight-word queue through the decoder
  localparam int QUEUE = 8;

  logic [PACKETS_LOG2-1:0] rd_packets, rd_packets_gray, rd_packets_gray_next, wr_packets_seen;
  logic [DEPTH_LOG2:0]     rd_gray_ahead;
  logic [DEPTH_LOG2:0]     rd_bin_copy [3], rd_gray_ahead_copy [3], wr_gray_seen_copy [3];
  logic                    not_empty_copy [3];
  logic                    queue_room, queue_room_next;
  logic [3:0]              held_next;
  logic [PACKETS_LOG2-1:0] rd_packets_copy [3], rd_packets_gray_copy [3], rd_packets_gray_next_copy [3];
  logic [PACKETS_LOG2-1:0] wr_packets_seen_copy [3];
  logic                    ram_valid;
  logic                    decoded_valid;
  logic [WORD_BITS-1:0]    decoded_word;
  logic                    decoded_corrected, decoded_uncorrectable;
  logic [WORD_BITS:0]      queue [QUEUE];
  logic [2:0]              queue_write, queue_write_next, queue_read, queue_read_next;
  logic [3:0]              queue_count, queue_count_next;
  logic [3:0]              queue_stored, queue_stored_next;
  logic                    queue_held, queue_held_next;
  logic [2:0]              pending;
  logic                    head_valid_next;
  logic                    head_take;
  logic                    head_load;
  logic                    head_bypass;
  logic [WORD_BITS:0]      head_word;
  logic                    head_packet_pop;
  logic                    ready_after_pop, ready_without_pop;

  for (genvar copy = 0; copy < 3; copy++) begin : g_write_pointer
    sync_bits #(.WIDTH(POINTER_BITS)) write_pointer_sync (
      .clk(tx_clk), .rst(rd_rst), .d(wr_gray_published_copy[copy]), .q(wr_gray_seen_copy[copy])
    );
    sync_bits #(.WIDTH(PACKETS_LOG2)) packet_count_sync (
      .clk(tx_clk), .rst(rd_rst), .d(wr_packets_gray_copy[copy]), .q(wr_packets_seen_copy[copy])
    );
  end
  assign wr_packets_seen = vote(wr_packets_seen_copy[0], wr_packets_seen_copy[1], wr_packets_seen_copy[2]);
  assign rd_bin = vote(rd_bin_copy[0], rd_bin_copy[1], rd_bin_copy[2]);
  assign rd_gray = vote(rd_gray_copy[0], rd_gray_copy[1], rd_gray_copy[2]);
  assign rd_gray_ahead = vote(rd_gray_ahead_copy[0], rd_gray_ahead_copy[1], rd_gray_ahead_copy[2]);
  assign rd_packets = vote(rd_packets_copy[0], rd_packets_copy[1], rd_packets_copy[2]);
  assign rd_packets_gray = vote(rd_packets_gray_copy[0], rd_packets_gray_copy[1], rd_packets_gray_copy[2]);
  assign rd_packets_gray_next = vote(rd_packets_gray_next_copy[0], rd_packets_gray_next_copy[1], rd_packets_gray_next_copy[2]);

  // Read from registered flags alone, because read_en loads every pointer
  // copy. The flags clear in reset, so no transfer is taken in reset either.
  assign read_en = (not_empty_copy[0] && not_empty_copy[1] || not_empty_copy[0] && not_empty_copy[2]
                    || not_empty_copy[1] && not_empty_copy[2]) && queue_room;

  // find the queue room of the next cycle, before and after this read
  assign held_next = queue_count + 4'(decoded_valid) - 4'(head_take) + 4'(ram_valid) + 4'(pending[0]) + 4'(pending[1]);
  assign queue_room_next = read_en ? held_next < 4'(QUEUE - 1) : held_next < 4'(QUEUE);

  // Each copy also holds the Gray codes of its pointer and its packet count
  // plus one, so that no increment lies in front of the read and packet
  // ready flags. Each copy's not-empty flag compares the Gray pointer that
  // the copy will hold with the write pointer from its own synchronizer. An
  // upset in a copy, a synchronizer stage or a flag therefore reaches one
  // flag only, and read_en votes the three.
  for (genvar copy = 0; copy < 3; copy++) begin : g_read_copy
    (* keep *)
    always_ff @(posedge tx_clk or posedge rd_rst) begin
      if (rd_rst) begin
        rd_bin_copy[copy] <= '0;
        rd_gray_copy[copy] <= '0;
        rd_gray_ahead_copy[copy] <= POINTER_BITS'(1);
        not_empty_copy[copy] <= 1'b0;
        rd_packets_copy[copy] <= '0;
        rd_packets_gray_copy[copy] <= '0;
        rd_packets_gray_next_copy[copy] <= PACKETS_LOG2'(1);
      end else begin
        rd_bin_copy[copy] <= read_en ? rd_bin + 1'b1 : rd_bin;
        rd_gray_copy[copy] <= read_en ? rd_gray_ahead : rd_gray;
        rd_gray_ahead_copy[copy] <= read_en ? to_gray(rd_bin + POINTER_BITS'(2)) : rd_gray_ahead;
        not_empty_copy[copy] <= (read_en ? rd_gray_ahead_copy[copy] : rd_gray_copy[copy]) != wr_gray_seen_copy[copy];
        rd_packets_copy[copy] <= head_packet_pop ? rd_packets + 1'b1 : rd_packets;
        rd_packets_gray_copy[copy] <= head_packet_pop ? rd_packets_gray_next : rd_packets_gray;
        rd_packets_gray_next_copy[copy] <= head_packet_pop ? packet_gray(rd_packets + PACKETS_LOG2'(2)) : rd_packets_gray_next;
      end
    end
  end

  // the queue follows pending[2] below, not the decoder's single valid flag
  /* verilator lint_off PINCONNECTEMPTY */
  eth_secded_pipe #(.DATA_BITS(WORD_BITS)) decoder (
    .clk           (tx_clk),
    .rst           (rd_rst),
    .in_valid      (pending[0]),
    .code          (read_code),
    .out_valid     (),
    .data          (decoded_word),
    .corrected     (decoded_corrected),
    .uncorrectable (decoded_uncorrectable)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The read side keeps its words in flight, its queue pointers and counts
  // and the head's valid flag in three copies, each reloaded from the vote
  // every clock. This state lives across records, and a single upset in it
  // would add or lose a word or refill the head from stale queue slots, so
  // that no later record would leave whole. pending[2] marks the word that
  // leaves the decoder. Each copy also keeps a flag for a held queue word, so
  // the head refill decides on one vote.
  logic       queue_room_copy [3], ram_valid_copy [3], head_valid_copy [3], queue_held_copy [3];
  logic [2:0] pending_copy [3], queue_write_copy [3], queue_read_copy [3];
  logic [3:0] queue_count_copy [3], queue_stored_copy [3];

  function automatic logic vote_flag(logic a, logic b, logic c);
    return (a && b) || (a && c) || (b && c);
  endfunction

  function automatic logic [3:0] vote_count(logic [3:0] a, logic [3:0] b, logic [3:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  assign queue_room = vote_flag(queue_room_copy[0], queue_room_copy[1], queue_room_copy[2]);
  assign ram_valid = vote_flag(ram_valid_copy[0], ram_valid_copy[1], ram_valid_copy[2]);
  assign head_valid = vote_flag(head_valid_copy[0], head_valid_copy[1], head_valid_copy[2]);
  assign queue_held = vote_flag(queue_held_copy[0], queue_held_copy[1], queue_held_copy[2]);
  assign pending = 3'(vote_count({1'b0, pending_copy[0]}, {1'b0, pending_copy[1]}, {1'b0, pending_copy[2]}));
  assign queue_write = 3'(vote_count({1'b0, queue_write_copy[0]}, {1'b0, queue_write_copy[1]},
                                     {1'b0, queue_write_copy[2]}));
  assign queue_read = 3'(vote_count({1'b0, queue_read_copy[0]}, {1'b0, queue_read_copy[1]},
                                    {1'b0, queue_read_copy[2]}));
  assign queue_count = vote_count(queue_count_copy[0], queue_count_copy[1], queue_count_copy[2]);
  assign queue_stored = vote_count(queue_stored_copy[0], queue_stored_copy[1], queue_stored_copy[2]);
  assign decoded_valid = pending[2];

  // The head word sits in its own register with its uncorrectable flag, so
  // the transmitter decides from flops. It is refilled from the queue, or
  // straight from the decoder when the queue is empty. queue_count counts
  // the head word too.
  assign head_take = head_pop && head_valid;
  assign head_load = !head_valid || head_take;
  assign head_bypass = head_load && !queue_held;
  assign head_packet_pop = head_take && head_header;

  // find the packet count a cycle ahead, with and without a header leaving
  assign ready_after_pop = rd_packets_gray_next != wr_packets_seen;
  assign ready_without_pop = rd_packets_gray != wr_packets_seen;

  // find the next queue and head state
  always_comb begin
    queue_count_next = queue_count + 4'(decoded_valid) - 4'(head_take);
    queue_read_next = queue_read;
    head_valid_next = head_valid;
    if (head_load) begin
      if (queue_held) begin
        head_valid_next = 1'b1;
        queue_read_next = queue_read + 1'b1;
      end else begin
        head_valid_next = decoded_valid;
      end
    end
    queue_write_next = (decoded_valid && !head_bypass) ? queue_write + 1'b1 : queue_write;
    queue_stored_next = queue_stored + 4'(decoded_valid && !head_bypass) - 4'(head_load && queue_held);
    queue_held_next = queue_stored_next != '0;
  end

  // keep the copies apart, which synthesis would otherwise merge
  for (genvar copy = 0; copy < 3; copy++) begin : g_prefetch_copy
    (* keep *)
    always_ff @(posedge tx_clk or posedge rd_rst) begin
      if (rd_rst) begin
        queue_room_copy[copy] <= 1'b0;
        ram_valid_copy[copy] <= 1'b0;
        pending_copy[copy] <= '0;
        queue_write_copy[copy] <= '0;
        queue_read_copy[copy] <= '0;
        queue_count_copy[copy] <= '0;
        queue_stored_copy[copy] <= '0;
        queue_held_copy[copy] <= 1'b0;
        head_valid_copy[copy] <= 1'b0;
      end else begin
        queue_room_copy[copy] <= queue_room_next;
        ram_valid_copy[copy] <= read_en;
        pending_copy[copy] <= {pending[1:0], ram_valid};
        queue_write_copy[copy] <= queue_write_next;
        queue_read_copy[copy] <= queue_read_next;
        queue_count_copy[copy] <= queue_count_next;
        queue_stored_copy[copy] <= queue_stored_next;
        queue_held_copy[copy] <= queue_held_next;
        head_valid_copy[copy] <= head_valid_next;
      end
    end
  end

  always_ff @(posedge tx_clk or posedge rd_rst) begin
    if (rd_rst) begin
      head_word <= '0;
      packet_ready <= 1'b0;
      corrected_pulse <= 1'b0;
      uncorrectable_pulse <= 1'b0;
      for (int i = 0; i < QUEUE; i++) queue[i] <= '0;
    end else begin
      corrected_pulse <= decoded_valid && decoded_corrected;
      uncorrectable_pulse <= decoded_valid && decoded_uncorrectable;

      // refill the head, from the queue first
      if (head_load) begin
        if (queue_held) head_word <= queue[queue_read];
        else head_word <= {decoded_uncorrectable, decoded_word};
      end
      if (decoded_valid && !head_bypass) queue[queue_write] <= {decoded_uncorrectable, decoded_word};

      packet_ready <= head_packet_pop ? ready_after_pop : ready_without_pop;
    end
  end

  assign head_header = head_word[WORD_BITS-1];
  assign head_data = head_word[31:0];
  assign head_uncorrectable = head_word[WORD_BITS];

endmodule
