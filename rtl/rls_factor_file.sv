module rls_factor_file
  import rls_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       scan_en,

  // rotator ports, rotator p on the factor of phase p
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

  // snapshot port, takes over the port that owns the entry
  input  logic                                       snap_select,
  input  logic                                       snap_write,
  input  logic [ENTRY_INDEX_BITS-1:0]                snap_index,
  input  logic [ENTRY_BITS-1:0]                      snap_wdata,
  output logic [ENTRY_BITS-1:0]                      snap_rdata
);

  localparam int TAP_COUNT = PHASES * TAPS;
  localparam int GROUP_SIZE = 8;

  // snapshot routing by entry range
  logic [ROTATORS-1:0]                       snap_owner;
  logic                                      snap_tap;
  logic [ROTATORS-1:0][ENTRY_INDEX_BITS-1:0] port_read_index;
  logic [ROTATORS-1:0]                       port_write_enable;
  logic [ROTATORS-1:0][ENTRY_INDEX_BITS-1:0] port_write_index;
  logic [ROTATORS-1:0][ENTRY_BITS-1:0]       port_write_data;
  logic [TAP_INDEX_BITS-1:0]                 port_tap_read_index;
  logic                                      port_tap_write;
  logic [TAP_INDEX_BITS-1:0]                 port_tap_write_index;
  logic [ENTRY_BITS-1:0]                     port_tap_write_data;
  logic [TAP_INDEX_BITS-1:0]                 snap_tap_index;
  logic [ROTATORS-1:0][ENTRY_BITS-1:0]       port_selected;

  always_comb begin
    for (int r = 0; r < ROTATORS; r++) begin
      snap_owner[r] = snap_index >= ENTRY_INDEX_BITS'(r * FACTOR_ENTRIES) && snap_index < ENTRY_INDEX_BITS'((r + 1) * FACTOR_ENTRIES);
    end
  end

  assign snap_tap = snap_index >= ENTRY_INDEX_BITS'(ROTATED_ENTRIES);
  assign snap_tap_index = TAP_INDEX_BITS'(snap_index - ENTRY_INDEX_BITS'(ROTATED_ENTRIES));

  always_comb begin
    for (int r = 0; r < ROTATORS; r++) begin
      port_read_index[r] = read_index[r];
      port_write_enable[r] = write_enable[r];
      port_write_index[r] = write_index[r];
      port_write_data[r] = write_data[r];
      if (snap_select) begin
        port_read_index[r] = snap_index;
        port_write_enable[r] = snap_write && snap_owner[r];
        port_write_index[r] = snap_index;
        port_write_data[r] = snap_wdata;
      end
    end
  end

  always_comb begin
    port_tap_read_index = tap_read_index;
    port_tap_write = tap_write;
    port_tap_write_index = tap_write_index;
    port_tap_write_data = tap_write_data;
    if (snap_select) begin
      port_tap_read_index = snap_tap_index;
      port_tap_write = snap_write && snap_tap;
      port_tap_write_index = snap_tap_index;
      port_tap_write_data = snap_wdata;
    end
  end

  // factor entries, one clock gate an entry
  for (genvar r = 0; r < ROTATORS; r++) begin : g_factor
    logic [ENTRY_BITS-1:0] entry [FACTOR_ENTRIES];

    for (genvar e = 0; e < FACTOR_ENTRIES; e++) begin : g_entry
      logic                  write_hit;
      logic                  entry_clk;
      logic [ENTRY_BITS-1:0] value;

      assign write_hit = port_write_enable[r] && port_write_index[r] == ENTRY_INDEX_BITS'(r * FACTOR_ENTRIES + e);

      rls_clock_gate u_gate (
        .clk       (clk),
        .enable    (write_hit),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= port_write_data[r];
      end

      assign entry[e] = value;
    end

    // read mux, 8:1 on the low index bits, then across groups
    localparam int FIRST_GROUP = r * FACTOR_ENTRIES / GROUP_SIZE;
    localparam int LAST_GROUP = ((r + 1) * FACTOR_ENTRIES - 1) / GROUP_SIZE;

    logic [LAST_GROUP:FIRST_GROUP][ENTRY_BITS-1:0] group_value;
    logic [ENTRY_BITS-1:0]                         selected;

    always_comb begin
      for (int g = FIRST_GROUP; g <= LAST_GROUP; g++) begin
        group_value[g] = '0;
        for (int k = 0; k < GROUP_SIZE; k++) begin
          if (g * GROUP_SIZE + k >= r * FACTOR_ENTRIES && g * GROUP_SIZE + k < (r + 1) * FACTOR_ENTRIES && port_read_index[r][2:0] == 3'(k)) begin
            group_value[g] = entry[g * GROUP_SIZE + k - r * FACTOR_ENTRIES];
          end
        end
      end
    end

    always_comb begin
      selected = '0;
      for (int g = FIRST_GROUP; g <= LAST_GROUP; g++) begin
        if (port_read_index[r][ENTRY_INDEX_BITS-1:3] == (ENTRY_INDEX_BITS-3)'(g)) begin
          selected = group_value[g];
        end
      end
    end

    always_ff @(posedge clk) begin
      read_data[r] <= selected;
    end

    assign port_selected[r] = selected;
  end

  // tap entries
  logic [ENTRY_BITS-1:0] tap_entry [TAP_COUNT];

  for (genvar t = 0; t < TAP_COUNT; t++) begin : g_tap
    logic                  write_hit;
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] value;

    assign write_hit = port_tap_write && port_tap_write_index == TAP_INDEX_BITS'(t);

    rls_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_hit),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= port_tap_write_data;
    end

    assign tap_entry[t] = value;
  end

  logic [ENTRY_BITS-1:0] tap_selected;

  always_comb begin
    tap_selected = '0;
    for (int t = 0; t < TAP_COUNT; t++) begin
      if (port_tap_read_index == TAP_INDEX_BITS'(t)) begin
        tap_selected = tap_entry[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    tap_read_data <= tap_selected;
  end

  // snapshot read data, registered once so that the tile can drive it straight to its port
  logic [ENTRY_BITS-1:0] snap_selected;

  always_comb begin
    snap_selected = tap_selected;
    for (int r = 0; r < ROTATORS; r++) begin
      if (snap_owner[r]) begin
        snap_selected = port_selected[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (snap_select) begin
      snap_rdata <= snap_selected;
    end
  end

endmodule
