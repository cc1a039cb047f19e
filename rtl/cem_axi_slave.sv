// AXI4-Lite slave handshake that passes one access at a time to the core domain.
module cem_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  // AXI4-LITE
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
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
  // REQUEST TO THE CORE
  output logic        req_valid,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  // CORE DOMAIN STATE, ALL ON TIMED PATHS
  input  logic        request_clear,     // either reset, as seen by the core
  input  logic        core_reset,
  input  logic        core_busy,
  input  logic        resp_valid,
  input  logic        resp_error,
  input  logic [31:0] resp_rdata
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    READ_ACCEPT,
    WAIT,
    RESPOND
  } state_t;

  state_t state;
  logic   pending_write;

  // HANDSHAKE
  // A write needs both address and data. It goes before a read that is
  // presented in the same cycle.
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      state <= IDLE;
      pending_write <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (!request_clear && !core_reset && !core_busy) begin
            if (s_axi_awvalid && s_axi_wvalid) begin
              s_axi_awready <= 1'b1;
              s_axi_wready <= 1'b1;
              state <= WRITE_ACCEPT;
            end else if (s_axi_arvalid) begin
              s_axi_arready <= 1'b1;
              state <= READ_ACCEPT;
            end
          end
        end

        WRITE_ACCEPT: begin
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
          pending_write <= 1'b1;
          state <= WAIT;
        end

        READ_ACCEPT: begin
          s_axi_arready <= 1'b0;
          pending_write <= 1'b0;
          state <= WAIT;
        end

        WAIT: begin
          if (core_reset || resp_valid) begin
            if (pending_write) begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp <= (core_reset || resp_error) ? SLVERR : OKAY;
            end else begin
              s_axi_rvalid <= 1'b1;
              s_axi_rresp <= (core_reset || resp_error) ? SLVERR : OKAY;
              s_axi_rdata <= (core_reset || resp_error) ? 32'd0 : resp_rdata;
            end
            state <= RESPOND;
          end
        end

        RESPOND: begin
          if (s_axi_bvalid && s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state <= IDLE;
          end
          if (s_axi_rvalid && s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // REQUEST REGISTERS
  // The core samples these. They have no asynchronous reset and are cleared
  // on one edge, after the core has seen the reset and stopped sampling them.
  always_ff @(posedge axi_clk) begin
    if (request_clear) begin
      req_valid <= 1'b0;
      req_write <= 1'b0;
      req_addr <= '0;
      req_wdata <= '0;
    end else if (state == WRITE_ACCEPT) begin
      req_valid <= 1'b1;
      req_write <= 1'b1;
      req_addr <= s_axi_awaddr;
      req_wdata <= s_axi_wdata;
    end else if (state == READ_ACCEPT) begin
      req_valid <= 1'b1;
      req_write <= 1'b0;
      req_addr <= s_axi_araddr;
    end else if (state == WAIT && (core_reset || resp_valid)) begin
      req_valid <= 1'b0;
    end
  end

endmodule
