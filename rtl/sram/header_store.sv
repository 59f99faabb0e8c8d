// Header store

module header_store #(
  parameter int SCRUB_INTERVAL = 1024
) (
  input  logic        sram_clk,
  input  logic        sram_rst,

  // record manager writes, never refused
  input  logic        write_valid,
  input  logic [8:0]  write_addr,
  input  logic [63:0] write_data,

  // readout reads, never refused, returned three cycles later
  input  logic        read_valid,
  input  logic [8:0]  read_addr,
  output logic        return_valid,
  output logic [71:0] return_code,
  output logic [63:0] return_data,
  output logic        return_uncorrectable,

  // scrub results
  output logic        scrub_corrected,
  output logic        scrub_uncorrectable
);

  typedef enum logic [1:0] {
    SCRUB_IDLE,
    SCRUB_WAIT,
    SCRUB_WRITE
  } scrub_state_t;

  localparam int TICK_BITS = $clog2(SCRUB_INTERVAL + 1);

  logic [71:0] store [512];
  logic [71:0] store_q;
  logic [71:0] code_q;
  logic        write_q;
  logic [8:0]  write_addr_q;
  logic [63:0] write_data_q;
  logic        port_write;
  logic [8:0]  port_write_addr;
  logic [63:0] port_write_data;
  logic [71:0] port_write_code;
  logic [8:0]  port_read_addr;

  logic [1:0]  tag_read;
  logic [1:0]  tag_scrub;
  logic [63:0] fixed_data;
  logic        fixed_corrected;
  logic        fixed_uncorrectable;
  logic        decoded_scrub;
  logic        decoded_corrected;

  scrub_state_t         scrub_state;
  logic [TICK_BITS-1:0] scrub_tick;
  logic                 scrub_due;
  logic [8:0]           scrub_address;
  logic                 scrub_advance;
  logic                 scrub_stale;
  logic                 scrub_stale_now;
  logic                 scrub_write_hit;
  logic                 scrub_read_grant;
  logic                 scrub_write_grant;
  logic [63:0]          scrub_data;

  // register each write before its encoder, off the record manager's paths;
  // it reaches the block RAM a cycle later, still ahead of any readout read
  // of the record it belongs to
  always_ff @(posedge sram_clk or posedge sram_rst) begin
    if (sram_rst) write_q <= 1'b0;
    else write_q <= write_valid;
  end

  always_ff @(posedge sram_clk) begin
    write_addr_q <= write_addr;
    write_data_q <= write_data;
  end

  // Refuse transfers in reset from a local flag, because a reset net read by
  // logic runs from its one synchronizer flop across the die. Keep each flag,
  // which synthesis would otherwise merge with every other one.
  logic running;

  (* keep *)
  always_ff @(posedge sram_clk or posedge sram_rst) begin
    if (sram_rst) running <= 1'b0;
    else running <= 1'b1;
  end

  // ports: the record manager and the readout come first, the scrubber waits
  assign scrub_read_grant = running && scrub_state == SCRUB_IDLE && scrub_due && !read_valid;
  assign scrub_write_hit = write_q && write_addr_q == scrub_address;
  assign scrub_stale_now = scrub_stale || scrub_write_hit;
  assign scrub_write_grant = running && scrub_state == SCRUB_WRITE && !scrub_stale_now && !write_q;

  assign port_write = write_q || scrub_write_grant;
  assign port_write_addr = write_q ? write_addr_q : scrub_address;
  assign port_write_data = write_q ? write_data_q : scrub_data;
  assign port_read_addr = read_valid ? read_addr : scrub_address;

  secded_enc #(.DATA_BITS(64)) encoder (
    .data (port_write_data),
    .code (port_write_code)
  );

  always_ff @(posedge sram_clk) begin
    if (port_write) store[port_write_addr] <= port_write_code;
    store_q <= store[port_read_addr];
    code_q <= store_q;
  end

  // check every word read
  secded_dec #(.DATA_BITS(64)) decoder (
    .code          (code_q),
    .data          (fixed_data),
    .corrected     (fixed_corrected),
    .uncorrectable (fixed_uncorrectable)
  );

  always_ff @(posedge sram_clk or posedge sram_rst) begin
    if (sram_rst) begin
      tag_read <= '0;
      tag_scrub <= '0;
      return_valid <= 1'b0;
      decoded_scrub <= 1'b0;
    end else begin
      tag_read <= {tag_read[0], read_valid};
      tag_scrub <= {tag_scrub[0], scrub_read_grant};
      return_valid <= tag_read[1];
      decoded_scrub <= tag_scrub[1];
    end
  end

  always_ff @(posedge sram_clk) begin
    return_code <= code_q;
    return_data <= fixed_data;
    return_uncorrectable <= fixed_uncorrectable;
    decoded_corrected <= fixed_corrected;
  end

  // scrub pace: one word every SCRUB_INTERVAL cycles
  always_ff @(posedge sram_clk or posedge sram_rst) begin
    if (sram_rst) begin
      scrub_tick <= '0;
      scrub_due <= 1'b0;
    end else begin
      scrub_tick <= (scrub_tick == TICK_BITS'(SCRUB_INTERVAL - 1)) ? '0 : scrub_tick + 1'b1;
      if (scrub_tick == TICK_BITS'(SCRUB_INTERVAL - 1)) scrub_due <= 1'b1;
      else if (scrub_read_grant) scrub_due <= 1'b0;
    end
  end

  always_comb begin
    scrub_advance = 1'b0;
    if (scrub_state == SCRUB_WAIT && decoded_scrub)
      scrub_advance = !decoded_corrected || scrub_stale_now;
    if (scrub_state == SCRUB_WRITE)
      scrub_advance = scrub_write_grant || scrub_stale_now;
  end

  always_ff @(posedge sram_clk) begin
    if (scrub_state == SCRUB_WAIT && decoded_scrub) scrub_data <= return_data;
  end

  always_ff @(posedge sram_clk or posedge sram_rst) begin
    if (sram_rst) begin
      scrub_state <= SCRUB_IDLE;
      scrub_stale <= 1'b0;
      scrub_corrected <= 1'b0;
      scrub_uncorrectable <= 1'b0;
    end else begin
      scrub_corrected <= scrub_write_grant;
      scrub_uncorrectable <= scrub_state == SCRUB_WAIT && decoded_scrub && return_uncorrectable;
      case (scrub_state)
        SCRUB_IDLE: begin
          // a write in the cycle of the read collides inside the block RAM
          scrub_stale <= scrub_read_grant && scrub_write_hit;
          if (scrub_read_grant) scrub_state <= SCRUB_WAIT;
        end
        SCRUB_WAIT: begin
          scrub_stale <= scrub_stale_now;
          if (decoded_scrub) scrub_state <= scrub_state_t'(scrub_advance ? SCRUB_IDLE : SCRUB_WRITE);
        end
        SCRUB_WRITE: begin
          scrub_stale <= scrub_stale_now;
          if (scrub_advance) scrub_state <= SCRUB_IDLE;
        end
        default: scrub_state <= SCRUB_IDLE;
      endcase
    end
  end

  sram_tmr #(.WIDTH(9)) scrub_address_copies (
    .sram_clk (sram_clk),
    .sram_rst (sram_rst),
    .load     (scrub_advance),
    .d        (scrub_address + 1'b1),
    .voted    (scrub_address)
  );

endmodule
