// Flip-flop model with upset and state access

// Hierarchical references to every flop of a large netlist made the
// simulation build run out of memory, so each flop of this model finds its
// own number by its instance path and answers requests through a package.
// The flop behaviour is that of the installed cell library.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off UNUSEDSIGNAL */
package fault_flops;

  // instance path below the netlist instance, to flop number
  int    numbers [string];
  string names [$];

  // state of both netlists, written on a dump request
  bit    state [2][$];

  // request counters; a flop acts when one changes
  int    dump_request = 0;
  int    copy_request = 0;
  int    flip_request = 0;
  int    flip_number = -1;

  function automatic void load(string path);
    int    handle, number, count;
    string name;
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "cannot read %s", path);
    while (!$feof(handle)) begin
      count = $fscanf(handle, "%d %s\n", number, name);
      if (count == 2) begin
        numbers[name] = number;
        while (names.size() <= number) names.push_back("");
        names[number] = name;
      end
    end
    $fclose(handle);
    for (int side = 0; side < 2; side++) begin
      state[side].delete();
      for (int k = 0; k < names.size(); k++) state[side].push_back(1'b0);
    end
  endfunction

  // side 0 is the clean netlist, side 1 the upset one, -1 any other instance
  function automatic int lookup(string path, output int side);
    string rest;
    side = -1;
    for (int i = 0; i + 7 <= path.len(); i++) begin
      if (path.substr(i, i + 6) == "golden." || path.substr(i, i + 6) == "faulty.") begin
        side = path.substr(i, i + 6) == "faulty." ? 1 : 0;
        rest = path.substr(i + 7, path.len() - 1);
        break;
      end
    end
    if (side < 0 || !numbers.exists(rest)) begin
      side = -1;
      return -1;
    end
    return numbers[rest];
  endfunction

  function automatic int mismatches();
    int count;
    count = 0;
    foreach (state[0][k]) count += int'(state[0][k] != state[1][k]);
    return count;
  endfunction

endpackage

module TRELLIS_FF(input CLK, LSR, CE, DI, M, output reg Q);
  parameter GSR = "ENABLED";
  parameter [127:0] CEMUX = "1";
  parameter CLKMUX = "CLK";
  parameter LSRMUX = "LSR";
  parameter SRMODE = "LSR_OVER_CE";
  parameter REGSET = "RESET";
  parameter [127:0] LSRMODE = "LSR";

  wire muxce;
  generate
    case (CEMUX)
      "1": assign muxce = 1'b1;
      "0": assign muxce = 1'b0;
      "INV": assign muxce = ~CE;
      default: assign muxce = CE;
    endcase
  endgenerate

  wire muxlsr = (LSRMUX == "INV") ? ~LSR : LSR;
  wire muxclk = (CLKMUX == "INV") ? ~CLK : CLK;
  wire srval;
  generate
    if (LSRMODE == "PRLD")
      assign srval = M;
    else
      assign srval = (REGSET == "SET") ? 1'b1 : 1'b0;
  endgenerate

  initial Q = srval;

  generate
    if (SRMODE == "ASYNC") begin : g_async
      always @(posedge muxclk, posedge muxlsr)
        if (muxlsr)
          Q <= srval;
        else if (muxce)
          Q <= DI;
    end else begin : g_sync
      always @(posedge muxclk)
        if (muxlsr)
          Q <= srval;
        else if (muxce)
          Q <= DI;
    end
  endgenerate

  // number and netlist of this flop, found at the first request
  int    number = -2;
  int    side = -1;
  string path;

  initial path = $sformatf("%m");

  task automatic find();
    if (number == -2) number = fault_flops::lookup(path, side);
  endtask

  always @(fault_flops::dump_request) begin
    find();
    if (number >= 0) fault_flops::state[side][number] = Q;
  end

  always @(fault_flops::copy_request) begin
    find();
    if (number >= 0 && side == 1) Q = fault_flops::state[0][number];
  end

  always @(fault_flops::flip_request) begin
    find();
    if (number >= 0 && side == 1 && number == fault_flops::flip_number) Q = !Q;
  end

endmodule
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on MULTIDRIVEN */
/* verilator lint_on DECLFILENAME */
