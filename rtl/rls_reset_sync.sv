module rls_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic [STAGES-1:0] chain;
  logic              functional_mode;

  // both edges pass through plain flops, because no scan flop of the kit has an asynchronous reset
  always_ff @(posedge clk) begin
    chain <= {chain[STAGES-2:0], rst_n_async};
  end

  // scan bypass, so that the tester controls the reset from the port
  // the select is built from kit cells, because a synthesized mux may add a consensus term
  // that reads the reset pin in functional mode as well
  INVx1_ASAP7_75t_R u_mode_inv (
    .A  (scan_mode),
    .Y  (functional_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (rst_n_async),
    .B1 (functional_mode),
    .B2 (chain[STAGES-1]),
    .Y  (rst_n_sync)
  );

endmodule
