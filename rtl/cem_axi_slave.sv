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
  input  logic        core_rst_n,        // core reset synchronizer output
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
  logic   taken;          // READY was still high at the accept edge
  logic   load_write;     // the request registers load at the next edge
  logic   load_read;
  logic   request_loaded;
  logic   ready_rst_n;
  logic   blocked;        // either reset, from its assertion to the edge after its release
  logic   open;
  logic   start_write;
  logic   start_read;

  // ACCEPT
  // A write needs both address and data. It goes before a read that is
  // presented in the same cycle. Either reset clears READY at once, so no
  // handshake is made while the core is in reset, and blocks any new accept
  // until the core's synchronized views of the resets take over.
  assign ready_rst_n = axi_rst_n && core_rst_n;
  assign open = !blocked && !request_clear && !core_reset && !core_busy;
  assign start_write = state == IDLE && open && s_axi_awvalid && s_axi_wvalid;
  assign start_read = state == IDLE && open && !(s_axi_awvalid && s_axi_wvalid) && s_axi_arvalid;

  always_ff @(posedge axi_clk or negedge ready_rst_n) begin
    if (!ready_rst_n) begin
      blocked <= 1'b1;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      blocked <= 1'b0;
      s_axi_awready <= start_write;
      s_axi_wready <= start_write;
      s_axi_arready <= start_read;
    end
  end

  // The request registers, which the core samples, load on these flags.
  // They have no asynchronous clear, so a reset never changes the load
  // enable within a cycle. A reset that clears READY before the accept
  // edge leaves the access not taken, and the slave sends no response.
  always_ff @(posedge axi_clk) begin
    load_write <= start_write;
    load_read <= start_read;
    if (load_write || load_read)
      taken <= load_write ? s_axi_awready && s_axi_wready : s_axi_arready;
  end

  // HANDSHAKE
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      state <= IDLE;
      pending_write <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start_write)
            state <= WRITE_ACCEPT;
          else if (start_read)
            state <= READ_ACCEPT;
        end

        WRITE_ACCEPT: begin
          pending_write <= 1'b1;
          state <= WAIT;
        end

        READ_ACCEPT: begin
          pending_write <= 1'b0;
          state <= WAIT;
        end

        WAIT: begin
          if (!taken) begin
            state <= IDLE;
          end else if (core_reset || resp_valid) begin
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
  // They load at the accept edge whether or not a reset has just cleared
  // READY, and the request counts only with taken, the one register that
  // decides whether the handshake was made, so no access reaches the core
  // that the master did not hand over.
  always_ff @(posedge axi_clk) begin
    if (request_clear) begin
      request_loaded <= 1'b0;
      req_write <= 1'b0;
      req_addr <= '0;
      req_wdata <= '0;
    end else if (load_write) begin
      request_loaded <= 1'b1;
      req_write <= 1'b1;
      req_addr <= s_axi_awaddr;
      req_wdata <= s_axi_wdata;
    end else if (load_read) begin
      request_loaded <= 1'b1;
      req_write <= 1'b0;
      req_addr <= s_axi_araddr;
    end else if (req_valid && (core_reset || resp_valid)) begin
      request_loaded <= 1'b0;
    end
  end

  assign req_valid = request_loaded && taken;

endmodule
