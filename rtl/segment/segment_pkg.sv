// Segment buffer package

package segment_pkg;

  // widths cover the full size of 4096 clocks per half
  localparam int ADDR_BITS = 12;
  localparam int COUNT_BITS = ADDR_BITS + 2;

  // one trigger as it passes from the write side to the drain side
  typedef struct packed {
    logic                  stored;
    logic [31:0]           pulse;
    logic [2:0]            lane;
    logic                  half;
    logic [ADDR_BITS-1:0]  start;
    logic [COUNT_BITS-1:0] start_count;
    logic [12:0]           offset;
    logic [12:0]           pre_valid;
    logic [15:0]           triggers;
    logic                  pulse_parity;
  } seg_entry_t;

  // fields of an entry kept in plain beside its codeword
  typedef struct packed {
    logic                  stored;
    logic                  half;
    logic [31:0]           pulse;
    logic                  pulse_parity;
    logic [15:0]           triggers;
  } seg_entry_copy_t;

  // majority of three copies, any width
  function automatic logic [63:0] vote64(logic [63:0] a, logic [63:0] b, logic [63:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

endpackage
