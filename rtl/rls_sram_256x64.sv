module rls_sram_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // chip enable is held low while the domain is in reset
  logic chip_enable;
  assign chip_enable = enable & rst_n;

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
