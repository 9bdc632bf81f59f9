power-attempt-1: clock gates on the boundary unit and the rotators, at placement
================================================================================

Release 1.0 clocks 6,822 of the tile's 9,422 registers in every cycle, and register clocking is the largest class of the tile's power (8.22 of 22.81 mW, release-1.0-power). The boundary unit alone takes 3.86 mW of it, although its valid tags are high in only 33.5% of the workload's cycles, so most of its registers load invalid data in two cycles out of three. The rotators' tags are high in 92.6% of the cycles, and only their registers that already load under an enable are idle most of the time.

Change
------

The change was made in a scratch copy of the RTL of 8bdc97e (the RTL is the same at 483ab63) and is not in the repository. It adds 76 clock gates, each an instance of the clock gate wrapper with its test enable on ``scan_en``:

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Enable
     - Register bits behind them
   * - boundary, pipeline stages 1 to 28
     - 28
     - the valid tag of the data that enters the stage (``start_valid`` for stage 1, ``valid[k-1]`` for stage k)
     - 2,551, every data register and tag of the stage, and the local copies of beta with the stage that reads them
   * - boundary, product store
     - 20
     - ``sum_valid`` and ``sum_column`` of the entry
     - 480
   * - boundary, squares and previous root
     - 4
     - ``valid[5]`` and ``valid[24]`` with the phase
     - 140
   * - rotators, rotation pair
     - 2
     - ``load_pair``
     - 162
   * - rotators, gain rows
     - 20
     - ``valid[3]``, update mode and the row
     - 480
   * - rotators, final gain
     - 2
     - ``column[3] == 0``
     - 52

With the factor file's 2,600, 6,465 of the 9,425 registers (68.6%) now sit behind gates, against 27.6%. Registers with a reset (the valid tags, ``root_valid``, ``coef_valid``, ``write_enable``, ``saturated``, ``sum_valid`` and ``gain_valid``) stay on the free clock, and so do the rotators' pipeline and accumulator. The design review's rows P1 to P8 give the cases that were worked through. The RTL difference against 8bdc97e is given in the appendix.

Method
------

Both layouts were taken to placement by the project's flow, the release's from the release build and the change's with ``make synth-tile`` and ``make place-tile`` on 2 threads. Each placed database was written out as a netlist with the placement's wire estimate as SPEF. The power session of ``make power-breakdown`` then ran on each, at TT with the same libraries and port environment, with one difference: the clock is ideal at placement, so its transition at every register was set to 23.6 ps, the mean at the register clock pins of the release's routed tile at TT, instead of being propagated through a tree.

The activity of each design comes from its own workload run of the tile bench (``+test=workload``, 42.8 us). A probe in a copy of the tile's RTL counted the transitions and the high time of every register and every clock gate output, by the register names of the placed netlist. The session was given these for every register output, register clock pin and gate output, and the bench's ports as the release's sign-off run saw them. All other pins take the timer's propagated activity. On the release, the probe's register activity agrees with sign-off's netlist run within 1% on 9,120 of 9,422 registers, and the sums of their transition densities agree (1,162.4 per ns against 1,162.4).

The register clocking figures therefore rest on simulated activity and are comparable with sign-off's: the release's placed tile gives 8.25 mW against sign-off's 8.22 mW. The propagated groups are not. The timer's propagation ignores the correlation of the multiplier trees' inputs and gives 35.3 mW of logic on the release against 7.21 mW in sign-off, so those rows show only that both designs were treated alike.

Results
-------

.. list-table:: rls_tile at placement, TT, workload activity (mW)
   :header-rows: 1

   * - Group
     - release-1.0
     - power-attempt-1
     - Change
   * - Register clocking, boundary unit
     - 3.870
     - 1.104
     - -2.766
   * - Register clocking, rotators
     - 2.698
     - 1.976
     - -0.722
   * - Register clocking, factor file
     - 0.164
     - 0.163
     - -0.001
   * - Register clocking, the rest
     - 1.518
     - 1.516
     - -0.002
   * - Register clocking, total
     - 8.250
     - 4.759
     - -3.491
   * - Clock gates (130 and 206)
     - 0.073
     - 0.504
     - +0.431
   * - Register data, propagated inputs
     - 6.022
     - 6.923
     - +0.901
   * - Logic, propagated
     - 35.320
     - 35.855
     - +0.535
   * - Leakage
     - 0.067
     - 0.075
     - +0.008
   * - Total of the session
     - 49.732
     - 48.116
     - -1.616

