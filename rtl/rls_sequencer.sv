module rls_sequencer
  import rls_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  input  logic                                    start_enable,
  input  logic                                    restart_request,

  // sample unit
  input  logic                                    frame_ready,
  input  logic                                    advance_ready,
  output logic                                    sample_advance,

  // factor file reads and rotator slots
  output logic [ROTATORS-1:0][ENTRY_INDEX_BITS-1:0] read_index,
  output logic [ROTATORS-1:0]                     slot_valid,
  output logic [ROTATORS-1:0][1:0]                slot_mode,
  output logic [ROTATORS-1:0][3:0]                slot_row,
  output logic [ROTATORS-1:0][3:0]                slot_column,
  output logic [ROTATORS-1:0][ENTRY_INDEX_BITS-1:0] slot_index,

  // boundary starts
  output logic                                    start_valid,
  output logic                                    start_phase,
  output logic [3:0]                              start_column,

  // tap update
  output logic                                    update_start,
  output logic [1:0]                              update_mode,

  input  logic [ROTATORS-1:0]                     rotator_saturated,
  input  logic                                    tap_done,
  input  logic                                    tap_saturated,

  // status
  output logic                                    idle,
  output logic                                    update_done,
  output logic                                    update_saturated,
  output logic                                    frame_done
);

  localparam logic [1:0] MODE_UPDATE = 2'd0;
  localparam logic [1:0] MODE_PASS = 2'd1;
  localparam logic [1:0] MODE_RESTART = 2'd2;
  localparam int PERIOD = 59;
  localparam int LEAD = 28;
  localparam int FIRST_POSITION = 4;
  localparam int LAST_POSITION = FRAME_WORDS - 1;
  localparam int UPDATES = LAST_POSITION - FIRST_POSITION;

  // the schedule of one rotator and the phase-to-rotator mapping hold for two rotators only
  if (ROTATORS != 2) begin : g_unsupported
    $fatal(1, "rls_sequencer supports ROTATORS = 2 only");
  end

  // slot table: columns 9 to 0, rows ascending, idle slots 1, 2 and 5
  function automatic logic [8:0] slot_entry(input logic [5:0] slot);
    logic [3:0] column;
    logic [5:0] first;
    logic [8:0] entry;
    entry = '0;
    first = 6'd0;
    for (int j = TAPS - 1; j >= 0; j--) begin
      if (slot >= first && slot < first + 6'(TAPS - j)) begin
        column = 4'(j);
        entry = {1'b1, 4'(6'(j) + slot - first), column};
      end
      first = first + 6'(TAPS - j) + (j == TAPS - 1 ? 6'd2 : j == TAPS - 2 ? 6'd1 : 6'd0);
    end
    return entry;
  endfunction

  // diagonal slots, where each column starts
  function automatic logic [4:0] column_start(input logic [5:0] slot);
    logic [8:0] entry;
    entry = slot_entry(slot);
    return {entry[8] && entry[7:4] == entry[3:0], entry[3:0]};
  endfunction

  function automatic logic [ENTRY_INDEX_BITS-1:0] factor_index(input int phase, input logic [3:0] row, input logic [3:0] column);
    return ENTRY_INDEX_BITS'(phase * FACTOR_ENTRIES + int'(row) * (int'(row) + 1) / 2 + int'(column));
  endfunction

  // control state
  logic       restart_pending;
  logic       frame_active;
  logic       lead_active;
  logic [5:0] lead_count;
  logic [1:0] lead_mode;
  logic [7:0] lead_position;
  logic       lead_waiting;
  logic [4:0] delay_count;
  logic       delay_active;
  logic [1:0] delay_mode;
  logic       main_active;
  logic [5:0] main_count;
  logic [1:0] main_mode;
  logic [2:0] tail_count;
  logic [7:0] done_count;
  logic       begin_restart;
  logic       begin_frame;
  logic       lead_end;
  logic       begin_next;
  logic       busy;

  assign busy = frame_active || lead_active || delay_active || main_active || tail_count != 3'd0;
  assign begin_restart = !busy && start_enable && restart_pending;
  assign begin_frame = !busy && start_enable && !restart_pending && frame_ready;
  assign lead_end = lead_active && lead_count == 6'(PERIOD - 1);
  assign begin_next = frame_active && (lead_waiting || (lead_end && lead_position != 8'(LAST_POSITION))) && advance_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_pending <= 1'b1;
    end else if (begin_restart) begin
      restart_pending <= 1'b0;
    end else if (restart_request) begin
      restart_pending <= 1'b1;
    end
  end

  // lead counter: runs the boundary starts, LEAD cycles ahead of the slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead_active <= 1'b0;
      lead_waiting <= 1'b0;
      frame_active <= 1'b0;
    end else begin
      if (begin_restart || begin_frame || begin_next) begin
        lead_active <= 1'b1;
        lead_waiting <= 1'b0;
      end else if (lead_end) begin
        lead_active <= 1'b0;
        lead_waiting <= frame_active && lead_position != 8'(LAST_POSITION);
      end
      if (begin_frame) begin
        frame_active <= 1'b1;
      end else if (frame_done) begin
        frame_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (begin_restart || begin_frame || begin_next) begin
      lead_count <= '0;
    end else if (lead_active) begin
      lead_count <= lead_count + 6'd1;
    end
    if (begin_restart) begin
      lead_mode <= MODE_RESTART;
    end else if (begin_frame) begin
      lead_mode <= MODE_PASS;
      lead_position <= 8'(FIRST_POSITION);
    end else if (begin_next) begin
      lead_mode <= MODE_UPDATE;
      lead_position <= lead_position + 8'd1;
    end
  end

  // delay from the lead to the slots; the next lead start is at least PERIOD cycles away
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_active <= 1'b0;
    end else if (begin_restart || begin_frame || begin_next) begin
      delay_active <= 1'b1;
    end else if (delay_count == 5'(LEAD - 1)) begin
      delay_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (begin_restart || begin_frame || begin_next) begin
      delay_count <= '0;
      delay_mode <= begin_restart ? MODE_RESTART : begin_frame ? MODE_PASS : MODE_UPDATE;
    end else if (delay_active) begin
      delay_count <= delay_count + 5'd1;
    end
  end

  // main counter: slots of both rotators
  logic main_begin;

  assign main_begin = delay_active && delay_count == 5'(LEAD - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_active <= 1'b0;
      tail_count <= '0;
    end else begin
      if (main_begin) begin
        main_active <= 1'b1;
      end else if (main_count == 6'(PERIOD - 1)) begin
        main_active <= 1'b0;
      end
      if (main_active && main_count == 6'(PERIOD - 1)) begin
        tail_count <= 3'd6;
      end else if (tail_count != 3'd0) begin
        tail_count <= tail_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (main_begin) begin
      main_count <= '0;
      main_mode <= delay_mode;
    end else if (main_active) begin
      main_count <= main_count + 6'd1;
    end
  end

  // registered outputs: slots
  logic [8:0] entry [ROTATORS];

  assign entry[0] = slot_entry(main_count);
  assign entry[1] = slot_entry(main_count - 6'd1);

  for (genvar r = 0; r < ROTATORS; r++) begin : g_slot
    logic issue;

    assign issue = main_active && entry[r][8] && (r == 0 || main_count != 6'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[r] <= 1'b0;
      end else begin
        slot_valid[r] <= issue;
      end
    end

    always_ff @(posedge clk) begin
      if (issue) begin
        slot_mode[r] <= main_mode;
        slot_row[r] <= entry[r][7:4];
        slot_column[r] <= entry[r][3:0];
        slot_index[r] <= factor_index(r, entry[r][7:4], entry[r][3:0]);
        read_index[r] <= factor_index(r, entry[r][7:4], entry[r][3:0]);
      end
    end
  end

  // registered outputs: boundary starts, update start, sample advance
  logic [4:0] start_zero;
  logic [4:0] start_one;

  assign start_zero = column_start(lead_count);
  assign start_one = column_start(lead_count - 6'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
      update_start <= 1'b0;
      sample_advance <= 1'b0;
    end else begin
      start_valid <= lead_active && lead_mode == MODE_UPDATE && (start_zero[4] || (start_one[4] && lead_count != 6'd0));
      update_start <= main_active && main_mode != MODE_PASS && main_count == 6'd0;
      sample_advance <= main_active && main_mode == MODE_UPDATE && main_count == 6'd3;
    end
  end

  always_ff @(posedge clk) begin
    start_phase <= !start_zero[4];
    start_column <= start_zero[4] ? start_zero[3:0] : start_one[3:0];
    update_mode <= main_mode;
  end

  // saturation of the rotations, collected from U+5 to U+63 of each update
  logic [5:0] capture;
  logic       rotation_sticky;
  logic       rotation_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture <= '0;
    end else begin
      capture <= {capture[4:0], main_active && main_mode == MODE_UPDATE && main_count == 6'(PERIOD - 1)};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotation_sticky <= 1'b0;
    end else if (capture[5]) begin
      rotation_sticky <= 1'b0;
      rotation_held <= rotation_sticky || |rotator_saturated;
    end else if (|rotator_saturated) begin
      rotation_sticky <= 1'b1;
    end
  end

  // status
  logic frame_last;

  assign frame_last = tap_done && frame_active && done_count == 8'(UPDATES - 1);

  always_ff @(posedge clk) begin
    if (begin_frame) begin
      done_count <= '0;
    end else if (tap_done && frame_active) begin
      done_count <= done_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_done <= 1'b0;
      update_saturated <= 1'b0;
      frame_done <= 1'b0;
      idle <= 1'b0;
    end else begin
      update_done <= tap_done && frame_active;
      update_saturated <= tap_done && frame_active && (tap_saturated || rotation_held);
      frame_done <= frame_last;
      idle <= !busy && !restart_pending && !begin_frame;
    end
  end

endmodule
