`timescale 1ns/1ps

module rls_tile_xprop_tb;
  import rls_pkg::*;

  localparam real PERIOD_NS = 0.952;
  localparam int RUN_CYCLES = 400;
  localparam int RESET_CYCLES = 8;
  // the tile registers its reset once, so every flop is reset by the second edge
  localparam int CHECK_FROM = 2;
  localparam int SNAPSHOT_READ_CYCLES = 5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [TILE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;

  logic                        smp_valid = 1'b0;
  logic                        smp_first = 1'b0;
  logic [WORD_BITS-1:0]        smp_data = '0;
  logic                        smp_ready;
  // reset values of the registers that the top copies to the tile
  logic [ENTRY_BITS-1:0]       ctl_lambda = 20'h80000;
  logic [ENTRY_BITS-1:0]       ctl_init = 20'h10000;
  logic                        cmd_restart = 1'b0;
  logic                        snap_en = 1'b0;
  logic                        snap_write = 1'b0;
  logic [ENTRY_INDEX_BITS-1:0] snap_index = '0;
  logic [ENTRY_BITS-1:0]       snap_wdata = '0;
  logic [ENTRY_BITS-1:0]       snap_rdata;
  logic                        tap_valid;
  logic [TAP_OUT_BITS-1:0]     tap_value;
  logic [TAP_INDEX_BITS-1:0]   tap_index;
  logic                        st_idle;
  logic                        st_update;
  logic                        st_frame;
  logic                        st_saturated;

  rls_tile dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .smp_valid    (smp_valid),
    .smp_first    (smp_first),
    .smp_data     (smp_data),
    .smp_ready    (smp_ready),
    .ctl_lambda   (ctl_lambda),
    .ctl_init     (ctl_init),
    .cmd_restart  (cmd_restart),
    .snap_en      (snap_en),
    .snap_write   (snap_write),
    .snap_index   (snap_index),
    .snap_wdata   (snap_wdata),
    .snap_rdata   (snap_rdata),
    .tap_valid    (tap_valid),
    .tap_value    (tap_value),
    .tap_index    (tap_index),
    .st_idle      (st_idle),
    .st_update    (st_update),
    .st_frame     (st_frame),
    .st_saturated (st_saturated)
  );

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  // unknown samples of every control output, counted per output
  localparam int OUTPUTS = 7;
  string names [OUTPUTS] = '{"tap_valid", "smp_ready", "st_idle", "st_update", "st_frame", "st_saturated", "scan_out"};
  int unknown [OUTPUTS];
  int first [OUTPUTS];
  int cycle = 0;
  int checked = 0;

  function automatic logic [TILE_SCAN_CHAINS-1:0] value_of(int index);
    case (index)
      0: return tap_valid;
      1: return smp_ready;
      2: return st_idle;
      3: return st_update;
      4: return st_frame;
      5: return st_saturated;
      default: return scan_out;
    endcase
  endfunction

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
      first[index] = -1;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= CHECK_FROM) begin
      checked <= checked + 1;
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(value_of(index))) begin
          unknown[index] <= unknown[index] + 1;
          if (first[index] < 0) begin
            first[index] <= cycle;
          end
        end
      end
    end
  end

  int reads = 0;
  int answered = 0;

  initial begin
    // the tile's reset is a synchronous input, driven on the falling edge
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    // after the regularized start, a snapshot read of the first entry
    repeat (100) @(negedge clk);
    if (st_idle !== 1'b1) begin
      $display("XPROP tile not idle at cycle %0d", cycle);
    end
    reads++;
    snap_en = 1'b1;
    snap_index = '0;
    repeat (SNAPSHOT_READ_CYCLES) @(negedge clk);
    if (!$isunknown(snap_rdata)) begin
      answered++;
    end
    $display("XPROP snapshot read of entry 0 data 0x%05h at cycle %0d", snap_rdata, cycle);
    snap_en = 1'b0;

    // a forced unknown on an idle input, to see the check fail
    if ($test$plusargs("force_x")) begin
      @(negedge clk);
      smp_valid = 1'bx;
      @(negedge clk);
      smp_valid = 1'b0;
    end

    while (cycle < RUN_CYCLES) begin
      @(posedge clk);
    end
    @(negedge clk);
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("XPROP output %s unknown %0d first %0d", names[index], unknown[index], first[index]);
    end
    $display("XPROP reads %0d answered %0d", reads, answered);
    $display("XPROP checked rls_tile %0d cycles from cycle %0d", checked, CHECK_FROM);
    $finish;
  end

endmodule
