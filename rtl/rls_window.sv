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
  input  logic [LANES-1:0]                capture_grant,
  output logic [1:0]                      snapshot_request,
  input  logic [1:0]                      snapshot_grant,
  input  logic [LANES-1:0][WORD_BITS-1:0] capture_rdata,
  input  logic [1:0][WORD_BITS-1:0]       snapshot_rdata
);

  logic       common_rst_n;
  logic       busy;
  logic       reading;
  logic [3:0] ram;
  logic       granted;
  logic       waiting;

  always_ff @(posedge clk) begin
    common_rst_n <= rst_n;
  end

  assign waiting = busy && !reading;

  for (genvar l = 0; l < LANES; l++) begin : g_capture
    assign capture_request[l] = waiting && ram == 4'(l);
  end

  for (genvar s = 0; s < 2; s++) begin : g_snapshot
    assign snapshot_request[s] = waiting && ram == 4'(LANES + s);
  end

  assign granted = |(capture_request & capture_grant) || |(snapshot_request & snapshot_grant);

  // window_done echoes window_request once the access is made. A reset of either side loads it
  // from the request, and an access that has not reached its sram by then is dropped.
  always_ff @(posedge clk) begin
    if (!common_rst_n || !axi_running) begin
      busy <= 1'b0;
      reading <= 1'b0;
      window_done <= window_request;
    end else if (!busy) begin
      busy <= window_request != window_done;
    end else if (reading) begin
      busy <= 1'b0;
      reading <= 1'b0;
      window_done <= !window_done;
    end else if (granted) begin
      reading <= !access_write;
      busy <= !access_write;
      window_done <= access_write ? !window_done : window_done;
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

  // read data, one cycle after the access
  always_ff @(posedge clk) begin
    if (!common_rst_n) begin
      window_rdata <= '0;
    end else if (reading) begin
      window_rdata <= ram[3] ? snapshot_rdata[ram[0]] : capture_rdata[ram[2:0]];
    end
  end

endmodule
