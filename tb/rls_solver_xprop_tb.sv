`timescale 1ns/1ps

module rls_solver_xprop_tb;
  import rls_pkg::*;

  localparam real PERIOD_NS = 0.952;
  localparam int RUN_CYCLES = 400;
  localparam int RESET_CYCLES = 8;
  // rst_n acts within 7 clk cycles of its pin edge and axi_rst_n within 5 axi_clk cycles
  localparam int CHECK_FROM = 10;
  localparam int READ_WAIT = 40;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic [15:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b1;
  logic [15:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b1;
  logic        irq;

  logic [LANES*WORD_BITS-1:0]      lane_cap_data = '0;
  logic [LANES-1:0]                lane_cap_valid = '0;
  logic [LANES*TAP_OUT_BITS-1:0]   lane_tap_value;
  logic [LANES*TAP_INDEX_BITS-1:0] lane_tap_index;
  logic [LANES-1:0]                lane_tap_valid;

  logic                   scan_en = 1'b0;
  logic                   scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  rls_solver dut (
    .clk            (clk),
    .axi_clk        (axi_clk),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .s_axi_awaddr   (awaddr),
    .s_axi_awvalid  (awvalid),
    .s_axi_awready  (awready),
    .s_axi_wdata    (wdata),
    .s_axi_wstrb    (wstrb),
    .s_axi_wvalid   (wvalid),
    .s_axi_wready   (wready),
    .s_axi_bresp    (bresp),
    .s_axi_bvalid   (bvalid),
    .s_axi_bready   (bready),
    .s_axi_araddr   (araddr),
    .s_axi_arvalid  (arvalid),
    .s_axi_arready  (arready),
    .s_axi_rdata    (rdata),
    .s_axi_rresp    (rresp),
    .s_axi_rvalid   (rvalid),
    .s_axi_rready   (rready),
    .irq            (irq),
    .lane_cap_data  (lane_cap_data),
    .lane_cap_valid (lane_cap_valid),
    .lane_tap_value (lane_tap_value),
    .lane_tap_index (lane_tap_index),
    .lane_tap_valid (lane_tap_valid),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // both clocks from one process, rising edges aligned
  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  // unknown samples of every control output, counted per output
  localparam int OUTPUTS = 10;
  string names [OUTPUTS] = '{"s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp", "s_axi_arready",
                             "s_axi_rvalid", "s_axi_rresp", "irq", "lane_tap_valid", "scan_out"};
  int unknown [OUTPUTS];
  int first [OUTPUTS];
  int cycle = 0;
  int checked = 0;

  function automatic logic [SCAN_CHAINS-1:0] value_of(int index);
    case (index)
      0: return awready;
      1: return wready;
      2: return bvalid;
      3: return bresp;
      4: return arready;
      5: return rvalid;
      6: return rresp;
      7: return irq;
      8: return lane_tap_valid;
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

  task automatic axi_read(input logic [15:0] address);
    int waited;
    reads++;
    @(posedge axi_clk);
    #(PERIOD_NS / 2.0);
    araddr = address;
    arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (arready !== 1'b1 && waited < READ_WAIT);
    #(PERIOD_NS / 2.0);
    arvalid = 1'b0;
    while (rvalid !== 1'b1 && waited < READ_WAIT) begin
      @(posedge axi_clk);
      waited++;
    end
    if (rvalid === 1'b1) begin
      answered++;
      $display("XPROP read 0x%04h data 0x%08h resp %b at cycle %0d", address, rdata, rresp, cycle);
    end else begin
      $display("XPROP read 0x%04h no response after %0d axi_clk cycles", address, waited);
    end
  endtask

  initial begin
    // both resets together at their minimum length, released 0.3 of a period after an edge
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD_NS * 0.3);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    // the tiles' regularized start, then INIT, a lane status and an unmapped address
    repeat (100) @(posedge clk);
    axi_read(16'h0000);
    axi_read(16'h010C);
    axi_read(16'h0800);

    // a forced unknown on an idle input, to see the check fail
    if ($test$plusargs("force_x")) begin
      @(posedge axi_clk);
      #(PERIOD_NS / 2.0);
      arvalid = 1'bx;
      @(posedge axi_clk);
      #(PERIOD_NS / 2.0);
      arvalid = 1'b0;
    end

    while (cycle < RUN_CYCLES) begin
      @(posedge clk);
    end
    @(negedge clk);
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("XPROP output %s unknown %0d first %0d", names[index], unknown[index], first[index]);
    end
    $display("XPROP reads %0d answered %0d", reads, answered);
    $display("XPROP checked rls_solver %0d cycles from cycle %0d", checked, CHECK_FROM);
    $finish;
  end

endmodule
