// Analyzer package

package algedi_pkg;

  // sample stream
  localparam int LANES = 8;
  localparam int ADC_BITS = 12;
  localparam int CODE_BITS = 18;
  localparam int IQ_BITS = 16;
  localparam int PHASE_BITS = 16;
  localparam int MAG_BITS = 16;
  localparam int CLK_FREQ_BITS = 19;
  localparam int BLK_FREQ_BITS = 21;
  localparam int BLOCK_CLOCKS = 4;

  // fixed pipeline latencies in dp_clk cycles, counted from the sample word
  // at the capture output; the segment buffers rely on these being exact
  localparam int HILBERT_LATENCY = 10;
  localparam int CORDIC_LATENCY = 18;
  localparam int DETECT_LATENCY = 4;
  localparam int EDGE_LATENCY = HILBERT_LATENCY + CORDIC_LATENCY + DETECT_LATENCY;
  localparam int TRIGGER_LATENCY = EDGE_LATENCY + 1;

  // segments and SRAM
  localparam int SEG_CLOCKS_LOG2_FULL = 12;
  localparam int SRAM_ADDR_BITS = 19;
  localparam int SRAM_DATA_BITS = 72;
  localparam int SLOTS = 32;
  localparam int TRACE_BLOCKS = 1024;

  typedef logic signed [ADC_BITS-1:0] sample_t;
  typedef sample_t [LANES-1:0] sample_word_t;
  typedef logic [CODE_BITS-1:0] code_t;

  // per-clock results of unwrap and detection
  typedef struct packed {
    logic                            valid;
    logic signed [CLK_FREQ_BITS-1:0] freq;
    logic [MAG_BITS-1:0]             mag;
    logic                            gate;
    logic                            lead;
    logic                            trail;
    logic [2:0]                      lane;
  } detect_t;

  // trigger as issued by one control copy's trigger part
  typedef struct packed {
    logic        lead;
    logic        trail;
    logic [2:0]  lane;
    logic [31:0] pulse;
    logic        arm;
  } trigger_t;

  // dp_clk settings as issued by one control copy
  typedef struct packed {
    logic [MAG_BITS-1:0] mag_on;
    logic [MAG_BITS-1:0] mag_off;
    logic [MAG_BITS-1:0] mag_gate;
    logic [11:0]         pretrigger;
  } dp_settings_t;

  // sram_clk settings as issued by one control copy
  typedef struct packed {
    logic [15:0] fit_band;
    logic [3:0]  fit_smooth_log2;
    logic [4:0]  dump_slot;
    logic        dump_toggle;
    logic        release_toggle;
    logic        frozen;
    logic [31:0] freeze_pulse;
  } sram_settings_t;

  // network settings as issued by one control copy
  typedef struct packed {
    logic [47:0] local_mac;
    logic [31:0] local_ip;
    logic [47:0] dest_mac;
    logic [31:0] dest_ip;
    logic [15:0] dest_port;
  } net_settings_t;

  // The copies send their network settings one byte at a time, first byte
  // from the top of net_settings_t. Indices from NET_BYTES up carry no byte.
  localparam int NET_BYTES = $bits(net_settings_t) / 8;

  typedef struct packed {
    logic [4:0] index;
    logic [7:0] data;
  } net_word_t;

  // lane alignment applied by the capture, as held by one control copy
  typedef struct packed {
    logic [23:0][6:0] taps;
    logic [23:0][1:0] word_offset;
    logic [1:0]       pairing;
    logic [2:0]       fifo_fill;
    logic             trained;
  } align_t;

  // training result reported by the capture
  typedef struct packed {
    logic       done;
    logic       ok;
    align_t     result;
  } train_result_t;

  // sealed segment descriptor
  typedef struct packed {
    logic [31:0] pulse;
    logic        edge_type;
    logic        lost;
    logic        short_seg;
    logic [2:0]  lane;
    logic [12:0] trigger_offset;
    logic [12:0] length;
    logic [12:0] pre_valid;
    logic        blanked;
    logic        entry_uncorrectable;
    logic        pulse_parity;
  } seg_desc_t;

  // fit result of one edge
  typedef struct packed {
    logic [31:0]        pulse;
    logic               edge_type;
    logic [7:0]         status;
    logic signed [31:0] final_freq;
    logic [23:0]        settling;
    logic [15:0]        overshoot;
    logic [10:0]        blocks;
    logic               pulse_parity;
  } fit_result_t;

  // pulse start as seen by the record manager
  typedef struct packed {
    logic [31:0] pulse;
    logic [63:0] timestamp;
    logic [7:0]  flags;
  } pulse_info_t;

  // register request passed to the control copies
  typedef struct packed {
    logic        write;
    logic [15:0] addr;
    logic [31:0] data;
    logic [15:0] check;
  } reg_req_t;

  // fit status bits
  localparam int FIT_OK = 0;
  localparam int FIT_NOT_FITTED = 1;
  localparam int FIT_SHORT_WINDOW = 2;
  localparam int FIT_NO_SETTLING = 3;
  localparam int FIT_CLOCK_LOSS = 4;
  localparam int FIT_SEARCH_EDGE = 5;
  localparam int FIT_UNCORRECTABLE = 6;

  // pulse flags
  localparam int PULSE_CLOCK_LOSS = 0;
  localparam int PULSE_INTERLOCK = 1;
  localparam int PULSE_FROZEN = 2;
  localparam int PULSE_NO_TRAIL = 3;
  localparam int PULSE_RELOAD = 4;
  localparam int PULSE_RESTART = 5;

  // register map, word addresses
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_VERSION = 16'h0001;
  localparam logic [15:0] REG_CONTROL = 16'h0002;
  localparam logic [15:0] REG_STATUS = 16'h0003;
  localparam logic [15:0] REG_MAG_ON = 16'h0004;
  localparam logic [15:0] REG_MAG_OFF = 16'h0005;
  localparam logic [15:0] REG_MAG_GATE = 16'h0006;
  localparam logic [15:0] REG_PRETRIGGER = 16'h0007;
  localparam logic [15:0] REG_EXC_FREQ_LOW = 16'h0008;
  localparam logic [15:0] REG_EXC_FREQ_HIGH = 16'h0009;
  localparam logic [15:0] REG_EXC_MAG_LOW = 16'h000A;
  localparam logic [15:0] REG_EXC_MAG_HIGH = 16'h000B;
  localparam logic [15:0] REG_EXC_AVERAGE = 16'h000C;
  localparam logic [15:0] REG_EXC_PERSIST = 16'h000D;
  localparam logic [15:0] REG_EXC_HOLDOFF = 16'h000E;
  localparam logic [15:0] REG_PULSE_END = 16'h000F;
  localparam logic [15:0] REG_FIT_BAND = 16'h0010;
  localparam logic [15:0] REG_FIT_SMOOTH = 16'h0011;
  localparam logic [15:0] REG_CLOCK_WAIT = 16'h0012;
  localparam logic [15:0] REG_LOCAL_MAC_HI = 16'h0014;
  localparam logic [15:0] REG_LOCAL_MAC_LO = 16'h0015;
  localparam logic [15:0] REG_LOCAL_IP = 16'h0016;
  localparam logic [15:0] REG_DEST_MAC_HI = 16'h0017;
  localparam logic [15:0] REG_DEST_MAC_LO = 16'h0018;
  localparam logic [15:0] REG_DEST_IP = 16'h0019;
  localparam logic [15:0] REG_DEST_PORT = 16'h001A;
  localparam logic [15:0] REG_DUMP_SLOT = 16'h001B;
  localparam logic [15:0] REG_PULSE_COUNT = 16'h0020;
  localparam logic [15:0] REG_TRIPS = 16'h0021;
  localparam logic [15:0] REG_CLOCK_LOSSES = 16'h0022;
  localparam logic [15:0] REG_TRAIN_STATUS = 16'h0023;
  localparam logic [15:0] REG_COUNTER_BASE = 16'h0030;
  localparam logic [15:0] REG_FLASH_ADDR = 16'h0100;
  localparam logic [15:0] REG_FLASH_DATA = 16'h0101;
  localparam logic [15:0] REG_FLASH_COMMAND = 16'h0102;
  localparam logic [15:0] REG_FLASH_STATUS = 16'h0103;

  localparam logic [31:0] ID_VALUE = 32'h414C4744;

  // majority of three copies
  function automatic logic vote_bit(logic a, logic b, logic c);
    return (a & b) | (a & c) | (b & c);
  endfunction

endpackage
