module rls_tap_update
  import rls_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,

  input  logic                                      update_start,
  input  logic [1:0]                                update_mode,

  // current word
  input  logic [PHASES*TAPS*SAMPLE_BITS-1:0]        current_sample,
  input  logic [PHASES*SAMPLE_BITS-1:0]             desired,

  // final gains from the rotators
  input  logic [ROTATORS-1:0]                       gain_valid,
  input  logic [ROTATORS-1:0][3:0]                  gain_row,
  input  logic [ROTATORS-1:0][23:0]                 gain_value,

  // root of column 0 from the boundary
  input  logic                                      root_valid,
  input  logic                                      root_phase,
  input  logic [20:0]                               root_mantissa,
  input  logic [3:0]                                root_shift,

  // tap port
  output logic [TAP_INDEX_BITS-1:0]                 tap_read_index,
  input  logic [ENTRY_BITS-1:0]                     tap_read_data,
  output logic                                      tap_write,
  output logic [TAP_INDEX_BITS-1:0]                 tap_write_index,
  output logic [ENTRY_BITS-1:0]                     tap_write_data,

  output logic                                      done,
  output logic                                      saturated
);

  localparam logic [1:0] MODE_UPDATE = 2'd0;
  localparam logic [1:0] MODE_RESTART = 2'd2;
  localparam int TAP_COUNT = PHASES * TAPS;

  // error part: cycle U + n has error_count n, up to 51
  logic [5:0] error_count;
  logic [1:0] mode;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_count <= '0;
    end else if (update_start) begin
      error_count <= 6'd1;
    end else if (error_count != 6'd0 && error_count != 6'd51) begin
      error_count <= error_count + 6'd1;
    end else begin
      error_count <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (update_start) begin
      mode <= update_mode;
    end
  end

  // tap steps: cycle U + n has step_count n, from 52 to 76
  logic [6:0] step_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_count <= '0;
    end else if (error_count == 6'd51 && mode == MODE_UPDATE) begin
      step_count <= 7'd52;
    end else if (step_count != 7'd0 && step_count != 7'd76) begin
      step_count <= step_count + 7'd1;
    end else begin
      step_count <= '0;
    end
  end

  logic updating;
  logic restarting;

  assign updating = error_count != 6'd0 && mode == MODE_UPDATE;
  assign restarting = error_count != 6'd0 && mode == MODE_RESTART;

  // read index, one cycle ahead of its use
  always_ff @(posedge clk) begin
    if (updating && error_count >= 6'd14 && error_count <= 6'd33) begin
      tap_read_index <= TAP_INDEX_BITS'(error_count - 6'd14);
    end else if (step_count >= 7'd53 && step_count <= 7'd72) begin
      tap_read_index <= TAP_INDEX_BITS'(step_count - 7'd53);
    end
  end

  // final gains, phase 1 held until phase 0 is done
  logic signed [23:0] held_gain [TAPS];

  always_ff @(posedge clk) begin
    if (gain_valid[1]) begin
      held_gain[gain_row[1]] <= gain_value[1];
    end
  end

  // root shifts of column 0 and the errors
  logic [3:0]         root_exponent [PHASES];
  logic signed [23:0] error [PHASES];
  logic signed [23:0] scaled_error [PHASES];

  always_ff @(posedge clk) begin
    if (root_valid) begin
      root_exponent[root_phase] <= root_shift;
    end
  end

  // one multiplier for w * x, e * y and g * q, with operands loaded a cycle ahead
  logic signed [23:0] operand_a;
  logic signed [23:0] operand_b;
  logic               use_read;
  logic signed [23:0] factor_a;
  logic signed [36:0] partial_low;
  logic signed [35:0] partial_high;
  logic signed [47:0] result;

  always_ff @(posedge clk) begin
    use_read <= updating && error_count >= 6'd15 && error_count <= 6'd34;
  end

  always_ff @(posedge clk) begin
    if (step_count >= 7'd52 && step_count <= 7'd61) begin
      operand_a <= gain_value[0];
      operand_b <= scaled_error[0];
    end else if (step_count >= 7'd62 && step_count <= 7'd71) begin
      operand_a <= held_gain[4'(step_count - 7'd62)];
      operand_b <= scaled_error[1];
    end else if (root_valid) begin
      operand_a <= error[root_phase];
      operand_b <= 24'({1'b0, root_mantissa});
    end else begin
      operand_b <= 24'($signed(current_sample[tap_read_index*SAMPLE_BITS +: SAMPLE_BITS]));
    end
  end

  assign factor_a = use_read ? 24'($signed(tap_read_data)) : operand_a;

  always_ff @(posedge clk) begin
    partial_low <= factor_a * $signed({1'b0, operand_b[11:0]});
    partial_high <= factor_a * $signed(operand_b[23:12]);
  end

  always_ff @(posedge clk) begin
    result <= 48'(partial_low) + (48'(partial_high) <<< 12);
  end

  // a priori error: d - w^T x, rounded once to 2^-16
  logic signed [41:0] accumulator;
  logic               first_term;
  logic               error_phase;

  assign first_term = error_count == 6'd18 || error_count == 6'd28;
  assign error_phase = error_count >= 6'd28;

  always_ff @(posedge clk) begin
    if (updating && error_count >= 6'd18 && error_count <= 6'd37) begin
      if (first_term) begin
        accumulator <= (42'($signed(desired[error_phase*SAMPLE_BITS +: SAMPLE_BITS])) <<< 16) + 42'sd16384 - 42'(result);
      end else begin
        accumulator <= accumulator - 42'(result);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (updating && (error_count == 6'd28 || error_count == 6'd38)) begin
      error[error_count == 6'd38] <= accumulator[38:15];
    end
  end

  // scaled error q = e * y * 2^-E
  logic        scale_select;
  logic [4:0]  scale_shift;
  logic signed [47:0] scale_half;

  assign scale_select = error_count == 6'd46;
  assign scale_shift = 5'd19 + 5'(root_exponent[scale_select]);
  assign scale_half = result >>> scale_shift;

  always_ff @(posedge clk) begin
    if (updating && (error_count == 6'd45 || error_count == 6'd46)) begin
      scaled_error[scale_select] <= 24'((scale_half + 48'sd1) >>> 1);
    end
  end

  // tap step and saturation
  logic signed [31:0] step_sum;
  logic               step_high;
  logic               step_low;
  logic               step_write;

  assign step_sum = 32'($signed(tap_read_data)) + 32'((result + 48'sd65536) >>> 17);
  assign step_high = step_sum > 32'sd524287;
  assign step_low = step_sum < -32'sd524288;
  assign step_write = step_count >= 7'd55 && step_count <= 7'd74;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_write <= 1'b0;
    end else begin
      tap_write <= step_write || (update_start && update_mode == MODE_RESTART) || (restarting && error_count <= 6'd19);
    end
  end

  always_ff @(posedge clk) begin
    if (step_write) begin
      tap_write_index <= TAP_INDEX_BITS'(step_count - 7'd55);
      if (step_high) begin
        tap_write_data <= 20'h7FFFF;
      end else if (step_low) begin
        tap_write_data <= 20'h80000;
      end else begin
        tap_write_data <= step_sum[19:0];
      end
    end else if (update_start) begin
      tap_write_index <= '0;
      tap_write_data <= '0;
    end else begin
      tap_write_index <= TAP_INDEX_BITS'(error_count);
      tap_write_data <= '0;
    end
  end

  // done after the last write of the update, with its saturation
  logic saturated_sticky;

  always_ff @(posedge clk) begin
    if (step_count == 7'd55) begin
      saturated_sticky <= step_high || step_low;
    end else if (step_write) begin
      saturated_sticky <= saturated_sticky || step_high || step_low;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= step_count == 7'd75 || (restarting && error_count == 6'd20);
    end
  end

  always_ff @(posedge clk) begin
    saturated <= step_count == 7'd75 && saturated_sticky;
  end

`ifndef SYNTHESIS
  // checks from the first reset on, since state before it is random from power-up
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // gains of column 0 in their hand-over slots
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    step_count >= 7'd52 && step_count <= 7'd61 |-> gain_valid[0] && gain_row[0] == 4'(step_count - 7'd52));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    step_count >= 7'd53 && step_count <= 7'd62 |-> gain_valid[1] && gain_row[1] == 4'(step_count - 7'd53));
`endif

endmodule
