module rls_frame_sched
  import rls_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // lane controls
  input  logic                 enabled,
  input  logic                 continuous,
  input  logic                 arm_detect,
  input  logic                 abort_detect,
  input  logic                 held,
  input  logic                 snapshot_busy,
  output logic [1:0]           state,
  output logic                 armed,
  output logic                 capturing,
  output logic                 streaming,
  output logic                 stream_end,
  output logic                 captured,

  // capture writer
  input  logic                 write_request,
  input  logic [7:0]           write_address,
  input  logic [WORD_BITS-1:0] write_data,
  input  logic                 frame_full,

  // sram window
  input  logic                 window_request,
  input  logic                 window_write,
  input  logic [7:0]           window_address,
  input  logic [WORD_BITS-1:0] window_wdata,
  output logic                 window_ack,

  // capture sram
  output logic                 ram_enable,
  output logic                 ram_write,
  output logic [7:0]           ram_address,
  output logic [WORD_BITS-1:0] ram_wdata,
  input  logic [WORD_BITS-1:0] ram_rdata,

  // tile stream
  output logic                 smp_valid,
  output logic                 smp_first,
  output logic [WORD_BITS-1:0] smp_data,
  input  logic                 smp_ready
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] CAPTURE = 2'd1;
  localparam logic [1:0] READY = 2'd2;
  localparam logic [1:0] STREAM = 2'd3;

  logic       arm_live;
  logic       start_capture;
  logic       discard;
  logic       read_request;
  logic       read_wait;
  logic [7:0] read_address;
  logic       handshake;
  logic       last_word;
  logic       window_grant;

  assign capturing = state == CAPTURE;
  assign streaming = state == STREAM;

  // lane state: an abort in the same write as an arm acts first
  assign arm_live = (armed && !abort_detect) || arm_detect;
  assign start_capture = enabled && (arm_live || continuous) && !held;
  assign discard = abort_detect || !enabled;
  assign handshake = smp_valid && smp_ready;
  assign last_word = read_address == 8'(FRAME_WORDS - 1);
  assign captured = capturing && frame_full && !discard;
  assign stream_end = streaming && handshake && last_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start_capture) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          if (discard) begin
            state <= IDLE;
          end else if (frame_full) begin
            state <= READY;
          end
        end
        READY: begin
          if (discard) begin
            state <= IDLE;
          end else if (!snapshot_busy && !held) begin
            state <= STREAM;
          end
        end
        STREAM: begin
          if (stream_end) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !enabled) begin
      armed <= 1'b0;
    end else if (state == IDLE && start_capture) begin
      armed <= 1'b0;
    end else begin
      armed <= arm_live;
    end
  end

  // frame stream, one word fetched after each handshake
  assign read_request = streaming && !smp_valid && !read_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_wait <= 1'b0;
      smp_valid <= 1'b0;
      read_address <= '0;
    end else if (!streaming) begin
      read_wait <= 1'b0;
      smp_valid <= 1'b0;
      read_address <= '0;
    end else begin
      read_wait <= read_request;
      if (read_wait) begin
        smp_valid <= 1'b1;
      end else if (handshake) begin
        smp_valid <= 1'b0;
        read_address <= read_address + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_wait) begin
      smp_data <= ram_rdata;
      smp_first <= read_address == '0;
    end
  end

  // sram port: writer, then scheduler, then window. The window engine sees the access one cycle
  // late through window_ack, which also keeps the same request from being served twice.
  assign window_grant = window_request && !window_ack && !write_request && !read_request;

  always_ff @(posedge clk) begin
    if (!rst_n || !window_request) begin
      window_ack <= 1'b0;
    end else if (window_grant) begin
      window_ack <= 1'b1;
    end
  end

  always_comb begin
    ram_enable = write_request || read_request || window_grant;
    ram_write = write_request || (window_grant && window_write);
    ram_address = window_address;
    ram_wdata = window_wdata;
    if (write_request) begin
      ram_address = write_address;
      ram_wdata = write_data;
    end else if (read_request) begin
      ram_address = read_address;
    end
  end

endmodule
