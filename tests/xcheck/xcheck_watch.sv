// Unknown-value watch of one output
`timescale 1ps/1ps

module xcheck_watch #(
  parameter NAME = "output",
  parameter DOMAIN = "ctrl",
  parameter int WIDTH = 1,
  parameter bit CHECKED = 1'b1
) (
  input  logic [WIDTH-1:0] value,
  input  logic             domain_rst,
  input  logic             report,
  output logic             failed
);

  longint     reset_end = -1;
  longint     first_known = -1;
  longint     first_unknown = -1;
  longint     unknown_events = 0;
  longint     changes = 0;
  logic [WIDTH-1:0] unknown_value;
  logic       armed = 1'b0;

  // arm once the domain has been in reset and left it
  initial begin
    wait (domain_rst === 1'b1);
    wait (domain_rst === 1'b0);
    reset_end = $time;
    armed = 1'b1;
  end

  // Judge the value 1 ps after each change, so that a delta-cycle glitch
  // inside one time step is not counted.
  initial begin : judge
    longint changed;
    changed = 0;
    forever begin
      #1;
      if (!$isunknown(value)) begin
        if (first_known < 0) first_known = changed;
      end else if (armed) begin
        unknown_events++;
        if (first_unknown < 0) begin
          first_unknown = changed;
          unknown_value = value;
        end
      end
      @(value or posedge armed);
      changed = $time;
    end
  end

  function automatic string nanoseconds(input longint picoseconds);
    if (picoseconds < 0) return "never";
    return $sformatf("%0.3f ns", real'(picoseconds) / 1.0e3);
  endfunction

  always @(value) if (armed) changes++;

  // one line per output when the bench asks for it
  always @(posedge report) begin
    string times;
    times = $sformatf("%-7s %-22s reset end %-14s first known %-14s", DOMAIN, NAME, nanoseconds(reset_end),
                      nanoseconds(first_known));
    failed = CHECKED && (reset_end < 0 || first_unknown >= 0);
    if (!CHECKED && first_unknown >= 0)
      $display("XCHECK INFO  %s %0d changes, data, unknown after reset at %s", times, changes, nanoseconds(first_unknown));
    else if (!CHECKED)
      $display("XCHECK INFO  %s %0d changes, data", times, changes);
    else if (reset_end < 0)
      $display("XCHECK FAIL  %s domain reset never ended", times);
    else if (first_unknown >= 0)
      $display("XCHECK FAIL  %s %0d changes, unknown at %s (%b), %0d times", times, changes,
               nanoseconds(first_unknown), unknown_value, unknown_events);
    else
      $display("XCHECK PASS  %s %0d changes", times, changes);
  end

  initial failed = 1'b0;

endmodule
