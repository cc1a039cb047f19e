// Partition control: frame kind, mode sweep, snapshots and configuration access.
module cem_partition_ctrl
  import cem_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,

  // Frame, from the partition input register
  input  logic                                       frame_start,
  input  logic                                       ctrl_run,
  input  logic                                       ctrl_clear,

  // Mode sweep, M0
  output logic                                       sweep_valid,
  output logic                                       sweep_clear,
  output logic [7:0]                                 sweep_address,
  input  logic                                       run_busy,
  input  logic                                       clear_busy,
  output logic                                       snapshot_load,

  // Configuration request, from the partition input register
  input  logic                                       cfg_valid,
  input  logic                                       cfg_write,
  input  logic [11:0]                                cfg_addr,
  input  logic [31:0]                                cfg_wdata,

  // State SRAMs
  output logic                                       state_x_read,
  output logic                                       state_y_read,
  output logic [7:0]                                 state_read_addr,
  input  logic                                       mode_write,
  input  logic [7:0]                                 mode_write_addr,
  input  logic [STATE_WIDTH-1:0]                     mode_write_x,
  input  logic [STATE_WIDTH-1:0]                     mode_write_y,
  output logic                                       state_x_write,
  output logic                                       state_y_write,
  output logic [7:0]                                 state_write_addr,
  output logic [STATE_WIDTH-1:0]                     state_x_wdata,
  output logic [STATE_WIDTH-1:0]                     state_y_wdata,

  // Coefficient SRAM
  output logic                                       coef_enable,
  output logic                                       coef_write,
  output logic [7:0]                                 coef_addr,
  output logic [63:0]                                coef_wdata,

  // Read data
  input  logic [STATE_WIDTH-1:0]                     capture_x,
  input  logic [STATE_WIDTH-1:0]                     capture_y,
  input  logic [63:0]                                capture_coef,
  input  logic [LOCAL_CAVITIES*DETUNING_WIDTH-1:0]   detuning_snapshot,
  input  logic [LOCAL_CAVITIES*(MULT_WIDTH-1)-1:0]   power_snapshot,

  // Field engine registers
  output logic                                       field_write,
  output logic [1:0]                                 field_cavity,
  output logic [1:0]                                 field_select,
  output logic [1:0]                                 field_read_cavity,
  output logic [1:0]                                 field_read_select,
  input  logic [31:0]                                field_read_data,

  // Response
  output logic                                       cfg_rvalid,
  output logic [31:0]                                cfg_rdata,
  output logic                                       cfg_error
);

  // FRAME KIND
  // The kind of the frame is taken with frame_start in frame cycle 0 and
  // holds for the 256 addresses of the sweep. Clear has priority over run.
  logic       run_active;
  logic       clear_active;
  logic [7:0] next_address;
  logic       run_now;
  logic       clear_now;

  assign run_now = frame_start ? (ctrl_run & ~ctrl_clear) : run_active;
  assign clear_now = frame_start ? ctrl_clear : clear_active;
  assign sweep_address = frame_start ? 8'd0 : next_address;
  assign sweep_valid = run_now;
  assign sweep_clear = clear_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_active <= 1'b0;
      clear_active <= 1'b0;
      next_address <= '0;
    end else if (run_now || clear_now) begin
      run_active <= run_now & (sweep_address != 8'hFF);
      clear_active <= clear_now & (sweep_address != 8'hFF);
      next_address <= sweep_address + 8'd1;
    end
  end

  // SNAPSHOT STROBE
  logic [1:0] frame_start_delayed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start_delayed <= '0;
    end else begin
      frame_start_delayed <= {frame_start_delayed[0], frame_start};
    end
  end

  assign snapshot_load = frame_start_delayed[1];

  // IDLE
  // Idle from cycle 7 of the frame after a run or clear frame, once the last
  // write has left M7.
  logic idle;

  assign idle = ~run_now & ~clear_now & ~run_busy & ~clear_busy;

  // REQUEST DECODE
  logic select_state_x;
  logic select_state_y;
  logic select_coef;
  logic select_field;
  logic select_detuning;
  logic select_power;
  logic select_status;
  logic idle_only;
  logic read_only;
  logic request_error;
  logic accept;

  assign select_state_x = cfg_addr[11:8] == 4'h0;
  assign select_state_y = cfg_addr[11:8] == 4'h1;
  assign select_coef = cfg_addr[11:9] == 3'b001;
  assign select_field = cfg_addr[11:4] == 8'h40;
  assign select_detuning = cfg_addr[11:2] == 10'h104;
  assign select_power = cfg_addr[11:2] == 10'h105;
  assign select_status = cfg_addr == 12'h418;
  assign idle_only = select_state_x | select_state_y | select_coef | select_field;
  assign read_only = select_detuning | select_power | select_status;
  assign request_error = ~(idle_only | read_only) | (read_only & cfg_write) | (idle_only & ~idle);
  assign accept = cfg_valid & ~request_error;

  // SRAM ACCESS
  // Configuration accesses are accepted only while idle, so they never meet
  // the sweep on a port.
  logic config_x_write;
  logic config_y_write;
  logic coef_high;
  logic [31:0] coef_low_staged;

  assign coef_high = cfg_addr[0];
  assign config_x_write = accept & cfg_write & select_state_x;
  assign config_y_write = accept & cfg_write & select_state_y;

  assign state_x_read = run_now | (accept & ~cfg_write & select_state_x);
  assign state_y_read = run_now | (accept & ~cfg_write & select_state_y);
  assign state_read_addr = run_now ? sweep_address : cfg_addr[7:0];

  assign state_x_write = mode_write | config_x_write;
  assign state_y_write = mode_write | config_y_write;
  assign state_write_addr = mode_write ? mode_write_addr : cfg_addr[7:0];
  assign state_x_wdata = mode_write ? mode_write_x : cfg_wdata;
  assign state_y_wdata = mode_write ? mode_write_y : cfg_wdata;

  assign coef_enable = run_now | (accept & select_coef & (~cfg_write | coef_high));
  assign coef_write = accept & cfg_write & select_coef & coef_high;
  assign coef_addr = run_now ? sweep_address : cfg_addr[8:1];
  assign coef_wdata = {cfg_wdata, coef_low_staged};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_low_staged <= '0;
    end else if (accept && cfg_write && select_coef && !coef_high) begin
      coef_low_staged <= cfg_wdata;
    end
  end

  assign field_write = accept & cfg_write & select_field;
  assign field_cavity = cfg_addr[3:2];
  assign field_select = cfg_addr[1:0];

  // RESPONSE PIPELINE
  // Every response is loaded two cycles after the registered request, when
  // SRAM read data has reached the capture registers.
  typedef enum logic [3:0] {
    SOURCE_NONE,
    SOURCE_STATE_X,
    SOURCE_STATE_Y,
    SOURCE_COEF_LOW,
    SOURCE_COEF_HIGH,
    SOURCE_FIELD,
    SOURCE_DETUNING,
    SOURCE_POWER,
    SOURCE_STATUS
  } source_t;

  source_t    source;
  source_t    source_stage [2];
  logic [1:0] response_valid;
  logic [1:0] response_error;
  logic [3:0] register_index [2];   // low word address bits

  always_comb begin
    source = SOURCE_NONE;
    if (!cfg_write && !request_error) begin
      if (select_state_x) begin
        source = SOURCE_STATE_X;
      end else if (select_state_y) begin
        source = SOURCE_STATE_Y;
      end else if (select_coef) begin
        source = coef_high ? SOURCE_COEF_HIGH : SOURCE_COEF_LOW;
      end else if (select_field) begin
        source = SOURCE_FIELD;
      end else if (select_detuning) begin
        source = SOURCE_DETUNING;
      end else if (select_power) begin
        source = SOURCE_POWER;
      end else begin
        source = SOURCE_STATUS;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= '0;
      response_error <= '0;
      source_stage[0] <= SOURCE_NONE;
      source_stage[1] <= SOURCE_NONE;
      register_index[0] <= '0;
      register_index[1] <= '0;
    end else begin
      response_valid <= {response_valid[0], cfg_valid};
      response_error <= {response_error[0], cfg_valid & request_error};
      if (cfg_valid) begin
        source_stage[0] <= source;
        register_index[0] <= cfg_addr[3:0];
      end
      source_stage[1] <= source_stage[0];
      register_index[1] <= register_index[0];
    end
  end

  assign field_read_cavity = register_index[1][3:2];
  assign field_read_select = register_index[1][1:0];

  // RESPONSE DATA
  logic [1:0]  snapshot_cavity;
  logic [31:0] read_data;
  logic [31:0] status;

  assign snapshot_cavity = register_index[1][1:0];
  assign status = {29'd0, idle, clear_now | clear_busy, run_now | run_busy};

  always_comb begin
    case (source_stage[1])
      SOURCE_STATE_X:   read_data = capture_x;
      SOURCE_STATE_Y:   read_data = capture_y;
      SOURCE_COEF_LOW:  read_data = capture_coef[31:0];
      SOURCE_COEF_HIGH: read_data = capture_coef[63:32];
      SOURCE_FIELD:     read_data = field_read_data;
      SOURCE_DETUNING:  read_data = 32'($signed(detuning_snapshot[snapshot_cavity*DETUNING_WIDTH +: DETUNING_WIDTH]));
      SOURCE_POWER:     read_data = 32'(power_snapshot[snapshot_cavity*(MULT_WIDTH-1) +: (MULT_WIDTH-1)]);
      SOURCE_STATUS:    read_data = status;
      default:          read_data = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata <= '0;
      cfg_error <= 1'b0;
    end else begin
      cfg_rvalid <= response_valid[1];
      cfg_error <= response_error[1];
      if (response_valid[1]) begin
        cfg_rdata <= read_data;
      end
    end
  end

endmodule