Register clocking falls by 3.49 mW and the gates add 0.43 mW, a net 3.06 mW. Taken from sign-off's 22.81 mW, this gives about 19.75 mW for the tile, against the 20.5 mW that release 1.1 must reach. Eight tiles would save 24.5 mW, which would take the block from 234.8 to about 210.3 mW, against its 211 mW, before any SRAM clock gate. That estimate leaves out three effects that this run cannot measure: the tree buffers behind the new gates, which stop with their registers (the boundary alone has 1.22 mW of tree of its own), the logic and register inputs fed by registers that now hold their value in idle cycles (the registers' output transitions fall from 1,162.4 to 1,059.9 per ns), and the removed load multiplexers, whose inputs now drive the register inputs directly. The propagated rows rise by 1.44 mW, but that figure rests on the propagation and not on the simulation.

.. list-table:: Synthesis and placement (timing at SS with ideal clocks)
   :header-rows: 1

   * - Figure
     - release-1.0
     - power-attempt-1
   * - Synthesized cells / area (um2)
     - 42,931 / 6,712.3
     - 41,654 / 6,598.9
   * - Synthesis worst slack (ps, before repair)
     - -114.5
     - -156.7
   * - Placed instances / cell area (um2)
     - 47,262 / 7,702.2
     - 45,996 / 7,576.2
   * - Utilization of the core
     - 67.7%
     - 66.6%
   * - Setup WNS after placement repair (ps)
     - +22.1
     - +20.7
   * - Cells resized by placement repair
     - 88
     - 12,074
   * - SLVT cells of the placed netlist
     - 4,807 of 45,525 (10.56%)
     - 6,229 of 45,029 (13.83%)

The tile bench passes all six runs on the changed RTL (``make sim-tile``, ``FIGURE update_cycles`` 59 in each), and the four-state check of the tile's control outputs after reset passes (``make check-xprop-tile``: 7 control outputs known in all 399 cycles from cycle 2 after reset).

Failed or open
--------------

The SLVT share of the placed tile rose from 10.56% to 13.83%. Eight such tiles would take the block above the 12.3% SLVT share that release 1.1 must keep, unless the tree and routing brought it down. Synthesis of the changed RTL ended 42 ps further from the clock. Its latest path now runs from the rotator's gain sum into the gain rows and the final gain (``gain[0][13]``, ``gain_value[13]``), whose load multiplexers are gone, and the last adder bit drives eleven register inputs at 259 ps of slew. Placement started at -56.5 ps against -27.6 ps, and its repair resized 12,074 cells against 88. A second attempt must first restore that path (a buffer or a duplicated sum ahead of the gain rows) before the gating can be judged on its Vt mix.

A simulation of the placed netlists themselves gave no usable activity. The simulator's waveform writers stopped with an internal error on the tile bench. A counter on every net of each placed netlist, run zero-delay with the kit's cell models, failed the workload run at its first result (cycle 15,043, every tap of result 0 wrong) on the release's netlist as well as on the change's, so the fault lies in that set-up and not in the change, and neither run was used. The logic and register input groups therefore rest on propagation.

Not run: the clock tree, routing and sign-off of the change, its hold repair and clock gating checks, the equivalence check, the scan shift simulation, the top-level bench and the top's layout with the new tile views. The tree's insertion delay behind the new gates, and with it the top's balancing of the tile clock pins, is unknown. The SRAM clock gates of review rows P9 to P15 were reviewed only, and no RTL was written for them. The simulator warns that ``phase``, ``column``, ``projection`` and ``product_store`` in the boundary are driven from several always blocks with different clocks (one element each), which is a style warning only, since no element has two drivers.

