module rls_tap_return
  import rls_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      tap_valid,
  input  logic [TAP_OUT_BITS-1:0]   tap_value,
  input  logic [TAP_INDEX_BITS-1:0] tap_index,

  output logic                      lane_tap_valid,
  output logic [TAP_OUT_BITS-1:0]   lane_tap_value,
  output logic [TAP_INDEX_BITS-1:0] lane_tap_index
);

  // pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_tap_valid <= 1'b0;
    end else begin
      lane_tap_valid <= tap_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (tap_valid) begin
      lane_tap_value <= tap_value;
      lane_tap_index <= tap_index;
    end
  end

endmodule
