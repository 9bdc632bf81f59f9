module rls_factor_file
  import rls_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       scan_en,

  // rotator ports
  input  logic [ROTATORS-1:0][ENTRY_INDEX_BITS-1:0]  read_index,
  output logic [ROTATORS-1:0][ENTRY_BITS-1:0]        read_data,
  input  logic [ROTATORS-1:0]                        write_enable,
  input  logic [ROTATORS-1:0][ENTRY_INDEX_BITS-1:0]  write_index,
  input  logic [ROTATORS-1:0][ENTRY_BITS-1:0]        write_data,

  // tap port
  input  logic [TAP_INDEX_BITS-1:0]                  tap_read_index,
  output logic [ENTRY_BITS-1:0]                      tap_read_data,
  input  logic                                       tap_write,
  input  logic [TAP_INDEX_BITS-1:0]                  tap_write_index,
  input  logic [ENTRY_BITS-1:0]                      tap_write_data,

  // snapshot port, takes over rotator port 0
  input  logic                                       snap_select,
  input  logic                                       snap_write,
  input  logic [ENTRY_INDEX_BITS-1:0]                snap_index,
  input  logic [ENTRY_BITS-1:0]                      snap_wdata,
  output logic [ENTRY_BITS-1:0]                      snap_rdata
);

  localparam int TAP_COUNT = PHASES * TAPS;
  localparam int GROUP_SIZE = 16;
  localparam int GROUPS = (ENTRIES + GROUP_SIZE - 1) / GROUP_SIZE;

  logic [ENTRY_BITS-1:0] entry [ENTRIES];

  // port 0 shared with snapshots
  logic [ROTATORS-1:0][ENTRY_INDEX_BITS-1:0] port_read_index;
  logic [ROTATORS-1:0]                       port_write_enable;
  logic [ROTATORS-1:0][ENTRY_INDEX_BITS-1:0] port_write_index;
  logic [ROTATORS-1:0][ENTRY_BITS-1:0]       port_write_data;

  always_comb begin
    port_read_index = read_index;
    port_write_enable = write_enable;
    port_write_index = write_index;
    port_write_data = write_data;
    if (snap_select) begin
      port_read_index[0] = snap_index;
      port_write_enable[0] = snap_write;
      port_write_index[0] = snap_index;
      port_write_data[0] = snap_wdata;
    end
  end

  // entry writes, one clock gate an entry
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [ROTATORS-1:0]   port_hit;
    logic                  tap_hit;
    logic                  write_hit;
    logic [ENTRY_BITS-1:0] next_value;
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] value;

    for (genvar r = 0; r < ROTATORS; r++) begin : g_port
      if (r == 0 || e < ROTATED_ENTRIES) begin : g_hit
        assign port_hit[r] = port_write_enable[r] && port_write_index[r] == ENTRY_INDEX_BITS'(e);
      end else begin : g_none
        assign port_hit[r] = 1'b0;
      end
    end

    if (e >= ROTATED_ENTRIES) begin : g_tap
      assign tap_hit = tap_write && tap_write_index == TAP_INDEX_BITS'(e - ROTATED_ENTRIES);
    end else begin : g_factor
      assign tap_hit = 1'b0;
    end

    assign write_hit = |port_hit || tap_hit;

    always_comb begin
      next_value = tap_write_data;
      for (int r = 0; r < ROTATORS; r++) begin
        if (port_hit[r]) begin
          next_value = port_write_data[r];
        end
      end
    end

    rls_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_hit),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= next_value;
    end

    assign entry[e] = value;
  end

  // rotator and snapshot reads, 16:1 within a group, then across groups
  for (genvar r = 0; r < ROTATORS; r++) begin : g_read
    logic [GROUPS-1:0][ENTRY_BITS-1:0] group_value;
    logic [ENTRY_BITS-1:0]             selected;

    always_comb begin
      for (int g = 0; g < GROUPS; g++) begin
        group_value[g] = '0;
        for (int k = 0; k < GROUP_SIZE; k++) begin
          if (g * GROUP_SIZE + k < (r == 0 ? ENTRIES : ROTATED_ENTRIES) && port_read_index[r][3:0] == 4'(k)) begin
            group_value[g] = entry[g * GROUP_SIZE + k];
          end
        end
      end
    end

    always_comb begin
      selected = '0;
      for (int g = 0; g < GROUPS; g++) begin
        if (port_read_index[r][ENTRY_INDEX_BITS-1:4] == (ENTRY_INDEX_BITS-4)'(g)) begin
          selected = group_value[g];
        end
      end
    end

    always_ff @(posedge clk) begin
      read_data[r] <= selected;
    end
  end

  assign snap_rdata = read_data[0];

  // tap reads
  logic [ENTRY_BITS-1:0] tap_selected;

  always_comb begin
    tap_selected = '0;
    for (int t = 0; t < TAP_COUNT; t++) begin
      if (tap_read_index == TAP_INDEX_BITS'(t)) begin
        tap_selected = entry[ROTATED_ENTRIES + t];
      end
    end
  end

  always_ff @(posedge clk) begin
    tap_read_data <= tap_selected;
  end

endmodule
