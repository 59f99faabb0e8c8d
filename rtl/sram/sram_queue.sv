// SRAM command queue and bus

module sram_queue #(
  parameter int READ_DELAY = 3,
  parameter int SCRUB_INTERVAL = 188
) (
  input  logic             sram_clk,
  input  logic             sram_rst,

  // drain writes, one port per segment unit
  input  logic [1:0]       drain_active,
  input  logic [1:0]       drain_req,
  input  logic [1:0][18:0] drain_addr,
  input  logic [1:0][71:0] drain_data,
  output logic [1:0]       drain_grant,

  // readout reads
  input  logic             read_req,
  input  logic [18:0]      read_addr,
  output logic             read_grant,
  output logic             read_valid,
  output logic [71:0]      read_data,
  output logic [3:0]       read_uncorrectable,

  // scrub results
  output logic             scrub_corrected,
  output logic             scrub_uncorrectable,

  // SRAM bus, write data and enable a clock ahead of the pins
  output logic [18:0]      sram_addr,
  output logic             sram_we_n,
  output logic             sram_ce_n,
  output logic             sram_adv_ld,
  output logic             sram_oe_n,
  output logic             sram_cke_n,
  output logic [71:0]      sram_dq_out,
  output logic             sram_dq_oe,
  input  logic [71:0]      sram_dq_in
);

  typedef enum logic [1:0] {
    SCRUB_IDLE,
    SCRUB_WAIT,
    SCRUB_WRITE,
    SCRUB_DONE
  } scrub_state_t;

  localparam int TICK_BITS = $clog2(SCRUB_INTERVAL + 1);
  localparam int COMMAND_STAGES = 3;

  scrub_state_t     scrub_state;
  logic [18:0]      scrub_address;
  logic             scrub_advance;
  logic             scrub_stale;
  logic             scrub_stale_now;
  logic [1:0]       drain_hit;
  logic             drain_hit_q;
  logic [71:0]      scrub_word;
  logic [TICK_BITS-1:0] scrub_tick;
  logic [7:0]       scrub_owed;
  logic             scrub_tick_done;
  logic             scrub_owed_add;
  logic             scrub_read_req;
  logic             scrub_write_req;
  logic             scrub_read_grant;
  logic             scrub_write_grant;

  logic             drain_turn;
  logic             drain_open;
  logic [1:0]       drain_issue;
  logic             drain_any;
  logic             drain_pick;
  logic             scrub_select;
  logic             issue;
  logic             issue_write;
  logic [18:0]      issue_addr;
  logic [71:0]      issue_data;
  logic [1:0]       last_write;
  logic             write_recent;
  logic             read_last;

  // one tag stage more than READ_DELAY for each command stage
  logic [READ_DELAY+COMMAND_STAGES-1:0] tag_read;
  logic [READ_DELAY+COMMAND_STAGES-1:0] tag_scrub;
  /* verilator lint_off PROCASSINIT */
  logic [COMMAND_STAGES+1:0]            write_flag = '0;
  /* verilator lint_on PROCASSINIT */
  logic [COMMAND_STAGES+1:0][71:0]      write_data_q;

  logic [71:0]      dq_in_q;
  logic             return_read;
  logic             return_scrub;
  logic [3:0][11:0] fixed_data;
  logic [3:0]       fixed_corrected;
  logic [3:0]       fixed_uncorrectable;
  logic             decoded_read;
  logic             decoded_scrub;
  logic [71:0]      decoded_raw;
  logic [3:0][11:0] decoded_data;
  logic [3:0]       decoded_corrected;
  logic [3:0]       decoded_uncorrectable;
  logic [3:0][17:0] encoded;

  // a read waits until no write is in the SRAM's two-cycle write pipeline,
  // so it never depends on the part forwarding its own write data
  assign write_recent = last_write != '0;

  // Refuse transfers in reset from a local flag, because a reset net read by
  // logic runs from its one synchronizer flop across the die. Keep each flag,
  // which synthesis would otherwise merge with every other one.
  logic running;

  (* keep *)
  always_ff @(posedge sram_clk or posedge sram_rst) begin
    if (sram_rst) running <= 1'b0;
    else running <= 1'b1;
  end

  // Grant a drain from flops alone (the turn, the busy units and the last
  // read), never from the requests. A drain's ready then waits for no
  // arbitration of a word offered in the same clock, so the drain FIFOs'
  // valid flags do not reach their own pointers through the queue. While
  // both units drain, only the unit with the turn may write, and a cycle in
  // which it offers no word is lost. A write never directly follows a read,
  // because the SRAM must release DQ first.
  assign drain_open = running && !read_last;
  assign drain_grant[0] = drain_open && (!drain_turn || !drain_active[1]);
  assign drain_grant[1] = drain_open && (drain_turn || !drain_active[0]);
  assign drain_issue = drain_req & drain_grant;
  assign drain_any = drain_req != '0;
  assign drain_pick = drain_active[1] && (drain_turn || !drain_active[0]);

  // arbitrate the rest: scrub write-back, scrub read, readout
  assign scrub_read_req = scrub_state == SCRUB_IDLE && scrub_owed != '0;
  assign scrub_write_req = scrub_state == SCRUB_WRITE && !scrub_stale_now;

  always_comb begin
    scrub_write_grant = 1'b0;
    scrub_read_grant = 1'b0;
    read_grant = 1'b0;
    if (running && !drain_any) begin
      if (scrub_write_req) scrub_write_grant = !read_last;
      else if (scrub_read_req && !write_recent) scrub_read_grant = 1'b1;
      else if (read_req && !write_recent) read_grant = 1'b1;
    end
  end

  assign issue_write = drain_issue != '0 || scrub_write_grant;
  assign issue = issue_write || scrub_read_grant || read_grant;

  // select address and data from the requests and the busy units, not from
  // the grants; a cycle without a command leaves them unused
  assign scrub_select = scrub_write_req || (scrub_read_req && !write_recent);
  assign issue_addr = drain_any ? drain_addr[drain_pick] : scrub_select ? scrub_address : read_addr;
  assign issue_data = drain_any ? drain_data[drain_pick] : scrub_word;

  always_ff @(posedge sram_clk or posedge sram_rst) begin
    if (sram_rst) begin
      drain_turn <= 1'b0;
      last_write <= '0;
      read_last <= 1'b0;
    end else begin
      // pass the turn to a unit with a word once the holder wrote or had none
      if (drain_req[!drain_turn] && (drain_issue[drain_turn] || !drain_req[drain_turn])) drain_turn <= !drain_turn;
      last_write <= {last_write[0], issue_write};
      read_last <= scrub_read_grant || read_grant;
    end
  end

  // address and control registers, voted straight onto the pins through three
  // triplicated stages, so a command reaches the pins four clocks after its
  // decision; the address is loaded in every cycle, because the SRAM ignores
  // it while deselected
  sram_tmr_staged #(.WIDTH(19), .STAGES(COMMAND_STAGES)) address_copies (
    .sram_clk (sram_clk),
    .sram_rst (sram_rst),
    .d        (issue_addr),
    .voted    (sram_addr)
  );

  sram_tmr_staged #(.WIDTH(2), .RESET(2'b11), .STAGES(COMMAND_STAGES)) control_copies (
    .sram_clk (sram_clk),
    .sram_rst (sram_rst),
    .d        ({!issue, !issue_write}),
    .voted    ({sram_ce_n, sram_we_n})
  );

  // every command loads its own address, so there is no burst state
  assign sram_adv_ld = 1'b0;
  assign sram_oe_n = 1'b0;
  assign sram_cke_n = 1'b0;

  // Write data two cycles after its command on the pins. The last stage of
  // data and enable is the pins' own I/O registers, so the queue hands them
  // over a clock early. The write pipeline is not reset, so a write the SRAM
  // has already taken, or that is in the command stages, still gets its data.
  always_ff @(posedge sram_clk) write_flag <= {write_flag[COMMAND_STAGES:0], issue_write};

  always_ff @(posedge sram_clk) begin
    write_data_q[0] <= issue_data;
    for (int step = 1; step <= COMMAND_STAGES + 1; step++)
      if (write_flag[step-1]) write_data_q[step] <= write_data_q[step-1];
  end

  assign sram_dq_oe = write_flag[COMMAND_STAGES+1];
  assign sram_dq_out = write_data_q[COMMAND_STAGES+1];

  // tag each read until its data is in the input register
  always_ff @(posedge sram_clk or posedge sram_rst) begin
    if (sram_rst) begin
      tag_read <= '0;
      tag_scrub <= '0;
      return_read <= 1'b0;
      return_scrub <= 1'b0;
    end else begin
      tag_read <= {tag_read[READ_DELAY+COMMAND_STAGES-2:0], read_grant};
      tag_scrub <= {tag_scrub[READ_DELAY+COMMAND_STAGES-2:0], scrub_read_grant};
      return_read <= tag_read[READ_DELAY+COMMAND_STAGES-1];
      return_scrub <= tag_scrub[READ_DELAY+COMMAND_STAGES-1];
    end
  end

  always_ff @(posedge sram_clk) dq_in_q <= sram_dq_in;

  // check the four codewords of every returned word
  for (genvar lane = 0; lane < 4; lane++) begin : g_check
    secded_dec #(.DATA_BITS(12)) decoder (
      .code          (dq_in_q[18*lane +: 18]),
      .data          (fixed_data[lane]),
      .corrected     (fixed_corrected[lane]),
      .uncorrectable (fixed_uncorrectable[lane])
    );

    secded_enc #(.DATA_BITS(12)) encoder (
      .data (decoded_data[lane]),
      .code (encoded[lane])
    );
  end

  always_ff @(posedge sram_clk or posedge sram_rst) begin
    if (sram_rst) begin
      decoded_read <= 1'b0;
      decoded_scrub <= 1'b0;
    end else begin
      decoded_read <= return_read;
      decoded_scrub <= return_scrub;
    end
  end

  always_ff @(posedge sram_clk) begin
    decoded_raw <= dq_in_q;
    decoded_data <= fixed_data;
    decoded_corrected <= fixed_corrected;
    decoded_uncorrectable <= fixed_uncorrectable;
  end

  assign read_valid = decoded_read;
  assign read_data = decoded_raw;
  assign read_uncorrectable = decoded_uncorrectable;

  // scrub pace: one read owed every SCRUB_INTERVAL cycles
  assign scrub_tick_done = scrub_tick == TICK_BITS'(SCRUB_INTERVAL - 1);
  assign scrub_owed_add = scrub_tick_done && scrub_owed != '1;

  // Count a granted read off a cycle late, because the grant arrives late.
  // The scrub has left its idle state by then, so it asks for no second read.
  logic scrub_read_taken;

  always_ff @(posedge sram_clk or posedge sram_rst) begin
    if (sram_rst) begin
      scrub_tick <= '0;
      scrub_owed <= '0;
      scrub_read_taken <= 1'b0;
    end else begin
      scrub_tick <= scrub_tick_done ? '0 : scrub_tick + 1'b1;
      scrub_read_taken <= scrub_read_grant;
      if (scrub_read_taken && !scrub_owed_add) scrub_owed <= scrub_owed - 1'b1;
      else if (!scrub_read_taken && scrub_owed_add) scrub_owed <= scrub_owed + 1'b1;
    end
  end

  // a drain write to the word under read-modify-write makes the scrub's copy
  // stale; the hit is registered and used a cycle late, which is exact
  // because a drain write always wins the cycle in which it is issued
  assign drain_hit[0] = drain_issue[0] && drain_addr[0] == scrub_address;
  assign drain_hit[1] = drain_issue[1] && drain_addr[1] == scrub_address;
  assign scrub_stale_now = scrub_stale || drain_hit_q;

  always_ff @(posedge sram_clk or posedge sram_rst) begin
    if (sram_rst) drain_hit_q <= 1'b0;
    else drain_hit_q <= drain_hit != '0;
  end

  // advance a cycle after the write-back, so the address copies never wait
  // for the arbiter
  always_comb begin
    scrub_advance = 1'b0;
    if (scrub_state == SCRUB_WAIT && decoded_scrub)
      scrub_advance = decoded_corrected == '0 || scrub_stale_now;
    if (scrub_state == SCRUB_WRITE)
      scrub_advance = scrub_stale_now;
    if (scrub_state == SCRUB_DONE)
      scrub_advance = 1'b1;
  end

  always_ff @(posedge sram_clk or posedge sram_rst) begin
    if (sram_rst) begin
      scrub_state <= SCRUB_IDLE;
      scrub_stale <= 1'b0;
      scrub_corrected <= 1'b0;
      scrub_uncorrectable <= 1'b0;
    end else begin
      scrub_corrected <= scrub_write_grant;
      scrub_uncorrectable <= scrub_state == SCRUB_WAIT && decoded_scrub && decoded_uncorrectable != '0;
      case (scrub_state)
        SCRUB_IDLE: begin
          scrub_stale <= 1'b0;
          if (scrub_read_grant) scrub_state <= SCRUB_WAIT;
        end
        SCRUB_WAIT: begin
          scrub_stale <= scrub_stale_now;
          if (decoded_scrub) scrub_state <= scrub_state_t'(scrub_advance ? SCRUB_IDLE : SCRUB_WRITE);
        end
        SCRUB_WRITE: begin
          scrub_stale <= scrub_stale_now;
          if (scrub_write_grant) scrub_state <= SCRUB_DONE;
          else if (scrub_advance) scrub_state <= SCRUB_IDLE;
        end
        default: scrub_state <= SCRUB_IDLE;
      endcase
    end
  end

  // write back corrected codewords, leave uncorrectable ones as read
  always_ff @(posedge sram_clk) begin
    if (scrub_state == SCRUB_WAIT && decoded_scrub) begin
      for (int lane = 0; lane < 4; lane++)
        scrub_word[18*lane +: 18] <= decoded_uncorrectable[lane] ? decoded_raw[18*lane +: 18] : encoded[lane];
    end
  end

  sram_tmr #(.WIDTH(19)) scrub_address_copies (
    .sram_clk (sram_clk),
    .sram_rst (sram_rst),
    .load     (scrub_advance),
    .d        (scrub_address + 1'b1),
    .voted    (scrub_address)
  );

endmodule
