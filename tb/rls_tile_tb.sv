`timescale 1ns / 1ps

module rls_tile_tb;
  import rls_pkg::*;

  localparam int UPDATES = FRAME_WORDS - 5;
  localparam int MAX_FRAMES = 4;
  localparam int MAX_RESULTS = 4;
  localparam int MAX_ENTRY_SETS = 4;
  localparam int TAP_COUNT = PHASES * TAPS;

  // run control
  string test_name = "frames";
  real period_ns = 0.952;
  int errors = 0;
  int cycle = 0;
  int cycle_limit = 200000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // tile ports
  logic                        smp_valid = 1'b0;
  logic                        smp_first = 1'b0;
  logic [WORD_BITS-1:0]        smp_data = '0;
  logic                        smp_ready;
  logic [ENTRY_BITS-1:0]       ctl_lambda = 20'h80000;
  logic [ENTRY_BITS-1:0]       ctl_init = 20'h08000;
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
  logic [TILE_SCAN_CHAINS-1:0] scan_out;

  rls_tile dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scan_in      ('0),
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

  // case data from the reference model
  logic [WORD_BITS-1:0]    case_words   [MAX_FRAMES*FRAME_WORDS];
  logic [TAP_OUT_BITS-1:0] case_taps    [MAX_RESULTS*TAP_COUNT];
  logic [0:0]              case_flags   [MAX_RESULTS*UPDATES];
  logic [ENTRY_BITS-1:0]   case_entries [MAX_ENTRY_SETS*ENTRIES];
  logic [31:0]             case_setup   [16];

  task automatic load_case();
    string base;
    base = {"tests/cases/tile_", test_name};
    $readmemh({base, "_setup.hex"}, case_setup);
    $readmemh({base, "_words.hex"}, case_words);
    $readmemh({base, "_taps.hex"}, case_taps);
    $readmemh({base, "_flags.hex"}, case_flags);
    $readmemh({base, "_entries.hex"}, case_entries);
    if ($isunknown(case_setup[0])) begin
      fail("case setup missing");
    end
  endtask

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

  // clock and watchdog
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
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

  // monitor state
  bit      checking = 1'b0;
  bit      gapless = 1'b0;
  bit [1:0] reset_history = 2'b00;
  int      frames_done = 0;
  int      updates_in_frame = 0;
  int      result_index = 0;
  int      last_update_cycle = -1;
  int      taps_seen = 0;
  bit      frame_flagged = 1'b0;
  bit      must_idle = 1'b0;
  bit [TAP_COUNT-1:0] tap_mask = '0;
  int      period_min = 1 << 30;
  int      period_max = 0;
  localparam int STALL_CYCLES = 3 * UPDATE_CYCLES;
  bit      stalling = 1'b0;
  int      stall_updates = 0;
  int      stall_period = 0;

  // expected values of a muted frame from a written state, built from the specification
  localparam int BUILT = -1;

  bit                      use_built = 1'b0;
  bit                      built_flag = 1'b0;
  logic [TAP_OUT_BITS-1:0] built_taps    [TAP_COUNT];
  logic [ENTRY_BITS-1:0]   built_entries [ENTRIES];

  function automatic logic expected_flag(int update);
    if (use_built) begin
      return built_flag;
    end
    return case_flags[result_index*UPDATES+update][0];
  endfunction

  function automatic logic [TAP_OUT_BITS-1:0] expected_tap(int index);
    if (use_built) begin
      return built_taps[index];
    end
    return case_taps[result_index*TAP_COUNT+index];
  endfunction

  function automatic logic [ENTRY_BITS-1:0] expected_entry(int set, int index);
    if (set == BUILT) begin
      return built_entries[index];
    end
    return case_entries[set*ENTRIES+index];
  endfunction

  // per-cycle checks of every output defined by the tile specification
  always @(posedge clk) begin
    reset_history <= {reset_history[0], !rst_n};

    // the tile registers rst_n and its outputs, so the outputs follow the pin two cycles late
    if (checking && reset_history[1]) begin
      if (tap_valid !== 1'b0) begin
        fail("tap_valid high during reset");
      end
      if ({st_idle, st_update, st_frame, st_saturated} !== 4'b0000) begin
        fail($sformatf("status during reset: st_idle %b st_update %b st_frame %b st_saturated %b", st_idle, st_update,
                       st_frame, st_saturated));
      end
    end

    if (checking && rst_n) begin
      if ($isunknown({tap_valid, st_idle, st_update, st_frame, st_saturated, smp_ready})) begin
        fail("unknown control output");
      end

      // once idle with nothing to do, the tile stays idle
      if (must_idle && st_idle !== 1'b1) begin
        fail("st_idle fell with no frame, restart or reset");
      end

      if (st_saturated && !st_update) begin
        fail("st_saturated without st_update");
      end

      if (st_update) begin
        if (st_idle) begin
          fail("st_idle high during an update");
        end
        if (updates_in_frame >= UPDATES) begin
          fail("more than 251 updates in a frame");
        end else if (st_saturated !== expected_flag(updates_in_frame)) begin
          fail($sformatf("update %0d of result %0d: st_saturated %0b, expected %0b", updates_in_frame,
                         use_built ? BUILT : result_index, st_saturated, expected_flag(updates_in_frame)));
        end
        if (last_update_cycle >= 0) begin
          if (cycle - last_update_cycle < period_min) begin
            period_min = cycle - last_update_cycle;
          end
          // periods up to the second update after a stall are the stall's, and stay out of the figure
          if (stall_updates > 0) begin
            if (cycle - last_update_cycle > stall_period) begin
              stall_period = cycle - last_update_cycle;
            end
            if (!stalling) begin
              stall_updates--;
            end
          end else if (cycle - last_update_cycle > period_max) begin
            period_max = cycle - last_update_cycle;
          end
          if (cycle - last_update_cycle < UPDATE_CYCLES) begin
            fail($sformatf("update period %0d below %0d", cycle - last_update_cycle, UPDATE_CYCLES));
          end
          if (gapless && cycle - last_update_cycle != UPDATE_CYCLES) begin
            fail($sformatf("update period %0d with no gap in the stream, expected %0d",
                           cycle - last_update_cycle, UPDATE_CYCLES));
          end
        end
        last_update_cycle = cycle;
        updates_in_frame = updates_in_frame + 1;
      end

      // the taps and st_frame follow the last update of a frame, in an order the specification leaves open
      if (st_frame) begin
        if (updates_in_frame != UPDATES) begin
          fail($sformatf("frame finished after %0d updates, expected %0d", updates_in_frame, UPDATES));
        end
        if (frame_flagged) begin
          fail("st_frame twice in a frame");
        end
        frame_flagged = 1'b1;
      end

      if (tap_valid) begin
        if (updates_in_frame != UPDATES) begin
          fail($sformatf("tap_valid after %0d updates of a frame", updates_in_frame));
        end else if (int'(tap_index) >= TAP_COUNT) begin
          fail($sformatf("tap index %0d out of range", tap_index));
        end else if (tap_mask[tap_index]) begin
          fail($sformatf("tap %0d returned twice", tap_index));
        end else begin
          tap_mask[tap_index] = 1'b1;
          if (tap_value !== expected_tap(int'(tap_index))) begin
            fail($sformatf("result %0d tap %0d: 0x%05h, expected 0x%05h", use_built ? BUILT : result_index, tap_index,
                           tap_value, expected_tap(int'(tap_index))));
          end
          taps_seen = taps_seen + 1;
        end
      end

      if (frame_flagged && taps_seen == TAP_COUNT) begin
        $display("frame %0d finished at cycle %0d", frames_done, cycle);
        frames_done = frames_done + 1;
        result_index = result_index + 1;
        frame_flagged = 1'b0;
        taps_seen = 0;
        tap_mask = '0;
        updates_in_frame = 0;
        last_update_cycle = -1;
      end
    end
  end

  // stimulus helpers, all inputs change on the falling edge
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic apply_reset(int length);
    @(negedge clk);
    must_idle = 1'b0;
    rst_n = 1'b0;
    smp_valid = 1'b0;
    cmd_restart = 1'b0;
    snap_en = 1'b0;
    wait_cycles(length);
    rst_n = 1'b1;
    frames_done = 0;
    updates_in_frame = 0;
    last_update_cycle = -1;
    if (taps_seen > 0) begin
      result_index = result_index + 1;
    end
    frame_flagged = 1'b0;
    taps_seen = 0;
    tap_mask = '0;
  endtask

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    @(negedge clk);
    while (st_idle !== 1'b1 || updates_in_frame > 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail("tile did not return to idle");
        return;
      end
    end
    must_idle = 1'b1;
  endtask

  // the regularized start that follows a reset or restart must be over before the snapshot port is used
  task automatic settle();
    int waited;
    waited = 0;
    while (st_idle === 1'b1 && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    wait_idle(400);
  endtask

  task automatic restart();
    @(negedge clk);
    must_idle = 1'b0;
    cmd_restart = 1'b1;
    @(negedge clk);
    cmd_restart = 1'b0;
    settle();
  endtask

  // one frame from the case words; gaps in valid come from $urandom and change timing only. A stall
  // holds valid low for stall_cycles before word stall_word, so that the tile waits for a word.
  task automatic stream_frame(int frame, int gap_percent, bit muted = 1'b0, int stall_word = -1,
                              int stall_cycles = 0);
    int word;
    int waited;
    int stalled;
    word = 0;
    waited = 0;
    stalled = 0;
    must_idle = 1'b0;
    while (word < FRAME_WORDS) begin
      @(negedge clk);
      waited++;
      if (waited > 4 * UPDATE_CYCLES + 400 + stall_cycles) begin
        fail($sformatf("word %0d of frame %0d not taken", word, frame));
        break;
      end
      stalling = word == stall_word && stalled < stall_cycles;
      if (stalling) begin
        stalled++;
        stall_updates = 2;
        smp_valid = 1'b0;
        smp_first = 1'b0;
        smp_data = {$urandom, $urandom};
      end else if (gap_percent > 0 && ($urandom % 100) < gap_percent) begin
        smp_valid = 1'b0;
        smp_first = 1'($urandom);
        smp_data = {$urandom, $urandom};
      end else begin
        smp_valid = 1'b1;
        smp_first = (word == 0);
        smp_data = case_words[frame*FRAME_WORDS+word];
        if (muted) begin
          smp_data[WORD_BITS-1:2*SAMPLE_BITS] = '0;
        end
      end
      @(posedge clk);
      if (smp_valid && smp_ready) begin
        word++;
        waited = 0;
      end
    end
    @(negedge clk);
    stalling = 1'b0;
    smp_valid = 1'b0;
    smp_first = 1'b0;
  endtask

  task automatic wait_frames(int count, int limit);
    int waited;
    waited = 0;
    while (frames_done < count) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("frame %0d not finished, %0d updates seen, st_idle %0b", count, updates_in_frame, st_idle));
        return;
      end
    end
  endtask

  task automatic snap_write_entries(int set);
    for (int k = 0; k < ENTRIES; k++) begin
      @(negedge clk);
      snap_en = 1'b1;
      snap_write = 1'b1;
      snap_index = ENTRY_INDEX_BITS'(k);
      snap_wdata = expected_entry(set, k);
    end
    @(negedge clk);
    snap_en = 1'b0;
    snap_write = 1'b0;
  endtask

  // reads as the top makes them: index held five cycles, data taken at the end of the fifth
  task automatic snap_check_entries(int set, string label);
    for (int k = 0; k < ENTRIES; k++) begin
      @(negedge clk);
      snap_en = 1'b1;
      snap_write = 1'b0;
      snap_index = ENTRY_INDEX_BITS'(k);
      snap_wdata = 20'($urandom);
      repeat (5) @(posedge clk);
      if (snap_rdata !== expected_entry(set, k)) begin
        fail($sformatf("%s entry %0d: 0x%05h, expected 0x%05h", label, k, snap_rdata, expected_entry(set, k)));
      end
    end
    @(negedge clk);
    snap_en = 1'b0;
  endtask

  // a muted frame leaves the taps and multiplies every factor entry by beta in each update, with saturation
  task automatic build_muted_result(logic [ENTRY_BITS-1:0] beta);
    longint value;
    for (int k = 0; k < ENTRIES; k++) begin
      value = longint'($signed(built_entries[k]));
      if (k < ROTATED_ENTRIES) begin
        repeat (UPDATES) begin
          value = (longint'(beta) * value + (longint'(1) << 18)) >>> 19;
          value = value > 524287 ? 524287 : value < -524288 ? -524288 : value;
        end
        built_entries[k] = ENTRY_BITS'(value);
      end else begin
        value = (value + 2) >>> 2;
        value = value > 131071 ? 131071 : value < -131072 ? -131072 : value;
        built_taps[k-ROTATED_ENTRIES] = TAP_OUT_BITS'(value);
      end
    end
  endtask

  // returns where a reset must start for the next update pulse, one period on, to fall in its first cycle at the outputs
  task automatic wait_before_update(int count);
    int seen;
    seen = 0;
    while (seen < count) begin
      @(posedge clk);
      if (st_update === 1'b1) begin
        seen++;
      end
    end
    repeat (UPDATE_CYCLES - 3) @(negedge clk);
  endtask

  task automatic print_period();
    $display("FIGURE update_cycles %0d", period_max);
    $display("update period %0d to %0d cycles", period_min, period_max);
    if (period_max != UPDATE_CYCLES) begin
      fail($sformatf("update period reached %0d, expected %0d", period_max, UPDATE_CYCLES));
    end
  endtask

  // runs
  initial begin
    #0;
    load_case();
    ctl_lambda = case_setup[0][ENTRY_BITS-1:0];
    ctl_init = case_setup[1][ENTRY_BITS-1:0];
    wait_cycles(3);
    checking = 1'b1;
    apply_reset(4);
    settle();

    case (test_name)
      "frames": begin
        stream_frame(0, 20);
        stream_frame(1, 5, 1'b0, 120, STALL_CYCLES);
        wait_frames(2, 40000);
        snap_check_entries(0, "after two frames");
        // the stall must have held an update back, so the sequencer waited for the word
        $display("update period across the stall %0d cycles", stall_period);
        if (stall_period < UPDATE_CYCLES + STALL_CYCLES / 2) begin
          fail($sformatf("update period across the stall %0d: the stall did not make the tile wait", stall_period));
        end
      end

      "workload": begin
        gapless = 1'b1;
        stream_frame(0, 0);
        stream_frame(1, 0);
        stream_frame(2, 0);
        wait_frames(3, 40000);
      end

      "restart": begin
        stream_frame(0, 0);
        wait_frames(1, 20000);
        wait_idle(400);
        ctl_lambda = case_setup[2][ENTRY_BITS-1:0];
        ctl_init = case_setup[3][ENTRY_BITS-1:0];
        restart();
        snap_check_entries(0, "after restart");
        stream_frame(1, 0);
        wait_frames(2, 20000);
        snap_check_entries(1, "after the second frame");
      end

      "snapshot": begin
        wait_idle(400);
        snap_write_entries(0);
        snap_check_entries(0, "written");
        stream_frame(0, 0);
        wait_frames(1, 20000);
        wait_idle(400);
        snap_check_entries(1, "after the muted frame");
        ctl_lambda = case_setup[2][ENTRY_BITS-1:0];
        wait_cycles(2);
        stream_frame(1, 0);
        wait_frames(2, 20000);
        wait_idle(400);
        snap_check_entries(2, "after the second frame");
      end

      "saturation": begin
        stream_frame(0, 0);
        wait_frames(1, 20000);
        wait_idle(400);
        snap_check_entries(0, "after the muted frame");
        ctl_lambda = case_setup[2][ENTRY_BITS-1:0];
        wait_cycles(2);
        stream_frame(1, 0);
        wait_frames(2, 20000);

        // phase 1 entry (9, 0), the last entry that an update rotates, just below the bound and all else small
        wait_idle(400);
        for (int k = 0; k < ENTRIES; k++) begin
          built_entries[k] = '0;
        end
        for (int p = 0; p < PHASES; p++) begin
          for (int i = 0; i < TAPS; i++) begin
            built_entries[p*FACTOR_ENTRIES+i*(i+1)/2+i] = 20'h08000;
            built_entries[ROTATED_ENTRIES+p*TAPS+i] = ENTRY_BITS'((p * TAPS + i - TAPS) * 'h3001);
          end
        end
        built_entries[FACTOR_ENTRIES+(TAPS-1)*TAPS/2] = 20'h7FFF0;
        snap_write_entries(BUILT);
        build_muted_result(ctl_lambda);
        use_built = 1'b1;
        built_flag = 1'b1;
        stream_frame(1, 0, 1'b1);
        wait_frames(3, 20000);
        wait_idle(400);
        snap_check_entries(BUILT, "after a muted frame with one entry at the bound");
        use_built = 1'b0;
      end

      "reset": begin
        fork
          stream_frame(0, 0);
          wait_cycles(3000 + ($urandom % 3000));
        join_any
        disable fork;
        apply_reset(2);
        settle();
        snap_check_entries(0, "after reset");
        stream_frame(1, 0);
        wait_frames(1, 20000);
        wait_idle(400);
        stream_frame(2, 0);
        wait_frames(2, 20000);
        wait_idle(400);
        stream_frame(3, 0);
        @(posedge tap_valid);
        apply_reset(2 + ($urandom % 3));
        settle();
        snap_check_entries(0, "after reset in tap return");

        // a reset while idle
        apply_reset(2);
        settle();

        // every factor entry at 6.0, which beta 0xFFFFF takes to the bound in each update, and a muted frame
        // cut by a reset in which its next update would report
        for (int k = 0; k < ENTRIES; k++) begin
          built_entries[k] = k < ROTATED_ENTRIES ? 20'h60000 : '0;
        end
        snap_write_entries(BUILT);
        ctl_lambda = 20'hFFFFF;
        wait_cycles(2);
        use_built = 1'b1;
        built_flag = 1'b1;
        fork
          stream_frame(2, 0, 1'b1);
          wait_before_update(3);
        join_any
        disable fork;
        apply_reset(2);
        use_built = 1'b0;
        ctl_lambda = case_setup[0][ENTRY_BITS-1:0];
        settle();
        snap_check_entries(0, "after reset in a saturating update");

        // the first frame again, from the regularized start
        result_index = 0;
        stream_frame(1, 0);
        wait_frames(1, 20000);
      end

      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    wait_cycles(20);
    print_period();
    finish_run();
  end

endmodule
