// Configuration flash updater

module flash_updater
  import algedi_pkg::*;
  import eth_pkg::*;
#(
  parameter int POLL_LIMIT_LOG2 = 22
) (
  input  logic        ctrl_clk,
  input  logic        ctrl_rst,

  input  logic        req_valid,
  input  reg_req_t    req,
  output logic        rsp_valid,
  output logic [31:0] rsp_data,
  output logic [7:0]  rsp_status,

  output logic        flash_sck,
  output logic        flash_csn,
  output logic        flash_mosi,
  input  logic        flash_miso
);

  // the golden image occupies the first 4 MB of an assumed 16 MB flash
  localparam logic [23:0] UPDATE_BASE = 24'h40_0000;

  localparam logic [3:0] CMD_READ_ID = 4'd1;
  localparam logic [3:0] CMD_READ = 4'd2;
  localparam logic [3:0] CMD_PROGRAM = 4'd3;
  localparam logic [3:0] CMD_ERASE = 4'd4;
  localparam logic [3:0] CMD_STATUS = 4'd5;
  localparam logic [3:0] CMD_CLEAR = 4'd6;

  localparam logic [7:0] OP_WRITE_ENABLE = 8'h06;
  localparam logic [7:0] OP_PAGE_PROGRAM = 8'h02;
  localparam logic [7:0] OP_SECTOR_ERASE = 8'hD8;
  localparam logic [7:0] OP_READ = 8'h03;
  localparam logic [7:0] OP_READ_ID = 8'h9F;
  localparam logic [7:0] OP_READ_STATUS = 8'h05;

  typedef enum logic [2:0] {
    O_IDLE, O_ENABLE, O_MAIN, O_POLL, O_GAP, O_DONE
  } op_state_t;

  typedef enum logic [1:0] {F_IDLE, F_SELECT, F_SHIFT, F_END} frame_state_t;

  logic [23:0]  flash_addr;
  logic [31:0]  read_data;
  logic [3:0]   last_command;
  logic [7:0]   flash_status;
  logic         refused, poll_timeout, buffer_error;
  logic [8:0]   buffered;

  // page buffer, one SECDED byte per entry
  logic        buffer_we;
  logic [7:0]  buffer_wr_addr, buffer_rd_addr;
  logic [7:0]  buffer_wr_byte;
  logic [12:0] buffer_wr_code, buffer_rd_code;
  logic [7:0]  buffer_byte;
  logic        buffer_corrected, buffer_uncorrectable;

  secded_enc #(.DATA_BITS(8)) buffer_encoder (.data(buffer_wr_byte), .code(buffer_wr_code));

  eth_ram #(.WIDTH(13), .DEPTH_LOG2(8)) page_storage (
    .wr_clk  (ctrl_clk),
    .wr_en   (buffer_we),
    .wr_addr (buffer_wr_addr),
    .wr_data (buffer_wr_code),
    .rd_clk  (ctrl_clk),
    .rd_en   (1'b1),
    .rd_addr (buffer_rd_addr),
    .rd_data (buffer_rd_code)
  );

  secded_dec #(.DATA_BITS(8)) buffer_decoder (
    .code          (buffer_rd_code),
    .data          (buffer_byte),
    .corrected     (buffer_corrected),
    .uncorrectable (buffer_uncorrectable)
  );

  // request decode, one cycle after the request
  logic     held_valid;
  reg_req_t held;
  logic     check_ok;
  logic     busy;
  logic     push_active;
  logic [1:0]  push_step;
  logic [31:0] push_word;
  logic     start;
  logic [3:0] start_command;
  op_state_t op_state;

  assign check_ok = request_check(held.write, held.addr, held.data) == held.check;
  assign busy = op_state != O_IDLE || push_active;

  // hold a request while a word is still being appended to the buffer
  logic take_request;

  assign take_request = held_valid && !push_active;

  always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
    if (ctrl_rst) begin
      held_valid <= 1'b0;
      held <= '0;
    end else if (req_valid) begin
      held_valid <= 1'b1;
      held <= req;
    end else if (take_request) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
    if (ctrl_rst) begin
      rsp_valid <= 1'b0;
      rsp_data <= '0;
      rsp_status <= '0;
      flash_addr <= '0;
      last_command <= '0;
      refused <= 1'b0;
      start <= 1'b0;
      start_command <= '0;
      push_active <= 1'b0;
      push_step <= '0;
      push_word <= '0;
    end else begin
      rsp_valid <= take_request;
      start <= 1'b0;

      // answer reads and writes
      if (take_request) begin
        rsp_data <= held.data;
        rsp_status <= 8'd0;
        if (!check_ok) begin
          rsp_status <= 8'd1;
        end else if (!held.write) begin
          case (held.addr)
            REG_FLASH_ADDR: rsp_data <= {8'd0, flash_addr};
            REG_FLASH_DATA: rsp_data <= read_data;
            REG_FLASH_COMMAND: rsp_data <= {28'd0, last_command};
            REG_FLASH_STATUS: rsp_data <= {7'd0, buffered, flash_status, 4'd0, buffer_error, poll_timeout, refused, busy};
            default: rsp_status <= 8'd2;
          endcase
        end else begin
          case (held.addr)
            REG_FLASH_ADDR:
              if (held.data[31:24] != 8'd0) rsp_status <= 8'd2;
              else if (busy) rsp_status <= 8'd3;
              else flash_addr <= held.data[23:0];
            REG_FLASH_DATA:
              if (op_state != O_IDLE || buffered == 9'd256) begin
                rsp_status <= 8'd3;
              end else begin
                push_word <= held.data;
                push_step <= '0;
                push_active <= 1'b1;
              end
            REG_FLASH_COMMAND: begin
              last_command <= held.data[3:0];
              // refuse anything that could touch the golden image or wrap in a page
              if (busy || held.data[31:4] != '0
                  || held.data[3:0] == 4'd0 || held.data[3:0] > CMD_CLEAR
                  || ((held.data[3:0] == CMD_PROGRAM || held.data[3:0] == CMD_ERASE) && flash_addr < UPDATE_BASE)
                  || (held.data[3:0] == CMD_PROGRAM && (buffered == '0 || {1'b0, flash_addr[7:0]} + buffered > 9'd256))) begin
                rsp_status <= 8'd3;
                refused <= 1'b1;
              end else begin
                refused <= 1'b0;
                start <= 1'b1;
                start_command <= held.data[3:0];
              end
            end
            default: rsp_status <= 8'd2;
          endcase
        end
      end

      // append the word to the page buffer, first byte from bits 31:24
      if (push_active) begin
        push_word <= {push_word[23:0], 8'h00};
        push_step <= push_step + 1'b1;
        if (push_step == 2'd3) push_active <= 1'b0;
      end
    end
  end

  // SPI frames, mode 0, SCK at a quarter of ctrl_clk
  frame_state_t frame_state;
  logic [7:0]   frame_opcode;
  logic         frame_with_addr;
  logic [8:0]   frame_writes;
  logic [2:0]   frame_reads;
  logic [9:0]   frame_bytes, byte_index;
  logic [1:0]   phase;
  logic [2:0]   bit_index;
  logic [7:0]   out_byte, next_byte;
  logic [31:0]  in_shift;
  logic [7:0]   data_index;
  logic         frame_start, frame_done, frame_guarded;
  logic         next_from_buffer, buffer_loaded;

  always_comb begin
    next_from_buffer = 1'b0;
    next_byte = 8'h00;
    if (frame_with_addr && byte_index == 10'd0) next_byte = flash_addr[23:16];
    else if (frame_with_addr && byte_index == 10'd1) next_byte = flash_addr[15:8];
    else if (frame_with_addr && byte_index == 10'd2) next_byte = flash_addr[7:0];
    else if (byte_index < {8'd0, frame_with_addr, frame_with_addr} + {1'b0, frame_writes}) begin
      next_from_buffer = 1'b1;
      next_byte = buffer_byte;
    end
  end

  // a buffered byte is loaded for sending
  assign buffer_loaded = frame_state == F_SHIFT && phase == 2'd3 && bit_index == 3'd7 && next_from_buffer;

  always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
    if (ctrl_rst) begin
      frame_state <= F_IDLE;
      frame_done <= 1'b0;
      frame_guarded <= 1'b0;
      flash_csn <= 1'b1;
      flash_sck <= 1'b0;
      flash_mosi <= 1'b0;
      phase <= '0;
      bit_index <= '0;
      byte_index <= '0;
      out_byte <= '0;
      in_shift <= '0;
      data_index <= '0;
    end else begin
      frame_done <= 1'b0;
      frame_guarded <= 1'b0;
      case (frame_state)
        F_IDLE:
          if (frame_start) begin
            // check the address again where it leaves for the pins
            if ((frame_opcode == OP_PAGE_PROGRAM || frame_opcode == OP_SECTOR_ERASE) && flash_addr < UPDATE_BASE) begin
              frame_guarded <= 1'b1;
              frame_done <= 1'b1;
            end else begin
              flash_csn <= 1'b0;
              out_byte <= frame_opcode;
              byte_index <= '0;
              bit_index <= '0;
              phase <= '0;
              data_index <= '0;
              frame_state <= F_SELECT;
            end
          end
        F_SELECT:
          frame_state <= F_SHIFT;
        F_SHIFT: begin
          phase <= phase + 1'b1;
          case (phase)
            2'd0: begin
              flash_sck <= 1'b0;
              flash_mosi <= out_byte[7];
            end
            2'd2: begin
              flash_sck <= 1'b1;
              in_shift <= {in_shift[30:0], flash_miso};
            end
            2'd3: begin
              bit_index <= bit_index + 1'b1;
              out_byte <= {out_byte[6:0], 1'b0};
              if (bit_index == 3'd7) begin
                out_byte <= next_byte;
                byte_index <= byte_index + 1'b1;
                if (!frame_with_addr || byte_index >= 10'd3) data_index <= data_index + 1'b1;
                if (byte_index + 10'd1 == frame_bytes) frame_state <= F_END;
              end
            end
            default: ;
          endcase
        end
        default: begin
          // bring SCK low, then deselect for at least eight cycles
          flash_sck <= 1'b0;
          phase <= phase + 1'b1;
          if (phase == 2'd1) flash_csn <= 1'b1;
          if (phase == 2'd3) begin
            frame_done <= 1'b1;
            frame_state <= F_IDLE;
          end
        end
      endcase
    end
  end

  assign frame_bytes = 10'd1 + (frame_with_addr ? 10'd3 : 10'd0) + {1'b0, frame_writes} + {7'd0, frame_reads};

  // command sequences
  logic [3:0]  command;
  logic [POLL_LIMIT_LOG2-1:0] polls;
  logic [3:0]  gap;
  op_state_t   after_gap;

  always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
    if (ctrl_rst) begin
      op_state <= O_IDLE;
      after_gap <= O_IDLE;
      command <= '0;
      frame_start <= 1'b0;
      frame_opcode <= '0;
      frame_with_addr <= 1'b0;
      frame_writes <= '0;
      frame_reads <= '0;
      read_data <= '0;
      flash_status <= '0;
      poll_timeout <= 1'b0;
      buffer_error <= 1'b0;
      polls <= '0;
      gap <= '0;
      buffered <= '0;
    end else begin
      frame_start <= 1'b0;
      if (push_active && push_step == 2'd3) buffered <= buffered + 9'd4;

      // flag a double error in a byte that leaves for the flash
      if (op_state == O_MAIN && command == CMD_PROGRAM && buffer_loaded && buffer_uncorrectable) buffer_error <= 1'b1;
      case (op_state)
        O_IDLE:
          if (start) begin
            command <= start_command;
            frame_with_addr <= 1'b0;
            frame_writes <= '0;
            frame_reads <= '0;
            polls <= '0;
            case (start_command)
              CMD_READ_ID: begin
                frame_opcode <= OP_READ_ID;
                frame_reads <= 3'd3;
                frame_start <= 1'b1;
                op_state <= O_MAIN;
              end
              CMD_READ: begin
                frame_opcode <= OP_READ;
                frame_with_addr <= 1'b1;
                frame_reads <= 3'd4;
                frame_start <= 1'b1;
                op_state <= O_MAIN;
              end
              CMD_PROGRAM, CMD_ERASE: begin
                poll_timeout <= 1'b0;
                buffer_error <= 1'b0;
                frame_opcode <= OP_WRITE_ENABLE;
                frame_start <= 1'b1;
                op_state <= O_ENABLE;
              end
              CMD_STATUS: begin
                frame_opcode <= OP_READ_STATUS;
                frame_reads <= 3'd1;
                frame_start <= 1'b1;
                op_state <= O_MAIN;
              end
              default: buffered <= '0;
            endcase
          end
        O_ENABLE:
          if (frame_done) begin
            frame_opcode <= (command == CMD_PROGRAM) ? OP_PAGE_PROGRAM : OP_SECTOR_ERASE;
            frame_with_addr <= 1'b1;
            frame_writes <= (command == CMD_PROGRAM) ? buffered : 9'd0;
            gap <= '0;
            after_gap <= O_MAIN;
            op_state <= O_GAP;
          end
        O_MAIN:
          if (frame_done) begin
            case (command)
              CMD_READ_ID: begin
                read_data <= {8'd0, in_shift[23:0]};
                op_state <= O_IDLE;
              end
              CMD_READ: begin
                read_data <= in_shift;
                op_state <= O_IDLE;
              end
              CMD_STATUS: begin
                flash_status <= in_shift[7:0];
                op_state <= O_IDLE;
              end
              default: begin
                if (command == CMD_PROGRAM) buffered <= '0;
                frame_opcode <= OP_READ_STATUS;
                frame_with_addr <= 1'b0;
                frame_writes <= '0;
                frame_reads <= 3'd1;
                gap <= '0;
                after_gap <= O_POLL;
                if (frame_guarded) op_state <= O_IDLE;
                else op_state <= O_GAP;
              end
            endcase
          end
        O_POLL:
          if (frame_done) begin
            flash_status <= in_shift[7:0];
            polls <= polls + 1'b1;
            gap <= '0;
            // wait while the write-in-progress bit is set
            if (!in_shift[0]) op_state <= O_IDLE;
            else if (&polls) begin
              poll_timeout <= 1'b1;
              op_state <= O_IDLE;
            end else op_state <= O_GAP;
          end
        O_GAP: begin
          gap <= gap + 1'b1;
          if (&gap) begin
            frame_start <= 1'b1;
            op_state <= after_gap;
          end
        end
        default: op_state <= O_IDLE;
      endcase
    end
  end

  // scrub the page buffer, one byte every 1,024 cycles, about 5 ms a sweep
  logic [9:0] scrub_timer;
  logic [7:0] scrub_addr;
  logic [1:0] scrub_step;
  logic       scrub_spoiled;
  logic       scrub_write;

  always_ff @(posedge ctrl_clk or posedge ctrl_rst) begin
    if (ctrl_rst) begin
      scrub_timer <= '0;
      scrub_addr <= '0;
      scrub_step <= '0;
      scrub_spoiled <= 1'b0;
    end else begin
      scrub_timer <= scrub_timer + 1'b1;
      if (push_active || op_state != O_IDLE) scrub_spoiled <= 1'b1;
      case (scrub_step)
        2'd0:
          if (&scrub_timer) begin
            scrub_spoiled <= 1'b0;
            scrub_step <= 2'd1;
          end
        2'd1: scrub_step <= 2'd2;
        2'd2: scrub_step <= 2'd3;
        default: begin
          scrub_addr <= scrub_addr + 1'b1;
          scrub_step <= 2'd0;
        end
      endcase
    end
  end

  assign scrub_write = scrub_step == 2'd3 && buffer_corrected && !scrub_spoiled && !push_active && op_state == O_IDLE;

  assign buffer_rd_addr = (op_state == O_IDLE) ? scrub_addr : data_index;
  assign buffer_we = push_active || scrub_write;
  assign buffer_wr_addr = push_active ? buffered[7:0] + {6'd0, push_step} : scrub_addr;
  assign buffer_wr_byte = push_active ? push_word[31:24] : buffer_byte;

endmodule