Appendix: RTL difference
------------------------

.. code-block:: diff

   diff --git a/rtl/rls_boundary.sv b/rtl/rls_boundary.sv
   index ffac721..4cba6f3 100644
   --- a/rtl/rls_boundary.sv
   +++ b/rtl/rls_boundary.sv
   @@ -3,6 +3,7 @@ module rls_boundary
    (
      input  logic                              clk,
      input  logic                              rst_n,
   +  input  logic                              scan_en,
    
      input  logic [ENTRY_BITS-1:0]             beta,
    
   @@ -138,13 +139,25 @@ module rls_boundary
        endcase
      endfunction
    
   -  // column products, ten a phase
   +  // column products, ten a phase, one clock gate an entry
      logic signed [23:0] product_store [PHASES][TAPS];
    
   -  always_ff @(posedge clk) begin
   -    for (int p = 0; p < PHASES; p++) begin
   -      if (sum_valid[p]) begin
   -        product_store[p][sum_column[p]] <= sum_value[p];
   +  for (genvar p = 0; p < PHASES; p++) begin : g_store_phase
   +    for (genvar c = 0; c < TAPS; c++) begin : g_store
   +      logic store_load;
   +      logic store_clk;
   +
   +      assign store_load = sum_valid[p] && sum_column[p] == 4'(c);
   +
   +      rls_clock_gate u_gate (
   +        .clk       (clk),
   +        .enable    (store_load),
   +        .scan_en   (scan_en),
   +        .gated_clk (store_clk)
   +      );
   +
   +      always_ff @(posedge store_clk) begin
   +        product_store[p][c] <= sum_value[p];
          end
        end
      end
   @@ -167,10 +180,32 @@ module rls_boundary
        end
      end
    
   -  always_ff @(posedge clk) begin
   +  // stage clocks: stage k loads only behind a valid tag, so an idle stage holds its value
   +  logic stage_load [1:LATENCY];
   +  logic stage_clk [1:LATENCY];
   +
   +  assign stage_load[1] = start_valid;
   +
   +  for (genvar k = 2; k <= LATENCY; k++) begin : g_stage_load
   +    assign stage_load[k] = valid[k-1];
   +  end
   +
   +  for (genvar k = 1; k <= LATENCY; k++) begin : g_stage
   +    rls_clock_gate u_gate (
   +      .clk       (clk),
   +      .enable    (stage_load[k]),
   +      .scan_en   (scan_en),
   +      .gated_clk (stage_clk[k])
   +    );
   +  end
   +
   +  always_ff @(posedge stage_clk[1]) begin
        phase[1] <= start_phase;
        column[1] <= start_column;
   -    for (int k = 2; k <= LATENCY; k++) begin
   +  end
   +
   +  for (genvar k = 2; k <= LATENCY; k++) begin : g_tag
   +    always_ff @(posedge stage_clk[k]) begin
          phase[k] <= phase[k-1];
          column[k] <= column[k-1];
        end
   @@ -179,7 +214,7 @@ module rls_boundary
      // stored product
      logic signed [23:0] product;
    
   -  always_ff @(posedge clk) begin
   +  always_ff @(posedge stage_clk[1]) begin
        product <= product_store[start_phase][start_column];
      end
    
   @@ -187,8 +222,11 @@ module rls_boundary
      logic [ENTRY_BITS-1:0] beta_projection;
      logic [ENTRY_BITS-1:0] beta_pair;
    
   -  always_ff @(posedge clk) begin
   +  always_ff @(posedge stage_clk[1]) begin
        beta_projection <= beta;
   +  end
   +
   +  always_ff @(posedge stage_clk[25]) begin
        beta_pair <= beta;
      end
    
   @@ -198,16 +236,19 @@ module rls_boundary
      logic signed [24:0] projection [3:22];
      logic signed [45:0] beta_sum;
    
   -  always_ff @(posedge clk) begin
   +  always_ff @(posedge stage_clk[2]) begin
        beta_low <= $signed({1'b0, beta_projection}) * $signed({1'b0, product[11:0]});
        beta_high <= $signed({1'b0, beta_projection}) * $signed(product[23:12]);
      end
    
      assign beta_sum = 46'(beta_low) + (46'(beta_high) <<< 12) + 46'sd262144;
    
   -  always_ff @(posedge clk) begin
   +  always_ff @(posedge stage_clk[3]) begin
        projection[3] <= beta_sum[43:19];
   -    for (int k = 4; k <= 22; k++) begin
   +  end
   +
   +  for (genvar k = 4; k <= 22; k++) begin : g_projection
   +    always_ff @(posedge stage_clk[k]) begin
          projection[k] <= projection[k-1];
        end
      end
   @@ -218,14 +259,14 @@ module rls_boundary
      logic [47:0] square_sum;
      logic [39:0] square;
    
   -  always_ff @(posedge clk) begin
   +  always_ff @(posedge stage_clk[4]) begin
        square_low <= projection[3] * $signed({1'b0, projection[3][12:0]});
        square_high <= projection[3] * $signed(projection[3][24:13]);
      end
    
      assign square_sum = 48'(square_low) + (48'(square_high) <<< 13) + 48'd128;
    
   -  always_ff @(posedge clk) begin
   +  always_ff @(posedge stage_clk[5]) begin
        square <= square_sum[47:8];
      end
    
   @@ -236,13 +277,25 @@ module rls_boundary
    
      assign squares_next = (column[5] == 4'(TAPS - 1) ? 44'd16777216 : squares[phase[5]]) + 44'(square);
    
   -  always_ff @(posedge clk) begin
   -    if (valid[5]) begin
   -      squares[phase[5]] <= squares_next;
   +  for (genvar p = 0; p < PHASES; p++) begin : g_squares
   +    logic squares_load;
   +    logic squares_clk;
   +
   +    assign squares_load = valid[5] && phase[5] == 1'(p);
   +
   +    rls_clock_gate u_gate (
   +      .clk       (clk),
   +      .enable    (squares_load),
   +      .scan_en   (scan_en),
   +      .gated_clk (squares_clk)
   +    );
   +
   +    always_ff @(posedge squares_clk) begin
   +      squares[p] <= squares_next;
        end
      end
    
   -  always_ff @(posedge clk) begin
   +  always_ff @(posedge stage_clk[6]) begin
        squares_total <= squares_next;
      end
    
   @@ -260,10 +313,13 @@ module rls_boundary
        end
      end
    
   -  always_ff @(posedge clk) begin
   +  always_ff @(posedge stage_clk[7]) begin
        squares_held <= squares_total;
        shift[7] <= shift_found;
   -    for (int k = 8; k <= 24; k++) begin
   +  end
   +
   +  for (genvar k = 8; k <= 24; k++) begin : g_shift
   +    always_ff @(posedge stage_clk[k]) begin
          shift[k] <= shift[k-1];
        end
      end
   @@ -274,9 +330,12 @@ module rls_boundary
    
      assign shifted = squares_held >> (2 * shift[7] + 4);
    
   -  always_ff @(posedge clk) begin
   +  always_ff @(posedge stage_clk[8]) begin
        mantissa[8] <= shifted[21:0];
   -    for (int k = 9; k <= 22; k++) begin
   +  end
   +
   +  for (genvar k = 9; k <= 22; k++) begin : g_mantissa
   +    always_ff @(posedge stage_clk[k]) begin
          mantissa[k] <= mantissa[k-1];
        end
      end
   @@ -285,14 +344,17 @@ module rls_boundary
      logic [10:0] estimate [9:13];
      logic [21:0] estimate_square;
    
   -  always_ff @(posedge clk) begin
   +  always_ff @(posedge stage_clk[9]) begin
        estimate[9] <= root_table(mantissa[8][21:15]);
   -    for (int k = 10; k <= 13; k++) begin
   +  end
   +
   +  for (genvar k = 10; k <= 13; k++) begin : g_estimate
   +    always_ff @(posedge stage_clk[k]) begin
          estimate[k] <= estimate[k-1];
        end
      end
    
   -  always_ff @(posedge clk) begin
   +  always_ff @(posedge stage_clk[10]) begin
        estimate_square <= estimate[9] * estimate[9];
      end
    
   @@ -307,31 +369,34 @@ module rls_boundary
      logic [33:0] refine_sum;
      logic [20:0] refined [15:20];
    
   -  always_ff @(posedge clk) begin
   +  always_ff @(posedge stage_clk[11]) begin
        first_low <= mantissa[10] * estimate_square[10:0];
        first_high <= mantissa[10] * estimate_square[21:11];
      end
    
      assign first_sum = 44'(first_low) + (44'(first_high) << 11) + 44'd524288;
    
   -  always_ff @(posedge clk) begin
   +  always_ff @(posedge stage_clk[12]) begin
        first_scale <= first_sum[41:20];
      end
    
   -  always_ff @(posedge clk) begin
   +  always_ff @(posedge stage_clk[13]) begin
        first_factor <= THREE - first_scale;
      end
    
   -  always_ff @(posedge clk) begin
   +  always_ff @(posedge stage_clk[14]) begin
        refine_low <= estimate[13] * first_factor[10:0];
        refine_high <= estimate[13] * first_factor[21:11];
      end
    
      assign refine_sum = 34'(refine_low) + (34'(refine_high) << 11) + 34'd1024;
    
   -  always_ff @(posedge clk) begin
   +  always_ff @(posedge stage_clk[15]) begin
        refined[15] <= refine_sum[31:11];
   -    for (int k = 16; k <= 20; k++) begin
   +  end
   +
   +  for (genvar k = 16; k <= 20; k++) begin : g_refined
   +    always_ff @(posedge stage_clk[k]) begin
          refined[k] <= refined[k-1];
        end
      end
   @@ -351,40 +416,40 @@ module rls_boundary
      logic [43:0] root_sum;
      logic [20:0] root [22:22];
    
   -  always_ff @(posedge clk) begin
   +  always_ff @(posedge stage_clk[16]) begin
        refined_low <= refined[15] * refined[15][10:0];
        refined_high <= refined[15] * refined[15][20:11];
      end
    
      assign refined_sum = 43'(refined_low) + (43'(refined_high) << 11) + 43'd524288;
    
   -  always_ff @(posedge clk) begin
   +  always_ff @(posedge stage_clk[17]) begin
        refined_square <= refined_sum[41:20];
      end
    
   -  always_ff @(posedge clk) begin
   +  always_ff @(posedge stage_clk[18]) begin
        second_low <= mantissa[17] * refined_square[10:0];
        second_high <= mantissa[17] * refined_square[21:11];
      end
    
      assign second_sum = 44'(second_low) + (44'(second_high) << 11) + 44'd524288;
    
   -  always_ff @(posedge clk) begin
   +  always_ff @(posedge stage_clk[19]) begin
        second_scale <= second_sum[41:20];
      end
    
   -  always_ff @(posedge clk) begin
   +  always_ff @(posedge stage_clk[20]) begin
        second_factor <= THREE - second_scale;
      end
    
   -  always_ff @(posedge clk) begin
   +  always_ff @(posedge stage_clk[21]) begin
        root_low <= refined[20] * second_factor[10:0];
        root_high <= refined[20] * second_factor[21:11];
      end
    
      assign root_sum = 44'(root_low) + (44'(root_high) << 11) + 44'd1048576;
    
   -  always_ff @(posedge clk) begin
   +  always_ff @(posedge stage_clk[22]) begin
        root[22] <= root_sum[41:21];
      end
    
   @@ -424,7 +489,7 @@ module rls_boundary
    
      assign chain_root = column[22] == 4'(TAPS - 1) ? 22'd1048576 : previous_root[phase[22]];
    
   -  always_ff @(posedge clk) begin
   +  always_ff @(posedge stage_clk[23]) begin
        norm_low <= mantissa[22] * root[22][10:0];
        norm_high <= mantissa[22] * root[22][20:11];
        cosine_low <= chain_root * root[22][10:0];
   @@ -433,7 +498,7 @@ module rls_boundary
        sine_high <= projection[22] * $signed({1'b0, root[22][20:11]});
      end
    
   -  always_ff @(posedge clk) begin
   +  always_ff @(posedge stage_clk[24]) begin
        norm_product <= 43'(norm_low) + (43'(norm_high) << 11);
        cosine_product <= 43'(cosine_low) + (43'(cosine_high) << 11);
        sine_product <= 46'(sine_low) + (46'(sine_high) <<< 11);
   @@ -441,10 +506,22 @@ module rls_boundary
    
      assign norm_sum = norm_product + 43'd524288;
    
   -  always_ff @(posedge clk) begin
   -    if (valid[24]) begin
   -      previous_root[phase[24]] <= norm_sum[41:20];
   -      previous_shift[phase[24]] <= shift[24];
   +  for (genvar p = 0; p < PHASES; p++) begin : g_previous
   +    logic previous_load;
   +    logic previous_clk;
   +
   +    assign previous_load = valid[24] && phase[24] == 1'(p);
   +
   +    rls_clock_gate u_gate (
   +      .clk       (clk),
   +      .enable    (previous_load),
   +      .scan_en   (scan_en),
   +      .gated_clk (previous_clk)
   +    );
   +
   +    always_ff @(posedge previous_clk) begin
   +      previous_root[p] <= norm_sum[41:20];
   +      previous_shift[p] <= shift[24];
        end
      end
    
   @@ -455,7 +532,7 @@ module rls_boundary
      assign cosine_half = cosine_product >> cosine_shift;
      assign sine_half = sine_product >>> sine_shift;
    
   -  always_ff @(posedge clk) begin
   +  always_ff @(posedge stage_clk[25]) begin
        cosine <= 20'((cosine_half + 43'd1) >> 1);
        sine <= 20'((sine_half + 46'sd1) >>> 1);
      end
   @@ -472,7 +549,7 @@ module rls_boundary
      logic [19:0] cosine_held [26:27];
      logic [19:0] sine_held [26:27];
    
   -  always_ff @(posedge clk) begin
   +  always_ff @(posedge stage_clk[26]) begin
        cos_beta_low <= cosine * beta_pair[10:0];
        cos_beta_high <= cosine * beta_pair[19:11];
        sin_beta_low <= sine * $signed({1'b0, beta_pair[10:0]});
   @@ -484,7 +561,7 @@ module rls_boundary
      assign cos_beta_sum = 40'(cos_beta_low) + (40'(cos_beta_high) << 11) + 40'd262144;
      assign sin_beta_sum = 41'(sin_beta_low) + (41'(sin_beta_high) <<< 11) + 41'sd262144;
    
   -  always_ff @(posedge clk) begin
   +  always_ff @(posedge stage_clk[27]) begin
        cos_beta_wide <= cos_beta_sum[39:19];
        sin_beta_wide <= sin_beta_sum[40:19];
        cosine_held[27] <= cosine_held[26];
   @@ -499,7 +576,7 @@ module rls_boundary
        end
      end
    
   -  always_ff @(posedge clk) begin
   +  always_ff @(posedge stage_clk[28]) begin
        coef_phase <= phase[27];
        coef_column <= column[27];
        coef_cos <= cosine_held[27];
   diff --git a/rtl/rls_rotator.sv b/rtl/rls_rotator.sv
   index d28d2de..1817de1 100644
   --- a/rtl/rls_rotator.sv
   +++ b/rtl/rls_rotator.sv
   @@ -5,6 +5,7 @@ module rls_rotator
    ) (
      input  logic                          clk,
      input  logic                          rst_n,
   +  input  logic                          scan_en,
    
      // slot from the sequencer
      input  logic                          slot_valid,
   @@ -94,23 +95,30 @@ module rls_rotator
      logic signed [ENTRY_BITS-1:0] sine_beta;
      logic                   pair_saturated;
    
   +  logic                   pair_clk;
   +
      assign load_pair = slot_valid && slot_row == slot_column;
    
   -  always_ff @(posedge clk) begin
   -    if (load_pair) begin
   -      if (slot_mode == MODE_UPDATE) begin
   -        cos_beta <= coef_cos_beta;
   -        sine <= coef_sin;
   -        cosine <= coef_cos;
   -        sine_beta <= coef_sin_beta;
   -        pair_saturated <= coef_saturated;
   -      end else begin
   -        cos_beta <= ONE;
   -        sine <= '0;
   -        cosine <= ONE;
   -        sine_beta <= '0;
   -        pair_saturated <= 1'b0;
   -      end
   +  rls_clock_gate u_pair_gate (
   +    .clk       (clk),
   +    .enable    (load_pair),
   +    .scan_en   (scan_en),
   +    .gated_clk (pair_clk)
   +  );
   +
   +  always_ff @(posedge pair_clk) begin
   +    if (slot_mode == MODE_UPDATE) begin
   +      cos_beta <= coef_cos_beta;
   +      sine <= coef_sin;
   +      cosine <= coef_cos;
   +      sine_beta <= coef_sin_beta;
   +      pair_saturated <= coef_saturated;
   +    end else begin
   +      cos_beta <= ONE;
   +      sine <= '0;
   +      cosine <= ONE;
   +      sine_beta <= '0;
   +      pair_saturated <= 1'b0;
        end
      end
    
   @@ -187,9 +195,22 @@ module rls_rotator
        entry_wide <= entry_sum[46:19];
      end
    
   -  always_ff @(posedge clk) begin
   -    if (valid[3] && mode[3] == MODE_UPDATE) begin
   -      gain[row[3]] <= gain_next;
   +  // one clock gate a gain row
   +  for (genvar r = 0; r < TAPS; r++) begin : g_gain
   +    logic gain_load;
   +    logic gain_clk;
   +
   +    assign gain_load = valid[3] && mode[3] == MODE_UPDATE && row[3] == 4'(r);
   +
   +    rls_clock_gate u_gate (
   +      .clk       (clk),
   +      .enable    (gain_load),
   +      .scan_en   (scan_en),
   +      .gated_clk (gain_clk)
   +    );
   +
   +    always_ff @(posedge gain_clk) begin
   +      gain[r] <= gain_next;
        end
      end
    
   @@ -201,11 +222,21 @@ module rls_rotator
        end
      end
    
   -  always_ff @(posedge clk) begin
   -    if (column[3] == 4'd0) begin
   -      gain_row <= row[3];
   -      gain_value <= gain_next;
   -    end
   +  logic gain_out_load;
   +  logic gain_out_clk;
   +
   +  assign gain_out_load = column[3] == 4'd0;
   +
   +  rls_clock_gate u_gain_out_gate (
   +    .clk       (clk),
   +    .enable    (gain_out_load),
   +    .scan_en   (scan_en),
   +    .gated_clk (gain_out_clk)
   +  );
   +
   +  always_ff @(posedge gain_out_clk) begin
   +    gain_row <= row[3];
   +    gain_value <= gain_next;
      end
    
      // saturation and the factor file write
   diff --git a/rtl/rls_tile.sv b/rtl/rls_tile.sv
   index d7c1100..416da77 100644
   --- a/rtl/rls_tile.sv
   +++ b/rtl/rls_tile.sv
   @@ -190,6 +190,7 @@ module rls_tile
      rls_boundary u_boundary (
        .clk            (clk),
        .rst_n          (reset_n),
   +    .scan_en        (scan_en),
        .beta           (beta),
        .sum_valid      (sum_valid),
        .sum_column     (sum_column),
   @@ -226,6 +227,7 @@ module rls_tile
        ) u_rotator (
          .clk            (clk),
          .rst_n          (reset_n),
   +      .scan_en        (scan_en),
          .slot_valid     (slot_valid[p]),
          .slot_mode      (slot_mode[p]),
          .slot_row       (slot_row[p]),
