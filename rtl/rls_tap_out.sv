module rls_tap_out
  import rls_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      start,
  output logic                      busy,

  // tap port, read side
  output logic                      tap_read,
  output logic [TAP_INDEX_BITS-1:0] tap_read_index,
  input  logic [ENTRY_BITS-1:0]     tap_read_data,

  output logic                      tap_valid,
  output logic [TAP_OUT_BITS-1:0]   tap_value,
  output logic [TAP_INDEX_BITS-1:0] tap_index,
  output logic                      done
);

  localparam int TAP_COUNT = PHASES * TAPS;
  localparam logic [TAP_OUT_BITS-1:0] TAP_MAX = {1'b0, {(TAP_OUT_BITS-1){1'b1}}};

  logic                      reading;
  logic [TAP_INDEX_BITS-1:0] read_index;
  logic                      last_read;
  logic                      data_valid;
  logic [TAP_INDEX_BITS-1:0] data_index;
  logic                      data_last;

  // tap reads
  assign last_read = read_index == TAP_INDEX_BITS'(TAP_COUNT - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_index <= '0;
    end else if (start && !busy) begin
      reading <= 1'b1;
      read_index <= '0;
    end else if (reading) begin
      reading <= !last_read;
      read_index <= read_index + 1'b1;
    end
  end

  assign tap_read = reading;
  assign tap_read_index = read_index;

  // read data arrives one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_last <= 1'b0;
    end else begin
      data_valid <= reading;
      data_last <= reading && last_read;
    end
  end

  always_ff @(posedge clk) begin
    data_index <= read_index;
  end

  // round to 18 bits, then saturate
  logic [ENTRY_BITS:0]          rounded_sum;
  logic [ENTRY_BITS-2:0]        rounded;
  logic [TAP_OUT_BITS-1:0]      saturated;

  assign rounded_sum = {tap_read_data[ENTRY_BITS-1], tap_read_data} + (ENTRY_BITS+1)'(2);
  assign rounded = rounded_sum[ENTRY_BITS:2];
  // adding 2 can only overflow at the positive end
  assign saturated = (rounded[ENTRY_BITS-2] != rounded[ENTRY_BITS-3]) ? TAP_MAX : rounded[TAP_OUT_BITS-1:0];

  // output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      tap_valid <= data_valid;
      done <= data_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_value <= '0;
      tap_index <= '0;
    end else if (data_valid) begin
      tap_value <= saturated;
      tap_index <= data_index;
    end
  end

  assign busy = reading || data_valid || tap_valid;

endmodule
