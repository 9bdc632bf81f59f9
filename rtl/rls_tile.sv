module rls_tile
  import rls_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out,

  // capture stream
  input  logic                        smp_valid,
  input  logic                        smp_first,
  input  logic [WORD_BITS-1:0]        smp_data,
  output logic                        smp_ready,

  // lane controls
  input  logic [ENTRY_BITS-1:0]       ctl_lambda,
  input  logic [ENTRY_BITS-1:0]       ctl_init,
  input  logic                        cmd_restart,

  // snapshot port
  input  logic                        snap_en,
  input  logic                        snap_write,
  input  logic [ENTRY_INDEX_BITS-1:0] snap_index,
  input  logic [ENTRY_BITS-1:0]       snap_wdata,
  output logic [ENTRY_BITS-1:0]       snap_rdata,

  // tap return
  output logic                        tap_valid,
  output logic [TAP_OUT_BITS-1:0]     tap_value,
  output logic [TAP_INDEX_BITS-1:0]   tap_index,

  // status
  output logic                        st_idle,
  output logic                        st_update,
  output logic                        st_frame,
  output logic                        st_saturated
);

endmodule
