module rls_regs
  import rls_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             core_running,

  // slave side
  input  logic [15:0]                      write_port_address,
  input  logic [15:0]                      read_port_address,
  output logic                             write_admitted,
  output logic                             read_admitted,
  input  logic [15:0]                      access_address,
  input  logic                             write_strobe,
  input  logic [31:0]                      write_data,
  input  logic [3:0]                       write_bytes,
  output logic                             write_error,
  output logic                             write_waits,
  output logic                             wait_done,
  output logic                             wait_error,
  output logic [31:0]                      read_data,
  output logic                             read_error,

  // controls and commands to the core
  output logic                             axi_tick,
  output logic [LANES-1:0]                 lane_enable,
  output logic [LANES-1:0]                 lane_continuous,
  output logic [LANES-1:0][ENTRY_BITS-1:0] lane_beta,
  output logic [ENTRY_BITS-1:0]            init_value,
  output logic [LANES-1:0]                 arm_toggle,
  output logic [LANES-1:0]                 abort_toggle,
  output logic [LANES-1:0]                 save_toggle,
  output logic [LANES-1:0]                 reload_toggle,
  output logic [LANES-1:0]                 restart_toggle,
  output logic                             window_request,
  output logic                             window_write,
  output logic [3:0]                       window_ram,
  output logic [7:0]                       window_word,
  output logic [WORD_BITS-1:0]             window_wdata,

  // status from the core
  input  logic                             window_done,
  input  logic [WORD_BITS-1:0]             window_rdata,
  input  logic [LANES-1:0][7:0]            lane_status,
  input  logic [LANES-1:0][31:0]           lane_updates,
  input  logic [LANES-1:0][15:0]           lane_frames,
  input  logic [LANES-1:0][15:0]           lane_saturations,
  input  logic [31:0]                      event_toggle,

  output logic                             irq
);

  localparam logic [ENTRY_BITS-1:0] INIT_RESET = 20'h10000;
  localparam logic [ENTRY_BITS-1:0] BETA_RESET = 20'h80000;
  localparam int SNAP_RAM_LAST = 9;

  typedef enum logic [4:0] {
    UNMAPPED,
    INIT,
    RESTART,
    IRQ_STATUS,
    IRQ_ENABLE,
    WIN_ADDR,
    WIN_WDATA_LO,
    WIN_WDATA_HI,
    WIN_CMD,
    WIN_RDATA_LO,
    WIN_RDATA_HI,
    LANE_CTRL,
    LANE_BETA,
    LANE_CMD,
    LANE_STATUS,
    LANE_UPDATES,
    LANE_FRAMES,
    LANE_SATURATIONS
  } register_t;

  // address map
  function automatic register_t decode(input logic [15:0] address);
    register_t target;
    target = UNMAPPED;
    if (address[15:8] == 8'h00) begin
      case (address[7:2])
        6'h00: target = INIT;
        6'h01: target = RESTART;
        6'h02: target = IRQ_STATUS;
        6'h03: target = IRQ_ENABLE;
        6'h04: target = WIN_ADDR;
        6'h05: target = WIN_WDATA_LO;
        6'h06: target = WIN_WDATA_HI;
        6'h07: target = WIN_CMD;
        6'h08: target = WIN_RDATA_LO;
        6'h09: target = WIN_RDATA_HI;
        default: target = UNMAPPED;
      endcase
    end else if (address[15:8] == 8'h01) begin
      case (address[4:2])
        3'd0: target = LANE_CTRL;
        3'd1: target = LANE_BETA;
        3'd2: target = LANE_CMD;
        3'd3: target = LANE_STATUS;
        3'd4: target = LANE_UPDATES;
        3'd5: target = LANE_FRAMES;
        3'd6: target = LANE_SATURATIONS;
        default: target = UNMAPPED;
      endcase
    end
    return target;
  endfunction

  function automatic logic core_backed(input register_t target);
    case (target)
      RESTART, WIN_CMD, WIN_RDATA_LO, WIN_RDATA_HI: return 1'b1;
      LANE_CMD, LANE_STATUS, LANE_UPDATES, LANE_FRAMES, LANE_SATURATIONS: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] data,
                                        input logic [3:0] bytes);
    logic [31:0] value;
    for (int b = 0; b < 4; b++) begin
      value[8*b +: 8] = bytes[b] ? data[8*b +: 8] : old_value[8*b +: 8];
    end
    return value;
  endfunction

  register_t        target;
  logic [2:0]       lane;
  logic             command_byte;
  logic             write_enable;
  logic [LANES-1:0] lane_select;
  logic [31:0]      command;
  logic [31:0]      irq_enable;
  logic [31:0]      irq_status;
  logic [31:0]      event_seen;
  logic [31:0]      event_set;
  logic [31:0]      irq_clear;

  // admission: core-backed addresses wait for the core
  assign write_admitted = !core_backed(decode(write_port_address)) || core_running;
  assign read_admitted = !core_backed(decode(read_port_address)) || core_running;

  // access decode
  assign target = decode(access_address);
  assign lane = access_address[7:5];
  assign command_byte = write_bytes[0];
  assign lane_select = LANES'(1) << lane;
  assign command = command_byte ? write_data : '0;

  assign write_error = target == UNMAPPED
                    || (core_backed(target) && !core_running)
                    || (target == WIN_CMD && command_byte && window_ram > 4'(SNAP_RAM_LAST));
  assign read_error = target == UNMAPPED || (core_backed(target) && !core_running);
  assign write_enable = write_strobe && !write_error;

  // window access waits for the core
  assign write_waits = target == WIN_CMD && command_byte;
  assign wait_done = window_request == window_done;
  assign wait_error = !core_running;

  // phase reference for the core
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_tick <= 1'b0;
    end else begin
      axi_tick <= !axi_tick;
    end
  end

  // global registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_value <= INIT_RESET;
      irq_enable <= '0;
      window_word <= '0;
      window_ram <= '0;
      window_wdata <= '0;
      window_write <= 1'b0;
      window_request <= 1'b0;
      restart_toggle <= '0;
    end else if (write_enable) begin
      case (target)
        INIT: init_value <= ENTRY_BITS'(merge(32'(init_value), write_data, write_bytes));
        IRQ_ENABLE: irq_enable <= merge(irq_enable, write_data, write_bytes);
        WIN_ADDR: {window_ram, window_word} <= 12'(merge({20'b0, window_ram, window_word}, write_data, write_bytes));
        WIN_WDATA_LO: window_wdata[31:0] <= merge(window_wdata[31:0], write_data, write_bytes);
        WIN_WDATA_HI: window_wdata[63:32] <= merge(window_wdata[63:32], write_data, write_bytes);
        RESTART: restart_toggle <= restart_toggle ^ command[LANES-1:0];
        WIN_CMD: begin
          if (command_byte) begin
            window_write <= write_data[0];
            window_request <= !window_request;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // lane registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_enable <= '0;
      lane_continuous <= '0;
      lane_beta <= {LANES{BETA_RESET}};
      arm_toggle <= '0;
      abort_toggle <= '0;
      save_toggle <= '0;
      reload_toggle <= '0;
    end else if (write_enable) begin
      case (target)
        LANE_CTRL: begin
          if (command_byte) begin
            lane_enable[lane] <= write_data[0];
            lane_continuous[lane] <= write_data[1];
          end
        end
        LANE_BETA: lane_beta[lane] <= ENTRY_BITS'(merge(32'(lane_beta[lane]), write_data, write_bytes));
        LANE_CMD: begin
          arm_toggle <= arm_toggle ^ (lane_select & {LANES{command[0]}});
          abort_toggle <= abort_toggle ^ (lane_select & {LANES{command[1]}});
          save_toggle <= save_toggle ^ (lane_select & {LANES{command[2]}});
          reload_toggle <= reload_toggle ^ (lane_select & {LANES{command[3]}});
        end
        default: begin
        end
      endcase
    end
  end

  // interrupt: the core's event toggles set sticky flags, and a set wins over a clear
  always_ff @(posedge clk) begin
    event_seen <= event_toggle;
  end

  assign event_set = core_running ? event_toggle ^ event_seen : '0;
  assign irq_clear = write_enable && target == IRQ_STATUS ? merge('0, write_data, write_bytes) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | event_set;
      irq <= |(irq_status & irq_enable);
    end
  end

  // read data
  always_comb begin
    read_data = '0;
    case (target)
      INIT: read_data = 32'(init_value);
      IRQ_STATUS: read_data = irq_status;
      IRQ_ENABLE: read_data = irq_enable;
      WIN_ADDR: read_data = {20'b0, window_ram, window_word};
      WIN_WDATA_LO: read_data = window_wdata[31:0];
      WIN_WDATA_HI: read_data = window_wdata[63:32];
      WIN_RDATA_LO: read_data = window_rdata[31:0];
      WIN_RDATA_HI: read_data = window_rdata[63:32];
      LANE_CTRL: read_data = {30'b0, lane_continuous[lane], lane_enable[lane]};
      LANE_BETA: read_data = 32'(lane_beta[lane]);
      LANE_STATUS: read_data = 32'(lane_status[lane]);
      LANE_UPDATES: read_data = lane_updates[lane];
      LANE_FRAMES: read_data = 32'(lane_frames[lane]);
      LANE_SATURATIONS: read_data = 32'(lane_saturations[lane]);
      default: read_data = '0;
    endcase
  end

endmodule
