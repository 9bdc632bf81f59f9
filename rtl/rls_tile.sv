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

  // scan chains are stitched in the layout flow
  assign scan_out = '0;

  // input registers
  logic                        reset_n;
  logic                        word_valid;
  logic                        word_first;
  logic [WORD_BITS-1:0]        word_data;
  logic [ENTRY_BITS-1:0]       lambda_in;
  logic [ENTRY_BITS-1:0]       init_in;
  logic                        restart_in;
  logic                        snap_en_in;
  logic                        snap_write_in;
  logic [ENTRY_INDEX_BITS-1:0] snap_index_in;
  logic [ENTRY_BITS-1:0]       snap_wdata_in;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    word_valid <= smp_valid;
    word_first <= smp_first;
    word_data <= smp_data;
    lambda_in <= ctl_lambda;
    init_in <= ctl_init;
    restart_in <= cmd_restart;
    snap_en_in <= snap_en;
    snap_write_in <= snap_write;
    snap_index_in <= snap_index;
    snap_wdata_in <= snap_wdata;
  end

  // sample window
  logic                                     sample_advance;
  logic                                     frame_done;
  logic                                     frame_ready;
  logic                                     advance_ready;
  logic                                     sample_busy;
  logic [PHASES*TAPS*SAMPLE_BITS-1:0]       current_sample;
  logic [PHASES*SAMPLE_BITS-1:0]            desired;
  logic [PHASES-1:0][TAPS*SAMPLE_BITS-1:0]  next_sample;

  rls_sample_in u_sample_in (
    .clk            (clk),
    .rst_n          (reset_n),
    .word_valid     (word_valid),
    .word_first     (word_first),
    .word_data      (word_data),
    .word_ready     (smp_ready),
    .sample_advance (sample_advance),
    .frame_done     (frame_done),
    .frame_ready    (frame_ready),
    .advance_ready  (advance_ready),
    .busy           (sample_busy),
    .current_sample (current_sample),
    .desired        (desired),
    .next_sample    (next_sample)
  );

  // conditioning and status
  logic [ENTRY_BITS-1:0] beta;
  logic                  restart_request;
  logic                  snap_select;
  logic                  sequencer_idle;
  logic                  tap_out_busy;
  logic                  update_done;
  logic                  update_saturated;
  logic                  frame_returned;
  logic                  start_enable;

  rls_condition u_condition (
    .clk              (clk),
    .rst_n            (reset_n),
    .ctl_lambda       (lambda_in),
    .cmd_restart      (restart_in),
    .snap_en          (snap_en_in),
    .beta             (beta),
    .restart_request  (restart_request),
    .snap_select      (snap_select),
    .sequencer_idle   (sequencer_idle),
    .sample_busy      (sample_busy),
    .tap_out_busy     (tap_out_busy),
    .update_done      (update_done),
    .update_saturated (update_saturated),
    .frame_returned   (frame_returned),
    .start_enable     (start_enable),
    .st_idle          (st_idle),
    .st_update        (st_update),
    .st_frame         (st_frame),
    .st_saturated     (st_saturated)
  );

  // sequencer
  logic [ROTATORS-1:0][ENTRY_INDEX_BITS-1:0] read_index;
  logic [ROTATORS-1:0]                       slot_valid;
  logic [ROTATORS-1:0][1:0]                  slot_mode;
  logic [ROTATORS-1:0][3:0]                  slot_row;
  logic [ROTATORS-1:0][3:0]                  slot_column;
  logic [ROTATORS-1:0][ENTRY_INDEX_BITS-1:0] slot_index;
  logic                                      start_valid;
  logic                                      start_phase;
  logic [3:0]                                start_column;
  logic                                      update_start;
  logic [1:0]                                update_mode;
  logic [ROTATORS-1:0]                       rotator_saturated;
  logic                                      tap_done;
  logic                                      tap_saturated;

  rls_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (reset_n),
    .start_enable      (start_enable),
    .restart_request   (restart_request),
    .frame_ready       (frame_ready),
    .advance_ready     (advance_ready),
    .sample_advance    (sample_advance),
    .read_index        (read_index),
    .slot_valid        (slot_valid),
    .slot_mode         (slot_mode),
    .slot_row          (slot_row),
    .slot_column       (slot_column),
    .slot_index        (slot_index),
    .start_valid       (start_valid),
    .start_phase       (start_phase),
    .start_column      (start_column),
    .update_start      (update_start),
    .update_mode       (update_mode),
    .rotator_saturated (rotator_saturated),
    .tap_done          (tap_done),
    .tap_saturated     (tap_saturated),
    .idle              (sequencer_idle),
    .update_done       (update_done),
    .update_saturated  (update_saturated),
    .frame_done        (frame_done)
  );

  // boundary
  logic [ROTATORS-1:0]             sum_valid;
  logic [ROTATORS-1:0][3:0]        sum_column;
  logic [ROTATORS-1:0][23:0]       sum_value;
  logic                            coef_valid;
  logic                            coef_phase;
  logic [ENTRY_BITS-1:0]           coef_cos_beta;
  logic [ENTRY_BITS-1:0]           coef_sin;
  logic [ENTRY_BITS-1:0]           coef_cos;
  logic [ENTRY_BITS-1:0]           coef_sin_beta;
  logic                            coef_saturated;
  logic                            root_valid;
  logic                            root_phase;
  logic [20:0]                     root_mantissa;
  logic [3:0]                      root_shift;

  rls_boundary u_boundary (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .beta           (beta),
    .sum_valid      (sum_valid),
    .sum_column     (sum_column),
    .sum_value      (sum_value),
    .start_valid    (start_valid),
    .start_phase    (start_phase),
    .start_column   (start_column),
    .coef_valid     (coef_valid),
    .coef_phase     (coef_phase),
    .coef_column    (),
    .coef_cos_beta  (coef_cos_beta),
    .coef_sin       (coef_sin),
    .coef_cos       (coef_cos),
    .coef_sin_beta  (coef_sin_beta),
    .coef_saturated (coef_saturated),
    .root_valid     (root_valid),
    .root_phase     (root_phase),
    .root_mantissa  (root_mantissa),
    .root_shift     (root_shift)
  );

  // rotators, one a phase
  logic [ROTATORS-1:0][ENTRY_BITS-1:0]       read_data;
  logic [ROTATORS-1:0]                       write_enable;
  logic [ROTATORS-1:0][ENTRY_INDEX_BITS-1:0] write_index;
  logic [ROTATORS-1:0][ENTRY_BITS-1:0]       write_data;
  logic [ROTATORS-1:0]                       gain_valid;
  logic [ROTATORS-1:0][3:0]                  gain_row;
  logic [ROTATORS-1:0][23:0]                 gain_value;

  for (genvar p = 0; p < ROTATORS; p++) begin : g_rotator
    rls_rotator #(
      .PHASE (p)
    ) u_rotator (
      .clk            (clk),
      .rst_n          (reset_n),
      .scan_en        (scan_en),
      .slot_valid     (slot_valid[p]),
      .slot_mode      (slot_mode[p]),
      .slot_row       (slot_row[p]),
      .slot_column    (slot_column[p]),
      .slot_index     (slot_index[p]),
      .read_data      (read_data[p]),
      .coef_valid     (coef_valid),
      .coef_phase     (coef_phase),
      .coef_cos_beta  (coef_cos_beta),
      .coef_sin       (coef_sin),
      .coef_cos       (coef_cos),
      .coef_sin_beta  (coef_sin_beta),
      .coef_saturated (coef_saturated),
      .next_sample    (next_sample[p]),
      .init_value     (init_in),
      .write_enable   (write_enable[p]),
      .write_index    (write_index[p]),
      .write_data     (write_data[p]),
      .saturated      (rotator_saturated[p]),
      .sum_valid      (sum_valid[p]),
      .sum_column     (sum_column[p]),
      .sum_value      (sum_value[p]),
      .gain_valid     (gain_valid[p]),
      .gain_row       (gain_row[p]),
      .gain_value     (gain_value[p])
    );
  end

  // tap update
  logic [TAP_INDEX_BITS-1:0] update_tap_read_index;
  logic [ENTRY_BITS-1:0]     tap_read_data;
  logic                      tap_write;
  logic [TAP_INDEX_BITS-1:0] tap_write_index;
  logic [ENTRY_BITS-1:0]     tap_write_data;

  rls_tap_update u_tap_update (
    .clk             (clk),
    .rst_n           (reset_n),
    .update_start    (update_start),
    .update_mode     (update_mode),
    .current_sample  (current_sample),
    .desired         (desired),
    .gain_valid      (gain_valid),
    .gain_row        (gain_row),
    .gain_value      (gain_value),
    .root_valid      (root_valid),
    .root_phase      (root_phase),
    .root_mantissa   (root_mantissa),
    .root_shift      (root_shift),
    .tap_read_index  (update_tap_read_index),
    .tap_read_data   (tap_read_data),
    .tap_write       (tap_write),
    .tap_write_index (tap_write_index),
    .tap_write_data  (tap_write_data),
    .done            (tap_done),
    .saturated       (tap_saturated)
  );

  // tap return, which reads the tap port after the frame
  logic                      return_read;
  logic [TAP_INDEX_BITS-1:0] return_read_index;
  logic [TAP_INDEX_BITS-1:0] tap_read_index;

  rls_tap_out u_tap_out (
    .clk            (clk),
    .rst_n          (reset_n),
    .start          (frame_done),
    .busy           (tap_out_busy),
    .tap_read       (return_read),
    .tap_read_index (return_read_index),
    .tap_read_data  (tap_read_data),
    .tap_valid      (tap_valid),
    .tap_value      (tap_value),
    .tap_index      (tap_index),
    .done           (frame_returned)
  );

  assign tap_read_index = return_read ? return_read_index : update_tap_read_index;

  // factor file
  rls_factor_file u_factor_file (
    .clk             (clk),
    .scan_en         (scan_en),
    .read_index      (read_index),
    .read_data       (read_data),
    .write_enable    (write_enable),
    .write_index     (write_index),
    .write_data      (write_data),
    .tap_read_index  (tap_read_index),
    .tap_read_data   (tap_read_data),
    .tap_write       (tap_write),
    .tap_write_index (tap_write_index),
    .tap_write_data  (tap_write_data),
    .snap_select     (snap_select),
    .snap_write      (snap_write_in),
    .snap_index      (snap_index_in),
    .snap_wdata      (snap_wdata_in),
    .snap_rdata      (snap_rdata)
  );

endmodule
