module rls_solver
  import rls_pkg::*;
(
  input  logic                         clk,
  input  logic                         axi_clk,
  input  logic                         rst_n,
  input  logic                         axi_rst_n,

  // AXI4-Lite slave
  input  logic [15:0]                  s_axi_awaddr,
  input  logic                         s_axi_awvalid,
  output logic                         s_axi_awready,
  input  logic [31:0]                  s_axi_wdata,
  input  logic [3:0]                   s_axi_wstrb,
  input  logic                         s_axi_wvalid,
  output logic                         s_axi_wready,
  output logic [1:0]                   s_axi_bresp,
  output logic                         s_axi_bvalid,
  input  logic                         s_axi_bready,
  input  logic [15:0]                  s_axi_araddr,
  input  logic                         s_axi_arvalid,
  output logic                         s_axi_arready,
  output logic [31:0]                  s_axi_rdata,
  output logic [1:0]                   s_axi_rresp,
  output logic                         s_axi_rvalid,
  input  logic                         s_axi_rready,
  output logic                         irq,

  // lane capture
  input  logic [LANES*WORD_BITS-1:0]   lane_cap_data,
  input  logic [LANES-1:0]             lane_cap_valid,

  // lane tap return
  output logic [LANES*TAP_OUT_BITS-1:0]   lane_tap_value,
  output logic [LANES*TAP_INDEX_BITS-1:0] lane_tap_index,
  output logic [LANES-1:0]                lane_tap_valid,

  // scan
  input  logic                         scan_en,
  input  logic                         scan_mode,
  input  logic [SCAN_CHAINS-1:0]       scan_in,
  output logic [SCAN_CHAINS-1:0]       scan_out
);

endmodule
