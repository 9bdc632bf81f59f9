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

  // resets
  logic [LANES-1:0] lane_rst_n;
  logic             common_rst_n;
  logic             core_running;
  logic             axi_reset_n;
  logic             axi_running;

  rls_reset_tree u_reset_tree (
    .clk          (clk),
    .axi_clk      (axi_clk),
    .rst_n        (rst_n),
    .axi_rst_n    (axi_rst_n),
    .scan_mode    (scan_mode),
    .lane_rst_n   (lane_rst_n),
    .common_rst_n (common_rst_n),
    .core_running (core_running),
    .axi_reset_n  (axi_reset_n),
    .axi_running  (axi_running)
  );

  // axi slave and registers
  logic [15:0]                      write_port_address;
  logic [15:0]                      read_port_address;
  logic                             write_admitted;
  logic                             read_admitted;
  logic [15:0]                      access_address;
  logic                             write_strobe;
  logic [31:0]                      write_data;
  logic [3:0]                       write_bytes;
  logic                             write_error;
  logic                             write_waits;
  logic                             wait_done;
  logic                             wait_error;
  logic [31:0]                      read_data;
  logic                             read_error;

  logic                             axi_tick;
  logic [LANES-1:0]                 lane_enable;
  logic [LANES-1:0]                 lane_continuous;
  logic [LANES-1:0][ENTRY_BITS-1:0] lane_beta;
  logic [ENTRY_BITS-1:0]            init_value;
  logic [LANES-1:0]                 arm_toggle;
  logic [LANES-1:0]                 abort_toggle;
  logic [LANES-1:0]                 save_toggle;
  logic [LANES-1:0]                 reload_toggle;
  logic [LANES-1:0]                 restart_toggle;
  logic                             window_request;
  logic                             window_write;
  logic [3:0]                       window_ram;
  logic [7:0]                       window_word;
  logic [WORD_BITS-1:0]             window_wdata;
  logic                             window_done;
  logic [WORD_BITS-1:0]             window_rdata;
  logic [LANES-1:0][7:0]            lane_status;
  logic [LANES-1:0][31:0]           lane_updates;
  logic [LANES-1:0][15:0]           lane_frames;
  logic [LANES-1:0][15:0]           lane_saturations;
  logic [LANES-1:0][3:0]            lane_events;
  logic [31:0]                      event_toggle;

  rls_axi_slave u_axi_slave (
    .clk                (axi_clk),
    .rst_n              (axi_reset_n),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .write_port_address (write_port_address),
    .read_port_address  (read_port_address),
    .write_admitted     (write_admitted),
    .read_admitted      (read_admitted),
    .access_address     (access_address),
    .write_strobe       (write_strobe),
    .write_data         (write_data),
    .write_bytes        (write_bytes),
    .write_error        (write_error),
    .write_waits        (write_waits),
    .wait_done          (wait_done),
    .wait_error         (wait_error),
    .read_data          (read_data),
    .read_error         (read_error)
  );

  // event flags grouped by kind: frame, capture, snapshot, saturation
  for (genvar k = 0; k < 4; k++) begin : g_event
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign event_toggle[LANES*k + l] = lane_events[l][k];
    end
  end

  rls_regs u_regs (
    .clk                (axi_clk),
    .rst_n              (axi_reset_n),
    .core_running       (core_running),
    .write_port_address (write_port_address),
    .read_port_address  (read_port_address),
    .write_admitted     (write_admitted),
    .read_admitted      (read_admitted),
    .access_address     (access_address),
    .write_strobe       (write_strobe),
    .write_data         (write_data),
    .write_bytes        (write_bytes),
    .write_error        (write_error),
    .write_waits        (write_waits),
    .wait_done          (wait_done),
    .wait_error         (wait_error),
    .read_data          (read_data),
    .read_error         (read_error),
    .axi_tick           (axi_tick),
    .lane_enable        (lane_enable),
    .lane_continuous    (lane_continuous),
    .lane_beta          (lane_beta),
    .init_value         (init_value),
    .arm_toggle         (arm_toggle),
    .abort_toggle       (abort_toggle),
    .save_toggle        (save_toggle),
    .reload_toggle      (reload_toggle),
    .restart_toggle     (restart_toggle),
    .window_request     (window_request),
    .window_write       (window_write),
    .window_ram         (window_ram),
    .window_word        (window_word),
    .window_wdata       (window_wdata),
    .window_done        (window_done),
    .window_rdata       (window_rdata),
    .lane_status        (lane_status),
    .lane_updates       (lane_updates),
    .lane_frames        (lane_frames),
    .lane_saturations   (lane_saturations),
    .event_toggle       (event_toggle),
    .irq                (irq)
  );

  // window and snapshot engines
  logic                             access_write;
  logic [7:0]                       access_word;
  logic [WORD_BITS-1:0]             access_wdata;
  logic [LANES-1:0]                 capture_request;
  logic [LANES-1:0]                 capture_ack;
  logic [1:0]                       snapshot_request;
  logic [1:0]                       snapshot_ack;
  logic [LANES-1:0][WORD_BITS-1:0]  cap_rdata;
  logic [1:0][WORD_BITS-1:0]        snap_ram_rdata;

  rls_window u_window (
    .clk              (clk),
    .rst_n            (common_rst_n),
    .axi_running      (axi_running),
    .window_request   (window_request),
    .window_write     (window_write),
    .window_ram       (window_ram),
    .window_word      (window_word),
    .window_wdata     (window_wdata),
    .window_done      (window_done),
    .window_rdata     (window_rdata),
    .access_write     (access_write),
    .access_address   (access_word),
    .access_wdata     (access_wdata),
    .capture_request  (capture_request),
    .capture_ack      (capture_ack),
    .snapshot_request (snapshot_request),
    .snapshot_ack   (snapshot_ack),
    .capture_rdata    (cap_rdata),
    .snapshot_rdata   (snap_ram_rdata)
  );

  logic [LANES-1:0]                 lane_streaming;
  logic [LANES-1:0]                 lane_tile_idle;
  logic [LANES-1:0]                 lane_held;
  logic [LANES-1:0]                 lane_busy;
  logic [LANES-1:0]                 lane_done;
  logic [LANES-1:0]                 snap_en;
  logic                             snap_write;
  logic [ENTRY_INDEX_BITS-1:0]      snap_index;
  logic [ENTRY_BITS-1:0]            snap_wdata;
  logic [LANES-1:0][ENTRY_BITS-1:0] snap_rdata;
  logic [LANES-1:0]                 cmd_restart;
  logic [ENTRY_BITS-1:0]            ctl_init;
  logic                             snap_ram_rst_n;
  logic [1:0]                       snap_ram_enable;
  logic [1:0]                       snap_ram_write;
  logic [7:0]                       snap_ram_address;
  logic [WORD_BITS-1:0]             snap_ram_wdata;

  rls_snapshot u_snapshot (
    .clk            (clk),
    .rst_n          (common_rst_n),
    .axi_running    (axi_running),
    .save_toggle    (save_toggle),
    .reload_toggle  (reload_toggle),
    .restart_toggle (restart_toggle),
    .init_value     (init_value),
    .lane_streaming (lane_streaming),
    .lane_tile_idle (lane_tile_idle),
    .lane_held      (lane_held),
    .lane_busy      (lane_busy),
    .lane_done      (lane_done),
    .snap_en        (snap_en),
    .snap_write     (snap_write),
    .snap_index     (snap_index),
    .snap_wdata     (snap_wdata),
    .snap_rdata     (snap_rdata),
    .cmd_restart    (cmd_restart),
    .ctl_init       (ctl_init),
    .ram_rst_n      (snap_ram_rst_n),
    .ram_enable     (snap_ram_enable),
    .ram_write      (snap_ram_write),
    .ram_address    (snap_ram_address),
    .ram_wdata      (snap_ram_wdata),
    .ram_rdata      (snap_ram_rdata),
    .window_request (snapshot_request),
    .window_write   (access_write),
    .window_address (access_word),
    .window_wdata   (access_wdata),
    .window_ack     (snapshot_ack)
  );

  rls_sram_256x64 u_snap_ram_0 (
    .clk    (clk),
    .rst_n  (snap_ram_rst_n),
    .enable (snap_ram_enable[0]),
    .write  (snap_ram_write[0]),
    .addr   (snap_ram_address),
    .wdata  (snap_ram_wdata),
    .rdata  (snap_ram_rdata[0])
  );

  rls_sram_256x64 u_snap_ram_1 (
    .clk    (clk),
    .rst_n  (snap_ram_rst_n),
    .enable (snap_ram_enable[1]),
    .write  (snap_ram_write[1]),
    .addr   (snap_ram_address),
    .wdata  (snap_ram_wdata),
    .rdata  (snap_ram_rdata[1])
  );

  // lanes
  logic [LANES-1:0]                 cap_ram_rst_n;
  logic [LANES-1:0]                 cap_ram_enable;
  logic [LANES-1:0]                 cap_ram_write;
  logic [LANES-1:0][7:0]            cap_ram_address;
  logic [LANES-1:0][WORD_BITS-1:0]  cap_ram_wdata;
  logic [LANES-1:0]                 smp_valid;
  logic [LANES-1:0]                 smp_first;
  logic [LANES-1:0][WORD_BITS-1:0]  smp_data;
  logic [LANES-1:0]                 smp_ready;
  logic [LANES-1:0][ENTRY_BITS-1:0] ctl_lambda;
  logic [LANES-1:0]                 tap_valid;
  logic [LANES-1:0][TAP_OUT_BITS-1:0]   tap_value;
  logic [LANES-1:0][TAP_INDEX_BITS-1:0] tap_index;
  logic [LANES-1:0]                 st_idle;
  logic [LANES-1:0]                 st_update;
  logic [LANES-1:0]                 st_frame;
  logic [LANES-1:0]                 st_saturated;


  rls_lane u_lane_0 (
    .clk             (clk),
    .rst_n           (lane_rst_n[0]),
    .axi_running     (axi_running),
    .axi_tick        (axi_tick),
    .lane_cap_data   (lane_cap_data[0*WORD_BITS +: WORD_BITS]),
    .lane_cap_valid  (lane_cap_valid[0]),
    .lane_tap_valid  (lane_tap_valid[0]),
    .lane_tap_value  (lane_tap_value[0*TAP_OUT_BITS +: TAP_OUT_BITS]),
    .lane_tap_index  (lane_tap_index[0*TAP_INDEX_BITS +: TAP_INDEX_BITS]),
    .lane_enable     (lane_enable[0]),
    .lane_continuous (lane_continuous[0]),
    .lane_beta       (lane_beta[0]),
    .arm_toggle      (arm_toggle[0]),
    .abort_toggle    (abort_toggle[0]),
    .status          (lane_status[0]),
    .updates         (lane_updates[0]),
    .frames          (lane_frames[0]),
    .saturations     (lane_saturations[0]),
    .event_toggle    (lane_events[0]),
    .snapshot_busy   (lane_busy[0]),
    .snapshot_done   (lane_done[0]),
    .tile_idle       (lane_tile_idle[0]),
    .streaming       (lane_streaming[0]),
    .held            (lane_held[0]),
    .window_request  (capture_request[0]),
    .window_write    (access_write),
    .window_address  (access_word),
    .window_wdata    (access_wdata),
    .window_ack      (capture_ack[0]),
    .ram_rst_n       (cap_ram_rst_n[0]),
    .ram_enable      (cap_ram_enable[0]),
    .ram_write       (cap_ram_write[0]),
    .ram_address     (cap_ram_address[0]),
    .ram_wdata       (cap_ram_wdata[0]),
    .ram_rdata       (cap_rdata[0]),
    .smp_valid       (smp_valid[0]),
    .smp_first       (smp_first[0]),
    .smp_data        (smp_data[0]),
    .smp_ready       (smp_ready[0]),
    .ctl_lambda      (ctl_lambda[0]),
    .tap_valid       (tap_valid[0]),
    .tap_value       (tap_value[0]),
    .tap_index       (tap_index[0]),
    .st_idle         (st_idle[0]),
    .st_update       (st_update[0]),
    .st_frame        (st_frame[0]),
    .st_saturated    (st_saturated[0])
  );

  rls_sram_256x64 u_cap_ram_0 (
    .clk    (clk),
    .rst_n  (cap_ram_rst_n[0]),
    .enable (cap_ram_enable[0]),
    .write  (cap_ram_write[0]),
    .addr   (cap_ram_address[0]),
    .wdata  (cap_ram_wdata[0]),
    .rdata  (cap_rdata[0])
  );

  rls_tile u_tile_0 (
    .clk          (clk),
    .rst_n        (lane_rst_n[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[0*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out     (scan_out[0*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .smp_valid    (smp_valid[0]),
    .smp_first    (smp_first[0]),
    .smp_data     (smp_data[0]),
    .smp_ready    (smp_ready[0]),
    .ctl_lambda   (ctl_lambda[0]),
    .ctl_init     (ctl_init),
    .cmd_restart  (cmd_restart[0]),
    .snap_en      (snap_en[0]),
    .snap_write   (snap_write),
    .snap_index   (snap_index),
    .snap_wdata   (snap_wdata),
    .snap_rdata   (snap_rdata[0]),
    .tap_valid    (tap_valid[0]),
    .tap_value    (tap_value[0]),
    .tap_index    (tap_index[0]),
    .st_idle      (st_idle[0]),
    .st_update    (st_update[0]),
    .st_frame     (st_frame[0]),
    .st_saturated (st_saturated[0])
  );


  rls_lane u_lane_1 (
    .clk             (clk),
    .rst_n           (lane_rst_n[1]),
    .axi_running     (axi_running),
    .axi_tick        (axi_tick),
    .lane_cap_data   (lane_cap_data[1*WORD_BITS +: WORD_BITS]),
    .lane_cap_valid  (lane_cap_valid[1]),
    .lane_tap_valid  (lane_tap_valid[1]),
    .lane_tap_value  (lane_tap_value[1*TAP_OUT_BITS +: TAP_OUT_BITS]),
    .lane_tap_index  (lane_tap_index[1*TAP_INDEX_BITS +: TAP_INDEX_BITS]),
    .lane_enable     (lane_enable[1]),
    .lane_continuous (lane_continuous[1]),
    .lane_beta       (lane_beta[1]),
    .arm_toggle      (arm_toggle[1]),
    .abort_toggle    (abort_toggle[1]),
    .status          (lane_status[1]),
    .updates         (lane_updates[1]),
    .frames          (lane_frames[1]),
    .saturations     (lane_saturations[1]),
    .event_toggle    (lane_events[1]),
    .snapshot_busy   (lane_busy[1]),
    .snapshot_done   (lane_done[1]),
    .tile_idle       (lane_tile_idle[1]),
    .streaming       (lane_streaming[1]),
    .held            (lane_held[1]),
    .window_request  (capture_request[1]),
    .window_write    (access_write),
    .window_address  (access_word),
    .window_wdata    (access_wdata),
    .window_ack      (capture_ack[1]),
    .ram_rst_n       (cap_ram_rst_n[1]),
    .ram_enable      (cap_ram_enable[1]),
    .ram_write       (cap_ram_write[1]),
    .ram_address     (cap_ram_address[1]),
    .ram_wdata       (cap_ram_wdata[1]),
    .ram_rdata       (cap_rdata[1]),
    .smp_valid       (smp_valid[1]),
    .smp_first       (smp_first[1]),
    .smp_data        (smp_data[1]),
    .smp_ready       (smp_ready[1]),
    .ctl_lambda      (ctl_lambda[1]),
    .tap_valid       (tap_valid[1]),
    .tap_value       (tap_value[1]),
    .tap_index       (tap_index[1]),
    .st_idle         (st_idle[1]),
    .st_update       (st_update[1]),
    .st_frame        (st_frame[1]),
    .st_saturated    (st_saturated[1])
  );

  rls_sram_256x64 u_cap_ram_1 (
    .clk    (clk),
    .rst_n  (cap_ram_rst_n[1]),
    .enable (cap_ram_enable[1]),
    .write  (cap_ram_write[1]),
    .addr   (cap_ram_address[1]),
    .wdata  (cap_ram_wdata[1]),
    .rdata  (cap_rdata[1])
  );

  rls_tile u_tile_1 (
    .clk          (clk),
    .rst_n        (lane_rst_n[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out     (scan_out[1*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .smp_valid    (smp_valid[1]),
    .smp_first    (smp_first[1]),
    .smp_data     (smp_data[1]),
    .smp_ready    (smp_ready[1]),
    .ctl_lambda   (ctl_lambda[1]),
    .ctl_init     (ctl_init),
    .cmd_restart  (cmd_restart[1]),
    .snap_en      (snap_en[1]),
    .snap_write   (snap_write),
    .snap_index   (snap_index),
    .snap_wdata   (snap_wdata),
    .snap_rdata   (snap_rdata[1]),
    .tap_valid    (tap_valid[1]),
    .tap_value    (tap_value[1]),
    .tap_index    (tap_index[1]),
    .st_idle      (st_idle[1]),
    .st_update    (st_update[1]),
    .st_frame     (st_frame[1]),
    .st_saturated (st_saturated[1])
  );


  rls_lane u_lane_2 (
    .clk             (clk),
    .rst_n           (lane_rst_n[2]),
    .axi_running     (axi_running),
    .axi_tick        (axi_tick),
    .lane_cap_data   (lane_cap_data[2*WORD_BITS +: WORD_BITS]),
    .lane_cap_valid  (lane_cap_valid[2]),
    .lane_tap_valid  (lane_tap_valid[2]),
    .lane_tap_value  (lane_tap_value[2*TAP_OUT_BITS +: TAP_OUT_BITS]),
    .lane_tap_index  (lane_tap_index[2*TAP_INDEX_BITS +: TAP_INDEX_BITS]),
    .lane_enable     (lane_enable[2]),
    .lane_continuous (lane_continuous[2]),
    .lane_beta       (lane_beta[2]),
    .arm_toggle      (arm_toggle[2]),
    .abort_toggle    (abort_toggle[2]),
    .status          (lane_status[2]),
    .updates         (lane_updates[2]),
    .frames          (lane_frames[2]),
    .saturations     (lane_saturations[2]),
    .event_toggle    (lane_events[2]),
    .snapshot_busy   (lane_busy[2]),
    .snapshot_done   (lane_done[2]),
    .tile_idle       (lane_tile_idle[2]),
    .streaming       (lane_streaming[2]),
    .held            (lane_held[2]),
    .window_request  (capture_request[2]),
    .window_write    (access_write),
    .window_address  (access_word),
    .window_wdata    (access_wdata),
    .window_ack      (capture_ack[2]),
    .ram_rst_n       (cap_ram_rst_n[2]),
    .ram_enable      (cap_ram_enable[2]),
    .ram_write       (cap_ram_write[2]),
    .ram_address     (cap_ram_address[2]),
    .ram_wdata       (cap_ram_wdata[2]),
    .ram_rdata       (cap_rdata[2]),
    .smp_valid       (smp_valid[2]),
    .smp_first       (smp_first[2]),
    .smp_data        (smp_data[2]),
    .smp_ready       (smp_ready[2]),
    .ctl_lambda      (ctl_lambda[2]),
    .tap_valid       (tap_valid[2]),
    .tap_value       (tap_value[2]),
    .tap_index       (tap_index[2]),
    .st_idle         (st_idle[2]),
    .st_update       (st_update[2]),
    .st_frame        (st_frame[2]),
    .st_saturated    (st_saturated[2])
  );

  rls_sram_256x64 u_cap_ram_2 (
    .clk    (clk),
    .rst_n  (cap_ram_rst_n[2]),
    .enable (cap_ram_enable[2]),
    .write  (cap_ram_write[2]),
    .addr   (cap_ram_address[2]),
    .wdata  (cap_ram_wdata[2]),
    .rdata  (cap_rdata[2])
  );

  rls_tile u_tile_2 (
    .clk          (clk),
    .rst_n        (lane_rst_n[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[2*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out     (scan_out[2*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .smp_valid    (smp_valid[2]),
    .smp_first    (smp_first[2]),
    .smp_data     (smp_data[2]),
    .smp_ready    (smp_ready[2]),
    .ctl_lambda   (ctl_lambda[2]),
    .ctl_init     (ctl_init),
    .cmd_restart  (cmd_restart[2]),
    .snap_en      (snap_en[2]),
    .snap_write   (snap_write),
    .snap_index   (snap_index),
    .snap_wdata   (snap_wdata),
    .snap_rdata   (snap_rdata[2]),
    .tap_valid    (tap_valid[2]),
    .tap_value    (tap_value[2]),
    .tap_index    (tap_index[2]),
    .st_idle      (st_idle[2]),
    .st_update    (st_update[2]),
    .st_frame     (st_frame[2]),
    .st_saturated (st_saturated[2])
  );


  rls_lane u_lane_3 (
    .clk             (clk),
    .rst_n           (lane_rst_n[3]),
    .axi_running     (axi_running),
    .axi_tick        (axi_tick),
    .lane_cap_data   (lane_cap_data[3*WORD_BITS +: WORD_BITS]),
    .lane_cap_valid  (lane_cap_valid[3]),
    .lane_tap_valid  (lane_tap_valid[3]),
    .lane_tap_value  (lane_tap_value[3*TAP_OUT_BITS +: TAP_OUT_BITS]),
    .lane_tap_index  (lane_tap_index[3*TAP_INDEX_BITS +: TAP_INDEX_BITS]),
    .lane_enable     (lane_enable[3]),
    .lane_continuous (lane_continuous[3]),
    .lane_beta       (lane_beta[3]),
    .arm_toggle      (arm_toggle[3]),
    .abort_toggle    (abort_toggle[3]),
    .status          (lane_status[3]),
    .updates         (lane_updates[3]),
    .frames          (lane_frames[3]),
    .saturations     (lane_saturations[3]),
    .event_toggle    (lane_events[3]),
    .snapshot_busy   (lane_busy[3]),
    .snapshot_done   (lane_done[3]),
    .tile_idle       (lane_tile_idle[3]),
    .streaming       (lane_streaming[3]),
    .held            (lane_held[3]),
    .window_request  (capture_request[3]),
    .window_write    (access_write),
    .window_address  (access_word),
    .window_wdata    (access_wdata),
    .window_ack      (capture_ack[3]),
    .ram_rst_n       (cap_ram_rst_n[3]),
    .ram_enable      (cap_ram_enable[3]),
    .ram_write       (cap_ram_write[3]),
    .ram_address     (cap_ram_address[3]),
    .ram_wdata       (cap_ram_wdata[3]),
    .ram_rdata       (cap_rdata[3]),
    .smp_valid       (smp_valid[3]),
    .smp_first       (smp_first[3]),
    .smp_data        (smp_data[3]),
    .smp_ready       (smp_ready[3]),
    .ctl_lambda      (ctl_lambda[3]),
    .tap_valid       (tap_valid[3]),
    .tap_value       (tap_value[3]),
    .tap_index       (tap_index[3]),
    .st_idle         (st_idle[3]),
    .st_update       (st_update[3]),
    .st_frame        (st_frame[3]),
    .st_saturated    (st_saturated[3])
  );

  rls_sram_256x64 u_cap_ram_3 (
    .clk    (clk),
    .rst_n  (cap_ram_rst_n[3]),
    .enable (cap_ram_enable[3]),
    .write  (cap_ram_write[3]),
    .addr   (cap_ram_address[3]),
    .wdata  (cap_ram_wdata[3]),
    .rdata  (cap_rdata[3])
  );

  rls_tile u_tile_3 (
    .clk          (clk),
    .rst_n        (lane_rst_n[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out     (scan_out[3*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .smp_valid    (smp_valid[3]),
    .smp_first    (smp_first[3]),
    .smp_data     (smp_data[3]),
    .smp_ready    (smp_ready[3]),
    .ctl_lambda   (ctl_lambda[3]),
    .ctl_init     (ctl_init),
    .cmd_restart  (cmd_restart[3]),
    .snap_en      (snap_en[3]),
    .snap_write   (snap_write),
    .snap_index   (snap_index),
    .snap_wdata   (snap_wdata),
    .snap_rdata   (snap_rdata[3]),
    .tap_valid    (tap_valid[3]),
    .tap_value    (tap_value[3]),
    .tap_index    (tap_index[3]),
    .st_idle      (st_idle[3]),
    .st_update    (st_update[3]),
    .st_frame     (st_frame[3]),
    .st_saturated (st_saturated[3])
  );


  rls_lane u_lane_4 (
    .clk             (clk),
    .rst_n           (lane_rst_n[4]),
    .axi_running     (axi_running),
    .axi_tick        (axi_tick),
    .lane_cap_data   (lane_cap_data[4*WORD_BITS +: WORD_BITS]),
    .lane_cap_valid  (lane_cap_valid[4]),
    .lane_tap_valid  (lane_tap_valid[4]),
    .lane_tap_value  (lane_tap_value[4*TAP_OUT_BITS +: TAP_OUT_BITS]),
    .lane_tap_index  (lane_tap_index[4*TAP_INDEX_BITS +: TAP_INDEX_BITS]),
    .lane_enable     (lane_enable[4]),
    .lane_continuous (lane_continuous[4]),
    .lane_beta       (lane_beta[4]),
    .arm_toggle      (arm_toggle[4]),
    .abort_toggle    (abort_toggle[4]),
    .status          (lane_status[4]),
    .updates         (lane_updates[4]),
    .frames          (lane_frames[4]),
    .saturations     (lane_saturations[4]),
    .event_toggle    (lane_events[4]),
    .snapshot_busy   (lane_busy[4]),
    .snapshot_done   (lane_done[4]),
    .tile_idle       (lane_tile_idle[4]),
    .streaming       (lane_streaming[4]),
    .held            (lane_held[4]),
    .window_request  (capture_request[4]),
    .window_write    (access_write),
    .window_address  (access_word),
    .window_wdata    (access_wdata),
    .window_ack      (capture_ack[4]),
    .ram_rst_n       (cap_ram_rst_n[4]),
    .ram_enable      (cap_ram_enable[4]),
    .ram_write       (cap_ram_write[4]),
    .ram_address     (cap_ram_address[4]),
    .ram_wdata       (cap_ram_wdata[4]),
    .ram_rdata       (cap_rdata[4]),
    .smp_valid       (smp_valid[4]),
    .smp_first       (smp_first[4]),
    .smp_data        (smp_data[4]),
    .smp_ready       (smp_ready[4]),
    .ctl_lambda      (ctl_lambda[4]),
    .tap_valid       (tap_valid[4]),
    .tap_value       (tap_value[4]),
    .tap_index       (tap_index[4]),
    .st_idle         (st_idle[4]),
    .st_update       (st_update[4]),
    .st_frame        (st_frame[4]),
    .st_saturated    (st_saturated[4])
  );

  rls_sram_256x64 u_cap_ram_4 (
    .clk    (clk),
    .rst_n  (cap_ram_rst_n[4]),
    .enable (cap_ram_enable[4]),
    .write  (cap_ram_write[4]),
    .addr   (cap_ram_address[4]),
    .wdata  (cap_ram_wdata[4]),
    .rdata  (cap_rdata[4])
  );

  rls_tile u_tile_4 (
    .clk          (clk),
    .rst_n        (lane_rst_n[4]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[4*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out     (scan_out[4*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .smp_valid    (smp_valid[4]),
    .smp_first    (smp_first[4]),
    .smp_data     (smp_data[4]),
    .smp_ready    (smp_ready[4]),
    .ctl_lambda   (ctl_lambda[4]),
    .ctl_init     (ctl_init),
    .cmd_restart  (cmd_restart[4]),
    .snap_en      (snap_en[4]),
    .snap_write   (snap_write),
    .snap_index   (snap_index),
    .snap_wdata   (snap_wdata),
    .snap_rdata   (snap_rdata[4]),
    .tap_valid    (tap_valid[4]),
    .tap_value    (tap_value[4]),
    .tap_index    (tap_index[4]),
    .st_idle      (st_idle[4]),
    .st_update    (st_update[4]),
    .st_frame     (st_frame[4]),
    .st_saturated (st_saturated[4])
  );


  rls_lane u_lane_5 (
    .clk             (clk),
    .rst_n           (lane_rst_n[5]),
    .axi_running     (axi_running),
    .axi_tick        (axi_tick),
    .lane_cap_data   (lane_cap_data[5*WORD_BITS +: WORD_BITS]),
    .lane_cap_valid  (lane_cap_valid[5]),
    .lane_tap_valid  (lane_tap_valid[5]),
    .lane_tap_value  (lane_tap_value[5*TAP_OUT_BITS +: TAP_OUT_BITS]),
    .lane_tap_index  (lane_tap_index[5*TAP_INDEX_BITS +: TAP_INDEX_BITS]),
    .lane_enable     (lane_enable[5]),
    .lane_continuous (lane_continuous[5]),
    .lane_beta       (lane_beta[5]),
    .arm_toggle      (arm_toggle[5]),
    .abort_toggle    (abort_toggle[5]),
    .status          (lane_status[5]),
    .updates         (lane_updates[5]),
    .frames          (lane_frames[5]),
    .saturations     (lane_saturations[5]),
    .event_toggle    (lane_events[5]),
    .snapshot_busy   (lane_busy[5]),
    .snapshot_done   (lane_done[5]),
    .tile_idle       (lane_tile_idle[5]),
    .streaming       (lane_streaming[5]),
    .held            (lane_held[5]),
    .window_request  (capture_request[5]),
    .window_write    (access_write),
    .window_address  (access_word),
    .window_wdata    (access_wdata),
    .window_ack      (capture_ack[5]),
    .ram_rst_n       (cap_ram_rst_n[5]),
    .ram_enable      (cap_ram_enable[5]),
    .ram_write       (cap_ram_write[5]),
    .ram_address     (cap_ram_address[5]),
    .ram_wdata       (cap_ram_wdata[5]),
    .ram_rdata       (cap_rdata[5]),
    .smp_valid       (smp_valid[5]),
    .smp_first       (smp_first[5]),
    .smp_data        (smp_data[5]),
    .smp_ready       (smp_ready[5]),
    .ctl_lambda      (ctl_lambda[5]),
    .tap_valid       (tap_valid[5]),
    .tap_value       (tap_value[5]),
    .tap_index       (tap_index[5]),
    .st_idle         (st_idle[5]),
    .st_update       (st_update[5]),
    .st_frame        (st_frame[5]),
    .st_saturated    (st_saturated[5])
  );

  rls_sram_256x64 u_cap_ram_5 (
    .clk    (clk),
    .rst_n  (cap_ram_rst_n[5]),
    .enable (cap_ram_enable[5]),
    .write  (cap_ram_write[5]),
    .addr   (cap_ram_address[5]),
    .wdata  (cap_ram_wdata[5]),
    .rdata  (cap_rdata[5])
  );

  rls_tile u_tile_5 (
    .clk          (clk),
    .rst_n        (lane_rst_n[5]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out     (scan_out[5*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .smp_valid    (smp_valid[5]),
    .smp_first    (smp_first[5]),
    .smp_data     (smp_data[5]),
    .smp_ready    (smp_ready[5]),
    .ctl_lambda   (ctl_lambda[5]),
    .ctl_init     (ctl_init),
    .cmd_restart  (cmd_restart[5]),
    .snap_en      (snap_en[5]),
    .snap_write   (snap_write),
    .snap_index   (snap_index),
    .snap_wdata   (snap_wdata),
    .snap_rdata   (snap_rdata[5]),
    .tap_valid    (tap_valid[5]),
    .tap_value    (tap_value[5]),
    .tap_index    (tap_index[5]),
    .st_idle      (st_idle[5]),
    .st_update    (st_update[5]),
    .st_frame     (st_frame[5]),
    .st_saturated (st_saturated[5])
  );


  rls_lane u_lane_6 (
    .clk             (clk),
    .rst_n           (lane_rst_n[6]),
    .axi_running     (axi_running),
    .axi_tick        (axi_tick),
    .lane_cap_data   (lane_cap_data[6*WORD_BITS +: WORD_BITS]),
    .lane_cap_valid  (lane_cap_valid[6]),
    .lane_tap_valid  (lane_tap_valid[6]),
    .lane_tap_value  (lane_tap_value[6*TAP_OUT_BITS +: TAP_OUT_BITS]),
    .lane_tap_index  (lane_tap_index[6*TAP_INDEX_BITS +: TAP_INDEX_BITS]),
    .lane_enable     (lane_enable[6]),
    .lane_continuous (lane_continuous[6]),
    .lane_beta       (lane_beta[6]),
    .arm_toggle      (arm_toggle[6]),
    .abort_toggle    (abort_toggle[6]),
    .status          (lane_status[6]),
    .updates         (lane_updates[6]),
    .frames          (lane_frames[6]),
    .saturations     (lane_saturations[6]),
    .event_toggle    (lane_events[6]),
    .snapshot_busy   (lane_busy[6]),
    .snapshot_done   (lane_done[6]),
    .tile_idle       (lane_tile_idle[6]),
    .streaming       (lane_streaming[6]),
    .held            (lane_held[6]),
    .window_request  (capture_request[6]),
    .window_write    (access_write),
    .window_address  (access_word),
    .window_wdata    (access_wdata),
    .window_ack      (capture_ack[6]),
    .ram_rst_n       (cap_ram_rst_n[6]),
    .ram_enable      (cap_ram_enable[6]),
    .ram_write       (cap_ram_write[6]),
    .ram_address     (cap_ram_address[6]),
    .ram_wdata       (cap_ram_wdata[6]),
    .ram_rdata       (cap_rdata[6]),
    .smp_valid       (smp_valid[6]),
    .smp_first       (smp_first[6]),
    .smp_data        (smp_data[6]),
    .smp_ready       (smp_ready[6]),
    .ctl_lambda      (ctl_lambda[6]),
    .tap_valid       (tap_valid[6]),
    .tap_value       (tap_value[6]),
    .tap_index       (tap_index[6]),
    .st_idle         (st_idle[6]),
    .st_update       (st_update[6]),
    .st_frame        (st_frame[6]),
    .st_saturated    (st_saturated[6])
  );

  rls_sram_256x64 u_cap_ram_6 (
    .clk    (clk),
    .rst_n  (cap_ram_rst_n[6]),
    .enable (cap_ram_enable[6]),
    .write  (cap_ram_write[6]),
    .addr   (cap_ram_address[6]),
    .wdata  (cap_ram_wdata[6]),
    .rdata  (cap_rdata[6])
  );

  rls_tile u_tile_6 (
    .clk          (clk),
    .rst_n        (lane_rst_n[6]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[6*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out     (scan_out[6*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .smp_valid    (smp_valid[6]),
    .smp_first    (smp_first[6]),
    .smp_data     (smp_data[6]),
    .smp_ready    (smp_ready[6]),
    .ctl_lambda   (ctl_lambda[6]),
    .ctl_init     (ctl_init),
    .cmd_restart  (cmd_restart[6]),
    .snap_en      (snap_en[6]),
    .snap_write   (snap_write),
    .snap_index   (snap_index),
    .snap_wdata   (snap_wdata),
    .snap_rdata   (snap_rdata[6]),
    .tap_valid    (tap_valid[6]),
    .tap_value    (tap_value[6]),
    .tap_index    (tap_index[6]),
    .st_idle      (st_idle[6]),
    .st_update    (st_update[6]),
    .st_frame     (st_frame[6]),
    .st_saturated (st_saturated[6])
  );


  rls_lane u_lane_7 (
    .clk             (clk),
    .rst_n           (lane_rst_n[7]),
    .axi_running     (axi_running),
    .axi_tick        (axi_tick),
    .lane_cap_data   (lane_cap_data[7*WORD_BITS +: WORD_BITS]),
    .lane_cap_valid  (lane_cap_valid[7]),
    .lane_tap_valid  (lane_tap_valid[7]),
    .lane_tap_value  (lane_tap_value[7*TAP_OUT_BITS +: TAP_OUT_BITS]),
    .lane_tap_index  (lane_tap_index[7*TAP_INDEX_BITS +: TAP_INDEX_BITS]),
    .lane_enable     (lane_enable[7]),
    .lane_continuous (lane_continuous[7]),
    .lane_beta       (lane_beta[7]),
    .arm_toggle      (arm_toggle[7]),
    .abort_toggle    (abort_toggle[7]),
    .status          (lane_status[7]),
    .updates         (lane_updates[7]),
    .frames          (lane_frames[7]),
    .saturations     (lane_saturations[7]),
    .event_toggle    (lane_events[7]),
    .snapshot_busy   (lane_busy[7]),
    .snapshot_done   (lane_done[7]),
    .tile_idle       (lane_tile_idle[7]),
    .streaming       (lane_streaming[7]),
    .held            (lane_held[7]),
    .window_request  (capture_request[7]),
    .window_write    (access_write),
    .window_address  (access_word),
    .window_wdata    (access_wdata),
    .window_ack      (capture_ack[7]),
    .ram_rst_n       (cap_ram_rst_n[7]),
    .ram_enable      (cap_ram_enable[7]),
    .ram_write       (cap_ram_write[7]),
    .ram_address     (cap_ram_address[7]),
    .ram_wdata       (cap_ram_wdata[7]),
    .ram_rdata       (cap_rdata[7]),
    .smp_valid       (smp_valid[7]),
    .smp_first       (smp_first[7]),
    .smp_data        (smp_data[7]),
    .smp_ready       (smp_ready[7]),
    .ctl_lambda      (ctl_lambda[7]),
    .tap_valid       (tap_valid[7]),
    .tap_value       (tap_value[7]),
    .tap_index       (tap_index[7]),
    .st_idle         (st_idle[7]),
    .st_update       (st_update[7]),
    .st_frame        (st_frame[7]),
    .st_saturated    (st_saturated[7])
  );

  rls_sram_256x64 u_cap_ram_7 (
    .clk    (clk),
    .rst_n  (cap_ram_rst_n[7]),
    .enable (cap_ram_enable[7]),
    .write  (cap_ram_write[7]),
    .addr   (cap_ram_address[7]),
    .wdata  (cap_ram_wdata[7]),
    .rdata  (cap_rdata[7])
  );

  rls_tile u_tile_7 (
    .clk          (clk),
    .rst_n        (lane_rst_n[7]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out     (scan_out[7*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .smp_valid    (smp_valid[7]),
    .smp_first    (smp_first[7]),
    .smp_data     (smp_data[7]),
    .smp_ready    (smp_ready[7]),
    .ctl_lambda   (ctl_lambda[7]),
    .ctl_init     (ctl_init),
    .cmd_restart  (cmd_restart[7]),
    .snap_en      (snap_en[7]),
    .snap_write   (snap_write),
    .snap_index   (snap_index),
    .snap_wdata   (snap_wdata),
    .snap_rdata   (snap_rdata[7]),
    .tap_valid    (tap_valid[7]),
    .tap_value    (tap_value[7]),
    .tap_index    (tap_index[7]),
    .st_idle      (st_idle[7]),
    .st_update    (st_update[7]),
    .st_frame     (st_frame[7]),
    .st_saturated (st_saturated[7])
  );


  // the top's own chains are stitched in the flow
  assign scan_out[SCAN_CHAINS-1:LANES*TILE_SCAN_CHAINS] = '0;

endmodule
