module rls_snapshot
  import rls_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             axi_running,

  // axi-side command toggles and start value
  input  logic [LANES-1:0]                 save_toggle,
  input  logic [LANES-1:0]                 reload_toggle,
  input  logic [LANES-1:0]                 restart_toggle,
  input  logic [ENTRY_BITS-1:0]            init_value,

  // lanes
  input  logic [LANES-1:0]                 lane_streaming,
  input  logic [LANES-1:0]                 lane_tile_idle,
  input  logic [LANES-1:0]                 lane_held,
  output logic [LANES-1:0]                 lane_busy,
  output logic [LANES-1:0]                 lane_done,

  // tile snapshot ports
  output logic [LANES-1:0]                 snap_en,
  output logic                             snap_write,
  output logic [ENTRY_INDEX_BITS-1:0]      snap_index,
  output logic [ENTRY_BITS-1:0]            snap_wdata,
  input  logic [LANES-1:0][ENTRY_BITS-1:0] snap_rdata,
  output logic [LANES-1:0]                 cmd_restart,
  output logic [ENTRY_BITS-1:0]            ctl_init,

  // snapshot srams
  output logic                             ram_rst_n,
  output logic [1:0]                       ram_enable,
  output logic [1:0]                       ram_write,
  output logic [7:0]                       ram_address,
  output logic [WORD_BITS-1:0]             ram_wdata,
  input  logic [1:0][WORD_BITS-1:0]        ram_rdata,

  // sram window
  input  logic [1:0]                       window_request,
  input  logic                             window_write,
  input  logic [7:0]                       window_address,
  input  logic [WORD_BITS-1:0]             window_wdata,
  output logic [1:0]                       window_ack
);

  // the tile's snapshot read is held this many cycles before the data is taken
  localparam int READ_CYCLES = 6;
  localparam int RESTART_SETTLE = 6;
  localparam int LAST_ENTRY = ENTRIES - 1;
  localparam int ENTRIES_PER_WORD = 3;

  typedef enum logic [3:0] {
    IDLE,
    SAVE_READ,
    SAVE_STORE,
    LOAD_READ,
    LOAD_WAIT,
    LOAD_WRITE,
    RESTART,
    RESTART_WAIT,
    DONE
  } state_t;

  logic                                  common_rst_n;
  state_t                                state;
  logic [2:0]                            lane;
  logic [LANES-1:0]                      lane_onehot;
  logic [LANES-1:0]                      save_seen;
  logic [LANES-1:0]                      reload_seen;
  logic [LANES-1:0]                      restart_seen;
  logic [LANES-1:0]                      save_pending;
  logic [LANES-1:0]                      reload_pending;
  logic [LANES-1:0]                      restart_pending;
  logic [LANES-1:0]                      save_start;
  logic [LANES-1:0]                      reload_start;
  logic [LANES-1:0]                      restart_start;
  logic [LANES-1:0]                      runnable;
  logic [2:0]                            pick;
  logic [ENTRY_INDEX_BITS-1:0]           entry;
  logic [1:0]                            slot;
  logic [5:0]                            word;
  logic [2:0]                            count;
  logic                                  last_entry;
  logic                                  last_slot;
  logic [ENTRIES_PER_WORD-1:0][ENTRY_BITS-1:0] pack;
  logic                                  engine_access;
  logic                                  engine_write;
  logic [1:0]                            window_grant;
  logic [LANES-1:0]                      reset_start;

  always_ff @(posedge clk) begin
    common_rst_n <= rst_n;
  end

  assign ram_rst_n = common_rst_n;
  assign lane_onehot = LANES'(1) << lane;

  // command toggles, last-seen copies loaded in every cycle
  always_ff @(posedge clk) begin
    save_seen <= save_toggle;
    reload_seen <= reload_toggle;
    restart_seen <= restart_toggle;
  end

  // pending commands, one engine for all lanes, a new request wins over the start that clears it
  always_ff @(posedge clk) begin
    if (!common_rst_n) begin
      save_pending <= '0;
      reload_pending <= '0;
      restart_pending <= '0;
    end else begin
      save_pending <= (save_pending & ~save_start) | (axi_running ? save_toggle ^ save_seen : '0);
      reload_pending <= (reload_pending & ~reload_start) | (axi_running ? reload_toggle ^ reload_seen : '0);
      restart_pending <= (restart_pending & ~restart_start) | (axi_running ? restart_toggle ^ restart_seen : '0);
    end
  end

  assign runnable = (save_pending | reload_pending | restart_pending) & ~lane_streaming & lane_tile_idle;

  always_comb begin
    pick = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (runnable[l]) begin
        pick = 3'(l);
      end
    end
  end

  // save, then reload, then restart
  always_comb begin
    save_start = '0;
    reload_start = '0;
    restart_start = '0;
    if (state == IDLE && |runnable) begin
      if (save_pending[pick]) begin
        save_start[pick] = 1'b1;
      end else if (reload_pending[pick]) begin
        reload_start[pick] = 1'b1;
      end else begin
        restart_start[pick] = 1'b1;
      end
    end
  end

  assign lane_busy = save_pending | reload_pending | restart_pending | (state != IDLE ? lane_onehot : '0);
  assign lane_done = state == DONE ? lane_onehot : '0;

  // engine
  assign last_entry = entry == ENTRY_INDEX_BITS'(LAST_ENTRY);
  assign last_slot = slot == 2'(ENTRIES_PER_WORD - 1);

  always_ff @(posedge clk) begin
    if (!common_rst_n) begin
      state <= IDLE;
      lane <= '0;
      entry <= '0;
      slot <= '0;
      word <= '0;
      count <= '0;
    end else begin
      case (state)
        IDLE: begin
          entry <= '0;
          slot <= '0;
          word <= '0;
          count <= '0;
          if (|runnable) begin
            lane <= pick;
            if (|save_start) begin
              state <= SAVE_READ;
            end else if (|reload_start) begin
              state <= LOAD_READ;
            end else begin
              state <= RESTART;
            end
          end
        end
        SAVE_READ: begin
          count <= count + 3'd1;
          if (count == 3'(READ_CYCLES - 1)) begin
            count <= '0;
            if (last_slot || last_entry) begin
              state <= SAVE_STORE;
            end else begin
              entry <= entry + 1'b1;
              slot <= slot + 2'd1;
            end
          end
        end
        SAVE_STORE: begin
          entry <= entry + 1'b1;
          slot <= '0;
          word <= word + 6'd1;
          state <= last_entry ? DONE : SAVE_READ;
        end
        LOAD_READ: begin
          state <= LOAD_WAIT;
        end
        LOAD_WAIT: begin
          state <= LOAD_WRITE;
        end
        LOAD_WRITE: begin
          entry <= entry + 1'b1;
          slot <= slot + 2'd1;
          if (last_entry) begin
            state <= DONE;
          end else if (last_slot) begin
            slot <= '0;
            word <= word + 6'd1;
            state <= LOAD_READ;
          end
        end
        RESTART: begin
          state <= RESTART_WAIT;
        end
        RESTART_WAIT: begin
          if (count != 3'(RESTART_SETTLE)) begin
            count <= count + 3'd1;
          end else if (lane_tile_idle[lane]) begin
            state <= DONE;
          end
        end
        DONE: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // packing: entry 3w + k in bits 20k + 19 : 20k of word w, the unused slots of the last word zero
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      pack <= '0;
    end else if (state == SAVE_READ && count == 3'(READ_CYCLES - 1)) begin
      pack[slot] <= snap_rdata[lane];
    end else if (state == SAVE_STORE) begin
      pack <= '0;
    end else if (state == LOAD_WAIT) begin
      pack <= ram_rdata[lane[2]][ENTRIES_PER_WORD*ENTRY_BITS-1:0];
    end
  end

  // tile ports, registered
  always_ff @(posedge clk) begin
    if (!common_rst_n) begin
      snap_en <= '0;
      snap_write <= 1'b0;
      cmd_restart <= '0;
    end else begin
      snap_en <= state == SAVE_READ || state == LOAD_WRITE ? lane_onehot : '0;
      snap_write <= state == LOAD_WRITE;
      cmd_restart <= state == RESTART ? lane_onehot : '0;
    end
  end

  always_ff @(posedge clk) begin
    snap_index <= entry;
    snap_wdata <= slot[1] ? pack[2] : slot[0] ? pack[1] : pack[0];
  end

  // the regularized start that every tile runs after reset lasts until its tile is first idle
  always_ff @(posedge clk) begin
    if (!common_rst_n) begin
      reset_start <= '1;
    end else begin
      reset_start <= reset_start & ~lane_tile_idle;
    end
  end

  // start value, loaded while no restart waits or runs, no regularized start after reset runs and
  // no lane is held, so that the start after reset uses the copy held when the core left reset
  always_ff @(posedge clk) begin
    if (!common_rst_n) begin
      ctl_init <= init_value;
    end else if (axi_running && !(|lane_held) && !(|restart_pending) && !(|reset_start)
                 && state != RESTART && state != RESTART_WAIT) begin
      ctl_init <= init_value;
    end
  end

  // sram ports: the engine, then the window, which waits for a cycle in which the engine uses
  // neither sram because both share one address and data bus
  assign engine_access = state == SAVE_STORE || state == LOAD_READ;
  assign engine_write = state == SAVE_STORE;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      window_grant[s] = window_request[s] && !window_ack[s] && !engine_access;
      ram_enable[s] = window_grant[s] || (engine_access && lane[2] == 1'(s));
      ram_write[s] = engine_access ? engine_write && lane[2] == 1'(s) : window_grant[s] && window_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!common_rst_n) begin
      window_ack <= '0;
    end else begin
      window_ack <= (window_ack | window_grant) & window_request;
    end
  end

  assign ram_address = engine_access ? {lane[1:0], word} : window_address;
  assign ram_wdata = engine_access ? {{(WORD_BITS - ENTRIES_PER_WORD * ENTRY_BITS){1'b0}}, pack} : window_wdata;

endmodule
