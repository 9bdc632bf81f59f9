module rls_axi_slave (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // address admission, decoded by the register file
  output logic [15:0] write_port_address,
  output logic [15:0] read_port_address,
  input  logic        write_admitted,
  input  logic        read_admitted,

  // register access
  output logic [15:0] access_address,
  output logic        write_strobe,
  output logic [31:0] write_data,
  output logic [3:0]  write_bytes,
  input  logic        write_error,
  input  logic        write_waits,
  input  logic        wait_done,
  input  logic        wait_error,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_DATA,
    WRITE,
    WRITE_WAIT,
    WRITE_RESPONSE,
    READ,
    READ_RESPONSE
  } state_t;

  state_t state;
  logic   accept_write;
  logic   accept_read;
  logic   aw_handshake;
  logic   w_handshake;
  logic   ar_handshake;

  assign write_port_address = s_axi_awaddr;
  assign read_port_address = s_axi_araddr;

  // admission: writes first, one transaction at a time
  assign accept_write = state == IDLE && !s_axi_awready && !s_axi_arready && s_axi_awvalid && write_admitted;
  assign accept_read = state == IDLE && !s_axi_awready && !s_axi_arready && s_axi_arvalid && read_admitted && !accept_write;

  assign aw_handshake = s_axi_awvalid && s_axi_awready;
  assign w_handshake = s_axi_wvalid && s_axi_wready;
  assign ar_handshake = s_axi_arvalid && s_axi_arready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_awready <= accept_write;
      s_axi_wready <= s_axi_wvalid && !s_axi_wready && (accept_write || state == WRITE_DATA);
      s_axi_arready <= accept_read;
    end
  end

  // transaction
  assign write_strobe = state == WRITE;

  always_ff @(posedge clk) begin
    if (aw_handshake) begin
      access_address <= s_axi_awaddr;
    end else if (ar_handshake) begin
      access_address <= s_axi_araddr;
    end
  end

  always_ff @(posedge clk) begin
    if (w_handshake) begin
      write_data <= s_axi_wdata;
      write_bytes <= s_axi_wstrb;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (aw_handshake && w_handshake) begin
            state <= WRITE;
          end else if (aw_handshake) begin
            state <= WRITE_DATA;
          end else if (ar_handshake) begin
            state <= READ;
          end
        end
        WRITE_DATA: begin
          if (w_handshake) begin
            state <= WRITE;
          end
        end
        WRITE: begin
          if (write_waits && !write_error) begin
            state <= WRITE_WAIT;
          end else begin
            state <= WRITE_RESPONSE;
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= write_error ? SLVERR : OKAY;
          end
        end
        WRITE_WAIT: begin
          if (wait_error || wait_done) begin
            state <= WRITE_RESPONSE;
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= wait_error ? SLVERR : OKAY;
          end
        end
        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            state <= IDLE;
            s_axi_bvalid <= 1'b0;
          end
        end
        READ: begin
          state <= READ_RESPONSE;
          s_axi_rvalid <= 1'b1;
          s_axi_rresp <= read_error ? SLVERR : OKAY;
          s_axi_rdata <= read_error ? '0 : read_data;
        end
        READ_RESPONSE: begin
          if (s_axi_rready) begin
            state <= IDLE;
            s_axi_rvalid <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
