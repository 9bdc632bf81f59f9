module rls_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic [STAGES-1:0] chain;

  // both edges pass through plain flops, because no scan flop of the kit has an asynchronous reset
  always_ff @(posedge clk) begin
    chain <= {chain[STAGES-2:0], rst_n_async};
  end

  // scan bypass, so that the tester controls the reset from the port
  assign rst_n_sync = scan_mode ? rst_n_async : chain[STAGES-1];

endmodule
