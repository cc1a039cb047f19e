// Core-domain register block with the partition configuration windows.
module cem_regs
  import cem_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              core_hold,          // core reset, synchronous level
  input  logic              axi_hold,           // AXI reset, synchronous level in this domain
  // AXI SLAVE, ON TIMED PATHS
  input  logic              req_valid,
  input  logic              req_write,
  input  logic [15:0]       req_addr,
  input  logic [31:0]       req_wdata,
  output logic              request_clear,
  output logic              core_reset,
  output logic              core_busy,
  output logic              resp_valid,
  output logic              resp_error,
  output logic [31:0]       resp_rdata,
  // SEQUENCER
  output logic              control_write,
  output logic [2:0]        control_wdata,
  output logic              limit_write,
  output logic [31:0]       limit_wdata,
  input  logic              run,
  input  logic              noise_enable,
  input  logic              clear_busy,
  input  logic              running,
  input  logic              run_pending,
  input  logic [31:0]       frame_limit,
  input  logic [31:0]       frame_count,
  // DRIVE TABLE
  input  logic              overrun,
  // NOISE GENERATORS
  output logic [3:0]        seed_load,
  output logic [3:0][63:0]  seed,
  // CAPTURE
  output logic              capture_start,
  output logic [3:0]        capture_cavity,
  output logic [7:0]        capture_interval,
  input  logic              capture_active,
  input  logic              capture_done,
  input  logic              capture_busy,
  input  logic [8:0]        capture_entries,
  output logic              capture_read_valid,
  output logic              capture_read_detuning,
  output logic [7:0]        capture_read_entry,
  input  logic              capture_read_data_valid,
  input  logic [63:0]       capture_read_data,
  // PARTITION CONFIGURATION
  output logic [3:0]        cfg_valid,
  output logic              cfg_write,
  output logic [11:0]       cfg_addr,
  output logic [31:0]       cfg_wdata,
  input  logic [3:0]        response_valid,
  input  logic [3:0][31:0]  response_rdata,
  input  logic [3:0]        response_error
);

  localparam logic [31:0] BLOCK_ID = 32'h5443_454D;

  // Word index of the registers below 0x100
  localparam logic [5:0] ID = 6'h00;
  localparam logic [5:0] CONTROL = 6'h01;
  localparam logic [5:0] STATUS = 6'h02;
  localparam logic [5:0] FRAME_LIMIT = 6'h03;
  localparam logic [5:0] FRAME_COUNT = 6'h04;
  localparam logic [5:0] DRIVE_OVERRUNS = 6'h05;
  localparam logic [5:0] MULT_WIDTH_INDEX = 6'h06;
  localparam logic [5:0] CAPTURE_CONTROL = 6'h10;
  localparam logic [5:0] CAPTURE_STATUS = 6'h11;

  logic [2:0]  core_history;
  logic [2:0]  axi_history;
  logic        take;
  logic        release_response;
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        wait_partition;
  logic [1:0]  wait_part;
  logic        wait_capture;
  logic        wait_capture_high;
  logic        local_access;
  logic        capture_access;
  logic        partition_access;
  logic [5:0]  index;
  logic        seed_access;
  logic [1:0]  seed_part;
  logic        local_mapped;
  logic        local_writable;
  logic [31:0] local_rdata;
  logic        completing;
  logic        completing_error;
  logic [31:0] completing_rdata;
  logic        complete;
  logic        complete_error;
  logic [31:0] complete_rdata;
  logic        local_write;
  logic [31:0] overruns;
  logic [3:0][31:0] seed_low;
  logic [3:0][31:0] seed_high;

  // RESET VIEWS
  // Both are held for at least three core cycles, so that the AXI slave,
  // which samples them every other cycle, always sees them.
  always_ff @(posedge clk) begin
    core_history <= {core_history[1:0], core_hold};
    axi_history <= {axi_history[1:0], axi_hold};
    core_reset <= core_hold | (|core_history);
    request_clear <= core_hold | (|core_history) | axi_hold | (|axi_history);
  end

  // ACCESS IN FLIGHT
  // busy and the response registers cross to the AXI domain, so a core reset
  // clears them synchronously. The response is held until the slave drops
  // its request, and is dropped when the slave was reset meanwhile.
  assign take = req_valid & ~core_busy & ~request_clear;
  assign release_response = resp_valid & (~req_valid | request_clear);

  // The completion comes from registers that the core reset clears at once,
  // so it is registered before it loads the response. A completion in the
  // cycle in which the reset asserts sets no response, since the reset is
  // then seen a whole cycle before the response register samples it.
  always_ff @(posedge clk) begin
    complete <= completing;
    complete_error <= completing_error;
    complete_rdata <= completing_rdata;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_busy <= 1'b0;
      resp_valid <= 1'b0;
      resp_error <= 1'b0;
      resp_rdata <= '0;
    end else begin
      if (take)
        core_busy <= 1'b1;
      else if (release_response)
        core_busy <= 1'b0;
      if (complete) begin
        resp_valid <= rst_n;
        resp_error <= complete_error;
        resp_rdata <= complete_rdata;
      end else if (release_response) begin
        resp_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      access_valid <= 1'b0;
    else
      access_valid <= take;
  end

  // The slave holds its request until the response, so these need no enable.
  always_ff @(posedge clk) begin
    access_write <= req_write;
    access_addr <= req_addr;
    access_wdata <= req_wdata;
  end

  // DECODE
  assign local_access = access_addr[15:8] == 8'h00;
  assign capture_access = access_addr[15:12] == 4'h1;
  assign partition_access = access_addr[15];
  assign index = access_addr[7:2];
  assign seed_access = index[5:3] == 3'b001;
  assign seed_part = index[2:1];

  always_comb begin
    local_mapped = 1'b1;
    local_writable = 1'b0;
    local_rdata = '0;
    if (seed_access) begin
      local_writable = 1'b1;
      local_rdata = index[0] ? seed_high[seed_part] : seed_low[seed_part];
    end else begin
      case (index)
        ID: local_rdata = BLOCK_ID;
        CONTROL: begin
          local_writable = 1'b1;
          local_rdata = {29'd0, noise_enable, clear_busy, run};
        end
        STATUS: local_rdata = {27'd0, capture_done, capture_active, run_pending, clear_busy, running};
        FRAME_LIMIT: begin
          local_writable = 1'b1;
          local_rdata = frame_limit;
        end
        FRAME_COUNT: local_rdata = frame_count;
        DRIVE_OVERRUNS: begin
          local_writable = 1'b1;
          local_rdata = overruns;
        end
        MULT_WIDTH_INDEX: local_rdata = 32'(cem_pkg::MULT_WIDTH);
        CAPTURE_CONTROL: begin
          local_writable = 1'b1;
          local_rdata = {16'd0, capture_interval, 4'd0, capture_cavity};
        end
        CAPTURE_STATUS: local_rdata = {7'd0, capture_entries, 14'd0, capture_done, capture_active};
        default: local_mapped = 1'b0;
      endcase
    end
  end

  // COMPLETION
  always_comb begin
    completing = 1'b0;
    completing_error = 1'b0;
    completing_rdata = '0;
    if (access_valid && local_access) begin
      completing = 1'b1;
      if (!local_mapped || (access_write && !local_writable)) begin
        completing_error = 1'b1;
      end else if (access_write && index == CONTROL && access_wdata[1] && run) begin
        completing_error = 1'b1;
      end else if (!access_write) begin
        completing_rdata = local_rdata;
      end
    end else if (access_valid && capture_access && (access_write || capture_busy)) begin
      completing = 1'b1;
      completing_error = 1'b1;
    end else if (access_valid && !local_access && !capture_access && !partition_access) begin
      completing = 1'b1;
      completing_error = 1'b1;
    end else if (wait_capture && capture_read_data_valid) begin
      completing = 1'b1;
      completing_rdata = wait_capture_high ? capture_read_data[63:32] : capture_read_data[31:0];
    end else if (wait_partition && response_valid[wait_part]) begin
      completing = 1'b1;
      completing_error = response_error[wait_part];
      completing_rdata = response_error[wait_part] ? 32'd0 : response_rdata[wait_part];
    end
  end

  // CAPTURE AND PARTITION REQUESTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_partition <= 1'b0;
      wait_part <= '0;
      wait_capture <= 1'b0;
      wait_capture_high <= 1'b0;
      cfg_valid <= '0;
      capture_read_valid <= 1'b0;
    end else begin
      cfg_valid <= '0;
      capture_read_valid <= 1'b0;
      if (access_valid && partition_access) begin
        cfg_valid[access_addr[14:13]] <= 1'b1;
        wait_partition <= 1'b1;
        wait_part <= access_addr[14:13];
      end else if (wait_partition && response_valid[wait_part]) begin
        wait_partition <= 1'b0;
      end
      if (access_valid && capture_access && !access_write && !capture_busy) begin
        capture_read_valid <= 1'b1;
        wait_capture <= 1'b1;
        wait_capture_high <= access_addr[2];
      end else if (wait_capture && capture_read_data_valid) begin
        wait_capture <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    cfg_write <= access_write;
    cfg_addr <= {1'b0, access_addr[12:2]};
    cfg_wdata <= access_wdata;
    capture_read_detuning <= access_addr[11];
    capture_read_entry <= access_addr[10:3];
  end

  // LOCAL REGISTER WRITES
  assign local_write = access_valid & local_access & access_write & local_mapped & local_writable & ~completing_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_write <= 1'b0;
      control_wdata <= '0;
      limit_write <= 1'b0;
      limit_wdata <= '0;
      overruns <= '0;
      seed_low <= '0;
      seed_high <= '0;
      seed_load <= '0;
      capture_start <= 1'b0;
      capture_cavity <= '0;
      capture_interval <= '0;
    end else begin
      control_write <= local_write && index == CONTROL;
      limit_write <= local_write && index == FRAME_LIMIT;
      capture_start <= local_write && index == CAPTURE_CONTROL && access_wdata[16];
      seed_load <= '0;
      if (local_write) begin
        control_wdata <= access_wdata[2:0];
        limit_wdata <= access_wdata;
      end

      if (local_write && index == DRIVE_OVERRUNS)
        overruns <= '0;
      else if (overrun)
        overruns <= overruns + 1'b1;

      if (local_write && seed_access) begin
        if (index[0]) begin
          seed_high[seed_part] <= access_wdata;
          seed_load[seed_part] <= 1'b1;
        end else begin
          seed_low[seed_part] <= access_wdata;
        end
      end

      if (local_write && index == CAPTURE_CONTROL) begin
        capture_cavity <= access_wdata[3:0];
        capture_interval <= access_wdata[15:8];
      end
    end
  end

  always_comb begin
    for (int part = 0; part < 4; part++)
      seed[part] = {seed_high[part], seed_low[part]};
  end

endmodule
