module rls_lane_ctl
  import rls_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  axi_running,
  input  logic                  axi_tick,

  // axi-side registers and command toggles
  input  logic                  lane_enable,
  input  logic                  lane_continuous,
  input  logic [ENTRY_BITS-1:0] lane_beta,
  input  logic                  arm_toggle,
  input  logic                  abort_toggle,

  // core copies and commands
  output logic                  enabled,
  output logic                  continuous,
  output logic [ENTRY_BITS-1:0] ctl_lambda,
  output logic                  arm_detect,
  output logic                  abort_detect,
  output logic                  held,
  output logic                  hold,

  // lane and tile state
  input  logic                  streaming,
  input  logic                  stream_end,
  input  logic                  captured,
  input  logic                  snapshot_done,
  input  logic                  st_idle,
  input  logic                  st_update,
  input  logic                  st_frame,
  input  logic                  st_saturated,
  output logic                  tile_idle,

  // status and events
  output logic [31:0]           updates,
  output logic [15:0]           frames,
  output logic [15:0]           saturations,
  output logic [3:0]            event_toggle
);

  logic       arm_seen;
  logic       abort_seen;
  logic       update_done;
  logic       frame_done;
  logic       saturated;
  logic       frame_active;
  logic       hold_release;
  logic       copy_load;
  logic       tick_seen;
  logic       aligned;
  logic [3:0] raised;
  logic [3:0] pending;

  // command toggles, compared with the last-seen copy, which is loaded in every cycle so that a
  // reset of either side alone never shows a change
  always_ff @(posedge clk) begin
    arm_seen <= arm_toggle;
    abort_seen <= abort_toggle;
  end

  assign arm_detect = axi_running && arm_toggle != arm_seen;
  assign abort_detect = axi_running && abort_toggle != abort_seen;

  // tile status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_idle <= 1'b0;
      update_done <= 1'b0;
      frame_done <= 1'b0;
      saturated <= 1'b0;
    end else begin
      tile_idle <= st_idle;
      update_done <= st_update;
      frame_done <= st_frame;
      saturated <= st_saturated;
    end
  end

  // controls are held from an axi reset until the lane's current frame has ended
  assign frame_active = streaming || !tile_idle;
  assign held = hold || !axi_running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= !axi_running || (hold && frame_active);
    end
  end

  // control copies: enable and mode between frames, beta while the tile is idle, because the tile
  // takes its own copy before each frame and keeps it to the frame's end. Enable and mode are also
  // loaded at the edge that ends a stream or a hold, so that the lane's next decision, in the
  // following cycle, is made on the registers' values and never on copies still being loaded.
  assign hold_release = hold && axi_running && !frame_active;
  assign copy_load = (!held && (!streaming || stream_end)) || hold_release;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled <= 1'b0;
      continuous <= 1'b0;
    end else if (copy_load) begin
      enabled <= lane_enable;
      continuous <= lane_continuous;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_lambda <= lane_beta;
    end else if (!held && st_idle) begin
      ctl_lambda <= lane_beta;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      updates <= '0;
      frames <= '0;
      saturations <= '0;
    end else begin
      updates <= updates + 32'(update_done);
      frames <= frames + 16'(frame_done);
      if (saturated && saturations != '1) begin
        saturations <= saturations + 16'd1;
      end
    end
  end

  // events: frame, capture, snapshot, saturation. The toggles change only on a clk edge that
  // coincides with an axi_clk edge, so that the axi side sees every change.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_seen <= 1'b0;
    end else begin
      tick_seen <= axi_tick;
    end
  end

  assign aligned = axi_tick == tick_seen;
  assign raised = axi_running ? {saturated, snapshot_done, captured, frame_done} : 4'b0;

  always_ff @(posedge clk) begin
    if (!rst_n || !axi_running) begin
      pending <= '0;
    end else if (aligned) begin
      pending <= '0;
    end else begin
      pending <= pending | raised;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_toggle <= '0;
    end else if (aligned) begin
      event_toggle <= event_toggle ^ (pending | raised);
    end
  end

endmodule
