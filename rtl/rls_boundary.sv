module rls_boundary
  import rls_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic [ENTRY_BITS-1:0]             beta,

  // column products from the rotators
  input  logic [ROTATORS-1:0]               sum_valid,
  input  logic [ROTATORS-1:0][3:0]          sum_column,
  input  logic [ROTATORS-1:0][23:0]         sum_value,

  // column starts from the sequencer
  input  logic                              start_valid,
  input  logic                              start_phase,
  input  logic [3:0]                        start_column,

  // rotation pair
  output logic                              coef_valid,
  output logic                              coef_phase,
  output logic [3:0]                        coef_column,
  output logic [ENTRY_BITS-1:0]             coef_cos_beta,
  output logic [ENTRY_BITS-1:0]             coef_sin,
  output logic [ENTRY_BITS-1:0]             coef_cos,
  output logic [ENTRY_BITS-1:0]             coef_sin_beta,
  output logic                              coef_saturated,

  // root of column 0, for the tap update
  output logic                              root_valid,
  output logic                              root_phase,
  output logic [20:0]                       root_mantissa,
  output logic [3:0]                        root_shift
);

  localparam int LATENCY = 28;
  localparam logic [21:0] THREE = 22'd3145728;

  function automatic logic [10:0] root_table(input logic [6:0] k);
    case (k)
      7'd32: root_table = 11'd1024;
      7'd33: root_table = 11'd1008;
      7'd34: root_table = 11'd993;
      7'd35: root_table = 11'd979;
      7'd36: root_table = 11'd965;
      7'd37: root_table = 11'd952;
      7'd38: root_table = 11'd940;
      7'd39: root_table = 11'd928;
      7'd40: root_table = 11'd916;
      7'd41: root_table = 11'd905;
      7'd42: root_table = 11'd894;
      7'd43: root_table = 11'd883;
      7'd44: root_table = 11'd873;
      7'd45: root_table = 11'd864;
      7'd46: root_table = 11'd854;
      7'd47: root_table = 11'd845;
      7'd48: root_table = 11'd836;
      7'd49: root_table = 11'd828;
      7'd50: root_table = 11'd819;
      7'd51: root_table = 11'd811;
      7'd52: root_table = 11'd803;
      7'd53: root_table = 11'd796;
      7'd54: root_table = 11'd788;
      7'd55: root_table = 11'd781;
      7'd56: root_table = 11'd774;
      7'd57: root_table = 11'd767;
      7'd58: root_table = 11'd761;
      7'd59: root_table = 11'd754;
      7'd60: root_table = 11'd748;
      7'd61: root_table = 11'd742;
      7'd62: root_table = 11'd736;
      7'd63: root_table = 11'd730;
      7'd64: root_table = 11'd724;
      7'd65: root_table = 11'd718;
      7'd66: root_table = 11'd713;
      7'd67: root_table = 11'd708;
      7'd68: root_table = 11'd702;
      7'd69: root_table = 11'd697;
      7'd70: root_table = 11'd692;
      7'd71: root_table = 11'd687;
      7'd72: root_table = 11'd683;
      7'd73: root_table = 11'd678;
      7'd74: root_table = 11'd673;
      7'd75: root_table = 11'd669;
      7'd76: root_table = 11'd664;
      7'd77: root_table = 11'd660;
      7'd78: root_table = 11'd656;
      7'd79: root_table = 11'd652;
      7'd80: root_table = 11'd648;
      7'd81: root_table = 11'd644;
      7'd82: root_table = 11'd640;
      7'd83: root_table = 11'd636;
      7'd84: root_table = 11'd632;
      7'd85: root_table = 11'd628;
      7'd86: root_table = 11'd625;
      7'd87: root_table = 11'd621;
      7'd88: root_table = 11'd617;
      7'd89: root_table = 11'd614;
      7'd90: root_table = 11'd611;
      7'd91: root_table = 11'd607;
      7'd92: root_table = 11'd604;
      7'd93: root_table = 11'd601;
      7'd94: root_table = 11'd597;
      7'd95: root_table = 11'd594;
      7'd96: root_table = 11'd591;
      7'd97: root_table = 11'd588;
      7'd98: root_table = 11'd585;
      7'd99: root_table = 11'd582;
      7'd100: root_table = 11'd579;
      7'd101: root_table = 11'd576;
      7'd102: root_table = 11'd574;
      7'd103: root_table = 11'd571;
      7'd104: root_table = 11'd568;
      7'd105: root_table = 11'd565;
      7'd106: root_table = 11'd563;
      7'd107: root_table = 11'd560;
      7'd108: root_table = 11'd557;
      7'd109: root_table = 11'd555;
      7'd110: root_table = 11'd552;
      7'd111: root_table = 11'd550;
      7'd112: root_table = 11'd547;
      7'd113: root_table = 11'd545;
      7'd114: root_table = 11'd543;
      7'd115: root_table = 11'd540;
      7'd116: root_table = 11'd538;
      7'd117: root_table = 11'd536;
      7'd118: root_table = 11'd533;
      7'd119: root_table = 11'd531;
      7'd120: root_table = 11'd529;
      7'd121: root_table = 11'd527;
      7'd122: root_table = 11'd524;
      7'd123: root_table = 11'd522;
      7'd124: root_table = 11'd520;
      7'd125: root_table = 11'd518;
      7'd126: root_table = 11'd516;
      7'd127: root_table = 11'd514;
      default: root_table = 11'd0;
    endcase
  endfunction

  // column products, ten a phase, one clock gate an entry
  // Registers whose elements load on different gated clocks are packed arrays, since an unpacked
  // array with a write clock an element reads as one memory in some tools.
  logic [0:PHASES-1][0:TAPS-1][23:0] product_store;

  for (genvar p = 0; p < PHASES; p++) begin : g_store_phase
    for (genvar c = 0; c < TAPS; c++) begin : g_store
      logic store_load;
      logic store_clk;

      assign store_load = sum_valid[p] && sum_column[p] == 4'(c);

      rls_clock_gate u_gate (
        .clk       (clk),
        .enable    (store_load),
        .scan_en   (scan_en),
        .gated_clk (store_clk)
      );

      always_ff @(posedge store_clk) begin
        product_store[p][c] <= sum_value[p];
      end
    end
  end

  // tags along the pipeline
  logic       valid [1:LATENCY];
  logic [1:LATENCY]      phase;
  logic [1:LATENCY][3:0] column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 1; k <= LATENCY; k++) begin
        valid[k] <= 1'b0;
      end
    end else begin
      valid[1] <= start_valid;
      for (int k = 2; k <= LATENCY; k++) begin
        valid[k] <= valid[k-1];
      end
    end
  end

  // stage clocks: stage k loads only behind a valid tag, so an idle stage holds its value
  logic stage_load [1:LATENCY];
  logic stage_clk [1:LATENCY];

  assign stage_load[1] = start_valid;

  for (genvar k = 2; k <= LATENCY; k++) begin : g_stage_load
    assign stage_load[k] = valid[k-1];
  end

  for (genvar k = 1; k <= LATENCY; k++) begin : g_stage
    rls_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_load[k]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[k])
    );
  end

  always_ff @(posedge stage_clk[1]) begin
    phase[1] <= start_phase;
    column[1] <= start_column;
  end

  for (genvar k = 2; k <= LATENCY; k++) begin : g_tag
    always_ff @(posedge stage_clk[k]) begin
      phase[k] <= phase[k-1];
      column[k] <= column[k-1];
    end
  end

  // stored product
  logic signed [23:0] product;

  always_ff @(posedge stage_clk[1]) begin
    product <= product_store[start_phase][start_column];
  end

  // local copies of beta, which is constant over a frame, to keep its fan-out off the product paths
  logic [ENTRY_BITS-1:0] beta_projection;
  logic [ENTRY_BITS-1:0] beta_pair;

  always_ff @(posedge stage_clk[1]) begin
    beta_projection <= beta;
  end

  always_ff @(posedge stage_clk[25]) begin
    beta_pair <= beta;
  end

  // projection a = beta * u
  logic signed [33:0] beta_low;
  logic signed [32:0] beta_high;
  logic [3:22][24:0] projection;
  logic signed [45:0] beta_sum;

  always_ff @(posedge stage_clk[2]) begin
    beta_low <= $signed({1'b0, beta_projection}) * $signed({1'b0, product[11:0]});
    beta_high <= $signed({1'b0, beta_projection}) * $signed(product[23:12]);
  end

  assign beta_sum = 46'(beta_low) + (46'(beta_high) <<< 12) + 46'sd262144;

  always_ff @(posedge stage_clk[3]) begin
    projection[3] <= beta_sum[43:19];
  end

  for (genvar k = 4; k <= 22; k++) begin : g_projection
    always_ff @(posedge stage_clk[k]) begin
      projection[k] <= projection[k-1];
    end
  end

  // square of the projection, rounded to 2^-24
  logic signed [38:0] square_low;
  logic signed [37:0] square_high;
  logic [47:0] square_sum;
  logic [39:0] square;

  always_ff @(posedge stage_clk[4]) begin
    square_low <= $signed(projection[3]) * $signed({1'b0, projection[3][12:0]});
    square_high <= $signed(projection[3]) * $signed(projection[3][24:13]);
  end

  assign square_sum = 48'(square_low) + (48'(square_high) <<< 13) + 48'd128;

  always_ff @(posedge stage_clk[5]) begin
    square <= square_sum[47:8];
  end

  // sum of squares, from 1.0 at column 9
  logic [0:PHASES-1][43:0] squares;
  logic [43:0] squares_next;
  logic [43:0] squares_total;

  assign squares_next = (column[5] == 4'(TAPS - 1) ? 44'd16777216 : squares[phase[5]]) + 44'(square);

  for (genvar p = 0; p < PHASES; p++) begin : g_squares
    logic squares_load;
    logic squares_clk;

    assign squares_load = valid[5] && phase[5] == 1'(p);

    rls_clock_gate u_gate (
      .clk       (clk),
      .enable    (squares_load),
      .scan_en   (scan_en),
      .gated_clk (squares_clk)
    );

    always_ff @(posedge squares_clk) begin
      squares[p] <= squares_next;
    end
  end

  always_ff @(posedge stage_clk[6]) begin
    squares_total <= squares_next;
  end

  // even shift: E = (msb - 24) / 2
  logic [43:0] squares_held;
  logic [7:24][3:0] shift;
  logic [3:0]  shift_found;

  always_comb begin
    shift_found = '0;
    for (int k = 0; k < 9; k++) begin
      if ((squares_total >> (26 + 2*k)) != '0) begin
        shift_found = 4'(k + 1);
      end
    end
  end

  always_ff @(posedge stage_clk[7]) begin
    squares_held <= squares_total;
    shift[7] <= shift_found;
  end

  for (genvar k = 8; k <= 24; k++) begin : g_shift
    always_ff @(posedge stage_clk[k]) begin
      shift[k] <= shift[k-1];
    end
  end

  // mantissa M in [2^20, 2^22)
  logic [8:22][21:0] mantissa;
  logic [43:0] shifted;

  assign shifted = squares_held >> (2 * shift[7] + 4);

  always_ff @(posedge stage_clk[8]) begin
    mantissa[8] <= shifted[21:0];
  end

  for (genvar k = 9; k <= 22; k++) begin : g_mantissa
    always_ff @(posedge stage_clk[k]) begin
      mantissa[k] <= mantissa[k-1];
    end
  end

  // table estimate
  logic [9:13][10:0] estimate;
  logic [21:0] estimate_square;

  always_ff @(posedge stage_clk[9]) begin
    estimate[9] <= root_table(mantissa[8][21:15]);
  end

  for (genvar k = 10; k <= 13; k++) begin : g_estimate
    always_ff @(posedge stage_clk[k]) begin
      estimate[k] <= estimate[k-1];
    end
  end

  always_ff @(posedge stage_clk[10]) begin
    estimate_square <= estimate[9] * estimate[9];
  end

  // first Newton step
  logic [32:0] first_low;
  logic [32:0] first_high;
  logic [43:0] first_sum;
  logic [21:0] first_scale;
  logic [21:0] first_factor;
  logic [22:0] refine_low;
  logic [21:0] refine_high;
  logic [33:0] refine_sum;
  logic [15:20][20:0] refined;

  always_ff @(posedge stage_clk[11]) begin
    first_low <= mantissa[10] * estimate_square[10:0];
    first_high <= mantissa[10] * estimate_square[21:11];
  end

  assign first_sum = 44'(first_low) + (44'(first_high) << 11) + 44'd524288;

  always_ff @(posedge stage_clk[12]) begin
    first_scale <= first_sum[41:20];
  end

  always_ff @(posedge stage_clk[13]) begin
    first_factor <= THREE - first_scale;
  end

  always_ff @(posedge stage_clk[14]) begin
    refine_low <= estimate[13] * first_factor[10:0];
    refine_high <= estimate[13] * first_factor[21:11];
  end

  assign refine_sum = 34'(refine_low) + (34'(refine_high) << 11) + 34'd1024;

  always_ff @(posedge stage_clk[15]) begin
    refined[15] <= refine_sum[31:11];
  end

  for (genvar k = 16; k <= 20; k++) begin : g_refined
    always_ff @(posedge stage_clk[k]) begin
      refined[k] <= refined[k-1];
    end
  end

  // second Newton step
  logic [31:0] refined_low;
  logic [30:0] refined_high;
  logic [42:0] refined_sum;
  logic [21:0] refined_square;
  logic [32:0] second_low;
  logic [32:0] second_high;
  logic [43:0] second_sum;
  logic [21:0] second_scale;
  logic [21:0] second_factor;
  logic [31:0] root_low;
  logic [31:0] root_high;
  logic [43:0] root_sum;
  logic [20:0] root [22:22];

  always_ff @(posedge stage_clk[16]) begin
    refined_low <= refined[15] * refined[15][10:0];
    refined_high <= refined[15] * refined[15][20:11];
  end

  assign refined_sum = 43'(refined_low) + (43'(refined_high) << 11) + 43'd524288;

  always_ff @(posedge stage_clk[17]) begin
    refined_square <= refined_sum[41:20];
  end

  always_ff @(posedge stage_clk[18]) begin
    second_low <= mantissa[17] * refined_square[10:0];
    second_high <= mantissa[17] * refined_square[21:11];
  end

  assign second_sum = 44'(second_low) + (44'(second_high) << 11) + 44'd524288;

  always_ff @(posedge stage_clk[19]) begin
    second_scale <= second_sum[41:20];
  end

  always_ff @(posedge stage_clk[20]) begin
    second_factor <= THREE - second_scale;
  end

  always_ff @(posedge stage_clk[21]) begin
    root_low <= refined[20] * second_factor[10:0];
    root_high <= refined[20] * second_factor[21:11];
  end

  assign root_sum = 44'(root_low) + (44'(root_high) << 11) + 44'd1048576;

  always_ff @(posedge stage_clk[22]) begin
    root[22] <= root_sum[41:21];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_valid <= 1'b0;
    end else begin
      root_valid <= valid[21] && column[21] == 4'd0;
    end
  end

  assign root_phase = phase[22];
  assign root_mantissa = root[22];
  assign root_shift = shift[22];

  // square-root mantissa m, cosine and sine
  logic [0:PHASES-1][21:0] previous_root;
  logic [0:PHASES-1][3:0]  previous_shift;
  logic [21:0] chain_root;
  logic [32:0] norm_low;
  logic [31:0] norm_high;
  logic [32:0] cosine_low;
  logic [31:0] cosine_high;
  logic signed [36:0] sine_low;
  logic signed [35:0] sine_high;
  logic [42:0] norm_product;
  logic [42:0] cosine_product;
  logic signed [45:0] sine_product;
  logic [42:0] norm_sum;
  logic [3:0]  chain_shift;
  logic [4:0]  cosine_shift;
  logic [4:0]  sine_shift;
  logic [42:0] cosine_half;
  logic signed [45:0] sine_half;
  logic [19:0] cosine;
  logic signed [19:0] sine;

  assign chain_root = column[22] == 4'(TAPS - 1) ? 22'd1048576 : previous_root[phase[22]];

  always_ff @(posedge stage_clk[23]) begin
    norm_low <= mantissa[22] * root[22][10:0];
    norm_high <= mantissa[22] * root[22][20:11];
    cosine_low <= chain_root * root[22][10:0];
    cosine_high <= chain_root * root[22][20:11];
    sine_low <= $signed(projection[22]) * $signed({1'b0, root[22][10:0]});
    sine_high <= $signed(projection[22]) * $signed({1'b0, root[22][20:11]});
  end

  always_ff @(posedge stage_clk[24]) begin
    norm_product <= 43'(norm_low) + (43'(norm_high) << 11);
    cosine_product <= 43'(cosine_low) + (43'(cosine_high) << 11);
    sine_product <= 46'(sine_low) + (46'(sine_high) <<< 11);
  end

  assign norm_sum = norm_product + 43'd524288;

  for (genvar p = 0; p < PHASES; p++) begin : g_previous
    logic previous_load;
    logic previous_clk;

    assign previous_load = valid[24] && phase[24] == 1'(p);

    rls_clock_gate u_gate (
      .clk       (clk),
      .enable    (previous_load),
      .scan_en   (scan_en),
      .gated_clk (previous_clk)
    );

    always_ff @(posedge previous_clk) begin
      previous_root[p] <= norm_sum[41:20];
      previous_shift[p] <= shift[24];
    end
  end

  // rounded shifts: one bit short of the full shift, then add one and halve
  assign chain_shift = column[24] == 4'(TAPS - 1) ? 4'd0 : previous_shift[phase[24]];
  assign cosine_shift = 5'd20 + 5'(shift[24]) - 5'(chain_shift);
  assign sine_shift = 5'd17 + 5'(shift[24]);
  assign cosine_half = cosine_product >> cosine_shift;
  assign sine_half = sine_product >>> sine_shift;

  always_ff @(posedge stage_clk[25]) begin
    cosine <= 20'((cosine_half + 43'd1) >> 1);
    sine <= 20'((sine_half + 46'sd1) >>> 1);
  end

  // pair scaled by beta, saturated
  logic [30:0] cos_beta_low;
  logic [29:0] cos_beta_high;
  logic signed [31:0] sin_beta_low;
  logic signed [30:0] sin_beta_high;
  logic [39:0] cos_beta_sum;
  logic signed [40:0] sin_beta_sum;
  logic [20:0] cos_beta_wide;
  logic signed [21:0] sin_beta_wide;
  logic [26:27][19:0] cosine_held;
  logic [26:27][19:0] sine_held;

  always_ff @(posedge stage_clk[26]) begin
    cos_beta_low <= cosine * beta_pair[10:0];
    cos_beta_high <= cosine * beta_pair[19:11];
    sin_beta_low <= sine * $signed({1'b0, beta_pair[10:0]});
    sin_beta_high <= sine * $signed({1'b0, beta_pair[19:11]});
    cosine_held[26] <= cosine;
    sine_held[26] <= sine;
  end

  assign cos_beta_sum = 40'(cos_beta_low) + (40'(cos_beta_high) << 11) + 40'd262144;
  assign sin_beta_sum = 41'(sin_beta_low) + (41'(sin_beta_high) <<< 11) + 41'sd262144;

  always_ff @(posedge stage_clk[27]) begin
    cos_beta_wide <= cos_beta_sum[39:19];
    sin_beta_wide <= sin_beta_sum[40:19];
    cosine_held[27] <= cosine_held[26];
    sine_held[27] <= sine_held[26];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_valid <= 1'b0;
    end else begin
      coef_valid <= valid[27];
    end
  end

  always_ff @(posedge stage_clk[28]) begin
    coef_phase <= phase[27];
    coef_column <= column[27];
    coef_cos <= cosine_held[27];
    coef_sin <= sine_held[27];
    coef_cos_beta <= cos_beta_wide[20] ? 20'hFFFFF : cos_beta_wide[19:0];
    if (sin_beta_wide > 22'sd524287) begin
      coef_sin_beta <= 20'h7FFFF;
    end else if (sin_beta_wide < -22'sd524288) begin
      coef_sin_beta <= 20'h80000;
    end else begin
      coef_sin_beta <= sin_beta_wide[19:0];
    end
    coef_saturated <= cos_beta_wide[20] || sin_beta_wide > 22'sd524287 || sin_beta_wide < -22'sd524288;
  end

endmodule
