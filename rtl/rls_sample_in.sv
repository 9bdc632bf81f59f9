module rls_sample_in
  import rls_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // capture stream, already registered at the tile boundary
  input  logic                                  word_valid,
  input  logic                                  word_first,
  input  logic [WORD_BITS-1:0]                  word_data,
  output logic                                  word_ready,

  // sequencer
  input  logic                                  sample_advance,
  input  logic                                  frame_done,
  output logic                                  frame_ready,
  output logic                                  advance_ready,
  output logic                                  busy,

  // window
  output logic [PHASES*TAPS*SAMPLE_BITS-1:0]    current_sample,
  output logic [PHASES*SAMPLE_BITS-1:0]         desired,
  output logic [PHASES-1:0][TAPS*SAMPLE_BITS-1:0] next_sample
);

  // the window holds words n+1 down to n-5, newest first
  localparam int WINDOW_WORDS = 7;
  localparam int FILL_WORDS = 6;
  localparam int FIRST_POSITION = FILL_WORDS - 2;
  localparam int LAST_FETCH_POSITION = FRAME_WORDS - 3;

  logic [SAMPLE_BITS-1:0] feedback [WINDOW_WORDS][PHASES];
  logic [SAMPLE_BITS-1:0] reference [2][PHASES];
  logic [WORD_BITS-1:0]   pending;
  logic                   pending_valid;
  logic                   running;
  logic [2:0]             fill_count;
  logic [7:0]             position;
  logic                   ready;
  logic                   ready_seen;
  logic                   take;
  logic                   fill_take;
  logic                   run_take;
  logic                   shift;
  logic [WORD_BITS-1:0]   shift_word;

  // ready drops for two cycles after each high cycle, because a transfer is seen one cycle late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= word_ready;
    end
  end

  assign take = word_valid && ready_seen;
  assign fill_take = take && !running && (word_first || fill_count != 0);
  assign run_take = take && running;

  always_comb begin
    if (running) begin
      ready = !pending_valid && position <= 8'(LAST_FETCH_POSITION);
    end else begin
      ready = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_ready <= 1'b0;
    end else begin
      word_ready <= ready && !word_ready && !take;
    end
  end

  // fill and window position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      fill_count <= '0;
      position <= '0;
    end else if (!running) begin
      if (fill_take) begin
        if (word_first) begin
          fill_count <= 3'd1;
        end else if (fill_count == 3'(FILL_WORDS - 1)) begin
          fill_count <= '0;
          running <= 1'b1;
          position <= 8'(FIRST_POSITION);
        end else begin
          fill_count <= fill_count + 1'b1;
        end
      end
    end else if (frame_done) begin
      running <= 1'b0;
    end else if (sample_advance) begin
      position <= position + 1'b1;
    end
  end

  // word n+2 waits here until the window moves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (run_take) begin
      pending_valid <= 1'b1;
    end else if (sample_advance) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (run_take) begin
      pending <= word_data;
    end
  end

  // window shift
  assign shift = fill_take || (running && sample_advance);
  assign shift_word = running ? pending : word_data;

  always_ff @(posedge clk) begin
    if (shift) begin
      for (int p = 0; p < PHASES; p++) begin
        feedback[0][p] <= shift_word[(PHASES + p) * SAMPLE_BITS +: SAMPLE_BITS];
        reference[0][p] <= shift_word[p * SAMPLE_BITS +: SAMPLE_BITS];
        reference[1][p] <= reference[0][p];
      end
      for (int k = 1; k < WINDOW_WORDS; k++) begin
        feedback[k] <= feedback[k-1];
      end
    end
  end

  // element i of phase p at word m is stream sample 2m + p - i
  always_comb begin
    for (int p = 0; p < PHASES; p++) begin
      desired[p * SAMPLE_BITS +: SAMPLE_BITS] = reference[1][p];
      for (int i = 0; i < TAPS; i++) begin
        current_sample[(p * TAPS + i) * SAMPLE_BITS +: SAMPLE_BITS] = feedback[(i - p + 3) / 2][(p + i) % 2];
        next_sample[p][i * SAMPLE_BITS +: SAMPLE_BITS] = feedback[(i - p + 1) / 2][(p + i) % 2];
      end
    end
  end

  assign frame_ready = running && position == 8'(FIRST_POSITION);
  assign advance_ready = pending_valid || position == 8'(LAST_FETCH_POSITION + 1);
  assign busy = running || fill_count != 0;

endmodule
