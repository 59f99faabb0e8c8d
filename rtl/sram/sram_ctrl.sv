// SRAM controller

module sram_ctrl
  import algedi_pkg::*;
#(
  parameter int READ_DELAY = 3,
  parameter int SCRUB_INTERVAL = 188,
  parameter int HEADER_SCRUB_INTERVAL = 1024
) (
  input  logic           sram_clk,
  input  logic           sram_rst,

  // segment buffers
  input  logic [1:0]     desc_valid,
  output logic [1:0]     desc_ready,
  input  seg_desc_t      desc [2],
  input  logic [1:0]     drain_valid,
  output logic [1:0]     drain_ready,
  input  logic [71:0]    drain_data [2],
  input  logic [1:0]     drain_last,

  // settling fit
  input  logic           fit_valid,
  output logic           fit_ready,
  input  fit_result_t    fit,

  // control copies
  input  logic           pulse_valid,
  input  pulse_info_t    pulse,
  // the fit settings in these vectors are read by the settling fit
  /* verilator lint_off UNUSEDSIGNAL */
  input  sram_settings_t settings_a,
  input  sram_settings_t settings_b,
  input  sram_settings_t settings_c,
  /* verilator lint_on UNUSEDSIGNAL */

  // record stream
  output logic           rec_valid,
  input  logic           rec_ready,
  output logic [31:0]    rec_data,
  output logic           rec_last,
  output logic [15:0]    rec_bytes,

  // SRAM bus, write data and enable a clock ahead of the pins
  output logic [18:0]    sram_addr,
  output logic           sram_we_n,
  output logic           sram_ce_n,
  output logic           sram_adv_ld,
  output logic           sram_oe_n,
  output logic           sram_cke_n,
  output logic [71:0]    sram_dq_out,
  output logic           sram_dq_oe,
  input  logic [71:0]    sram_dq_in,

  // status
  output logic [15:0]    corrected_gray,
  output logic [15:0]    uncorrectable_gray,
  output logic [15:0]    records_gray,
  output logic [15:0]    cuts_gray,
  output logic [15:0]    drops_gray
);

  // freeze, dump and release requests from the control copies
  localparam int REQUEST_BITS = 40;

  logic [REQUEST_BITS-1:0] request_a, request_b, request_c;
  logic [REQUEST_BITS-2:0] request;
  logic [2:0]              frozen_late;
  logic                    frozen;
  logic [31:0]             freeze_pulse;
  logic [4:0]              dump_slot;
  logic [2:0]              dump_toggle_q;
  logic [2:0]              release_toggle_q;
  logic [2:0]              settle;
  logic                    dump_event;
  logic                    release_event;

  sync_bits #(.WIDTH(REQUEST_BITS)) settings_sync_a (
    .clk (sram_clk),
    .rst (sram_rst),
    .d   ({settings_a.frozen, settings_a.freeze_pulse, settings_a.dump_slot, settings_a.dump_toggle,
           settings_a.release_toggle}),
    .q   (request_a)
  );

  sync_bits #(.WIDTH(REQUEST_BITS)) settings_sync_b (
    .clk (sram_clk),
    .rst (sram_rst),
    .d   ({settings_b.frozen, settings_b.freeze_pulse, settings_b.dump_slot, settings_b.dump_toggle,
           settings_b.release_toggle}),
    .q   (request_b)
  );

  sync_bits #(.WIDTH(REQUEST_BITS)) settings_sync_c (
    .clk (sram_clk),
    .rst (sram_rst),
    .d   ({settings_c.frozen, settings_c.freeze_pulse, settings_c.dump_slot, settings_c.dump_toggle,
           settings_c.release_toggle}),
    .q   (request_c)
  );

  assign request = (request_a[38:0] & request_b[38:0]) | (request_a[38:0] & request_c[38:0])
                 | (request_b[38:0] & request_c[38:0]);
  assign freeze_pulse = request[38:7];
  assign dump_slot = request[6:2];

  // Delay each copy's freeze level by one cycle before the vote. The level and
  // its first pulse change on the same control clock edge, so the pulse
  // number has settled whenever the level is seen set.
  always_ff @(posedge sram_clk or posedge sram_rst) begin
    if (sram_rst) frozen_late <= '0;
    else frozen_late <= {request_c[39], request_b[39], request_a[39]};
  end

  assign frozen = vote_bit(frozen_late[0], frozen_late[1], frozen_late[2]);

  // act on a toggle two cycles late, so the slot bits have settled; ignore
  // the toggles' first values after reset
  always_ff @(posedge sram_clk or posedge sram_rst) begin
    if (sram_rst) begin
      dump_toggle_q <= '0;
      release_toggle_q <= '0;
      settle <= '0;
    end else begin
      dump_toggle_q <= {dump_toggle_q[1:0], request[1]};
      release_toggle_q <= {release_toggle_q[1:0], request[0]};
      if (settle != 3'd7) settle <= settle + 1'b1;
    end
  end

  assign dump_event = settle == 3'd7 && dump_toggle_q[2] != dump_toggle_q[1];
  assign release_event = settle == 3'd7 && release_toggle_q[2] != release_toggle_q[1];

  // record manager
  logic             store_write;
  logic [8:0]       store_write_addr;
  logic [63:0]      store_write_data;
  logic [1:0]       drain_active;
  logic [1:0]       drain_req;
  logic [1:0][18:0] drain_addr;
  logic [1:0][71:0] drain_word;
  logic [1:0]       drain_grant;
  logic             claim_valid;
  logic [5:0]       claim_entry;
  logic             record_valid;
  logic [5:0]       record_entry;

  record_manager manager (
    .sram_clk      (sram_clk),
    .sram_rst      (sram_rst),
    .pulse_valid   (pulse_valid),
    .pulse         (pulse),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc          (desc),
    .drain_valid   (drain_valid),
    .drain_ready   (drain_ready),
    .drain_data    (drain_data),
    .drain_last    (drain_last),
    .fit_valid     (fit_valid),
    .fit_ready     (fit_ready),
    .fit           (fit),
    .frozen        (frozen),
    .freeze_pulse  (freeze_pulse),
    .store_write   (store_write),
    .store_addr    (store_write_addr),
    .store_data    (store_write_data),
    .queue_active  (drain_active),
    .queue_req     (drain_req),
    .queue_addr    (drain_addr),
    .queue_data    (drain_word),
    .queue_grant   (drain_grant),
    .claim_valid   (claim_valid),
    .claim_entry   (claim_entry),
    .record_valid  (record_valid),
    .record_entry  (record_entry)
  );

  // header store
  logic        store_read;
  logic [8:0]  store_read_addr;
  logic        store_return;
  logic [71:0] store_code;
  logic [63:0] store_data;
  logic        store_uncorrectable;
  logic        header_corrected;
  logic        header_uncorrectable;

  header_store #(.SCRUB_INTERVAL(HEADER_SCRUB_INTERVAL)) headers (
    .sram_clk             (sram_clk),
    .sram_rst             (sram_rst),
    .write_valid          (store_write),
    .write_addr           (store_write_addr),
    .write_data           (store_write_data),
    .read_valid           (store_read),
    .read_addr            (store_read_addr),
    .return_valid         (store_return),
    .return_code          (store_code),
    .return_data          (store_data),
    .return_uncorrectable (store_uncorrectable),
    .scrub_corrected      (header_corrected),
    .scrub_uncorrectable  (header_uncorrectable)
  );

  // command queue and bus
  logic        read_req;
  logic [18:0] read_addr;
  logic        read_grant;
  logic        read_valid;
  logic [71:0] read_data;
  logic [3:0]  read_uncorrectable;
  logic        sram_corrected;
  logic        sram_uncorrectable;

  sram_queue #(.READ_DELAY(READ_DELAY), .SCRUB_INTERVAL(SCRUB_INTERVAL)) queue (
    .sram_clk            (sram_clk),
    .sram_rst            (sram_rst),
    .drain_active        (drain_active),
    .drain_req           (drain_req),
    .drain_addr          (drain_addr),
    .drain_data          (drain_word),
    .drain_grant         (drain_grant),
    .read_req            (read_req),
    .read_addr           (read_addr),
    .read_grant          (read_grant),
    .read_valid          (read_valid),
    .read_data           (read_data),
    .read_uncorrectable  (read_uncorrectable),
    .scrub_corrected     (sram_corrected),
    .scrub_uncorrectable (sram_uncorrectable),
    .sram_addr           (sram_addr),
    .sram_we_n           (sram_we_n),
    .sram_ce_n           (sram_ce_n),
    .sram_adv_ld         (sram_adv_ld),
    .sram_oe_n           (sram_oe_n),
    .sram_cke_n          (sram_cke_n),
    .sram_dq_out         (sram_dq_out),
    .sram_dq_oe          (sram_dq_oe),
    .sram_dq_in          (sram_dq_in)
  );

  // readout
  logic claim_cut;
  logic claim_drop;

  sram_readout readout (
    .sram_clk            (sram_clk),
    .sram_rst            (sram_rst),
    .record_valid        (record_valid),
    .record_entry        (record_entry),
    .claim_valid         (claim_valid),
    .claim_entry         (claim_entry),
    .dump_event          (dump_event),
    .dump_slot           (dump_slot),
    .release_event       (release_event),
    .store_read          (store_read),
    .store_addr          (store_read_addr),
    .store_return        (store_return),
    .store_code          (store_code),
    .store_data          (store_data),
    .store_uncorrectable (store_uncorrectable),
    .read_req            (read_req),
    .read_addr           (read_addr),
    .read_grant          (read_grant),
    .read_valid          (read_valid),
    .read_data           (read_data),
    .read_uncorrectable  (read_uncorrectable),
    .rec_valid           (rec_valid),
    .rec_ready           (rec_ready),
    .rec_data            (rec_data),
    .rec_last            (rec_last),
    .rec_bytes           (rec_bytes),
    .claim_cut           (claim_cut),
    .claim_drop          (claim_drop)
  );

  // status counters
  sram_event_counter corrected_counter (
    .sram_clk   (sram_clk),
    .sram_rst   (sram_rst),
    .event_in   ({sram_corrected, header_corrected}),
    .count_gray (corrected_gray)
  );

  sram_event_counter uncorrectable_counter (
    .sram_clk   (sram_clk),
    .sram_rst   (sram_rst),
    .event_in   ({sram_uncorrectable, header_uncorrectable}),
    .count_gray (uncorrectable_gray)
  );

  sram_event_counter records_counter (
    .sram_clk   (sram_clk),
    .sram_rst   (sram_rst),
    .event_in   ({1'b0, record_valid}),
    .count_gray (records_gray)
  );

  sram_event_counter cuts_counter (
    .sram_clk   (sram_clk),
    .sram_rst   (sram_rst),
    .event_in   ({1'b0, claim_cut}),
    .count_gray (cuts_gray)
  );

  sram_event_counter drops_counter (
    .sram_clk   (sram_clk),
    .sram_rst   (sram_rst),
    .event_in   ({1'b0, claim_drop}),
    .count_gray (drops_gray)
  );

endmodule
