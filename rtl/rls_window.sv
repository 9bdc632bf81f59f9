module rls_window
  import rls_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            axi_running,

  // axi side
  input  logic                            window_request,
  input  logic                            window_write,
  input  logic [3:0]                      window_ram,
  input  logic [7:0]                      window_word,
  input  logic [WORD_BITS-1:0]            window_wdata,
  output logic                            window_done,
  output logic [WORD_BITS-1:0]            window_rdata,

  // access to the sram ports
  output logic                            access_write,
  output logic [7:0]                      access_address,
  output logic [WORD_BITS-1:0]            access_wdata,
  output logic [LANES-1:0]                capture_request,
  input  logic [LANES-1:0]                capture_ack,
  output logic [1:0]                      snapshot_request,
  input  logic [1:0]                      snapshot_ack,
  input  logic [LANES-1:0][WORD_BITS-1:0] capture_rdata,
  input  logic [1:0][WORD_BITS-1:0]       snapshot_rdata
);

  logic       common_rst_n;
  logic       busy;
  logic [3:0] ram;
  logic       acked;
  logic       ack_pending;
  logic       finishing;
  logic       read_staged;

  logic [LANES/2-1:0][WORD_BITS-1:0] capture_stage;
  logic [1:0][WORD_BITS-1:0]         snapshot_stage;

  always_ff @(posedge clk) begin
    common_rst_n <= rst_n;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_capture
    assign capture_request[l] = busy && ram == 4'(l);
  end

  for (genvar s = 0; s < 2; s++) begin : g_snapshot
    assign snapshot_request[s] = busy && ram == 4'(LANES + s);
  end

  // the sram was accessed in the cycle before an acknowledge, so its read data is still on its
  // outputs; a new request waits until the last acknowledge has fallen
  assign acked = |(capture_request & capture_ack) || |(snapshot_request & snapshot_ack);
  assign ack_pending = |capture_ack || |snapshot_ack;

  // window_done echoes window_request once the access is made and its read data is in
  // window_rdata, one cycle after the acknowledge. A reset of either side loads it from the
  // request, and an access that has not reached its sram by then is dropped.
  always_ff @(posedge clk) begin
    if (!common_rst_n || !axi_running) begin
      busy <= 1'b0;
      finishing <= 1'b0;
      window_done <= window_request;
    end else if (finishing) begin
      finishing <= 1'b0;
      window_done <= !window_done;
    end else if (!busy) begin
      busy <= window_request != window_done && !ack_pending;
    end else if (acked) begin
      busy <= 1'b0;
      finishing <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!busy) begin
      access_write <= window_write;
      ram <= window_ram;
      access_address <= window_word;
      access_wdata <= window_wdata;
    end
  end

  // A read stage beside each column's pair of capture srams and beside each snapshot sram lets
  // the read data cross the band in a cycle of its own. Each stage is enabled from its own
  // acknowledges, which are local, and not from acked, which is gathered across the band.
  for (genvar c = 0; c < LANES / 2; c++) begin : g_capture_stage
    logic even_acked;
    logic odd_acked;

    assign even_acked = capture_request[2 * c] && capture_ack[2 * c];
    assign odd_acked = capture_request[2 * c + 1] && capture_ack[2 * c + 1];

    always_ff @(posedge clk) begin
      if (even_acked && !access_write) begin
        capture_stage[c] <= capture_rdata[2 * c];
      end else if (odd_acked && !access_write) begin
        capture_stage[c] <= capture_rdata[2 * c + 1];
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_snapshot_stage
    always_ff @(posedge clk) begin
      if (snapshot_request[s] && snapshot_ack[s] && !access_write) begin
        snapshot_stage[s] <= snapshot_rdata[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!common_rst_n) begin
      read_staged <= 1'b0;
    end else begin
      read_staged <= acked && !access_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!common_rst_n) begin
      window_rdata <= '0;
    end else if (read_staged) begin
      window_rdata <= ram[3] ? snapshot_stage[ram[0]] : capture_stage[ram[2:1]];
    end
  end

endmodule
