module rls_lane
  import rls_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      axi_running,
  input  logic                      axi_tick,

  // lane pins
  input  logic [WORD_BITS-1:0]      lane_cap_data,
  input  logic                      lane_cap_valid,
  output logic                      lane_tap_valid,
  output logic [TAP_OUT_BITS-1:0]   lane_tap_value,
  output logic [TAP_INDEX_BITS-1:0] lane_tap_index,

  // axi-side registers and command toggles
  input  logic                      lane_enable,
  input  logic                      lane_continuous,
  input  logic [ENTRY_BITS-1:0]     lane_beta,
  input  logic                      arm_toggle,
  input  logic                      abort_toggle,

  // status to the axi side
  output logic [7:0]                status,
  output logic [31:0]               updates,
  output logic [15:0]               frames,
  output logic [15:0]               saturations,
  output logic [3:0]                event_toggle,

  // snapshot engine
  input  logic                      snapshot_busy,
  input  logic                      snapshot_done,
  output logic                      tile_idle,
  output logic                      streaming,
  output logic                      held,

  // sram window
  input  logic                      window_request,
  input  logic                      window_write,
  input  logic [7:0]                window_address,
  input  logic [WORD_BITS-1:0]      window_wdata,
  output logic                      window_ack,

  // capture sram
  output logic                      ram_rst_n,
  output logic                      ram_enable,
  output logic                      ram_write,
  output logic [7:0]                ram_address,
  output logic [WORD_BITS-1:0]      ram_wdata,
  input  logic [WORD_BITS-1:0]      ram_rdata,

  // tile
  output logic                      smp_valid,
  output logic                      smp_first,
  output logic [WORD_BITS-1:0]      smp_data,
  input  logic                      smp_ready,
  output logic [ENTRY_BITS-1:0]     ctl_lambda,
  input  logic                      tap_valid,
  input  logic [TAP_OUT_BITS-1:0]   tap_value,
  input  logic [TAP_INDEX_BITS-1:0] tap_index,
  input  logic                      st_idle,
  input  logic                      st_update,
  input  logic                      st_frame,
  input  logic                      st_saturated
);

  logic                 lane_rst_n;
  logic                 enabled;
  logic                 continuous;
  logic                 arm_detect;
  logic                 abort_detect;
  logic                 hold;
  logic [1:0]           state;
  logic                 armed;
  logic                 capturing;
  logic                 captured;
  logic                 write_request;
  logic [7:0]           write_address;
  logic [WORD_BITS-1:0] write_data;
  logic                 frame_full;
  logic                 stream_end;

  // last reset stage, level with the tile's boundary register
  always_ff @(posedge clk) begin
    lane_rst_n <= rst_n;
  end

  assign ram_rst_n = lane_rst_n;

  assign status = {continuous, enabled, hold, snapshot_busy, armed, tile_idle, state};

  rls_lane_ctl u_ctl (
    .clk             (clk),
    .rst_n           (lane_rst_n),
    .axi_running     (axi_running),
    .axi_tick        (axi_tick),
    .lane_enable     (lane_enable),
    .lane_continuous (lane_continuous),
    .lane_beta       (lane_beta),
    .arm_toggle      (arm_toggle),
    .abort_toggle    (abort_toggle),
    .enabled         (enabled),
    .continuous      (continuous),
    .ctl_lambda      (ctl_lambda),
    .arm_detect      (arm_detect),
    .abort_detect    (abort_detect),
    .held            (held),
    .hold            (hold),
    .streaming       (streaming),
    .stream_end      (stream_end),
    .captured        (captured),
    .snapshot_done   (snapshot_done),
    .st_idle         (st_idle),
    .st_update       (st_update),
    .st_frame        (st_frame),
    .st_saturated    (st_saturated),
    .tile_idle       (tile_idle),
    .updates         (updates),
    .frames          (frames),
    .saturations     (saturations),
    .event_toggle    (event_toggle)
  );

  rls_capture u_capture (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .lane_cap_data  (lane_cap_data),
    .lane_cap_valid (lane_cap_valid),
    .capturing      (capturing),
    .write_request  (write_request),
    .write_address  (write_address),
    .write_data     (write_data),
    .frame_full     (frame_full)
  );

  rls_frame_sched u_sched (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .enabled        (enabled),
    .continuous     (continuous),
    .arm_detect     (arm_detect),
    .abort_detect   (abort_detect),
    .held           (held),
    .snapshot_busy  (snapshot_busy),
    .state          (state),
    .armed          (armed),
    .capturing      (capturing),
    .streaming      (streaming),
    .stream_end     (stream_end),
    .captured       (captured),
    .write_request  (write_request),
    .write_address  (write_address),
    .write_data     (write_data),
    .frame_full     (frame_full),
    .window_request (window_request),
    .window_write   (window_write),
    .window_address (window_address),
    .window_wdata   (window_wdata),
    .window_ack     (window_ack),
    .ram_enable     (ram_enable),
    .ram_write      (ram_write),
    .ram_address    (ram_address),
    .ram_wdata      (ram_wdata),
    .ram_rdata      (ram_rdata),
    .smp_valid      (smp_valid),
    .smp_first      (smp_first),
    .smp_data       (smp_data),
    .smp_ready      (smp_ready)
  );

  rls_tap_return u_tap_return (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .tap_valid      (tap_valid),
    .tap_value      (tap_value),
    .tap_index      (tap_index),
    .lane_tap_valid (lane_tap_valid),
    .lane_tap_value (lane_tap_value),
    .lane_tap_index (lane_tap_index)
  );

endmodule
