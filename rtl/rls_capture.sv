module rls_capture
  import rls_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // lane pins
  input  logic [WORD_BITS-1:0] lane_cap_data,
  input  logic                 lane_cap_valid,

  // writer
  input  logic                 capturing,
  output logic                 write_request,
  output logic [7:0]           write_address,
  output logic [WORD_BITS-1:0] write_data,
  output logic                 frame_full
);

  logic cap_valid;

  // pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_valid <= 1'b0;
    end else begin
      cap_valid <= lane_cap_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= lane_cap_data;
  end

  // word counter, back to word 0 whenever the lane leaves capture
  assign write_request = capturing && cap_valid;
  assign frame_full = write_request && write_address == 8'(FRAME_WORDS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n || !capturing) begin
      write_address <= '0;
    end else if (cap_valid) begin
      write_address <= write_address + 8'd1;
    end
  end

endmodule
