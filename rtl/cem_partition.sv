// Hardened partition of four cavities: mode engine, detuning accumulator, field engine and control.
module cem_partition
  import cem_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_rst_n,

  input  logic                      frame_start,
  input  logic                      ctrl_run,
  input  logic                      ctrl_clear,

  input  logic                      slot_valid,
  input  logic [1:0]                slot_cavity,
  input  logic                      slot_drive_new,
  input  logic [31:0]               slot_drive_iq,

  input  logic [15:0]               noise_sample,

  input  logic                      cfg_valid,
  input  logic                      cfg_write,
  input  logic [11:0]               cfg_addr,
  input  logic [31:0]               cfg_wdata,
  output logic                      cfg_rvalid,
  output logic [31:0]               cfg_rdata,
  output logic                      cfg_error,

  output logic                      field_valid,
  output logic [1:0]                field_cavity,
  output logic [31:0]               field_iq,
  output logic [DETUNING_WIDTH-1:0] field_detuning,

  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [3:0]                scan_in,
  output logic [3:0]                scan_out
);

  // RESET
  // The top's reset is already synchronous to core_clk. It is registered
  // here and used as the asynchronous reset of every flop. In test mode the
  // port drives the reset directly, so that scan controls it.
  logic reset_registered_n;
  logic rst_n;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reset_registered_n <= 1'b0;
    end else begin
      reset_registered_n <= 1'b1;
    end
  end

  assign rst_n = test_mode ? core_rst_n : reset_registered_n;

  // Chains are stitched after synthesis.
  logic unused_scan;

  assign unused_scan = scan_en ^ (^scan_in);
  assign scan_out = '0;

  // INPUT REGISTERS
  logic        frame_start_q;
  logic        ctrl_run_q;
  logic        ctrl_clear_q;
  logic        slot_valid_q;
  logic [1:0]  slot_cavity_q;
  logic        slot_drive_new_q;
  logic [31:0] slot_drive_iq_q;
  logic [15:0] noise_sample_q;
  logic        cfg_valid_q;
  logic        cfg_write_q;
  logic [11:0] cfg_addr_q;
  logic [31:0] cfg_wdata_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start_q <= 1'b0;
      ctrl_run_q <= 1'b0;
      ctrl_clear_q <= 1'b0;
      slot_valid_q <= 1'b0;
      slot_cavity_q <= '0;
      slot_drive_new_q <= 1'b0;
      slot_drive_iq_q <= '0;
      noise_sample_q <= '0;
      cfg_valid_q <= 1'b0;
      cfg_write_q <= 1'b0;
      cfg_addr_q <= '0;
      cfg_wdata_q <= '0;
    end else begin
      frame_start_q <= frame_start;
      ctrl_run_q <= ctrl_run;
      ctrl_clear_q <= ctrl_clear;
      slot_valid_q <= slot_valid;
      slot_cavity_q <= slot_cavity;
      slot_drive_new_q <= slot_drive_new;
      slot_drive_iq_q <= slot_drive_iq;
      noise_sample_q <= noise_sample;
      cfg_valid_q <= cfg_valid;
      cfg_write_q <= cfg_write;
      cfg_addr_q <= cfg_addr;
      cfg_wdata_q <= cfg_wdata;
    end
  end

  // CONTROL
  logic                                     sweep_valid;
  logic                                     sweep_clear;
  logic [7:0]                               sweep_address;
  logic                                     run_busy;
  logic                                     clear_busy;
  logic                                     snapshot_load;
  logic                                     state_x_read;
  logic                                     state_y_read;
  logic [7:0]                               state_read_addr;
  logic                                     mode_write;
  logic [7:0]                               mode_write_addr;
  logic [STATE_WIDTH-1:0]                   mode_write_x;
  logic [STATE_WIDTH-1:0]                   mode_write_y;
  logic                                     state_x_write;
  logic                                     state_y_write;
  logic [7:0]                               state_write_addr;
  logic [STATE_WIDTH-1:0]                   state_x_wdata;
  logic [STATE_WIDTH-1:0]                   state_y_wdata;
  logic                                     coef_enable;
  logic                                     coef_write;
  logic [7:0]                               coef_addr;
  logic [63:0]                              coef_wdata;
  logic [STATE_WIDTH-1:0]                   capture_x;
  logic [STATE_WIDTH-1:0]                   capture_y;
  logic [63:0]                              capture_coef;
  logic                                     read_valid;
  logic [7:0]                               read_address;
  logic [LOCAL_CAVITIES*DETUNING_WIDTH-1:0] detuning_snapshot;
  logic [LOCAL_CAVITIES*(MULT_WIDTH-1)-1:0] power_snapshot;
  logic                                     field_write;
  logic [1:0]                               field_write_cavity;
  logic [1:0]                               field_write_select;
  logic [1:0]                               field_read_cavity;
  logic [1:0]                               field_read_select;
  logic [31:0]                              field_read_data;

  cem_partition_ctrl u_ctrl (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .frame_start        (frame_start_q),
    .ctrl_run           (ctrl_run_q),
    .ctrl_clear         (ctrl_clear_q),
    .sweep_valid        (sweep_valid),
    .sweep_clear        (sweep_clear),
    .sweep_address      (sweep_address),
    .run_busy           (run_busy),
    .clear_busy         (clear_busy),
    .snapshot_load      (snapshot_load),
    .cfg_valid          (cfg_valid_q),
    .cfg_write          (cfg_write_q),
    .cfg_addr           (cfg_addr_q),
    .cfg_wdata          (cfg_wdata_q),
    .state_x_read       (state_x_read),
    .state_y_read       (state_y_read),
    .state_read_addr    (state_read_addr),
    .mode_write         (mode_write),
    .mode_write_addr    (mode_write_addr),
    .mode_write_x       (mode_write_x),
    .mode_write_y       (mode_write_y),
    .state_x_write      (state_x_write),
    .state_y_write      (state_y_write),
    .state_write_addr   (state_write_addr),
    .state_x_wdata      (state_x_wdata),
    .state_y_wdata      (state_y_wdata),
    .coef_enable        (coef_enable),
    .coef_write         (coef_write),
    .coef_addr          (coef_addr),
    .coef_wdata         (coef_wdata),
    .capture_x          (capture_x),
    .capture_y          (capture_y),
    .capture_coef       (capture_coef),
    .detuning_snapshot  (detuning_snapshot),
    .power_snapshot     (power_snapshot),
    .field_write        (field_write),
    .field_cavity       (field_write_cavity),
    .field_select       (field_write_select),
    .field_read_cavity  (field_read_cavity),
    .field_read_select  (field_read_select),
    .field_read_data    (field_read_data),
    .cfg_rvalid         (cfg_rvalid),
    .cfg_rdata          (cfg_rdata),
    .cfg_error          (cfg_error)
  );

  // SRAMS
  logic [STATE_WIDTH-1:0] state_x_rdata;
  logic [STATE_WIDTH-1:0] state_y_rdata;
  logic [63:0]            coef_rdata;

  cem_sram_2p_256x32 u_state_x (
    .clk          (core_clk),
    .read_enable  (state_x_read),
    .read_addr    (state_read_addr),
    .rdata        (state_x_rdata),
    .write_enable (state_x_write),
    .write_addr   (state_write_addr),
    .wdata        (state_x_wdata)
  );

  cem_sram_2p_256x32 u_state_y (
    .clk          (core_clk),
    .read_enable  (state_y_read),
    .read_addr    (state_read_addr),
    .rdata        (state_y_rdata),
    .write_enable (state_y_write),
    .write_addr   (state_write_addr),
    .wdata        (state_y_wdata)
  );

  cem_sram_1p_256x64 u_coef (
    .clk    (core_clk),
    .enable (coef_enable),
    .write  (coef_write),
    .addr   (coef_addr),
    .wdata  (coef_wdata),
    .rdata  (coef_rdata)
  );

  // MODE ENGINE
  cem_mode_engine u_mode_engine (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .sweep_valid     (sweep_valid),
    .sweep_clear     (sweep_clear),
    .sweep_address   (sweep_address),
    .state_x_rdata   (state_x_rdata),
    .state_y_rdata   (state_y_rdata),
    .coef_rdata      (coef_rdata),
    .noise_sample    (noise_sample_q),
    .power_snapshot  (power_snapshot),
    .capture_x       (capture_x),
    .capture_y       (capture_y),
    .capture_coef    (capture_coef),
    .read_valid      (read_valid),
    .read_address    (read_address),
    .write_enable    (mode_write),
    .write_address   (mode_write_addr),
    .write_x         (mode_write_x),
    .write_y         (mode_write_y),
    .run_busy        (run_busy),
    .clear_busy      (clear_busy)
  );

  // DETUNING ACCUMULATOR
  cem_detuning_acc u_detuning_acc (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .read_valid        (read_valid),
    .read_address      (read_address),
    .y_top             (capture_y[31:14]),
    .snapshot_load     (snapshot_load),
    .detuning_snapshot (detuning_snapshot)
  );

  // FIELD ENGINE
  cem_field_engine u_field_engine (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .slot_valid        (slot_valid_q),
    .slot_cavity       (slot_cavity_q),
    .slot_drive_new    (slot_drive_new_q),
    .slot_drive_iq     (slot_drive_iq_q),
    .detuning_snapshot (detuning_snapshot),
    .snapshot_load     (snapshot_load),
    .power_snapshot    (power_snapshot),
    .config_write      (field_write),
    .config_cavity     (field_write_cavity),
    .config_select     (field_write_select),
    .config_wdata      (cfg_wdata_q),
    .read_cavity       (field_read_cavity),
    .read_select       (field_read_select),
    .read_data         (field_read_data),
    .field_valid       (field_valid),
    .field_cavity      (field_cavity),
    .field_iq          (field_iq),
    .field_detuning    (field_detuning)
  );

endmodule
