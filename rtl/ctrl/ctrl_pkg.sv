// Control package

// Every user reads only some of these constants.
/* verilator lint_off UNUSEDPARAM */
package ctrl_pkg;

  import algedi_pkg::*;

  // tap reload delay counter and the window in which a reload blanks the samples
  localparam int RELOAD_COUNT_BITS = 13;
  localparam int RELOAD_WINDOW_BITS = 10;

  // One datapath upset can change M in at most UPSET_SPREAD consecutive
  // clocks, so a pulse counts as present only after one clock more.
  localparam int UPSET_SPREAD = 7;
  localparam int CONFIRM_CLOCKS = UPSET_SPREAD + 1;

  // A confirmed pulse takes a new leading edge only after M has stayed below
  // mag_on this long, which is longer than the slowest trip (L - 1 + 48).
  localparam int QUIET_CLOCKS = 64;
  localparam int RUN_BITS = 7;

  // held state is voted one slice a cycle
  localparam int SCRUB_BITS = 32;

  // trigger settings held in dp_clk
  typedef struct packed {
    logic               enable;
    logic               record;
    logic [15:0]        mag_on;
    logic [15:0]        mag_off;
    logic [15:0]        mag_gate;
    logic [11:0]        pretrigger;
    logic signed [19:0] freq_low;
    logic signed [19:0] freq_high;
    logic [15:0]        mag_low;
    logic [15:0]        mag_high;
    logic [2:0]         average_log2;
    logic [5:0]         persist;
    logic [15:0]        holdoff;
    logic [15:0]        pulse_end;
  } trig_settings_t;

  // configuration registers
  typedef struct packed {
    logic               run;
    logic [15:0]        mag_on;
    logic [15:0]        mag_off;
    logic [15:0]        mag_gate;
    logic [11:0]        pretrigger;
    logic signed [19:0] freq_low;
    logic signed [19:0] freq_high;
    logic [15:0]        mag_low;
    logic [15:0]        mag_high;
    logic [2:0]         average_log2;
    logic [5:0]         persist;
    logic [15:0]        holdoff;
    logic [15:0]        pulse_end;
    logic [15:0]        fit_band;
    logic [3:0]         fit_smooth_log2;
    logic [23:0]        clock_wait;
    logic [4:0]         dump_slot;
    logic               dump_toggle;
    logic               release_toggle;
    net_settings_t      net;
  } config_t;

  // slices of the held state in each clock domain
  localparam int CTRL_SLICES = ($bits(config_t) + SCRUB_BITS - 1) / SCRUB_BITS;
  localparam int TRIG_SLICES = ($bits(trig_settings_t) + $bits(align_t) + SCRUB_BITS - 1) / SCRUB_BITS;

  // control sequencer modes
  localparam logic [2:0] MODE_HOLD = 3'd0;
  localparam logic [2:0] MODE_RESTART = 3'd1;
  localparam logic [2:0] MODE_SETTLE = 3'd2;
  localparam logic [2:0] MODE_TRAIN = 3'd3;
  localparam logic [2:0] MODE_CHECK = 3'd4;
  localparam logic [2:0] MODE_FAILED = 3'd5;
  localparam logic [2:0] MODE_RUN = 3'd6;
  localparam logic [2:0] MODE_LOSS = 3'd7;

  // ctrl_clk state of one copy, every flop except synchronizers
  typedef struct packed {
    config_t       cfg;

    // sequencer and clock watchdogs
    logic [2:0]    mode;
    logic [23:0]   step;
    logic [6:0]    watch_a;
    logic [6:0]    watch_b;
    logic          adc_hold;
    logic          loss_seal_req;
    logic          clock_stop;
    logic          clock_div_reset;
    logic          train_request;
    logic          train_failed;
    logic [7:0]    trainings;

    // interlock and freeze
    logic          tripped;
    logic          permit;
    logic          frozen;
    logic [31:0]   freeze_pulse;
    logic [3:0]    led;

    // counters
    logic [63:0]   timestamp;
    logic [31:0]   pulse_count;
    logic [15:0]   trips;
    logic [15:0]   clock_losses;

    // pulse information
    logic          info_valid;
    pulse_info_t   info;
    logic          info_pending;
    logic [3:0]    info_gap;

    // settings transfer into dp_clk
    logic          bus_dirty;
    logic          bus_phase;
    logic          bus_request;
    logic          bus_enable;
    logic          bus_record;

    // register request in its answer cycle
    logic          req_pending;

    // slice of the configuration voted in this cycle
    logic [CTRL_SLICES-1:0] scrub;
  } ctrl_reg_t;

  // dp_clk state of one copy, every flop except synchronizers
  typedef struct packed {
    // held, voted one slice a cycle
    trig_settings_t                        settings;
    align_t                                align;

    // moving-average history, not voted because it is shifted out within 16 clocks
    logic [15:0][CLK_FREQ_BITS-1:0]        history;
    logic [CLK_FREQ_BITS-1:0]              leaving;

    // voted every cycle
    logic                                  bus_ack;
    logic                                  loaded;
    logic                                  enabled;
    logic                                  recording;
    logic [TRIG_SLICES-1:0]                scrub;

    // lane training
    logic                                  result_done;
    logic                                  train_done;
    logic                                  train_start;
    logic                                  train_ack;
    logic                                  restarted;

    // tap reload between pulses
    logic                                  reapply;
    logic                                  reload_pending;
    logic [RELOAD_COUNT_BITS-1:0]          reload_count;
    logic [RELOAD_WINDOW_BITS-1:0]         reload_window;
    logic                                  reloading;

    // trigger sequencer
    logic [31:0]                           pulse_count;
    logic                                  in_pulse;
    logic                                  lead_takes_count;
    logic                                  numbered;
    logic                                  number_step;
    logic                                  number_ended;
    logic                                  lead_reload;
    logic [1:0]                            lead_gray;
    logic [1:0]                            trail_gray;
    logic [1:0]                            cut_gray;
    trigger_t                              trigger;

    // excursion check
    logic [15:0]                           window_count;
    logic [15:0]                           window_end;
    logic                                  window_active;
    logic                                  window_numbered;
    logic                                  mag_seen;
    logic                                  mag_above;
    logic                                  run_above;
    logic [RUN_BITS-1:0]                   run_length;
    logic                                  confirmed;
    logic                                  lead_open;
    logic signed [CLK_FREQ_BITS+3:0]       sum;
    logic                                  sum_valid;
    logic                                  sum_armed;
    logic                                  sum_mag_outside;
    logic signed [CLK_FREQ_BITS-1:0]       average;
    logic                                  average_valid;
    logic                                  average_armed;
    logic                                  average_mag_outside;
    logic                                  exc_valid;
    logic                                  excursion;
    logic [5:0]                            threshold;
    logic [5:0]                            persist_count;
    logic                                  trip;
    logic [2:0]                            trip_hold;
  } trig_reg_t;

  // widths of each copy's state, one vector per clock domain
  localparam int CTRL_STATE_BITS = $bits(ctrl_reg_t);
  localparam int TRIG_STATE_BITS = $bits(trig_reg_t);
  localparam int CTRL_HELD_BITS = $bits(config_t);
  localparam int TRIG_HELD_BITS = $bits(trig_settings_t) + $bits(align_t);
  localparam int TRIG_FREE_BITS = 17 * CLK_FREQ_BITS;
  localparam int CTRL_VOTED_BITS = CTRL_STATE_BITS - CTRL_HELD_BITS;
  localparam int TRIG_VOTED_BITS = TRIG_STATE_BITS - TRIG_HELD_BITS - TRIG_FREE_BITS;

  // register response codes
  localparam logic [1:0] RSP_OK = 2'd0;
  localparam logic [1:0] RSP_CHECK_FAILED = 2'd1;
  localparam logic [1:0] RSP_BAD_ADDRESS = 2'd2;
  localparam logic [1:0] RSP_REFUSED = 2'd3;

  // REG_CONTROL bits
  localparam int CONTROL_RUN = 0;
  localparam int CONTROL_TRAIN = 1;
  localparam int CONTROL_RELEASE = 2;
  localparam int CONTROL_INTERLOCK_RESET = 3;
  localparam int CONTROL_FREEZE = 4;

  localparam logic [31:0] VERSION_VALUE = 32'h0001_0000;

  // persistence floor above the average length
  localparam int PERSIST_MARGIN = 12;

  // longest persistence, which bounds the interlock latency
  localparam int PERSIST_MAX = 48;

  // status counters, read at REG_COUNTER_BASE + index
  localparam int CNT_FIT_CORRECTED = 0;
  localparam int CNT_FIT_UNCORRECTABLE = 1;
  localparam int CNT_FITS_SKIPPED = 2;
  localparam int CNT_SEG0_CORRECTED = 3;
  localparam int CNT_SEG0_UNCORRECTABLE = 4;
  localparam int CNT_SEG0_LOST = 5;
  localparam int CNT_SEG1_CORRECTED = 6;
  localparam int CNT_SEG1_UNCORRECTABLE = 7;
  localparam int CNT_SEG1_LOST = 8;
  localparam int CNT_SRAM_CORRECTED = 9;
  localparam int CNT_SRAM_UNCORRECTABLE = 10;
  localparam int CNT_RECORDS_STORED = 11;
  localparam int CNT_PACKETS_SENT = 12;
  localparam int CNT_PACKETS_DROPPED = 13;
  localparam int CNT_ETH_CORRECTED = 14;
  localparam int CNT_ETH_UNCORRECTABLE = 15;
  localparam int CNT_CAPTURE_UNCORRECTABLE = 16;
  localparam int CNT_CLAIM_CUTS = 17;
  localparam int CNT_CLAIM_DROPS = 18;
  localparam int CNT_RX_BUFFER_UNCORRECTABLE = 19;
  localparam int COUNTERS = 20;

  // CRC-16/CCITT-FALSE over op, addr and data, most significant bit first
  function automatic logic [15:0] request_check(logic write, logic [15:0] addr, logic [31:0] data);
    logic [55:0] message;
    logic [15:0] crc;
    logic        feedback;
    message = {7'b0, write, addr, data};
    crc = 16'hFFFF;
    for (int i = 55; i >= 0; i--) begin
      feedback = crc[15] ^ message[i];
      crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  // configuration after reset
  function automatic config_t config_default(logic [23:0] clock_wait);
    config_t value;
    value = '0;
    value.run = 1'b1;
    value.mag_on = 16'd4000;
    value.mag_off = 16'd3000;
    value.mag_gate = 16'd2000;
    value.pretrigger = 12'd512;
    value.freq_low = 20'sh80000;
    value.freq_high = 20'sh7FFFF;
    value.mag_low = 16'd0;
    value.mag_high = 16'hFFFF;
    value.average_log2 = 3'd4;
    value.persist = 6'd28;
    value.holdoff = 16'd400;
    value.pulse_end = 16'd16000;
    value.fit_band = 16'd33;
    value.fit_smooth_log2 = 4'd2;
    value.clock_wait = clock_wait;
    value.net.local_mac = 48'h02_00_A1_DE_00_01;
    value.net.local_ip = 32'hC0_A8_01_0A;
    value.net.dest_mac = 48'hFF_FF_FF_FF_FF_FF;
    value.net.dest_ip = 32'hFF_FF_FF_FF;
    value.net.dest_port = 16'd41001;
    return value;
  endfunction

  // trigger settings taken from the configuration
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic trig_settings_t trig_settings(config_t cfg, logic enable, logic record);
    trig_settings_t value;
    value.enable = enable;
    value.record = record;
    value.mag_on = cfg.mag_on;
    value.mag_off = cfg.mag_off;
    value.mag_gate = cfg.mag_gate;
    value.pretrigger = cfg.pretrigger;
    value.freq_low = cfg.freq_low;
    value.freq_high = cfg.freq_high;
    value.mag_low = cfg.mag_low;
    value.mag_high = cfg.mag_high;
    value.average_log2 = cfg.average_log2;
    value.persist = cfg.persist;
    value.holdoff = cfg.holdoff;
    value.pulse_end = cfg.pulse_end;
    return value;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // ctrl_clk state after reset: ADC domains held, clocks not yet seen
  function automatic ctrl_reg_t ctrl_reset(logic [23:0] clock_wait);
    ctrl_reg_t value;
    value = '0;
    value.cfg = config_default(clock_wait);
    value.mode = MODE_HOLD;
    value.watch_a = 7'd64;
    value.watch_b = 7'd64;
    value.adc_hold = 1'b1;
    value.bus_dirty = 1'b1;
    value.scrub = CTRL_SLICES'(1);
    return value;
  endfunction

  // dp_clk state after reset: default settings, untrained, triggers off
  function automatic trig_reg_t trig_reset();
    trig_reg_t value;
    value = '0;
    value.settings = trig_settings(config_default(24'd0), 1'b0, 1'b0);
    value.scrub = TRIG_SLICES'(1);
    value.restarted = 1'b1;
    value.lead_open = 1'b1;
    // a result the capture still holds from before the reset is not new
    value.result_done = 1'b1;
    return value;
  endfunction

endpackage
/* verilator lint_on UNUSEDPARAM */
