module rls_rotator
  import rls_pkg::*;
#(
  parameter int PHASE = 0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // slot from the sequencer
  input  logic                          slot_valid,
  input  logic [1:0]                    slot_mode,
  input  logic [3:0]                    slot_row,
  input  logic [3:0]                    slot_column,
  input  logic [ENTRY_INDEX_BITS-1:0]   slot_index,
  input  logic [ENTRY_BITS-1:0]         read_data,

  // rotation pair from the boundary
  input  logic                          coef_valid,
  input  logic                          coef_phase,
  input  logic [ENTRY_BITS-1:0]         coef_cos_beta,
  input  logic [ENTRY_BITS-1:0]         coef_sin,
  input  logic [ENTRY_BITS-1:0]         coef_cos,
  input  logic [ENTRY_BITS-1:0]         coef_sin_beta,
  input  logic                          coef_saturated,

  input  logic [TAPS*SAMPLE_BITS-1:0]   next_sample,
  input  logic [ENTRY_BITS-1:0]         init_value,

  // factor file write
  output logic                          write_enable,
  output logic [ENTRY_INDEX_BITS-1:0]   write_index,
  output logic [ENTRY_BITS-1:0]         write_data,
  output logic                          saturated,

  // column product for the next update
  output logic                          sum_valid,
  output logic [3:0]                    sum_column,
  output logic [23:0]                   sum_value,

  // final gain element
  output logic                          gain_valid,
  output logic [3:0]                    gain_row,
  output logic [23:0]                   gain_value
);

  localparam logic [1:0] MODE_UPDATE = 2'd0;
  localparam logic [1:0] MODE_PASS = 2'd1;
  localparam logic [1:0] MODE_RESTART = 2'd2;
  localparam logic [ENTRY_BITS-1:0] ONE = 20'h80000;

  // slot descriptor, one register set a stage
  logic       valid [1:7];
  logic [1:0] mode [1:7];
  logic [3:0] row [1:7];
  logic [3:0] column [1:7];
  logic       diagonal [1:7];
  logic [ENTRY_INDEX_BITS-1:0] index [1:4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 1; k <= 7; k++) begin
        valid[k] <= 1'b0;
      end
    end else begin
      valid[1] <= slot_valid;
      for (int k = 2; k <= 7; k++) begin
        valid[k] <= valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    mode[1] <= slot_mode;
    row[1] <= slot_row;
    column[1] <= slot_column;
    diagonal[1] <= slot_row == slot_column;
    index[1] <= slot_index;
    for (int k = 2; k <= 7; k++) begin
      mode[k] <= mode[k-1];
      row[k] <= row[k-1];
      column[k] <= column[k-1];
      diagonal[k] <= diagonal[k-1];
    end
    for (int k = 2; k <= 4; k++) begin
      index[k] <= index[k-1];
    end
  end

  // pair register, loaded on each diagonal slot
  logic                   load_pair;
  logic [ENTRY_BITS-1:0]  cos_beta;
  logic signed [ENTRY_BITS-1:0] sine;
  logic [ENTRY_BITS-1:0]  cosine;
  logic signed [ENTRY_BITS-1:0] sine_beta;
  logic                   pair_saturated;

  logic                   pair_clk;

  assign load_pair = slot_valid && slot_row == slot_column;

  rls_clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (load_pair),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    if (slot_mode == MODE_UPDATE) begin
      cos_beta <= coef_cos_beta;
      sine <= coef_sin;
      cosine <= coef_cos;
      sine_beta <= coef_sin_beta;
      pair_saturated <= coef_saturated;
    end else begin
      cos_beta <= ONE;
      sine <= '0;
      cosine <= ONE;
      sine_beta <= '0;
      pair_saturated <= 1'b0;
    end
  end

  // a saturated pair is reported once, with the diagonal entry of its column
  logic pair_flag [2:4];

  always_ff @(posedge clk) begin
    pair_flag[2] <= diagonal[1] && pair_saturated;
    pair_flag[3] <= pair_flag[2];
    pair_flag[4] <= pair_flag[3];
  end

  // gain registers, one a row
  logic [0:TAPS-1][23:0] gain;
  logic signed [23:0] gain_operand;
  logic signed [23:0] gain_held;
  logic [3:0]         gain_held_row;
  logic               gain_forward;

  assign gain_held_row = row[4];
  assign gain_forward = valid[4] && mode[4] == MODE_UPDATE;

  // outside updates the gain registers are never written, so a pass must not read them
  always_ff @(posedge clk) begin
    if (slot_row == slot_column || slot_mode != MODE_UPDATE) begin
      gain_operand <= '0;
    end else if (gain_forward && gain_held_row == slot_row) begin
      gain_operand <= gain_held;
    end else begin
      gain_operand <= gain[slot_row];
    end
  end

  // products, first stage: partial products on the low and high halves
  logic signed [ENTRY_BITS-1:0] entry;
  logic signed [31:0] cos_beta_low;
  logic signed [31:0] cos_beta_high;
  logic signed [36:0] sine_gain_low;
  logic signed [36:0] sine_gain_high;
  logic signed [37:0] cos_gain_low;
  logic signed [37:0] cos_gain_high;
  logic signed [30:0] sine_beta_low;
  logic signed [30:0] sine_beta_high;

  assign entry = read_data;

  always_ff @(posedge clk) begin
    cos_beta_low <= $signed({1'b0, cos_beta}) * $signed({1'b0, entry[9:0]});
    cos_beta_high <= $signed({1'b0, cos_beta}) * $signed(entry[19:10]);
    sine_gain_low <= sine * $signed({1'b0, gain_operand[11:0]});
    sine_gain_high <= sine * $signed(gain_operand[23:12]);
    cos_gain_low <= $signed({1'b0, cosine}) * $signed({1'b0, gain_operand[11:0]});
    cos_gain_high <= $signed({1'b0, cosine}) * $signed(gain_operand[23:12]);
    sine_beta_low <= sine_beta * $signed({1'b0, entry[9:0]});
    sine_beta_high <= sine_beta * $signed(entry[19:10]);
  end

  // products, second stage
  logic signed [41:0] cos_beta_entry;
  logic signed [44:0] sine_gain;
  logic signed [45:0] cos_gain;
  logic signed [40:0] sine_beta_entry;

  always_ff @(posedge clk) begin
    cos_beta_entry <= 42'(cos_beta_low) + (42'(cos_beta_high) <<< 10);
    sine_gain <= 45'(sine_gain_low) + (45'(sine_gain_high) <<< 12);
    cos_gain <= 46'(cos_gain_low) + (46'(cos_gain_high) <<< 12);
    sine_beta_entry <= 41'(sine_beta_low) + (41'(sine_beta_high) <<< 10);
  end

  // sums, rounded once; the gain goes back to its row register
  logic signed [46:0] entry_sum;
  logic signed [46:0] gain_sum;
  logic signed [27:0] entry_wide;
  logic signed [23:0] gain_next;

  assign entry_sum = 47'(cos_beta_entry) - 47'(sine_gain) + 47'sd262144;
  assign gain_sum = 47'(cos_gain) + (47'(sine_beta_entry) <<< 2) + 47'sd262144;
  assign gain_next = gain_sum[42:19];

  always_ff @(posedge clk) begin
    entry_wide <= entry_sum[46:19];
  end

  // the new gain waits a cycle in gain_held, so that the sum drives two registers and not
  // eleven; a read of its row in that cycle takes it from gain_held
  logic gain_held_load;
  logic gain_held_clk;

  assign gain_held_load = valid[3] && mode[3] == MODE_UPDATE;

  rls_clock_gate u_gain_held_gate (
    .clk       (clk),
    .enable    (gain_held_load),
    .scan_en   (scan_en),
    .gated_clk (gain_held_clk)
  );

  always_ff @(posedge gain_held_clk) begin
    gain_held <= gain_next;
  end

  // one clock gate a gain row
  for (genvar r = 0; r < TAPS; r++) begin : g_gain
    logic gain_load;
    logic gain_clk;

    assign gain_load = gain_forward && gain_held_row == 4'(r);

    rls_clock_gate u_gate (
      .clk       (clk),
      .enable    (gain_load),
      .scan_en   (scan_en),
      .gated_clk (gain_clk)
    );

    always_ff @(posedge gain_clk) begin
      gain[r] <= gain_held;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gain_valid <= 1'b0;
    end else begin
      gain_valid <= valid[3] && mode[3] == MODE_UPDATE && column[3] == 4'd0;
    end
  end

  logic gain_out_load;
  logic gain_out_clk;

  assign gain_out_load = column[3] == 4'd0;

  rls_clock_gate u_gain_out_gate (
    .clk       (clk),
    .enable    (gain_out_load),
    .scan_en   (scan_en),
    .gated_clk (gain_out_clk)
  );

  always_ff @(posedge gain_out_clk) begin
    gain_row <= row[3];
    gain_value <= gain_next;
  end

  // saturation and the factor file write
  logic entry_high;
  logic entry_low;

  assign entry_high = entry_wide > 28'sd524287;
  assign entry_low = entry_wide < -28'sd524288;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      saturated <= 1'b0;
    end else begin
      write_enable <= valid[4] && mode[4] != MODE_PASS;
      saturated <= valid[4] && mode[4] == MODE_UPDATE && (entry_high || entry_low || pair_flag[4]);
    end
  end

  always_ff @(posedge clk) begin
    write_index <= index[4];
    if (mode[4] == MODE_RESTART) begin
      write_data <= diagonal[4] ? init_value : '0;
    end else if (entry_high) begin
      write_data <= 20'h7FFFF;
    end else if (entry_low) begin
      write_data <= 20'h80000;
    end else begin
      write_data <= entry_wide[19:0];
    end
  end

  // product for the next update, on the value just written
  logic signed [SAMPLE_BITS-1:0] sample;
  logic signed [28:0] product_low;
  logic signed [28:0] product_high;
  logic signed [35:0] product;
  logic signed [39:0] accumulator;

  always_ff @(posedge clk) begin
    sample <= next_sample[row[4]*SAMPLE_BITS +: SAMPLE_BITS];
  end

  always_ff @(posedge clk) begin
    product_low <= $signed(write_data) * $signed({1'b0, sample[7:0]});
    product_high <= $signed(write_data) * $signed(sample[15:8]);
  end

  always_ff @(posedge clk) begin
    product <= 36'(product_low) + (36'(product_high) <<< 8);
  end

  // the diagonal opens the column with the rounding constant, so the sum needs no adder of its own
  always_ff @(posedge clk) begin
    if (diagonal[7]) begin
      accumulator <= 40'(product) + 40'sd16384;
    end else begin
      accumulator <= accumulator + 40'(product);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= valid[7] && mode[7] != MODE_RESTART && row[7] == 4'(TAPS - 1);
    end
  end

  always_ff @(posedge clk) begin
    sum_column <= column[7];
  end

  assign sum_value = accumulator[38:15];

`ifndef SYNTHESIS
  // checks from the first reset on, since state before it is random from power-up
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // the boundary must deliver the pair in exactly the diagonal slot
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    load_pair && slot_mode == MODE_UPDATE |-> coef_valid && coef_phase == 1'(PHASE));

  // the rotation keeps the row norm, so the gain stays within 24 bits
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    valid[3] && mode[3] == MODE_UPDATE |-> gain_sum[46:42] == {5{gain_sum[42]}});
`endif

endmodule
