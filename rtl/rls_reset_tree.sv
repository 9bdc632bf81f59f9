module rls_reset_tree
  import rls_pkg::*;
(
  input  logic             clk,
  input  logic             axi_clk,
  input  logic             rst_n,
  input  logic             axi_rst_n,
  input  logic             scan_mode,

  // core domain, second stage
  output logic [LANES-1:0] lane_rst_n,
  output logic             common_rst_n,
  output logic             core_running,

  // axi domain
  output logic             axi_reset_n,
  output logic             axi_running
);

  logic core_sync_n;
  logic core_root_n;
  logic running_rst_n;
  logic axi_sync_n;

  // core reset
  rls_reset_sync u_core_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (core_sync_n)
  );

  always_ff @(posedge clk) begin
    core_root_n <= core_sync_n;
  end

  always_ff @(posedge clk) begin
    lane_rst_n <= {LANES{core_root_n}};
    common_rst_n <= core_root_n;
  end

  // high while the core's flops run, read by the axi side
  always_ff @(posedge clk) begin
    running_rst_n <= common_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!running_rst_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  // axi reset
  rls_reset_sync u_axi_sync (
    .clk         (axi_clk),
    .rst_n_async (axi_rst_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (axi_sync_n)
  );

  always_ff @(posedge axi_clk) begin
    axi_reset_n <= axi_sync_n;
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      axi_running <= 1'b0;
    end else begin
      axi_running <= 1'b1;
    end
  end

endmodule
