`timescale 1ns / 1ps

module rls_solver_tb;
  import rls_pkg::*;

  localparam int UPDATES = FRAME_WORDS - 5;
  localparam int TAP_COUNT = PHASES * TAPS;
  localparam int LANE_FRAMES_MAX = 3;
  localparam int RESULTS_MAX = 3;
  localparam int SOAK_FRAMES_MAX = 40;
  localparam int SNAP_WORDS = 44;
  localparam int SNAP_SETS = 8;

  // register map
  localparam logic [15:0] INIT = 16'h0000;
  localparam logic [15:0] RESTART = 16'h0004;
  localparam logic [15:0] IRQ_STATUS = 16'h0008;
  localparam logic [15:0] IRQ_ENABLE = 16'h000C;
  localparam logic [15:0] WIN_ADDR = 16'h0010;
  localparam logic [15:0] WIN_WDATA_LO = 16'h0014;
  localparam logic [15:0] WIN_WDATA_HI = 16'h0018;
  localparam logic [15:0] WIN_CMD = 16'h001C;
  localparam logic [15:0] WIN_RDATA_LO = 16'h0020;
  localparam logic [15:0] WIN_RDATA_HI = 16'h0024;
  localparam logic [15:0] LANE_CTRL = 16'h0100;
  localparam logic [15:0] LANE_BETA = 16'h0104;
  localparam logic [15:0] LANE_CMD = 16'h0108;
  localparam logic [15:0] LANE_STATUS = 16'h010C;
  localparam logic [15:0] LANE_UPDATES = 16'h0110;
  localparam logic [15:0] LANE_FRAMES = 16'h0114;
  localparam logic [15:0] LANE_SATURATIONS = 16'h0118;

  localparam logic [31:0] CMD_ARM = 32'h1;
  localparam logic [31:0] CMD_ABORT = 32'h2;
  localparam logic [31:0] CMD_SAVE = 32'h4;
  localparam logic [31:0] CMD_RELOAD = 32'h8;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int STATE_IDLE = 0;
  localparam int STATE_CAPTURE = 1;
  localparam int STATE_READY = 2;
  localparam int STATE_STREAM = 3;
  localparam int CORE_RESET_MIN = 8;

  // a response is first sampled valid on the second axi_clk edge after the handshake: the slave
  // registers it on the first edge after the handshake edge
  localparam int RESPONSE_EDGES = 2;
  localparam int AXI_RESET_MIN = 4;

  // run control
  string test_name = "workload";
  real period_ns = 0.952;
  int errors = 0;
  int cycle = 0;
  int cycle_limit = 120000;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  // ports
  logic [15:0]                   awaddr = '0;
  logic                          awvalid = 1'b0;
  logic                          awready;
  logic [31:0]                   wdata = '0;
  logic [3:0]                    wstrb = '0;
  logic                          wvalid = 1'b0;
  logic                          wready;
  logic [1:0]                    bresp;
  logic                          bvalid;
  logic                          bready = 1'b0;
  logic [15:0]                   araddr = '0;
  logic                          arvalid = 1'b0;
  logic                          arready;
  logic [31:0]                   rdata;
  logic [1:0]                    rresp;
  logic                          rvalid;
  logic                          rready = 1'b0;
  logic                          irq;
  logic [LANES*WORD_BITS-1:0]      cap_data = '0;
  logic [LANES-1:0]                cap_valid = '0;
  logic [LANES*TAP_OUT_BITS-1:0]   tap_value;
  logic [LANES*TAP_INDEX_BITS-1:0] tap_index;
  logic [LANES-1:0]                tap_valid;
  logic [SCAN_CHAINS-1:0]          scan_out;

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
    .lane_cap_data  (cap_data),
    .lane_cap_valid (cap_valid),
    .lane_tap_value (tap_value),
    .lane_tap_index (tap_index),
    .lane_tap_valid (tap_valid),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // case data from the reference model
  logic [WORD_BITS-1:0]    case_words [LANES*LANE_FRAMES_MAX*FRAME_WORDS];
  logic [TAP_OUT_BITS-1:0] case_taps  [LANES*SOAK_FRAMES_MAX*TAP_COUNT];
  logic [63:0]             case_snap  [SNAP_SETS*SNAP_WORDS];
  logic [31:0]             case_setup [64];

  task automatic load_case();
    string base;
    base = {"tests/cases/top_", test_name};
    $readmemh({base, "_setup.hex"}, case_setup);
    $readmemh({base, "_words.hex"}, case_words);
    $readmemh({base, "_taps.hex"}, case_taps);
    $readmemh({base, "_snap.hex"}, case_snap);
    if ($isunknown(case_setup[0])) begin
      fail("case setup missing");
    end
  endtask

  function automatic logic [63:0] lane_word(int lane, int frame, int word);
    return case_words[(lane*LANE_FRAMES_MAX+frame)*FRAME_WORDS+word];
  endfunction

  task automatic fail(string message);
    errors++;
    $display("ERROR %0t ps cycle %0d: %s", $realtime, cycle, message);
    if (errors >= 20) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    $display("run %s ended at cycle %0d", test_name, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  // both clocks from one process, rising edges aligned
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > cycle_limit) begin
      fail("watchdog expired");
      finish_run();
    end
  end

  int axi_edge = 0;

  // reset state as the ports see it
  int core_reset_cycles = 0;
  int axi_reset_cycles = 0;
  bit checking = 1'b0;

  always @(posedge clk) begin
    core_reset_cycles <= rst_n ? 0 : core_reset_cycles + 1;
  end

  always @(posedge axi_clk) begin
    axi_reset_cycles <= axi_rst_n ? 0 : axi_reset_cycles + 1;
  end

  // ports in reset accept nothing
  always @(posedge clk) begin
    if (checking && core_reset_cycles >= 8 && tap_valid !== '0) begin
      fail($sformatf("lane_tap_valid 0x%02h during rst_n", tap_valid));
    end
    if (checking && rst_n && core_reset_cycles == 0 && $isunknown(tap_valid)) begin
      fail("lane_tap_valid unknown");
    end
  end

  // AXI protocol and the slave's own timing rules
  bit write_address_accepted = 1'b0;
  bit write_data_accepted = 1'b0;
  bit write_outstanding = 1'b0;
  bit read_outstanding = 1'b0;
  bit response_due = 1'b0;
  bit read_due = 1'b0;
  int read_accept_edge = 0;
  int write_accept_edge = 0;
  bit window_command = 1'b0;
  bit last_awvalid = 1'b0;
  bit last_wvalid = 1'b0;
  bit last_arvalid = 1'b0;
  bit last_awready = 1'b0;
  bit last_wready = 1'b0;
  bit last_arready = 1'b0;
  bit last_bvalid = 1'b0;
  bit last_rvalid = 1'b0;
  logic [1:0] last_bresp = '0;
  logic [1:0] last_rresp = '0;
  logic [31:0] last_rdata = '0;

  always @(posedge axi_clk) begin
    if (checking && axi_reset_cycles >= 5) begin
      if ({awready, wready, arready, bvalid, rvalid, irq} !== '0) begin
        fail("AXI outputs or irq not low during axi_rst_n");
      end
    end

    if (!axi_rst_n) begin
      write_address_accepted = 1'b0;
      write_data_accepted = 1'b0;
      write_outstanding = 1'b0;
      read_outstanding = 1'b0;
      response_due = 1'b0;
      read_due = 1'b0;
      last_bvalid = 1'b0;
      last_rvalid = 1'b0;
      last_awready = 1'b0;
      last_wready = 1'b0;
      last_arready = 1'b0;
      last_awvalid = 1'b0;
      last_wvalid = 1'b0;
      last_arvalid = 1'b0;
    end else if (checking && axi_reset_cycles == 0) begin
      if ($isunknown({awready, wready, arready, bvalid, rvalid, irq})) begin
        fail("AXI control output unknown");
      end

      // readies are registered and high for one cycle at a time
      if (awready && last_awready) begin
        fail("awready high for two cycles");
      end
      if (wready && last_wready) begin
        fail("wready high for two cycles");
      end
      if (arready && last_arready) begin
        fail("arready high for two cycles");
      end

      // a ready rises only at the edge after the slave has seen its valid
      if (awready && !last_awvalid) begin
        fail("awready before the slave saw awvalid");
      end
      if (wready && !last_wvalid) begin
        fail("wready before the slave saw wvalid");
      end
      if (arready && !last_arvalid) begin
        fail("arready before the slave saw arvalid");
      end

      // responses hold until taken
      if (last_bvalid && !bvalid) begin
        fail("bvalid dropped before bready");
      end
      if (last_bvalid && bresp !== last_bresp) begin
        fail("bresp changed while bvalid waited");
      end
      if (last_rvalid && !rvalid) begin
        fail("rvalid dropped before rready");
      end
      if (last_rvalid && (rdata !== last_rdata || rresp !== last_rresp)) begin
        fail("read data changed while rvalid waited");
      end

      // responses come only for accepted transfers, one cycle after the handshake
      if (bvalid && !write_outstanding) begin
        fail("bvalid without an accepted write");
      end
      if (rvalid && !read_outstanding) begin
        fail("rvalid without an accepted read");
      end
      if (response_due && axi_edge == write_accept_edge + RESPONSE_EDGES && !bvalid) begin
        fail("write response late");
      end
      if (read_due && axi_edge == read_accept_edge + RESPONSE_EDGES && !rvalid) begin
        fail("read data late");
      end
      if (rvalid && !last_rvalid && read_outstanding && axi_edge < read_accept_edge + RESPONSE_EDGES) begin
        fail("read data early");
      end
      if (bvalid && !last_bvalid && write_outstanding && axi_edge < write_accept_edge + RESPONSE_EDGES) begin
        fail("write response early");
      end
      if (bvalid && !(bresp inside {OKAY, SLVERR})) begin
        fail($sformatf("bresp %0d", bresp));
      end
      if (rvalid && !(rresp inside {OKAY, SLVERR})) begin
        fail($sformatf("rresp %0d", rresp));
      end
      if (rvalid && rresp == SLVERR && rdata !== '0) begin
        fail("read data not 0 with SLVERR");
      end

      // one transaction at a time, write data only with or after its address
      if (wready && !(awvalid && awready) && !write_address_accepted) begin
        fail("wready before the write address");
      end
      if (arvalid && arready && (write_outstanding || read_outstanding || (awvalid && awready))) begin
        fail("read accepted while another transaction is open");
      end
      if (awvalid && awready && (write_outstanding || read_outstanding)) begin
        fail("write accepted while another transaction is open");
      end

      if (axi_edge >= write_accept_edge + RESPONSE_EDGES) begin
        response_due = 1'b0;
      end
      if (axi_edge >= read_accept_edge + RESPONSE_EDGES) begin
        read_due = 1'b0;
      end
      if (awvalid && awready) begin
        write_address_accepted = 1'b1;
        write_outstanding = 1'b1;
        window_command = (awaddr[15:2] == WIN_CMD[15:2]);
      end
      if (wvalid && wready) begin
        write_data_accepted = 1'b1;
      end
      if (write_address_accepted && write_data_accepted && (awvalid && awready || wvalid && wready)) begin
        write_accept_edge = axi_edge;
        response_due = !window_command;
      end
      if (bvalid && bready) begin
        write_outstanding = 1'b0;
        write_address_accepted = 1'b0;
        write_data_accepted = 1'b0;
      end
      if (arvalid && arready) begin
        read_accept_edge = axi_edge;
        read_outstanding = 1'b1;
        read_due = 1'b1;
      end
      if (rvalid && rready) begin
        read_outstanding = 1'b0;
      end

      last_awready = awready;
      last_wready = wready;
      last_arready = arready;
      last_awvalid = awvalid && !awready;
      last_wvalid = wvalid && !wready;
      last_arvalid = arvalid && !arready;
      last_bvalid = bvalid && !bready;
      last_rvalid = rvalid && !rready;
      last_bresp = bresp;
      last_rresp = rresp;
      last_rdata = rdata;
    end
  end

  // AXI master: inputs change on the falling clk edge inside the high axi_clk phase
  task automatic axi_drive_point();
    do begin
      @(negedge clk);
    end while (axi_clk !== 1'b1);
  endtask

  bit axi_aborted = 1'b0;
  bit axi_fixed_timing = 1'b0;

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    bit address_done;
    bit data_done;
    int data_delay;
    int waited;
    address_done = 1'b0;
    data_done = 1'b0;
    data_delay = axi_fixed_timing ? 0 : $urandom % 3;
    waited = 0;
    response = 2'bxx;
    axi_aborted = 1'b0;
    axi_drive_point();
    awaddr = address;
    awvalid = 1'b1;
    wdata = data;
    wstrb = strobe;
    wvalid = (data_delay == 0);
    while (!(address_done && data_done)) begin
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        axi_aborted = 1'b1;
      end
      if (awvalid && awready) begin
        address_done = 1'b1;
      end
      if (wvalid && wready) begin
        data_done = 1'b1;
      end
      axi_drive_point();
      if (axi_aborted) begin
        awvalid = 1'b0;
        wvalid = 1'b0;
        return;
      end
      if (address_done) begin
        awvalid = 1'b0;
      end
      if (data_done) begin
        wvalid = 1'b0;
      end else if (waited + 1 >= data_delay) begin
        wvalid = 1'b1;
      end
      waited++;
      if (waited > 4000) begin
        fail($sformatf("write of 0x%04h not accepted", address));
        awvalid = 1'b0;
        wvalid = 1'b0;
        return;
      end
    end
    if (!axi_fixed_timing) begin
      repeat ($urandom % 3) axi_drive_point();
    end
    bready = 1'b1;
    waited = 0;
    forever begin
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        axi_aborted = 1'b1;
        break;
      end
      if (bvalid) begin
        response = bresp;
        break;
      end
      waited++;
      if (waited > 4000) begin
        fail($sformatf("no write response for 0x%04h", address));
        break;
      end
    end
    axi_drive_point();
    bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    waited = 0;
    data = 'x;
    response = 2'bxx;
    axi_aborted = 1'b0;
    axi_drive_point();
    araddr = address;
    arvalid = 1'b1;
    rready = axi_fixed_timing || ($urandom % 2 == 0);
    forever begin
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        axi_aborted = 1'b1;
        axi_drive_point();
        arvalid = 1'b0;
        rready = 1'b0;
        return;
      end
      if (arvalid && arready) begin
        break;
      end
      waited++;
      if (waited > 4000) begin
        fail($sformatf("read of 0x%04h not accepted", address));
        axi_drive_point();
        arvalid = 1'b0;
        return;
      end
    end
    axi_drive_point();
    arvalid = 1'b0;
    if (!axi_fixed_timing) begin
      repeat ($urandom % 2) axi_drive_point();
    end
    rready = 1'b1;
    waited = 0;
    forever begin
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        axi_aborted = 1'b1;
        break;
      end
      if (rvalid) begin
        data = rdata;
        response = rresp;
        break;
      end
      waited++;
      if (waited > 4000) begin
        fail($sformatf("no read data for 0x%04h", address));
        break;
      end
    end
    axi_drive_point();
    rready = 1'b0;
  endtask

  task automatic write_ok(logic [15:0] address, logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    if (!axi_aborted && response !== OKAY) begin
      fail($sformatf("write of 0x%04h: response %0d, expected OKAY", address, response));
    end
  endtask

  task automatic read_ok(logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (!axi_aborted && response !== OKAY) begin
      fail($sformatf("read of 0x%04h: response %0d, expected OKAY", address, response));
    end
  endtask

  task automatic expect_read(logic [15:0] address, logic [31:0] expected, string label);
    logic [31:0] data;
    read_ok(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", label, address, data, expected));
    end
  endtask

  function automatic logic [15:0] lane_register(int lane, logic [15:0] register);
    return register + 16'(32 * lane);
  endfunction

  task automatic lane_command(int lane, logic [31:0] command);
    write_ok(lane_register(lane, LANE_CMD), command);
  endtask

  task automatic lane_status(int lane, output logic [31:0] status);
    read_ok(lane_register(lane, LANE_STATUS), status);
  endtask

  // polls a lane until its state is reached
  task automatic wait_state(int lane, int state, int limit);
    logic [31:0] status;
    int start;
    start = cycle;
    forever begin
      lane_status(lane, status);
      if (status[1:0] == state) begin
        return;
      end
      if (cycle - start > limit) begin
        fail($sformatf("lane %0d did not reach state %0d (status 0x%02h)", lane, state, status));
        return;
      end
    end
  endtask

  // waits until the lane has no command pending or running
  task automatic wait_not_busy(int lane, int limit);
    logic [31:0] status;
    int start;
    start = cycle;
    forever begin
      lane_status(lane, status);
      if (!status[4]) begin
        return;
      end
      if (cycle - start > limit) begin
        fail($sformatf("lane %0d stayed busy", lane));
        return;
      end
    end
  endtask

  // SRAM window
  task automatic window_write(int ram, int word, logic [63:0] data);
    write_ok(WIN_ADDR, {20'd0, 4'(ram), 8'(word)});
    write_ok(WIN_WDATA_LO, data[31:0]);
    write_ok(WIN_WDATA_HI, data[63:32]);
    write_ok(WIN_CMD, 32'h1);
  endtask

  task automatic window_read(int ram, int word, output logic [63:0] data);
    write_ok(WIN_ADDR, {20'd0, 4'(ram), 8'(word)});
    write_ok(WIN_CMD, 32'h0);
    read_ok(WIN_RDATA_LO, data[31:0]);
    read_ok(WIN_RDATA_HI, data[63:32]);
  endtask

  function automatic int snap_ram(int lane);
    return 8 + lane / 4;
  endfunction

  function automatic int snap_base(int lane);
    return 64 * (lane % 4);
  endfunction

  task automatic check_snapshot(int lane, int set, string label);
    logic [63:0] data;
    for (int word = 0; word < SNAP_WORDS; word++) begin
      window_read(snap_ram(lane), snap_base(lane) + word, data);
      if (data !== case_snap[set*SNAP_WORDS+word]) begin
        fail($sformatf("%s: lane %0d snapshot word %0d 0x%016h, model 0x%016h", label, lane, word, data,
                       case_snap[set*SNAP_WORDS+word]));
      end
    end
  endtask

  task automatic write_snapshot(int lane, int set);
    for (int word = 0; word < SNAP_WORDS; word++) begin
      window_write(snap_ram(lane), snap_base(lane) + word, case_snap[set*SNAP_WORDS+word]);
    end
  endtask

  // frames built by the bench
  localparam int FRAME_FROM_CASE = 0;
  localparam int FRAME_RICH_THEN_MUTED = 1;
  localparam int FRAME_MUTED = 2;
  localparam int FRAME_PAIR_PHASE_0 = 3;
  localparam int FRAME_PAIR_PHASE_1 = 4;
  localparam int RICH_WORDS = 15;
  localparam int FIRST_UPDATE_WORD = 5;
  int frame_kind = FRAME_FROM_CASE;

  // word fields from the low bits: reference 0, reference 1, feedback 0, feedback 1
  function automatic logic [63:0] built_word(int kind, int word);
    logic [63:0] source;
    case (kind)
      FRAME_RICH_THEN_MUTED: begin
        source = lane_word(2, 0, word);
        return (word < RICH_WORDS) ? source : {32'h0, source[31:0]};
      end

      // feedback in words 0 and 1 reaches only the first update, where c rounds above 1.0 in the columns below
      // the excited one, so cb saturates at beta 0xFFFFF
      FRAME_PAIR_PHASE_0: begin
        case (word)
          0: return {16'hA000, 48'h0};
          5: return {32'h0, 16'h2000, 16'h4000};
          default: return '0;
        endcase
      end
      FRAME_PAIR_PHASE_1: begin
        case (word)
          0: return {16'hAC00, 48'h0};
          1: return {16'h0, 16'h6000, 32'h0};
          5: return {32'h0, 16'h2000, 16'h4000};
          default: return '0;
        endcase
      end
      default: return '0;
    endcase
  endfunction

  function automatic logic [63:0] frame_word(int lane, int frame, int word);
    return (frame_kind == FRAME_FROM_CASE) ? lane_word(lane, frame, word) : built_word(frame_kind, word);
  endfunction

  // Event latency at the pins, counted in clk edges: a clk edge is numbered by the value of cycle before
  // that edge's increment, which is also the value seen at the falling edge before it. last_word_edge is
  // the edge at which a lane's word 255 appears at the pins, the edge before the one that samples it
  // (the bench drives it at the falling edge between them, for a source that launches it from a flop);
  // irq_rise_edge_clk is the edge at which irq rose; an edge coincides with an axi_clk edge when its
  // parity is axi_edge_parity.
  int last_word_edge [LANES];
  int irq_rise_edge_clk = -1;
  int axi_edge_parity = -1;
  bit irq_high_clk = 1'b0;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      last_word_edge[lane] = -1;
    end
  end

  always @(posedge axi_clk) begin
    axi_edge_parity = cycle % 2;
  end

  always @(negedge clk) begin
    if (axi_rst_n && irq === 1'b1 && !irq_high_clk) begin
      irq_rise_edge_clk = cycle - 1;
    end
    irq_high_clk = (irq === 1'b1);
  end

  // A CAPTURE event with only its bit enabled, so that it alone raises irq: the interface specification
  // (Global registers) sets the IRQ_STATUS bit 4 or 5 clk cycles after word 255 is presented, the spread
  // being the wait for a clk edge that coincides with an axi_clk edge, and irq follows one axi_clk cycle
  // (2 clk cycles) later. Word 255 presented at a coinciding edge gives 4 + 2 clk cycles, at the edge
  // between two axi_clk edges 5 + 2. The caller clears irq_rise_edge_clk before the capture.
  task automatic check_capture_latency(int lane, output bit coinciding);
    int start;
    int delay;
    int expected;
    string phase;
    start = cycle;
    while ((irq_rise_edge_clk < 0 || irq_rise_edge_clk < last_word_edge[lane]) && cycle - start < 200) begin
      @(negedge clk);
    end
    coinciding = (last_word_edge[lane] % 2) == axi_edge_parity;
    expected = coinciding ? 6 : 7;
    phase = coinciding ? "a coinciding" : "an intermediate";
    delay = irq_rise_edge_clk - last_word_edge[lane];
    if (last_word_edge[lane] < 0 || axi_edge_parity < 0) begin
      fail($sformatf("lane %0d: no word 255 or no axi_clk edge recorded for the event latency", lane));
    end else if (irq_rise_edge_clk < last_word_edge[lane]) begin
      fail($sformatf("lane %0d: CAPTURE event did not raise irq", lane));
    end else if (delay != expected) begin
      fail($sformatf("lane %0d: irq rose %0d clk cycles after word 255 at %s clk edge, expected %0d",
                     lane, delay, phase, expected));
    end
    $display("lane %0d CAPTURE event: irq %0d clk cycles after word 255 at %s clk edge", lane, delay, phase);
  endtask

  // lane capture: words change on the falling clk edge, valid gaps come from $urandom (timing only)
  task automatic feed_lane(int lane, int frame, int words, int gap_percent);
    int word;
    word = 0;
    while (word < words) begin
      @(negedge clk);
      if (gap_percent > 0 && ($urandom % 100) < gap_percent) begin
        cap_valid[lane] = 1'b0;
        cap_data[64*lane+:64] = {$urandom, $urandom};
      end else begin
        cap_valid[lane] = 1'b1;
        cap_data[64*lane+:64] = frame_word(lane, frame, word);
        if (word == FRAME_WORDS - 1) begin
          last_word_edge[lane] = cycle - 1;
        end
        word++;
      end
    end
    @(negedge clk);
    cap_valid[lane] = 1'b0;
    cap_data[64*lane+:64] = {$urandom, $urandom};
  endtask

  // tap return checks, one result of 20 taps per finished frame
  int  lane_results = RESULTS_MAX;
  int  result_index [LANES];
  int  taps_seen [LANES];
  int  frames_open [LANES];
  bit [TAP_COUNT-1:0] tap_mask [LANES];

  // a tap with no frame open fails once for each 20, so that a stray tap return is one error
  int  stray_taps [LANES];

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      result_index[lane] = 0;
      stray_taps[lane] = 0;
      taps_seen[lane] = 0;
      frames_open[lane] = 0;
      tap_mask[lane] = '0;
    end
  end

  always @(posedge clk) begin
    if (checking && rst_n && core_reset_cycles == 0) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (tap_valid[lane]) begin
          check_tap(lane, int'(tap_index[5*lane+:5]), tap_value[18*lane+:18]);
        end
      end
    end
  end

  task automatic check_tap(int lane, int index, logic [17:0] value);
    logic [17:0] expected;
    if (frames_open[lane] == 0) begin
      if (stray_taps[lane] % TAP_COUNT == 0) begin
        fail($sformatf("lane %0d returned a tap with no frame open", lane));
      end
      stray_taps[lane]++;
      return;
    end
    if (index >= TAP_COUNT) begin
      fail($sformatf("lane %0d tap index %0d", lane, index));
      return;
    end
    if (tap_mask[lane][index]) begin
      fail($sformatf("lane %0d tap %0d returned twice", lane, index));
      return;
    end
    tap_mask[lane][index] = 1'b1;
    expected = case_taps[(lane*lane_results+result_index[lane])*TAP_COUNT+index];
    if (value !== expected) begin
      fail($sformatf("lane %0d result %0d tap %0d: 0x%05h, model 0x%05h", lane, result_index[lane], index,
                     value, expected));
    end
    taps_seen[lane]++;
    if (taps_seen[lane] == TAP_COUNT) begin
      taps_seen[lane] = 0;
      tap_mask[lane] = '0;
      result_index[lane]++;
      frames_open[lane]--;
    end
  endtask

  // a core reset drops open frames; a cut tap return skips its result
  task automatic forget_frames();
    for (int lane = 0; lane < LANES; lane++) begin
      if (taps_seen[lane] > 0) begin
        result_index[lane]++;
      end
      taps_seen[lane] = 0;
      tap_mask[lane] = '0;
      frames_open[lane] = 0;
    end
  endtask

  task automatic wait_results(int lane, int count, int limit);
    int start;
    start = cycle;
    while (result_index[lane] < count) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("lane %0d returned %0d results, expected %0d", lane, result_index[lane], count));
        return;
      end
    end
  endtask

  // resets: the pin goes low between clock edges, as an asynchronous reset may
  task automatic core_reset_pulse(int length);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  task automatic axi_reset_pulse(int length);
    #(period_ns * 0.3);
    axi_rst_n = 1'b0;
    repeat (length) @(posedge axi_clk);
    #(period_ns * 0.3);
    axi_rst_n = 1'b1;
  endtask

  task automatic both_reset_pulse();
    #(period_ns * 0.3);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (AXI_RESET_MIN) @(posedge axi_clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
  endtask

  // the core leaves reset within 7 cycles, the tiles then run their regularized start
  task automatic settle_after_reset();
    repeat (200) @(negedge clk);
  endtask

  task automatic setup_lane(int lane, logic [31:0] beta, logic [31:0] control);
    write_ok(lane_register(lane, LANE_BETA), beta);
    write_ok(lane_register(lane, LANE_CTRL), control);
  endtask

  // arm a lane and capture one frame; the first stored word is the first after the write response
  task automatic capture_frame(int lane, int frame, int gap_percent, int delay);
    lane_command(lane, CMD_ARM);
    repeat (delay) @(negedge clk);
    frames_open[lane]++;
    feed_lane(lane, frame, FRAME_WORDS, gap_percent);
  endtask

  // update period from each lane's counter, read until it has just stepped at both ends
  int step_cycle [LANES];
  logic [31:0] step_count [LANES];

  task automatic find_step(int lane, output int at_cycle, output logic [31:0] count);
    logic [31:0] first;
    logic [31:0] value;
    int previous;
    read_ok(lane_register(lane, LANE_UPDATES), first);
    previous = cycle;
    for (int k = 0; k < 100; k++) begin
      read_ok(lane_register(lane, LANE_UPDATES), value);
      if (value != first) begin
        if (value != first + 1) begin
          fail($sformatf("lane %0d update counter jumped from %0d to %0d", lane, first, value));
        end
        at_cycle = (previous + cycle) / 2;
        count = value;
        return;
      end
      previous = cycle;
    end
    fail($sformatf("lane %0d update counter did not step", lane));
    at_cycle = cycle;
    count = value;
  endtask

  real update_cycles_max = 0.0;

  task automatic measure_update_period(int interval);
    int end_cycle;
    logic [31:0] end_count;
    real period;
    for (int lane = 0; lane < LANES; lane++) begin
      find_step(lane, step_cycle[lane], step_count[lane]);
    end
    $display("FIGURE workload_start_ns %0d", int'($realtime));
    repeat (interval) @(negedge clk);
    for (int lane = 0; lane < LANES; lane++) begin
      find_step(lane, end_cycle, end_count);
      if (end_count <= step_count[lane]) begin
        fail($sformatf("lane %0d made no update in the interval", lane));
      end else begin
        period = real'(end_cycle - step_cycle[lane]) / real'(end_count - step_count[lane]);
        $display("lane %0d: %0d updates in %0d cycles", lane, end_count - step_count[lane],
                 end_cycle - step_cycle[lane]);
        if (period > update_cycles_max) begin
          update_cycles_max = period;
        end
      end
    end
    $display("FIGURE workload_end_ns %0d", int'($realtime));
    $display("FIGURE update_cycles %0.1f", update_cycles_max);
  endtask

  task automatic check_counters(int lane, int updates, int frames, int saturations);
    expect_read(lane_register(lane, LANE_UPDATES), updates, $sformatf("lane %0d updates", lane));
    expect_read(lane_register(lane, LANE_FRAMES), frames, $sformatf("lane %0d frames", lane));
    expect_read(lane_register(lane, LANE_SATURATIONS), saturations, $sformatf("lane %0d saturations", lane));
  endtask

  task automatic expect_status(int lane, logic [7:0] mask, logic [7:0] expected, string label);
    logic [31:0] status;
    lane_status(lane, status);
    if ((status[7:0] & mask) !== (expected & mask) || status[31:8] !== '0) begin
      fail($sformatf("%s: lane %0d status 0x%02h, expected 0x%02h under mask 0x%02h", label, lane, status,
                     expected, mask));
    end
  endtask

  // expected values of a built frame, from the update and reciprocal square root rules of the tile chapter
  localparam longint ENTRY_MAX = 64'sh7FFFF;
  localparam longint ENTRY_MIN = -64'sh80000;
  localparam longint BETA_MAX = 64'shFFFFF;
  localparam longint INIT_RESET = 64'sh10000;

  longint built_factor [PHASES][TAPS][TAPS];
  longint built_taps [PHASES][TAPS];
  int built_counts [UPDATES+1];
  bit built_pair_saturated [PHASES];
  bit built_other_saturated;

  function automatic longint round_shift(longint value, int shift);
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint clamp(longint value, longint low, longint high, inout bit saturated);
    if (value > high) begin
      saturated = 1'b1;
      return high;
    end
    if (value < low) begin
      saturated = 1'b1;
      return low;
    end
    return value;
  endfunction

  function automatic longint built_sample(int kind, int index);
    logic [63:0] word;
    word = built_word(kind, index / 2);
    return longint'($signed(word[32 + 16 * (index % 2) +: 16]));
  endfunction

  task automatic reciprocal_root(input longint sum, output longint root, output int shift, output longint mantissa_root);
    int leading;
    longint mantissa;
    longint first;
    longint square;
    longint scaled;
    longint second;
    leading = 24;
    while ((sum >> (leading + 1)) != 0) begin
      leading++;
    end
    shift = (leading - 24) >> 1;
    mantissa = sum >> (2 * shift + 4);
    first = longint'($floor(1024.0 * $sqrt(32.0 / real'(mantissa >> 15)) + 0.5));
    square = first * first;
    scaled = (mantissa * square + (64'sd1 <<< 19)) >>> 20;
    second = (first * (3 * (64'sd1 <<< 20) - scaled) + (64'sd1 <<< 10)) >>> 11;
    square = (second * second + (64'sd1 <<< 19)) >>> 20;
    scaled = (mantissa * square + (64'sd1 <<< 19)) >>> 20;
    root = (second * (3 * (64'sd1 <<< 20) - scaled) + (64'sd1 <<< 20)) >>> 21;
    mantissa_root = (mantissa * root + (64'sd1 <<< 19)) >>> 20;
  endtask

  task automatic built_update(int kind, int word, int phase, longint beta, inout bit saturated);
    longint x [TAPS];
    longint product [TAPS];
    longint cosine [TAPS];
    longint sine [TAPS];
    longint cosine_beta [TAPS];
    longint sine_beta [TAPS];
    longint gain [TAPS];
    longint total;
    longint projection;
    longint sum;
    longint root;
    longint mantissa_root;
    longint previous_root;
    longint desired;
    longint error;
    longint scaled_error;
    longint entry;
    longint operand;
    int shift;
    int previous_shift;
    bit pair_saturated;
    bit other_saturated;
    logic [63:0] source;
    pair_saturated = 1'b0;
    other_saturated = 1'b0;
    source = built_word(kind, word);
    desired = longint'($signed(source[16 * phase +: 16]));
    for (int i = 0; i < TAPS; i++) begin
      x[i] = built_sample(kind, 2 * word + phase - i);
    end

    // projection and rotation pairs
    for (int j = 0; j < TAPS; j++) begin
      total = 0;
      for (int i = j; i < TAPS; i++) begin
        total += built_factor[phase][i][j] * x[i];
      end
      product[j] = round_shift(total, 15);
    end
    sum = 64'sd1 <<< 24;
    previous_root = 64'sd1 <<< 20;
    previous_shift = 0;
    for (int j = TAPS - 1; j >= 0; j--) begin
      projection = round_shift(beta * product[j], 19);
      sum += round_shift(projection * projection, 8);
      reciprocal_root(sum, root, shift, mantissa_root);
      cosine[j] = round_shift(previous_root * root, 21 + shift - previous_shift);
      sine[j] = round_shift(projection * root, 18 + shift);
      cosine_beta[j] = clamp(round_shift(cosine[j] * beta, 19), 0, BETA_MAX, pair_saturated);
      sine_beta[j] = clamp(round_shift(sine[j] * beta, 19), ENTRY_MIN, ENTRY_MAX, pair_saturated);
      previous_root = mantissa_root;
      previous_shift = shift;
    end

    // rotations, column by column
    for (int i = 0; i < TAPS; i++) begin
      gain[i] = 0;
    end
    for (int j = TAPS - 1; j >= 0; j--) begin
      for (int i = j; i < TAPS; i++) begin
        entry = built_factor[phase][i][j];
        operand = (i == j) ? 0 : gain[i];
        built_factor[phase][i][j] = clamp(round_shift(cosine_beta[j] * entry - sine[j] * operand, 19), ENTRY_MIN,
                                          ENTRY_MAX, other_saturated);
        gain[i] = round_shift(cosine[j] * operand + ((sine_beta[j] * entry) <<< 2), 19);
      end
    end

    // error and taps, scaled by the root of column 0
    total = 0;
    for (int i = 0; i < TAPS; i++) begin
      total += built_taps[phase][i] * x[i];
    end
    error = round_shift((desired <<< 16) - total, 15);
    scaled_error = round_shift(error * root, 20 + shift);
    for (int i = 0; i < TAPS; i++) begin
      built_taps[phase][i] = clamp(built_taps[phase][i] + round_shift(gain[i] * scaled_error, 17), ENTRY_MIN,
                                   ENTRY_MAX, other_saturated);
    end

    if (word == FIRST_UPDATE_WORD) begin
      built_pair_saturated[phase] = pair_saturated;
      built_other_saturated |= other_saturated;
    end
    saturated |= pair_saturated || other_saturated;
  endtask

  // saturated updates among the first k of a frame from the regularized start
  task automatic solve_built_frame(int kind, longint init, longint beta);
    bit saturated;
    for (int p = 0; p < PHASES; p++) begin
      for (int i = 0; i < TAPS; i++) begin
        for (int j = 0; j < TAPS; j++) begin
          built_factor[p][i][j] = (i == j) ? init : 0;
        end
        built_taps[p][i] = 0;
      end
    end
    built_other_saturated = 1'b0;
    built_counts[0] = 0;
    for (int word = FIRST_UPDATE_WORD; word < FRAME_WORDS; word++) begin
      saturated = 1'b0;
      for (int p = 0; p < PHASES; p++) begin
        built_update(kind, word, p, beta, saturated);
      end
      built_counts[word - FIRST_UPDATE_WORD + 1] = built_counts[word - FIRST_UPDATE_WORD] + int'(saturated);
    end
  endtask

  // irq edges, for the set-and-clear sweep
  int irq_rise_edge = -1;
  int irq_fall_edge = -1;
  int write_data_edge = -1;
  int write_data_cycle = -1;
  bit last_irq = 1'b0;

  always @(posedge axi_clk) begin
    axi_edge <= axi_edge + 1;
    if (axi_rst_n && irq === 1'b1 && !last_irq) begin
      irq_rise_edge = axi_edge;
    end
    if (axi_rst_n && irq === 1'b0 && last_irq) begin
      irq_fall_edge = axi_edge;
    end
    if (wvalid && wready) begin
      write_data_edge = axi_edge;
      write_data_cycle = cycle;
    end
    last_irq = (irq === 1'b1);
  end

  // irq must follow the enabled status bits when no event is in flight
  task automatic check_irq(logic [31:0] enable, string label);
    logic [31:0] status;
    read_ok(IRQ_STATUS, status);
    repeat (3) axi_drive_point();
    if (irq !== |(status & enable)) begin
      fail($sformatf("%s: irq %0b with status 0x%08h and enable 0x%08h", label, irq, status, enable));
    end
  endtask

  task automatic expect_irq_status(logic [31:0] expected, string label);
    expect_read(IRQ_STATUS, expected, label);
  endtask

  // write and read of one address presented in the same cycle; the write goes first
  task automatic write_read_together(logic [15:0] address, logic [31:0] data, output logic [31:0] read_data);
    bit address_done;
    bit data_done;
    bit read_done;
    bit response_done;
    bit read_data_done;
    int waited;
    address_done = 1'b0;
    data_done = 1'b0;
    read_done = 1'b0;
    response_done = 1'b0;
    read_data_done = 1'b0;
    waited = 0;
    axi_drive_point();
    awaddr = address;
    awvalid = 1'b1;
    wdata = data;
    wstrb = 4'hF;
    wvalid = 1'b1;
    araddr = address;
    arvalid = 1'b1;
    bready = 1'b1;
    rready = 1'b1;
    while (!(response_done && read_data_done)) begin
      @(posedge axi_clk);
      if (awvalid && awready) begin
        address_done = 1'b1;
      end
      if (wvalid && wready) begin
        data_done = 1'b1;
      end
      if (arvalid && arready) begin
        read_done = 1'b1;
        if (!response_done) begin
          fail("read accepted before the write that was presented with it");
        end
      end
      if (bvalid && bready) begin
        response_done = 1'b1;
        if (bresp !== OKAY) begin
          fail("write presented with a read: not OKAY");
        end
      end
      if (rvalid && rready) begin
        read_data_done = 1'b1;
        read_data = rdata;
      end
      axi_drive_point();
      awvalid = awvalid && !address_done;
      wvalid = wvalid && !data_done;
      arvalid = arvalid && !read_done;
      waited++;
      if (waited > 100) begin
        fail("write and read presented together did not complete");
        break;
      end
    end
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b0;
    rready = 1'b0;
  endtask

  task automatic feed_all(int frame);
    fork
      feed_lane(0, frame, FRAME_WORDS, 0);
      begin
        repeat (1) @(negedge clk);
        feed_lane(1, frame, FRAME_WORDS, 0);
      end
      begin
        repeat (2) @(negedge clk);
        feed_lane(2, frame, FRAME_WORDS, 0);
      end
      begin
        repeat (3) @(negedge clk);
        feed_lane(3, frame, FRAME_WORDS, 0);
      end
      begin
        repeat (4) @(negedge clk);
        feed_lane(4, frame, FRAME_WORDS, 0);
      end
      begin
        repeat (5) @(negedge clk);
        feed_lane(5, frame, FRAME_WORDS, 0);
      end
      begin
        repeat (6) @(negedge clk);
        feed_lane(6, frame, FRAME_WORDS, 0);
      end
      begin
        repeat (7) @(negedge clk);
        feed_lane(7, frame, FRAME_WORDS, 0);
      end
    join
  endtask

  // capture ends, window reads and counter steps on both clk phases: lane n starts n cycles late
  task automatic run_phases();
    logic [63:0] word;
    logic [31:0] count;
    write_ok(IRQ_ENABLE, 32'h0000_FF00);
    for (int lane = 0; lane < LANES; lane++) begin
      setup_lane(lane, case_setup[1], 32'h1);
      lane_command(lane, CMD_ARM);
    end
    feed_all(0);
    repeat (20) @(negedge clk);
    expect_irq_status(32'h0000_FF00, "capture events of every lane");
    check_irq(32'h0000_FF00, "capture events");
    for (int lane = 0; lane < LANES; lane += 2) begin
      write_ok(IRQ_STATUS, 32'h0000_0100 << lane);
    end
    expect_irq_status(32'h0000_AA00, "capture events of odd lanes left");
    write_ok(IRQ_STATUS, 32'h0000_AA00);
    check_irq(32'h0000_FF00, "capture events cleared");
    repeat (40) @(negedge clk);
    expect_irq_status(32'h0, "no capture event raised twice");

    // the scheduler reads each capture SRAM while the window reads it too
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = lane; k < FRAME_WORDS; k += 97) begin
        window_read(lane, k, word);
        if (word !== lane_word(lane, 0, k)) begin
          fail($sformatf("capture SRAM %0d word %0d reads 0x%016h while streaming", lane, k, word));
        end
      end
      expect_status(lane, 8'h03, 8'h03, "stream");
    end
    for (int lane = 0; lane < LANES; lane++) begin
      read_ok(lane_register(lane, LANE_UPDATES), step_count[lane]);
      step_cycle[lane] = cycle;
    end
    repeat (20 * UPDATE_CYCLES) @(negedge clk);
    for (int lane = 0; lane < LANES; lane++) begin
      int expected;
      read_ok(lane_register(lane, LANE_UPDATES), count);
      expected = (cycle - step_cycle[lane]) / UPDATE_CYCLES;
      if (count - step_count[lane] < expected || count - step_count[lane] > expected + 1) begin
        fail($sformatf("lane %0d made %0d updates in %0d cycles", lane, count - step_count[lane],
                       cycle - step_cycle[lane]));
      end
    end
  endtask

  task automatic run_workload();
    logic [31:0] status;
    bit coinciding [2];
    write_ok(IRQ_ENABLE, 32'h0000_0100);
    for (int lane = 0; lane < LANES; lane++) begin
      setup_lane(lane, case_setup[1], 32'h1);
      lane_command(lane, CMD_ARM);
      frames_open[lane]++;
    end

    // lane n starts n clk cycles late, so half of the lanes see every event on the other clk phase.
    // Started after an axi_clk edge, lane 0 presents word 0 at that edge and word 255 at the clk edge
    // between two axi_clk edges, and lane 1 presents word 255 at a coinciding edge; lane 0's CAPTURE
    // event is timed on irq in this frame and lane 1's in the second.
    irq_rise_edge_clk = -1;
    @(posedge axi_clk);
    feed_all(0);
    check_capture_latency(0, coinciding[0]);

    // hold the next arm, so every lane captures again as soon as its stream ends
    for (int lane = 0; lane < LANES; lane++) begin
      lane_command(lane, CMD_ARM);
    end
    expect_status(0, 8'h0B, 8'h0B, "stream with an arm held");
    measure_update_period(case_setup[2]);

    for (int lane = 0; lane < LANES; lane++) begin
      wait_state(lane, STATE_CAPTURE, 20000);
      frames_open[lane]++;
    end
    write_ok(IRQ_STATUS, 32'h0000_0200);
    write_ok(IRQ_ENABLE, 32'h0000_0200);
    irq_rise_edge_clk = -1;
    @(posedge axi_clk);
    feed_all(1);
    check_capture_latency(1, coinciding[1]);
    if (coinciding[0] == coinciding[1]) begin
      fail("capture event latency timed on one clk phase only");
    end
    write_ok(IRQ_ENABLE, 32'h0000_FFFF);

    for (int lane = 0; lane < LANES; lane++) begin
      wait_results(lane, 2, 20000);
    end
    repeat (100) @(negedge clk);
    for (int lane = 0; lane < LANES; lane++) begin
      check_counters(lane, 2 * UPDATES, 2, 0);
      expect_status(lane, 8'hFF, 8'h44, "after the workload");
    end
    expect_irq_status(32'h0000_FFFF, "frame and capture events");
    check_irq(32'h0000_FFFF, "after the workload");
    write_ok(IRQ_STATUS, 32'h0000_FF00);
    expect_irq_status(32'h0000_00FF, "capture events cleared");
    write_ok(IRQ_ENABLE, 32'h0000_FF00);
    check_irq(32'h0000_FF00, "frame events masked");
  endtask

  // a SAVE of lane 7 raises its SNAPSHOT event; a write of 1 to that bit is swept across the event
  task automatic sweep_set_and_clear();
    int event_delay;
    int clear_delay;
    int start;
    int hits;
    logic [31:0] status;
    logic [1:0] response;
    hits = 0;
    axi_fixed_timing = 1'b1;
    write_ok(IRQ_ENABLE, 32'h0080_0000);
    write_ok(IRQ_STATUS, 32'hFFFF_FFFF);

    // event latency from the command, and the latency of a clear seen on irq
    start = axi_edge;
    irq_rise_edge = -1;
    lane_command(7, CMD_SAVE);
    while (irq_rise_edge < 0 && axi_edge - start < 2000) begin
      axi_drive_point();
    end
    if (irq_rise_edge < 0) begin
      fail("SNAPSHOT event did not raise irq");
      return;
    end
    event_delay = irq_rise_edge - start;
    write_ok(IRQ_STATUS, 32'h0080_0000);
    repeat (4) axi_drive_point();
    clear_delay = irq_fall_edge - write_data_edge;
    if (irq !== 1'b0 || clear_delay <= 0) begin
      fail("write of 1 did not clear the SNAPSHOT bit");
      return;
    end

    for (int offset = -4; offset <= 4; offset++) begin
      wait_not_busy(7, 2000);
      irq_rise_edge = -1;
      start = axi_edge;
      lane_command(7, CMD_SAVE);
      while (axi_edge - start < event_delay - clear_delay + offset - 2) begin
        axi_drive_point();
      end
      axi_write(IRQ_STATUS, 32'h0080_0000, 4'hF, response);
      repeat (6) axi_drive_point();
      read_ok(IRQ_STATUS, status);
      if (irq_rise_edge < 0) begin
        fail("SNAPSHOT event lost in the sweep");
      end else if (irq_rise_edge == write_data_edge + clear_delay) begin
        hits++;
        if (!status[23]) begin
          fail("set and clear in one cycle: the clear won");
        end
      end else if (irq_rise_edge > write_data_edge + clear_delay && !status[23]) begin
        fail("event after the clear was lost");
      end else if (irq_rise_edge < write_data_edge + clear_delay && status[23]) begin
        fail("clear after the event had no effect");
      end
      write_ok(IRQ_STATUS, 32'h0080_0000);
    end
    axi_fixed_timing = 1'b0;
    $display("set and clear sweep: %0d of 9 clears in the cycle of the event", hits);
    if (hits == 0) begin
      fail("sweep never placed the clear in the cycle of the event");
    end
    write_ok(IRQ_ENABLE, 32'h0);
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [1:0] response;
    logic [15:0] unmapped [8] = '{16'h0028, 16'h00FC, 16'h011C, 16'h01FC, 16'h0200, 16'h1000, 16'h4104, 16'hFFFC};

    // reset values
    expect_read(INIT, 32'h0001_0000, "INIT reset");
    expect_read(RESTART, 32'h0, "RESTART reads 0");
    expect_read(IRQ_STATUS, 32'h0, "IRQ_STATUS reset");
    expect_read(IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset");
    expect_read(WIN_ADDR, 32'h0, "WIN_ADDR reset");
    expect_read(WIN_WDATA_LO, 32'h0, "WIN_WDATA_LO reset");
    expect_read(WIN_WDATA_HI, 32'h0, "WIN_WDATA_HI reset");
    expect_read(WIN_CMD, 32'h0, "WIN_CMD reads 0");
    expect_read(WIN_RDATA_LO, 32'h0, "WIN_RDATA_LO reset");
    expect_read(WIN_RDATA_HI, 32'h0, "WIN_RDATA_HI reset");
    for (int lane = 0; lane < LANES; lane++) begin
      expect_read(lane_register(lane, LANE_CTRL), 32'h0, "LANE_CTRL reset");
      expect_read(lane_register(lane, LANE_BETA), 32'h0008_0000, "LANE_BETA reset");
      expect_read(lane_register(lane, LANE_CMD), 32'h0, "LANE_CMD reads 0");
      expect_status(lane, 8'hFF, 8'h04, "reset");
      check_counters(lane, 0, 0, 0);
    end

    // unmapped addresses
    foreach (unmapped[k]) begin
      axi_read(unmapped[k], data, response);
      if (response !== SLVERR || data !== '0) begin
        fail($sformatf("read of unmapped 0x%04h: response %0d data 0x%08h", unmapped[k], response, data));
      end
      axi_write(unmapped[k], 32'hFFFF_FFFF, 4'hF, response);
      if (response !== SLVERR) begin
        fail($sformatf("write of unmapped 0x%04h: response %0d", unmapped[k], response));
      end
    end
    expect_read(INIT, 32'h0001_0000, "INIT after unmapped writes");
    expect_read(lane_register(0, LANE_BETA), 32'h0008_0000, "lane 0 beta after unmapped writes");
    expect_read(lane_register(0, LANE_CTRL), 32'h0, "lane 0 control after unmapped writes");

    // read and write fields, with the address's low bits ignored
    write_ok(INIT, 32'hFFFF_FFFF);
    expect_read(INIT, 32'h000F_FFFF, "INIT field");
    write_ok(IRQ_ENABLE + 16'h3, 32'hA5A5_5A5A);
    expect_read(IRQ_ENABLE, 32'hA5A5_5A5A, "IRQ_ENABLE field");
    expect_read(IRQ_ENABLE + 16'h2, 32'hA5A5_5A5A, "IRQ_ENABLE at an unaligned address");
    write_ok(WIN_ADDR, 32'hFFFF_FFFF);
    expect_read(WIN_ADDR, 32'h0000_0FFF, "WIN_ADDR fields");
    write_ok(WIN_WDATA_LO, 32'h1234_5678);
    expect_read(WIN_WDATA_LO, 32'h1234_5678, "WIN_WDATA_LO");
    write_ok(WIN_WDATA_HI, 32'h9ABC_DEF0);
    expect_read(WIN_WDATA_HI, 32'h9ABC_DEF0, "WIN_WDATA_HI");
    for (int lane = 0; lane < LANES; lane++) begin
      write_ok(lane_register(lane, LANE_BETA), 32'hFFFF_FFFF);
      expect_read(lane_register(lane, LANE_BETA), 32'h000F_FFFF, "LANE_BETA field");
      write_ok(lane_register(lane, LANE_BETA), 32'h0008_0000 + lane);
      write_ok(lane_register(lane, LANE_CTRL), 32'hFFFF_FFFC);
      expect_read(lane_register(lane, LANE_CTRL), 32'h0, "LANE_CTRL unused bits");
    end
    for (int lane = 0; lane < LANES; lane++) begin
      expect_read(lane_register(lane, LANE_BETA), 32'h0008_0000 + lane, "LANE_BETA per lane");
    end

    // byte strobes
    write_ok(INIT, 32'h0000_8000);
    axi_write(INIT, 32'hFFFF_FFFF, 4'b0001, response);
    expect_read(INIT, 32'h0000_80FF, "INIT byte 0 strobe");
    axi_write(INIT, 32'h0003_0000, 4'b0100, response);
    expect_read(INIT, 32'h0003_80FF, "INIT byte 2 strobe");
    axi_write(IRQ_ENABLE, 32'h0000_0000, 4'b1010, response);
    expect_read(IRQ_ENABLE, 32'h00A5_005A, "IRQ_ENABLE strobes");
    write_ok(IRQ_ENABLE, 32'h0);

    // read-only and write-only registers
    write_ok(WIN_RDATA_LO, 32'hFFFF_FFFF);
    expect_read(WIN_RDATA_LO, 32'h0, "WIN_RDATA_LO is read-only");
    write_ok(lane_register(3, LANE_STATUS), 32'hFFFF_FFFF);
    expect_status(3, 8'hFF, 8'h04, "LANE_STATUS is read-only");
    write_ok(lane_register(3, LANE_UPDATES), 32'hFFFF_FFFF);
    check_counters(3, 0, 0, 0);

    // a command bit in an unstrobed byte does nothing; an arm of an enabled idle lane starts a capture
    write_ok(lane_register(2, LANE_CTRL), 32'h1);
    repeat (4) axi_drive_point();
    axi_write(lane_register(2, LANE_CMD), CMD_ARM, 4'b1110, response);
    repeat (4) axi_drive_point();
    expect_status(2, 8'hCB, 8'h40, "arm without its byte strobe");
    lane_command(2, CMD_ARM);
    expect_status(2, 8'hCB, 8'h41, "arm of an idle enabled lane");
    lane_command(2, CMD_ABORT);
    expect_status(2, 8'hCB, 8'h40, "abort in capture");
    lane_command(5, CMD_ARM);
    expect_status(5, 8'hCB, 8'h00, "arm of a disabled lane is dropped");

    // a write and a read of one address together
    write_read_together(WIN_WDATA_LO, 32'hC0FF_EE00, data);
    if (data !== 32'hC0FF_EE00) begin
      fail($sformatf("read presented with a write returned 0x%08h", data));
    end
    write_read_together(lane_register(6, LANE_BETA), 32'h0008_1234, data);
    if (data !== 32'h0008_1234) begin
      fail($sformatf("read presented with a write returned 0x%08h", data));
    end

    // window fields and an SRAM index above 9
    write_ok(WIN_ADDR, 32'h0000_0A00);
    axi_write(WIN_CMD, 32'h0, 4'hF, response);
    if (response !== SLVERR) begin
      fail("WIN_CMD on SRAM 10 not SLVERR");
    end
    write_ok(WIN_ADDR, 32'h0000_0F05);
    axi_write(WIN_CMD, 32'h1, 4'hF, response);
    if (response !== SLVERR) begin
      fail("WIN_CMD on SRAM 15 not SLVERR");
    end
    for (int ram = 0; ram < 10; ram++) begin
      window_write(ram, 17 * ram + 3, {32'hDEAD_0000 + ram, 32'h0000_BEEF + ram});
    end
    for (int ram = 0; ram < 10; ram++) begin
      logic [63:0] word;
      window_read(ram, 17 * ram + 3, word);
      if (word !== {32'hDEAD_0000 + ram, 32'h0000_BEEF + ram}) begin
        fail($sformatf("SRAM %0d word %0d reads 0x%016h", ram, 17 * ram + 3, word));
      end
    end

    // interrupt: enable, mask, and set against clear in one cycle
    check_irq(32'h0, "nothing enabled");
    sweep_set_and_clear();
    check_irq(32'h0, "after the sweep");
  endtask

  // review case: the core must not repeat an old command after a reset of one domain
  task automatic prepare_saved_lanes(logic [31:0] init);
    write_ok(INIT, init);
    repeat (8) axi_drive_point();
    write_ok(RESTART, 32'h0000_000C);
    wait_not_busy(2, 3000);
    wait_not_busy(3, 3000);
    lane_command(2, CMD_SAVE);
    wait_not_busy(2, 3000);
    lane_command(3, CMD_SAVE);
    wait_not_busy(3, 3000);
    lane_command(3, CMD_SAVE);
    wait_not_busy(3, 3000);
    write_ok(INIT, 32'h0001_0000);
  endtask

  task automatic run_core_reset();
    logic [31:0] data;
    logic [1:0] response;
    logic [63:0] word;
    int slverr_count;
    prepare_saved_lanes(32'h0000_C000);

    // traffic: lane 0 and 4 stream, lane 1 captures, lane 5 streams later
    setup_lane(0, case_setup[1], 32'h1);
    setup_lane(1, case_setup[1], 32'h1);
    setup_lane(4, case_setup[1], 32'h1);
    setup_lane(5, case_setup[1], 32'h1);
    setup_lane(6, case_setup[1], 32'h1);
    lane_command(0, CMD_ARM);
    lane_command(4, CMD_ARM);
    frames_open[0]++;
    frames_open[4]++;
    fork
      feed_lane(0, 0, FRAME_WORDS, 0);
      feed_lane(4, 0, FRAME_WORDS, 0);
    join
    repeat (5000) @(negedge clk);
    capture_frame(5, 0, 0, 0);
    lane_command(1, CMD_ARM);
    feed_lane(1, 0, 100, 0);

    // rst_n alone in the tap return of lanes 0 and 4; lane 6 sees words with no arm from the reset on
    do begin
      @(posedge clk);
    end while (tap_valid[0] !== 1'b1);
    fork
      core_reset_pulse(CORE_RESET_MIN);
      expect_read(INIT, 32'h0001_0000, "AXI register during rst_n");
      feed_lane(6, 1, 64, 0);
    join
    forget_frames();

    // access in the first cycle after rst_n ends
    expect_status(0, 8'h3B, 8'h00, "first access after rst_n");
    settle_after_reset();
    for (int lane = 0; lane < LANES; lane++) begin
      check_counters(lane, 0, 0, 0);
      expect_status(lane, 8'hFB, (lane inside {0, 1, 4, 5, 6}) ? 8'h44 : 8'h04, "after rst_n");
    end
    check_snapshot(2, 0, "lane 2 after rst_n, one save before");
    check_snapshot(3, 0, "lane 3 after rst_n, two saves before");

    // rst_n alone in every cycle of a core-backed read, write and window access
    slverr_count = 0;
    for (int offset = 0; offset < 12; offset++) begin
      window_read(8, 128, word);
      fork
        begin
          case (offset % 3)
            0: axi_read(WIN_RDATA_LO, data, response);
            1: axi_write(lane_register(7, LANE_CMD), CMD_ABORT, 4'hF, response);
            default: axi_write(WIN_CMD, 32'h0, 4'hF, response);
          endcase
        end
        begin
          repeat (offset) @(negedge clk);
          core_reset_pulse(CORE_RESET_MIN);
        end
      join
      if (response === SLVERR) begin
        slverr_count++;
      end else if (response !== OKAY) begin
        fail($sformatf("core-backed access at reset offset %0d: response %0d", offset, response));
      end
      if (offset % 3 == 0 && response === OKAY && data !== word[31:0] && data !== 32'h0) begin
        fail($sformatf("WIN_RDATA_LO read 0x%08h during rst_n", data));
      end
      expect_read(lane_register(7, LANE_FRAMES), 32'h0, "first access after rst_n");
    end
    $display("rst_n sweep: %0d of 12 core-backed accesses ended with SLVERR", slverr_count);
    if (slverr_count == 0) begin
      fail("no core-backed access ended with SLVERR");
    end
    forget_frames();
    settle_after_reset();
    for (int lane = 0; lane < LANES; lane++) begin
      expect_status(lane, 8'hFF, (lane inside {0, 1, 4, 5, 6}) ? 8'h44 : 8'h04, "after the rst_n sweep");
    end
  endtask

  task automatic run_axi_reset();
    logic [31:0] data;
    logic [1:0] response;
    logic [63:0] word;

    // lane 2 saved once at one start value, then restarted at another; lane 3 restarted once
    write_ok(INIT, 32'h0000_C000);
    repeat (8) axi_drive_point();
    write_ok(RESTART, 32'h0000_000C);
    wait_not_busy(2, 3000);
    wait_not_busy(3, 3000);
    lane_command(2, CMD_SAVE);
    wait_not_busy(2, 3000);
    write_ok(INIT, 32'h0000_4000);
    repeat (8) axi_drive_point();
    write_ok(RESTART, 32'h0000_0004);
    wait_not_busy(2, 3000);

    // lane 0 streams with a forgetting factor other than the reset value, lane 1 captures
    write_ok(IRQ_ENABLE, 32'hFFFF_FFFF);
    write_ok(IRQ_STATUS, 32'hFFFF_FFFF);
    setup_lane(0, case_setup[1], 32'h1);
    setup_lane(1, case_setup[1], 32'h1);
    capture_frame(0, 0, 0, 0);
    lane_command(1, CMD_ARM);
    feed_lane(1, 0, 100, 0);
    repeat (4000) @(negedge clk);

    // a short axi_rst_n in mid-frame, during a read
    fork
      axi_read(INIT, data, response);
      begin
        repeat (3) @(negedge clk);
        axi_reset_pulse(AXI_RESET_MIN);
      end
    join
    if (!axi_aborted) begin
      fail("read across axi_rst_n was not abandoned");
    end

    // access in the first cycle after axi_rst_n ends
    write_ok(lane_register(5, LANE_BETA), 32'h0008_0200);
    expect_read(lane_register(5, LANE_BETA), 32'h0008_0200, "write in the first cycle after axi_rst_n");
    expect_read(INIT, 32'h0001_0000, "INIT after axi_rst_n");
    expect_read(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after axi_rst_n");
    expect_read(IRQ_STATUS, 32'h0, "IRQ_STATUS after axi_rst_n");
    expect_read(lane_register(0, LANE_CTRL), 32'h0, "LANE_CTRL after axi_rst_n");
    expect_read(lane_register(0, LANE_BETA), 32'h0008_0000, "LANE_BETA after axi_rst_n");
    expect_status(0, 8'hFB, 8'h63, "lane 0 streams on with its controls held");
    expect_status(1, 8'hFB, 8'h04, "lane 1 capture discarded after the hold");
    if (irq !== 1'b0) begin
      fail("irq high after axi_rst_n");
    end

    // the frame finishes with the forgetting factor it held
    wait_results(0, 1, 20000);
    repeat (200) @(negedge clk);
    expect_status(0, 8'hFB, 8'h04, "lane 0 idle and disabled after its frame");
    check_counters(0, UPDATES, 1, 0);
    check_counters(1, 0, 0, 0);
    expect_irq_status(32'h0000_0001, "frame event after axi_rst_n");

    // no old command repeated: lane 2 keeps its saved snapshot, lane 3 its start value
    check_snapshot(2, 0, "lane 2 after axi_rst_n");
    lane_command(3, CMD_SAVE);
    wait_not_busy(3, 3000);
    check_snapshot(3, 0, "lane 3 after axi_rst_n");
    expect_irq_status(32'h0008_0001, "snapshot event of lane 3");

    // axi_rst_n alone in every cycle of a command that crosses to the core
    for (int offset = 0; offset < 8; offset++) begin
      fork
        axi_write(lane_register(4, LANE_CMD), CMD_SAVE, 4'hF, response);
        begin
          repeat (offset) @(negedge clk);
          axi_reset_pulse(AXI_RESET_MIN);
        end
      join
      expect_read(lane_register(4, LANE_CTRL), 32'h0, "first access after axi_rst_n");
      wait_not_busy(4, 3000);
      expect_status(4, 8'hFF, 8'h04, "lane 4 after a command cut by axi_rst_n");
    end
    check_irq(32'h0, "after the axi_rst_n sweep");
  endtask

  task automatic run_both_resets();
    logic [31:0] data;
    logic [1:0] response;
    int event_delay;
    int start;

    // traffic cut by both resets at their minimum length
    write_ok(IRQ_ENABLE, 32'hFFFF_FFFF);
    setup_lane(0, case_setup[1], 32'h1);
    setup_lane(1, case_setup[1], 32'h3);
    capture_frame(0, 0, 0, 0);
    feed_lane(1, 0, 40, 0);
    repeat (3000) @(negedge clk);
    fork
      window_read(0, 5, data);
      begin
        repeat ($urandom % 8) @(negedge clk);
        both_reset_pulse();
      end
    join
    forget_frames();
    expect_read(INIT, 32'h0001_0000, "first access after both resets");

    settle_after_reset();
    for (int lane = 0; lane < LANES; lane++) begin
      check_counters(lane, 0, 0, 0);
      expect_status(lane, 8'hFF, 8'h04, "after both resets");
      expect_read(lane_register(lane, LANE_CTRL), 32'h0, "LANE_CTRL after both resets");
    end
    expect_read(IRQ_STATUS, 32'h0, "IRQ_STATUS after both resets");
    if (irq !== 1'b0) begin
      fail("irq high after both resets");
    end

    // both resets in every cycle of an arm crossing to the core
    for (int offset = 0; offset < 10; offset++) begin
      setup_lane(5, case_setup[1], 32'h1);
      fork
        axi_write(lane_register(5, LANE_CMD), CMD_ARM, 4'hF, response);
        begin
          repeat (offset) @(negedge clk);
          both_reset_pulse();
        end
      join
      expect_read(lane_register(5, LANE_CTRL), 32'h0, "first access after both resets");
      repeat (100) axi_drive_point();
      expect_status(5, 8'hFF, 8'h04, "lane 5 after an arm cut by both resets");
    end
    settle_after_reset();

    // rst_n alone in every cycle of an event crossing to the AXI side
    write_ok(IRQ_ENABLE, 32'h0040_0000);
    start = axi_edge;
    irq_rise_edge = -1;
    lane_command(6, CMD_SAVE);
    while (irq_rise_edge < 0 && axi_edge - start < 2000) begin
      axi_drive_point();
    end
    event_delay = irq_rise_edge - start;
    for (int offset = 0; offset < 8; offset++) begin
      logic [31:0] status;
      write_ok(IRQ_STATUS, 32'hFFFF_FFFF);
      start = axi_edge;
      lane_command(6, CMD_SAVE);
      while (axi_edge - start < event_delay - 5) begin
        axi_drive_point();
      end
      repeat (offset) @(negedge clk);
      core_reset_pulse(CORE_RESET_MIN);
      settle_after_reset();
      read_ok(IRQ_STATUS, status);
      if (status & ~32'h0040_0000) begin
        fail($sformatf("flags 0x%08h after rst_n in an event crossing", status));
      end
      expect_status(6, 8'hFF, 8'h04, "lane 6 after rst_n in its save");
      check_irq(32'h0040_0000, "after rst_n in an event crossing");
    end

  endtask

  task automatic run_snapshot();
    // snapshot areas written over the window: a solved state for lane 0, rounding taps for lane 4, and
    // during the stream a state for lane 2 that its save must overwrite before its reload
    write_snapshot(0, 0);
    write_snapshot(4, 6);
    write_ok(IRQ_ENABLE, 32'h00FF_0000);

    // warm restart of lane 0 and the rounding state of lane 4
    setup_lane(0, case_setup[1], 32'h1);
    setup_lane(1, case_setup[1], 32'h1);
    setup_lane(2, case_setup[1], 32'h1);
    setup_lane(4, case_setup[2], 32'h1);
    lane_command(0, CMD_RELOAD);
    lane_command(4, CMD_RELOAD);
    expect_status(0, 8'h10, 8'h10, "lane 0 busy with its reload");
    wait_not_busy(0, 3000);
    wait_not_busy(4, 3000);
    for (int lane = 0; lane < 3; lane++) begin
      lane_command(lane, CMD_ARM);
      frames_open[lane]++;
    end
    lane_command(4, CMD_ARM);
    frames_open[4]++;
    fork
      feed_lane(0, 0, FRAME_WORDS, 0);
      feed_lane(1, 0, FRAME_WORDS, 0);
      feed_lane(2, 0, FRAME_WORDS, 0);
      feed_lane(4, 0, FRAME_WORDS, 0);
    join
    write_snapshot(2, 4);

    // commands while streaming wait for the frame; a save runs before a restart and before a reload
    lane_command(1, CMD_SAVE);
    write_ok(RESTART, 32'h0000_0002);
    lane_command(2, CMD_RELOAD);
    lane_command(2, CMD_SAVE);
    expect_status(1, 8'h13, 8'h13, "lane 1 busy while streaming");
    expect_status(2, 8'h13, 8'h13, "lane 2 busy while streaming");

    wait_results(0, 1, 20000);
    wait_results(1, 1, 20000);
    wait_results(2, 1, 20000);
    wait_results(4, 1, 20000);
    lane_command(0, CMD_SAVE);
    wait_not_busy(0, 3000);
    wait_not_busy(1, 3000);
    wait_not_busy(2, 3000);
    check_snapshot(0, 1, "lane 0 saved after its warm frame");
    check_snapshot(1, 2, "lane 1 saved before its restart");
    check_snapshot(2, 5, "lane 2 saved before its reload");
    expect_irq_status(32'h0017_1717, "frame, capture and snapshot events");
    check_irq(32'h00FF_0000, "snapshot events");

    // the restart ran after the save
    lane_command(1, CMD_SAVE);
    wait_not_busy(1, 3000);
    check_snapshot(1, 3, "lane 1 saved after its restart");
    check_counters(0, UPDATES, 1, 0);
  endtask

  // every lane, so every tile's saturation logic is used: beta and the model's count of saturated updates
  // of lane n are setup words 1 + n and 9 + n
  task automatic run_saturation();
    logic [31:0] saturating;
    saturating = '0;
    write_ok(IRQ_ENABLE, 32'hFF00_0000);

    // lane 5 starts from taps near both ends of their range, so its first updates saturate taps
    write_snapshot(5, 0);
    lane_command(5, CMD_RELOAD);
    wait_not_busy(5, 3000);
    for (int lane = 0; lane < LANES; lane++) begin
      setup_lane(lane, case_setup[1+lane], 32'h1);
      lane_command(lane, CMD_ARM);
      frames_open[lane]++;
      if (case_setup[9+lane] != 0) begin
        saturating[24+lane] = 1'b1;
      end
    end
    feed_all(0);
    repeat (2000) @(negedge clk);
    if (irq !== 1'b1) begin
      fail("no saturation interrupt from the muted lanes");
    end
    for (int lane = 0; lane < LANES; lane++) begin
      wait_results(lane, 1, 20000);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      check_counters(lane, UPDATES, 1, case_setup[9+lane]);
    end
    expect_irq_status(saturating | 32'h0020_FFFF, "saturation events of the saturating lanes only");
    write_ok(IRQ_STATUS, saturating);
    expect_irq_status(32'h0020_FFFF, "saturation flags cleared");
    check_irq(32'hFF00_0000, "saturation flags cleared");
    cut_saturating_updates();
  endtask

  // saturated updates among the first k of a built frame, read while the update count holds still
  task automatic check_built_saturations(int lane, int minimum, string label);
    logic [31:0] updates;
    logic [31:0] updates_again;
    logic [31:0] count;
    int start;
    start = cycle;
    forever begin
      read_ok(lane_register(lane, LANE_UPDATES), updates);
      read_ok(lane_register(lane, LANE_SATURATIONS), count);
      read_ok(lane_register(lane, LANE_UPDATES), updates_again);
      if (updates == updates_again && updates >= minimum && updates <= UPDATES) begin
        break;
      end
      if (cycle - start > 3000) begin
        fail($sformatf("%s: lane %0d update count did not settle (%0d, %0d)", label, lane, updates, updates_again));
        return;
      end
    end
    if (count !== built_counts[updates]) begin
      fail($sformatf("%s: lane %0d %0d saturations after %0d updates, expected %0d", label, lane, count, updates,
                     built_counts[updates]));
    end
  endtask

  // a built frame on every lane from the regularized start, checked after a few updates and cut by rst_n
  task automatic check_built_frame(int kind, string label);
    solve_built_frame(kind, INIT_RESET, BETA_MAX);
    $display("%s: %0d of the first 8 updates saturate", label, built_counts[8]);
    frame_kind = kind;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_command(lane, CMD_ARM);
    end
    feed_all(0);
    for (int lane = 0; lane < LANES; lane++) begin
      check_built_saturations(lane, 3, label);
    end
    core_reset_pulse(CORE_RESET_MIN);
    forget_frames();
    frame_kind = FRAME_FROM_CASE;
    settle_after_reset();
  endtask

  // a rotator stage that kept its valid through rst_n would report a saturation that the next frame's first update
  // carries, so rst_n cuts updates in which every factor entry saturates
  task automatic cut_saturating_updates();
    logic [31:0] count;
    int start;
    cycle_limit = cycle + 20000;
    for (int lane = 0; lane < LANES; lane++) begin
      setup_lane(lane, 32'(BETA_MAX), 32'h1);
      lane_command(lane, CMD_ARM);
    end
    frame_kind = FRAME_RICH_THEN_MUTED;
    feed_all(0);

    // ten rich updates fill every entry, and the muted updates after them double it up to the bound
    start = cycle;
    for (int lane = 0; lane < LANES; lane++) begin
      do begin
        read_ok(lane_register(lane, LANE_UPDATES), count);
      end while (count < UPDATES + 40 && cycle - start < 6000);
      if (count < UPDATES + 40) begin
        fail($sformatf("lane %0d made %0d updates before the cut", lane, count));
      end
    end
    core_reset_pulse(CORE_RESET_MIN);
    forget_frames();
    frame_kind = FRAME_FROM_CASE;
    settle_after_reset();
    for (int lane = 0; lane < LANES; lane++) begin
      check_counters(lane, 0, 0, 0);
      expect_status(lane, 8'hFF, 8'h44, "after rst_n in saturating updates");
    end
    check_built_frame(FRAME_MUTED, "muted frame after rst_n in saturating updates");

    // a pair saturation alone in the first update, once in each phase
    check_built_frame(FRAME_PAIR_PHASE_0, "pair saturation of phase 0 alone");
    if (!built_pair_saturated[0] || built_pair_saturated[1] || built_other_saturated) begin
      fail("built frame has no pair saturation of phase 0 alone in its first update");
    end
    check_built_frame(FRAME_PAIR_PHASE_1, "pair saturation of phase 1 alone");
    if (built_pair_saturated[0] || !built_pair_saturated[1] || built_other_saturated) begin
      fail("built frame has no pair saturation of phase 1 alone in its first update");
    end
  endtask

  task automatic run_frames();
    // lane 0 in continuous capture with a level step between its frames, lane 7 armed with gaps in valid
    setup_lane(0, case_setup[1], 32'h3);
    setup_lane(7, case_setup[1], 32'h1);
    wait_state(0, STATE_CAPTURE, 2000);
    lane_command(7, CMD_ARM);
    frames_open[0]++;
    frames_open[7]++;
    fork
      feed_lane(0, 0, FRAME_WORDS, 0);
      feed_lane(7, 0, FRAME_WORDS, 30);
    join
    wait_state(0, STATE_CAPTURE, 20000);
    write_ok(lane_register(0, LANE_CTRL), 32'h1);
    lane_command(7, CMD_ARM);
    frames_open[0]++;
    fork
      feed_lane(0, 1, FRAME_WORDS, 0);
      begin
        wait_state(7, STATE_CAPTURE, 20000);
        frames_open[7]++;
        feed_lane(7, 1, FRAME_WORDS, 30);
      end
    join
    wait_results(0, 2, 20000);
    wait_results(7, 2, 20000);
    repeat (100) @(negedge clk);
    check_counters(0, 2 * UPDATES, 2, 0);
    check_counters(7, 2 * UPDATES, 2, 0);
    expect_status(0, 8'hFF, 8'h44, "continuous capture stopped");
  endtask

  task automatic run_conflicts();
    logic [63:0] word;
    logic [63:0] pattern;
    logic [1:0] response;

    // review case: abort in mid-capture, then the next arm captures from word 0
    setup_lane(0, case_setup[1], 32'h1);
    setup_lane(1, case_setup[1], 32'h1);
    setup_lane(2, case_setup[1], 32'h1);
    lane_command(0, CMD_ARM);
    lane_command(1, CMD_ARM);
    fork
      feed_lane(0, 0, 100, 0);
      feed_lane(1, 0, 50, 0);
    join
    lane_command(0, CMD_ABORT);
    expect_status(0, 8'hCB, 8'h40, "abort in capture");
    feed_lane(0, 0, 20, 0);
    expect_status(0, 8'hCB, 8'h40, "words after the abort ignored");

    // arm and abort in one write: the abort acts first
    lane_command(1, CMD_ARM | CMD_ABORT);
    expect_status(1, 8'hCB, 8'h41, "arm and abort together");

    // lane 2's capture SRAM through the window while idle, then during its capture
    pattern = 64'h0123_4567_89AB_CDEF;
    for (int k = 0; k < 4; k++) begin
      window_write(2, k, pattern + k);
    end
    for (int k = 0; k < 4; k++) begin
      window_read(2, k, word);
      if (word !== pattern + k) begin
        fail($sformatf("capture SRAM 2 word %0d reads 0x%016h", k, word));
      end
    end
    lane_command(0, CMD_ARM);
    lane_command(2, CMD_ARM);
    frames_open[0]++;
    frames_open[1]++;
    frames_open[2]++;
    fork
      feed_lane(0, 1, FRAME_WORDS, 0);
      feed_lane(1, 1, FRAME_WORDS, 0);
      feed_lane(2, 0, FRAME_WORDS, 50);
      for (int k = 0; k < 4; k++) begin
        window_read(2, k, word);
        if (word !== pattern + k && word !== lane_word(2, 0, k)) begin
          fail($sformatf("capture SRAM 2 word %0d reads 0x%016h during capture", k, word));
        end
      end
    join

    // the snapshot engine and the window on one SRAM, different words
    window_write(snap_ram(5), snap_base(5) + 50, pattern);
    lane_command(4, CMD_SAVE);
    window_read(snap_ram(5), snap_base(5) + 50, word);
    if (word !== pattern) begin
      fail($sformatf("window read beside a save returned 0x%016h", word));
    end
    axi_write(WIN_CMD, 32'h1, 4'b1110, response);
    wait_not_busy(4, 3000);

    wait_results(0, 1, 20000);
    wait_results(1, 1, 20000);
    wait_results(2, 1, 20000);
    for (int k = 0; k < FRAME_WORDS; k += 85) begin
      window_read(2, k, word);
      if (word !== lane_word(2, 0, k)) begin
        fail($sformatf("capture SRAM 2 word %0d after the frame: 0x%016h", k, word));
      end
    end
    check_counters(0, UPDATES, 1, 0);
    check_counters(1, UPDATES, 1, 0);
  endtask

  // every lane in continuous capture, its three captures in turn, until each update counter has passed bit 13
  task automatic run_soak();
    int frames;
    frames = case_setup[2];
    if (frames > SOAK_FRAMES_MAX) begin
      fail($sformatf("%0d soak frames, the bench holds %0d", frames, SOAK_FRAMES_MAX));
      return;
    end
    lane_results = frames;
    for (int lane = 0; lane < LANES; lane++) begin
      setup_lane(lane, case_setup[1], 32'h3);
    end
    for (int frame = 0; frame < frames; frame++) begin
      if (frame > 0) begin
        repeat ((UPDATES - 4) * UPDATE_CYCLES) @(negedge clk);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        wait_state(lane, STATE_CAPTURE, 2000);
        if (frame == frames - 1) begin
          write_ok(lane_register(lane, LANE_CTRL), 32'h1);
        end
        frames_open[lane]++;
      end
      feed_all(frame % LANE_FRAMES_MAX);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      wait_results(lane, frames, 20000);
    end
    repeat (100) @(negedge clk);
    for (int lane = 0; lane < LANES; lane++) begin
      check_counters(lane, frames * UPDATES, frames, case_setup[3 + lane]);
      expect_status(lane, 8'hFF, 8'h44, "after the soak");
    end
  endtask

  // lane n presents frame 0 and then frame 1 over and over, valid high in every cycle until its hold is cleared
  bit cap_hold [LANES];

  task automatic feed_and_hold(int lane);
    int word;
    word = 0;
    while (word < FRAME_WORDS || cap_hold[lane]) begin
      @(negedge clk);
      cap_valid[lane] = 1'b1;
      cap_data[64*lane+:64] = lane_word(lane, (word < FRAME_WORDS) ? 0 : 1, word % FRAME_WORDS);
      word++;
    end
    @(negedge clk);
    cap_valid[lane] = 1'b0;
  endtask

  task automatic start_feed(int lane);
    cap_hold[lane] = 1'b1;
    fork
      feed_and_hold(lane);
    join_none
  endtask

  // words 0 to 3, every word at the stride and word 255 of an idle lane's capture SRAM, one error for the SRAM
  task automatic check_capture_ram(int lane, int stride, string label);
    logic [63:0] data;
    int read;
    int wrong;
    string first;
    read = 0;
    wrong = 0;
    for (int word = 0; word < FRAME_WORDS; word++) begin
      if (word < 4 || word % stride == 0 || word == FRAME_WORDS - 1) begin
        window_read(lane, word, data);
        read++;
        if (data !== lane_word(lane, 0, word)) begin
          if (wrong == 0) begin
            first = $sformatf("word %0d 0x%016h, frame 0 has 0x%016h", word, data, lane_word(lane, 0, word));
          end
          wrong++;
        end
      end
    end
    if (wrong > 0) begin
      fail($sformatf("%s: capture SRAM %0d differs from frame 0 in %0d of %0d words, first %s", label, lane, wrong,
                     read, first));
    end
  endtask

  // a captured frame waits in ready behind a save of its lane, and a long axi_rst_n covers the end of the save
  localparam int AXI_RESET_LONG = 40;
  int ready_reset_cycle = 0;

  task automatic ready_frame_reset(int lane, int save_cycles, int lead, output bit ok);
    logic [31:0] status;
    int saved;
    ok = 1'b0;
    write_ok(lane_register(lane, LANE_CTRL), 32'h1);
    lane_command(lane, CMD_ARM);
    lane_command(lane, CMD_SAVE);
    saved = cycle;
    while (cycle < saved + save_cycles - lead - 30) begin
      @(negedge clk);
    end
    lane_status(lane, status);
    if (status[1:0] != STATE_READY || !status[4]) begin
      fail($sformatf("lane %0d status 0x%02h before axi_rst_n, expected a frame in ready behind the save", lane,
                     status));
    end
    while (cycle < saved + save_cycles - lead) begin
      @(negedge clk);
    end
    axi_reset_pulse(AXI_RESET_LONG);
    ready_reset_cycle = cycle;
    lane_status(lane, status);
    if (status[4]) begin
      fail($sformatf("lane %0d save still running after axi_rst_n (lead %0d cycles)", lane, lead));
    end
    if (status !== 32'h04) begin
      fail($sformatf("lane %0d status 0x%02h after axi_rst_n over the end of its save (lead %0d cycles), expected 0x04",
                     lane, status, lead));
      return;
    end
    ok = 1'b1;
  endtask

  // words that the capture stored while axi_rst_n was low, 48 to 128 cycles after it began
  localparam int RESET_WORDS_FIRST = 96;
  localparam int RESET_WORDS_LAST = 112;

  // decisions after a stream or a hold take the registers' values, after a disable, a mode change or axi_rst_n
  task automatic run_lane_copies();
    int leads [3] = '{60, 40, 20};
    int saved;
    int save_cycles;
    bit ok;
    axi_fixed_timing = 1'b1;

    // length of a save on lane 5 with its frame discarded, then axi_rst_n at three points before the end
    start_feed(5);
    write_ok(IRQ_ENABLE, 32'h0020_0000);
    write_ok(lane_register(5, LANE_CTRL), 32'h1);
    lane_command(5, CMD_ARM);
    lane_command(5, CMD_SAVE);
    saved = cycle;
    wait_state(5, STATE_READY, 1000);
    write_ok(lane_register(5, LANE_CTRL), 32'h0);
    while (irq !== 1'b1 && cycle - saved < 3000) begin
      @(negedge clk);
    end
    save_cycles = cycle - saved;
    $display("lane 5 save: SNAPSHOT interrupt %0d cycles after the command", save_cycles);
    if (irq !== 1'b1) begin
      fail("lane 5 save raised no interrupt");
    end
    expect_status(5, 8'hFF, 8'h04, "lane 5 disabled in ready");
    write_ok(IRQ_ENABLE, 32'h0);
    write_ok(IRQ_STATUS, 32'hFFFF_FFFF);
    // a frame left streaming would meet every later pass, so the passes stop at the first failure
    foreach (leads[k]) begin
      ready_frame_reset(5, save_cycles, leads[k], ok);
      if (!ok) begin
        break;
      end
    end
    axi_fixed_timing = 1'b0;

    // lane 4 streams in continuous capture through a minimum axi_rst_n
    setup_lane(4, case_setup[1], 32'h3);
    wait_state(4, STATE_CAPTURE, 2000);
    frames_open[4]++;
    start_feed(4);
    wait_state(4, STATE_STREAM, 2000);
    repeat (100 + $urandom % 200) @(negedge clk);
    axi_reset_pulse(AXI_RESET_MIN);
    expect_status(4, 8'hFB, 8'hE3, "lane 4 streams on with its controls held");

    // lanes 0 to 3 stream, then each changes its controls during the stream
    setup_lane(0, case_setup[1], 32'h3);
    setup_lane(1, case_setup[1], 32'h3);
    setup_lane(2, case_setup[1], 32'h1);
    setup_lane(3, case_setup[1], 32'h3);
    lane_command(2, CMD_ARM);
    for (int lane = 0; lane < 4; lane++) begin
      wait_state(lane, STATE_CAPTURE, 2000);
      frames_open[lane]++;
      start_feed(lane);
    end
    for (int lane = 0; lane < 4; lane++) begin
      wait_state(lane, STATE_STREAM, 2000);
    end
    repeat (20) @(negedge clk);
    write_ok(IRQ_STATUS, 32'hFFFF_FFFF);
    write_ok(lane_register(0, LANE_CTRL), 32'h0);
    write_ok(lane_register(1, LANE_CTRL), 32'h2);
    lane_command(2, CMD_ARM);
    expect_status(2, 8'hCB, 8'h4B, "lane 2 arm held in stream");
    write_ok(lane_register(2, LANE_CTRL), 32'h0);
    write_ok(lane_register(3, LANE_CTRL), 32'h1);
    expect_status(0, 8'hC3, 8'hC3, "lane 0 copies kept in stream");
    expect_status(1, 8'hC3, 8'hC3, "lane 1 copies kept in stream");
    expect_status(2, 8'hCB, 8'h4B, "lane 2 copies and arm kept in stream");
    expect_status(3, 8'hC3, 8'hC3, "lane 3 copies kept in stream");

    // every frame ends, no capture follows, and the capture SRAMs keep the frames
    for (int lane = 0; lane < 5; lane++) begin
      wait_results(lane, 1, 20000);
    end
    repeat (200) @(negedge clk);
    expect_status(0, 8'hFF, 8'h04, "lane 0 idle after a disable in its stream");
    expect_status(1, 8'hFF, 8'h84, "lane 1 idle after CONTINUOUS without ENABLE in its stream");
    expect_status(2, 8'hFF, 8'h04, "lane 2 idle, held arm dropped by the disable");
    expect_status(3, 8'hFF, 8'h44, "lane 3 idle after CONTINUOUS cleared in its stream");
    expect_status(4, 8'hFF, 8'h04, "lane 4 idle and disabled after its hold");
    axi_fixed_timing = 1'b1;
    check_capture_ram(0, 8, "lane 0 after a disable in its stream");
    for (int lane = 1; lane < 5; lane++) begin
      check_capture_ram(lane, 64, $sformatf("lane %0d after its stream", lane));
    end
    axi_fixed_timing = 1'b0;
    for (int lane = 0; lane < 5; lane++) begin
      expect_status(lane, 8'h03, 8'h00, $sformatf("lane %0d still idle", lane));
      check_counters(lane, UPDATES, 1, 0);
    end
    check_counters(5, 0, 0, 0);
    expect_irq_status(32'h0000_001F, "frame events of lanes 0 to 4 and no capture event");
    if (cycle - ready_reset_cycle < FRAME_WORDS * UPDATE_CYCLES + 1000) begin
      fail($sformatf("lane 5 tap return watched for %0d cycles only", cycle - ready_reset_cycle));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      cap_hold[lane] = 1'b0;
    end

    // a capture in progress goes on through axi_rst_n and is discarded when the copies are next loaded
    repeat (300) @(negedge clk);
    axi_fixed_timing = 1'b1;
    for (int word = RESET_WORDS_FIRST; word < RESET_WORDS_LAST; word++) begin
      window_write(0, word, 64'h0);
    end
    axi_fixed_timing = 1'b0;
    write_ok(lane_register(0, LANE_CTRL), 32'h1);
    lane_command(0, CMD_ARM);
    start_feed(0);
    repeat (48) @(negedge clk);
    axi_reset_pulse(AXI_RESET_LONG);
    cap_hold[0] = 1'b0;
    repeat (40) @(negedge clk);
    expect_status(0, 8'hFF, 8'h04, "lane 0 idle and disabled after axi_rst_n over its capture");
    check_reset_capture();
  endtask

  task automatic check_reset_capture();
    logic [63:0] data;
    int wrong;
    wrong = 0;
    for (int word = RESET_WORDS_FIRST; word < RESET_WORDS_LAST; word++) begin
      window_read(0, word, data);
      if (data !== lane_word(0, 0, word)) begin
        wrong++;
      end
    end
    if (wrong > 0) begin
      fail($sformatf("lane 0 capture through axi_rst_n: %0d of %0d words stored during the reset differ from frame 0",
                     wrong, RESET_WORDS_LAST - RESET_WORDS_FIRST));
    end
  endtask

  // the regularized start after rst_n uses the INIT copy held when the core left reset. A train of INIT writes, one
  // every few axi_clk cycles, and a reset shifted by one clk cycle a pass put a write in every cycle of the start.
  localparam int INIT_WRITES = 18;
  localparam int INIT_PASSES = 10;
  localparam int INIT_FIRST = -4;
  localparam int INIT_LAST = 150;
  localparam int INIT_STEP = 32'h400;

  // the core acts on the rise of rst_n at most 7 cycles after it, so a write in this span may land on either side
  localparam int CORE_EXIT_FIRST = 2;
  localparam int CORE_EXIT_LAST = 9;

  function automatic int diagonal_entry(int phase, int row);
    return FACTOR_ENTRIES * phase + row * (row + 1) / 2 + row;
  endfunction

  function automatic bit on_diagonal(int index);
    for (int k = 0; k < TAP_COUNT; k++) begin
      if (index == diagonal_entry(k / TAPS, k % TAPS)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  logic [ENTRY_BITS-1:0] init_value [INIT_WRITES];
  logic [ENTRY_BITS-1:0] init_held [INIT_PASSES];
  int init_at [INIT_PASSES][INIT_WRITES];

  // the snapshot that a pass saved holds one value on the whole diagonal, the copy at the core's exit from reset or
  // that of a write that met that edge, and zero elsewhere
  task automatic check_start_snapshot(int pass);
    logic [ENTRY_BITS-1:0] entries [ENTRIES];
    logic [ENTRY_BITS-1:0] expected;
    logic [63:0] data;
    int lane;
    int wrong;
    bit allowed;
    bit seen;
    string diagonal;
    string leaks;
    lane = pass % LANES;
    for (int word = 0; word < SNAP_WORDS; word++) begin
      window_read(snap_ram(lane), snap_base(lane) + word, data);
      for (int slot = 0; slot < 3; slot++) begin
        if (3 * word + slot < ENTRIES) begin
          entries[3 * word + slot] = data[20 * slot +: 20];
        end
      end
      if (data[63:60] !== '0 || (word == SNAP_WORDS - 1 && data[59:20] !== '0)) begin
        fail($sformatf("init start pass %0d lane %0d: snapshot word %0d 0x%016h has unused bits set", pass, lane,
                       word, data));
      end
    end

    expected = entries[diagonal_entry(0, 0)];
    allowed = (expected === init_held[pass]);
    for (int m = 0; m < INIT_WRITES; m++) begin
      if (init_at[pass][m] >= CORE_EXIT_FIRST && init_at[pass][m] <= CORE_EXIT_LAST && expected === init_value[m]) begin
        allowed = 1'b1;
      end
    end
    if (!allowed) begin
      expected = init_held[pass];
    end
    wrong = 0;
    diagonal = "";
    for (int k = 0; k < TAP_COUNT; k++) begin
      diagonal = {diagonal, $sformatf(" %05h", entries[diagonal_entry(k / TAPS, k % TAPS)])};
      if (entries[diagonal_entry(k / TAPS, k % TAPS)] !== expected) begin
        wrong++;
      end
    end
    if (wrong > 0) begin
      leaks = "";
      for (int m = 0; m < INIT_WRITES; m++) begin
        seen = 1'b0;
        for (int k = 0; k < TAP_COUNT; k++) begin
          seen |= (entries[diagonal_entry(k / TAPS, k % TAPS)] === init_value[m]);
        end
        if (seen && init_value[m] !== expected) begin
          leaks = {leaks, $sformatf(" %0d", init_at[pass][m])};
        end
      end
      if (leaks != "") begin
        leaks = {" (writes seen:", leaks, " cycles after rst_n rose)"};
      end
      fail($sformatf("init start pass %0d lane %0d: %0d of 20 diagonal entries differ from 0x%05h:%s%s", pass, lane,
                     wrong, expected, diagonal, leaks));
    end

    wrong = 0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (!on_diagonal(index) && entries[index] !== '0) begin
        if (wrong == 0) begin
          fail($sformatf("init start pass %0d lane %0d: entry %0d 0x%05h, expected 0", pass, lane, index,
                         entries[index]));
        end
        wrong++;
      end
    end
  endtask

  task automatic run_init_start();
    logic [ENTRY_BITS-1:0] base;
    logic [31:0] status;
    int handshake [INIT_WRITES];
    int rise;
    int idle;
    int first;
    int last;
    bit covered [INIT_LAST-INIT_FIRST+1];
    base = ENTRY_BITS'(case_setup[1]);
    for (int m = 0; m < INIT_WRITES; m++) begin
      init_value[m] = ENTRY_BITS'(case_setup[2] + m * INIT_STEP);
    end
    foreach (covered[k]) begin
      covered[k] = 1'b0;
    end
    axi_fixed_timing = 1'b1;

    // cycles from the rise of rst_n until lane 0's tile is idle
    core_reset_pulse(CORE_RESET_MIN);
    rise = cycle;
    do begin
      lane_status(0, status);
    end while (!status[2] && cycle - rise < 1000);
    idle = cycle - rise + 1;
    $display("init start: lane 0 idle %0d cycles after rst_n rose", idle);
    if (idle + 10 > INIT_LAST) begin
      fail($sformatf("tile idle %0d cycles after rst_n rose, the sweep ends at %0d", idle, INIT_LAST));
    end

    for (int pass = 0; pass < INIT_PASSES; pass++) begin
      write_ok(INIT, 32'(base));
      repeat (8) @(negedge clk);
      fork
        begin
          repeat (pass) @(negedge clk);
          core_reset_pulse(CORE_RESET_MIN);
          rise = cycle;
        end
        for (int m = 0; m < INIT_WRITES; m++) begin
          write_ok(INIT, 32'(init_value[m]));
          handshake[m] = write_data_cycle;
        end
      join

      // data handshake of each write in clk cycles after the rise, 1 for the first edge after it
      init_held[pass] = base;
      for (int m = 0; m < INIT_WRITES; m++) begin
        init_at[pass][m] = handshake[m] - rise + 1;
        if (init_at[pass][m] < CORE_EXIT_FIRST) begin
          init_held[pass] = init_value[m];
        end
        if (init_at[pass][m] >= INIT_FIRST && init_at[pass][m] <= INIT_LAST) begin
          covered[init_at[pass][m] - INIT_FIRST] = 1'b1;
        end
      end

      // the previous pass's snapshot is read while this one is saved
      lane_command(pass % LANES, CMD_SAVE);
      if (pass > 0) begin
        check_start_snapshot(pass - 1);
      end
      wait_not_busy(pass % LANES, 3000);
    end
    check_start_snapshot(INIT_PASSES - 1);

    first = INIT_LAST;
    last = INIT_FIRST;
    foreach (init_at[pass, m]) begin
      first = (init_at[pass][m] < first) ? init_at[pass][m] : first;
      last = (init_at[pass][m] > last) ? init_at[pass][m] : last;
    end
    $display("init start: %0d writes from %0d to %0d cycles after rst_n rose", INIT_PASSES * INIT_WRITES, first, last);
    for (int k = INIT_FIRST; k <= INIT_LAST; k++) begin
      if (!covered[k - INIT_FIRST]) begin
        fail($sformatf("no INIT write %0d cycles after rst_n rose", k));
      end
    end
    axi_fixed_timing = 1'b0;
  endtask

  initial begin
    #0;
    load_case();
    cycle_limit = case_setup[0];
    repeat (3) @(negedge clk);
    checking = 1'b1;
    both_reset_pulse();
    settle_after_reset();

    case (test_name)
      "workload": run_workload();
      "registers": run_registers();
      "core_reset": run_core_reset();
      "axi_reset": run_axi_reset();
      "both_resets": run_both_resets();
      "snapshot": run_snapshot();
      "saturation": run_saturation();
      "frames": run_frames();
      "conflicts": run_conflicts();
      "phases": run_phases();
      "soak": run_soak();
      "lane_copies": run_lane_copies();
      "init_start": run_init_start();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (20) @(negedge clk);
    finish_run();
  end

endmodule
