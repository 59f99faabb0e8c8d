// Reset synchronizer

module reset_sync #(
  parameter int STAGES = 3,
  parameter bit VOTED = 1'b0
) (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  // assert asynchronously, release on the clock; the initial value holds
  // reset from configuration until the first clock edges
  /* verilator lint_off PROCASSINIT */
  (* ASYNC_REG = "TRUE" *) logic [STAGES-1:0] sync_reset = '1;
  /* verilator lint_on PROCASSINIT */

  if (VOTED) begin : g_voted
    // An upset in one stage would reset one side of a crossing alone. Two
    // more chains are kept apart from this one and the three are voted. The
    // vote of three flops does not glitch when one of them flips.
    logic copy_out [2];

    (* keep *)
    always_ff @(posedge clk or posedge rst_in) begin
      if (rst_in) sync_reset <= '1;
      else sync_reset <= {sync_reset[STAGES-2:0], 1'b0};
    end

    for (genvar copy = 0; copy < 2; copy++) begin : g_copy
      /* verilator lint_off PROCASSINIT */
      (* ASYNC_REG = "TRUE" *) logic [STAGES-1:0] copy_reset = '1;
      /* verilator lint_on PROCASSINIT */

      (* keep *)
      always_ff @(posedge clk or posedge rst_in) begin
        if (rst_in) copy_reset <= '1;
        else copy_reset <= {copy_reset[STAGES-2:0], 1'b0};
      end

      assign copy_out[copy] = copy_reset[STAGES-1];
    end

    assign rst_out = (sync_reset[STAGES-1] && copy_out[0]) || (sync_reset[STAGES-1] && copy_out[1])
                  || (copy_out[0] && copy_out[1]);
  end else begin : g_single
    always_ff @(posedge clk or posedge rst_in) begin
      if (rst_in) sync_reset <= '1;
      else sync_reset <= {sync_reset[STAGES-2:0], 1'b0};
    end

    assign rst_out = sync_reset[STAGES-1];
  end

endmodule
