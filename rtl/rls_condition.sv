module rls_condition
  import rls_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // lane controls, registered at the tile boundary
  input  logic [ENTRY_BITS-1:0] ctl_lambda,
  input  logic                  cmd_restart,
  input  logic                  snap_en,
  output logic [ENTRY_BITS-1:0] beta,
  output logic                  restart_request,
  output logic                  snap_select,

  // unit state
  input  logic                  sequencer_idle,
  input  logic                  sample_busy,
  input  logic                  tap_out_busy,
  input  logic                  update_done,
  input  logic                  update_saturated,
  input  logic                  frame_returned,
  output logic                  start_enable,

  // status
  output logic                  st_idle,
  output logic                  st_update,
  output logic                  st_frame,
  output logic                  st_saturated
);

  logic restarting;
  logic restart_started;
  logic idle;

  // regularized start after reset and restart
  assign idle = sequencer_idle && !sample_busy && !tap_out_busy && !restarting;
  assign restart_request = cmd_restart && idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restarting <= 1'b1;
      restart_started <= 1'b0;
    end else if (restart_request) begin
      restarting <= 1'b1;
    end else if (restarting && !sequencer_idle) begin
      restart_started <= 1'b1;
    end else if (restart_started && sequencer_idle) begin
      restarting <= 1'b0;
      restart_started <= 1'b0;
    end
  end

  // snapshots use the registered idle to keep the unit state off the read index path. The lag of one
  // cycle is safe because every start leaves the factor file ports alone for at least 28 cycles.
  assign snap_select = snap_en && st_idle;
  assign start_enable = !tap_out_busy && !snap_en;

  // beta stays constant over a frame
  always_ff @(posedge clk) begin
    if (sequencer_idle) begin
      beta <= ctl_lambda;
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_idle <= 1'b0;
      st_update <= 1'b0;
      st_frame <= 1'b0;
      st_saturated <= 1'b0;
    end else begin
      st_idle <= idle && !restart_request;
      st_update <= update_done;
      st_frame <= frame_returned;
      st_saturated <= update_done && update_saturated;
    end
  end

endmodule
