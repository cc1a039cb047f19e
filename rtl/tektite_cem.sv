// Cavity emulator top with its four partitions, streams and register block.
module tektite_cem (
  // CLOCKS AND RESETS
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        conv_clk,
  input  logic        conv_rst_n,
  input  logic        axi_rst_n,
  output logic        axi_clk_out,
  // DRIVE STREAM
  input  logic        drive_valid,
  input  logic [3:0]  drive_cavity,
  input  logic [31:0] drive_iq,
  // PROBE STREAM
  output logic        probe_valid,
  output logic [4:0]  probe_cavity,
  output logic [31:0] probe_iq,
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
  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  localparam logic [63:0] NOISE_RESET_SEED = 64'h9E37_79B9_7F4A_7C15;

  // CLOCK AND RESET SIGNALS
  logic axi_clk;
  logic core_rst_n_sync;
  logic conv_rst_n_sync;
  logic axi_rst_n_sync;
  logic core_rst_n_seen;
  logic conv_rst_n_seen;
  logic axi_rst_n_seen;
  logic core_hold;
  logic conv_hold;
  logic axi_hold;

  // STREAM SIGNALS
  logic        drive_valid_in;
  logic [3:0]  drive_cavity_in;
  logic [31:0] drive_iq_in;
  logic        drive_word_valid;
  logic [35:0] drive_word;
  logic        drive_overrun;
  logic        drive_read;
  logic [3:0]  drive_read_cavity;
  logic        slot_valid;
  logic [3:0]  slot_cavity;
  logic        slot_new;
  logic [31:0] slot_iq;
  logic        probe_write;
  logic [4:0]  probe_write_cavity;
  logic [31:0] probe_write_iq;
  logic        word_valid;
  logic [3:0]  word_cavity;
  logic [31:0] word_iq;
  logic [23:0] word_detuning;

  // AXI SIGNALS
  logic        req_valid;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        request_clear;
  logic        core_reset;
  logic        core_busy;
  logic        resp_valid;
  logic        resp_error;
  logic [31:0] resp_rdata;

  // CONTROL SIGNALS
  logic              control_write;
  logic [2:0]        control_wdata;
  logic              limit_write;
  logic [31:0]       limit_wdata;
  logic              run;
  logic              noise_enable;
  logic              clear_busy;
  logic              running;
  logic              run_pending;
  logic [31:0]       frame_limit;
  logic [31:0]       frame_count;
  logic [7:0]        frame_cycle;
  logic              frame_run;
  logic              noise_step;
  logic [3:0]        seed_load;
  logic [3:0][63:0]  seed;
  logic [3:0][15:0]  noise_sample;
  logic              capture_start;
  logic [3:0]        capture_cavity;
  logic [7:0]        capture_interval;
  logic              capture_active;
  logic              capture_done;
  logic              capture_busy;
  logic [8:0]        capture_entries;
  logic              capture_read_valid;
  logic              capture_read_detuning;
  logic [7:0]        capture_read_entry;
  logic              capture_read_data_valid;
  logic [63:0]       capture_read_data;
  logic [3:0]        cfg_valid;
  logic              cfg_write;
  logic [11:0]       cfg_addr;
  logic [31:0]       cfg_wdata;
  logic [3:0]        response_valid;
  logic [3:0][31:0]  response_rdata;
  logic [3:0]        response_error;

  // PARTITION PORT SIGNALS
  logic [3:0]        part_rst_launch;
  logic [3:0]        part_rst_n;
  logic [3:0]        part_frame_start;
  logic [3:0]        part_ctrl_run;
  logic [3:0]        part_ctrl_clear;
  logic [3:0]        part_slot_valid;
  logic [3:0][1:0]   part_slot_cavity;
  logic [3:0]        part_slot_drive_new;
  logic [3:0][31:0]  part_slot_drive_iq;
  logic [3:0][15:0]  part_noise_sample;
  logic [3:0]        part_cfg_valid;
  logic [3:0]        part_cfg_write;
  logic [3:0][11:0]  part_cfg_addr;
  logic [3:0][31:0]  part_cfg_wdata;
  logic [3:0]        part_cfg_rvalid;
  logic [3:0][31:0]  part_cfg_rdata;
  logic [3:0]        part_cfg_error;
  logic [3:0]        part_field_valid;
  logic [3:0][1:0]   part_field_cavity;
  logic [3:0][31:0]  part_field_iq;
  logic [3:0][23:0]  part_field_detuning;

  // RESET SYNCHRONIZERS
  cem_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_sync(core_rst_n_sync)
  );

  cem_reset_sync u_conv_reset_sync (
    .clk       (conv_clk),
    .rst_n     (conv_rst_n),
    .test_mode (test_mode),
    .rst_n_sync(conv_rst_n_sync)
  );

  cem_reset_sync u_axi_reset_sync (
    .clk       (axi_clk),
    .rst_n     (axi_rst_n),
    .test_mode (test_mode),
    .rst_n_sync(axi_rst_n_sync)
  );

  // SYNCHRONOUS RESET LEVELS
  // These assert and release on a clock edge. They drive the crossings, which
  // must never clear at an arbitrary time, and the partition reset launch.
  cem_sync #(.RESET_VALUE(1'b0)) u_core_hold_sync (
    .clk  (core_clk),
    .rst_n(1'b1),
    .d    (core_rst_n),
    .q    (core_rst_n_seen)
  );

  cem_sync #(.RESET_VALUE(1'b0)) u_conv_hold_sync (
    .clk  (conv_clk),
    .rst_n(1'b1),
    .d    (conv_rst_n),
    .q    (conv_rst_n_seen)
  );

  cem_sync #(.RESET_VALUE(1'b0)) u_axi_hold_sync (
    .clk  (core_clk),
    .rst_n(1'b1),
    .d    (axi_rst_n),
    .q    (axi_rst_n_seen)
  );

  assign core_hold = !core_rst_n_seen;
  assign conv_hold = !conv_rst_n_seen;
  assign axi_hold = !axi_rst_n_seen;

  // AXI CLOCK
  cem_clock_divider u_clock_divider (
    .core_clk  (core_clk),
    .core_reset(core_hold),
    .axi_reset (axi_hold),
    .test_mode (test_mode),
    .axi_clk   (axi_clk)
  );

  assign axi_clk_out = axi_clk;

  // DRIVE STREAM
  // The valid enables the FIFO's word gates and write pointer, which the
  // core side reads, so the converter reset clears it on an edge.
  always_ff @(posedge conv_clk) begin
    drive_valid_in <= drive_valid && conv_rst_n_sync;
  end

  always_ff @(posedge conv_clk) begin
    drive_cavity_in <= drive_cavity;
    drive_iq_in <= drive_iq;
  end

  // The converter side's late flag rises four cycles into its flush, later
  // than three cycles of core_clk, the faster clock
  cem_async_fifo #(.DEPTH(16), .WIDTH(36), .GATED(1'b1), .WR_LATE_DELAY(2)) u_drive_fifo (
    .test_mode(test_mode),
    .wr_clk  (conv_clk),
    .wr_rst_n(conv_rst_n_sync),
    .wr_hold (conv_hold),
    .wr_valid(drive_valid_in),
    .wr_data ({drive_cavity_in, drive_iq_in}),
    .rd_clk  (core_clk),
    .rd_rst_n(core_rst_n_sync),
    .rd_hold (core_hold),
    .rd_valid(drive_word_valid),
    .rd_data (drive_word)
  );

  cem_drive_table #(.GATED(1'b1)) u_drive_table (
    .clk        (core_clk),
    .rst_n      (core_rst_n_sync),
    .test_mode  (test_mode),
    .word_valid (drive_word_valid),
    .word_cavity(drive_word[35:32]),
    .word_iq    (drive_word[31:0]),
    .overrun    (drive_overrun),
    .read       (drive_read),
    .read_cavity(drive_read_cavity),
    .slot_valid (slot_valid),
    .slot_cavity(slot_cavity),
    .slot_new   (slot_new),
    .slot_iq    (slot_iq)
  );

  // SEQUENCER AND LAUNCH REGISTERS
  cem_slot_sequencer u_sequencer (
    .clk                (core_clk),
    .rst_n              (core_rst_n_sync),
    .core_hold          (core_hold),
    .control_write      (control_write),
    .control_wdata      (control_wdata),
    .limit_write        (limit_write),
    .limit_wdata        (limit_wdata),
    .run                (run),
    .noise_enable       (noise_enable),
    .clear_busy         (clear_busy),
    .running            (running),
    .run_pending        (run_pending),
    .frame_limit        (frame_limit),
    .frame_count        (frame_count),
    .frame_cycle        (frame_cycle),
    .frame_run          (frame_run),
    .noise_step         (noise_step),
    .drive_read         (drive_read),
    .drive_read_cavity  (drive_read_cavity),
    .slot_valid         (slot_valid),
    .slot_cavity        (slot_cavity),
    .slot_new           (slot_new),
    .slot_iq            (slot_iq),
    .noise_sample       (noise_sample),
    .cfg_valid          (cfg_valid),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .part_rst_n         (part_rst_launch),
    .part_frame_start   (part_frame_start),
    .part_ctrl_run      (part_ctrl_run),
    .part_ctrl_clear    (part_ctrl_clear),
    .part_slot_valid    (part_slot_valid),
    .part_slot_cavity   (part_slot_cavity),
    .part_slot_drive_new(part_slot_drive_new),
    .part_slot_drive_iq (part_slot_drive_iq),
    .part_noise_sample  (part_noise_sample),
    .part_cfg_valid     (part_cfg_valid),
    .part_cfg_write     (part_cfg_write),
    .part_cfg_addr      (part_cfg_addr),
    .part_cfg_wdata     (part_cfg_wdata)
  );

  // Test mode hands the partition resets to the port, like the top's own.
  assign part_rst_n = test_mode ? {4{core_rst_n}} : part_rst_launch;

  // NOISE GENERATORS
  cem_noise_gen #(.RESET_SEED(NOISE_RESET_SEED + 64'd0)) u_noise_0 (
    .clk   (core_clk),
    .rst_n (core_rst_n_sync),
    .step  (noise_step),
    .load  (seed_load[0]),
    .seed  (seed[0]),
    .sample(noise_sample[0])
  );

  cem_noise_gen #(.RESET_SEED(NOISE_RESET_SEED + 64'd1)) u_noise_1 (
    .clk   (core_clk),
    .rst_n (core_rst_n_sync),
    .step  (noise_step),
    .load  (seed_load[1]),
    .seed  (seed[1]),
    .sample(noise_sample[1])
  );

  cem_noise_gen #(.RESET_SEED(NOISE_RESET_SEED + 64'd2)) u_noise_2 (
    .clk   (core_clk),
    .rst_n (core_rst_n_sync),
    .step  (noise_step),
    .load  (seed_load[2]),
    .seed  (seed[2]),
    .sample(noise_sample[2])
  );

  cem_noise_gen #(.RESET_SEED(NOISE_RESET_SEED + 64'd3)) u_noise_3 (
    .clk   (core_clk),
    .rst_n (core_rst_n_sync),
    .step  (noise_step),
    .load  (seed_load[3]),
    .seed  (seed[3]),
    .sample(noise_sample[3])
  );

  // PARTITIONS
  cem_partition u_partition_0 (
    .core_clk      (core_clk),
    .core_rst_n    (part_rst_n[0]),
    .frame_start   (part_frame_start[0]),
    .ctrl_run      (part_ctrl_run[0]),
    .ctrl_clear    (part_ctrl_clear[0]),
    .slot_valid    (part_slot_valid[0]),
    .slot_cavity   (part_slot_cavity[0]),
    .slot_drive_new(part_slot_drive_new[0]),
    .slot_drive_iq (part_slot_drive_iq[0]),
    .noise_sample  (part_noise_sample[0]),
    .cfg_valid     (part_cfg_valid[0]),
    .cfg_write     (part_cfg_write[0]),
    .cfg_addr      (part_cfg_addr[0]),
    .cfg_wdata     (part_cfg_wdata[0]),
    .cfg_rvalid    (part_cfg_rvalid[0]),
    .cfg_rdata     (part_cfg_rdata[0]),
    .cfg_error     (part_cfg_error[0]),
    .field_valid   (part_field_valid[0]),
    .field_cavity  (part_field_cavity[0]),
    .field_iq      (part_field_iq[0]),
    .field_detuning(part_field_detuning[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  cem_partition u_partition_1 (
    .core_clk      (core_clk),
    .core_rst_n    (part_rst_n[1]),
    .frame_start   (part_frame_start[1]),
    .ctrl_run      (part_ctrl_run[1]),
    .ctrl_clear    (part_ctrl_clear[1]),
    .slot_valid    (part_slot_valid[1]),
    .slot_cavity   (part_slot_cavity[1]),
    .slot_drive_new(part_slot_drive_new[1]),
    .slot_drive_iq (part_slot_drive_iq[1]),
    .noise_sample  (part_noise_sample[1]),
    .cfg_valid     (part_cfg_valid[1]),
    .cfg_write     (part_cfg_write[1]),
    .cfg_addr      (part_cfg_addr[1]),
    .cfg_wdata     (part_cfg_wdata[1]),
    .cfg_rvalid    (part_cfg_rvalid[1]),
    .cfg_rdata     (part_cfg_rdata[1]),
    .cfg_error     (part_cfg_error[1]),
    .field_valid   (part_field_valid[1]),
    .field_cavity  (part_field_cavity[1]),
    .field_iq      (part_field_iq[1]),
    .field_detuning(part_field_detuning[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  cem_partition u_partition_2 (
    .core_clk      (core_clk),
    .core_rst_n    (part_rst_n[2]),
    .frame_start   (part_frame_start[2]),
    .ctrl_run      (part_ctrl_run[2]),
    .ctrl_clear    (part_ctrl_clear[2]),
    .slot_valid    (part_slot_valid[2]),
    .slot_cavity   (part_slot_cavity[2]),
    .slot_drive_new(part_slot_drive_new[2]),
    .slot_drive_iq (part_slot_drive_iq[2]),
    .noise_sample  (part_noise_sample[2]),
    .cfg_valid     (part_cfg_valid[2]),
    .cfg_write     (part_cfg_write[2]),
    .cfg_addr      (part_cfg_addr[2]),
    .cfg_wdata     (part_cfg_wdata[2]),
    .cfg_rvalid    (part_cfg_rvalid[2]),
    .cfg_rdata     (part_cfg_rdata[2]),
    .cfg_error     (part_cfg_error[2]),
    .field_valid   (part_field_valid[2]),
    .field_cavity  (part_field_cavity[2]),
    .field_iq      (part_field_iq[2]),
    .field_detuning(part_field_detuning[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  cem_partition u_partition_3 (
    .core_clk      (core_clk),
    .core_rst_n    (part_rst_n[3]),
    .frame_start   (part_frame_start[3]),
    .ctrl_run      (part_ctrl_run[3]),
    .ctrl_clear    (part_ctrl_clear[3]),
    .slot_valid    (part_slot_valid[3]),
    .slot_cavity   (part_slot_cavity[3]),
    .slot_drive_new(part_slot_drive_new[3]),
    .slot_drive_iq (part_slot_drive_iq[3]),
    .noise_sample  (part_noise_sample[3]),
    .cfg_valid     (part_cfg_valid[3]),
    .cfg_write     (part_cfg_write[3]),
    .cfg_addr      (part_cfg_addr[3]),
    .cfg_wdata     (part_cfg_wdata[3]),
    .cfg_rvalid    (part_cfg_rvalid[3]),
    .cfg_rdata     (part_cfg_rdata[3]),
    .cfg_error     (part_cfg_error[3]),
    .field_valid   (part_field_valid[3]),
    .field_cavity  (part_field_cavity[3]),
    .field_iq      (part_field_iq[3]),
    .field_detuning(part_field_detuning[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[19:16] = '0;

  // PROBE STREAM
  cem_probe_collector u_probe_collector (
    .clk               (core_clk),
    .rst_n             (core_rst_n_sync),
    .field_valid       (part_field_valid),
    .field_cavity      (part_field_cavity),
    .field_iq          (part_field_iq),
    .field_detuning    (part_field_detuning),
    .cfg_rvalid        (part_cfg_rvalid),
    .cfg_rdata         (part_cfg_rdata),
    .cfg_error         (part_cfg_error),
    .response_valid    (response_valid),
    .response_rdata    (response_rdata),
    .response_error    (response_error),
    .word_valid        (word_valid),
    .word_cavity       (word_cavity),
    .word_iq           (word_iq),
    .word_detuning     (word_detuning),
    .probe_write       (probe_write),
    .probe_write_cavity(probe_write_cavity),
    .probe_write_iq    (probe_write_iq)
  );

  cem_async_fifo #(.DEPTH(16), .WIDTH(37), .GATED(1'b1), .RD_LATE_DELAY(2)) u_probe_fifo (
    .test_mode(test_mode),
    .wr_clk  (core_clk),
    .wr_rst_n(core_rst_n_sync),
    .wr_hold (core_hold),
    .wr_valid(probe_write),
    .wr_data ({probe_write_cavity, probe_write_iq}),
    .rd_clk  (conv_clk),
    .rd_rst_n(conv_rst_n_sync),
    .rd_hold (conv_hold),
    .rd_valid(probe_valid),
    .rd_data ({probe_cavity, probe_iq})
  );

  // CAPTURE
  cem_capture u_capture (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .start          (capture_start),
    .start_cavity   (capture_cavity),
    .start_interval (capture_interval),
    .active         (capture_active),
    .done           (capture_done),
    .busy           (capture_busy),
    .entries        (capture_entries),
    .frame_cycle    (frame_cycle),
    .frame_run      (frame_run),
    .frame_count    (frame_count),
    .word_valid     (word_valid),
    .word_cavity    (word_cavity),
    .word_iq        (word_iq),
    .word_detuning  (word_detuning),
    .read_valid     (capture_read_valid),
    .read_detuning  (capture_read_detuning),
    .read_entry     (capture_read_entry),
    .read_data_valid(capture_read_data_valid),
    .read_data      (capture_read_data)
  );

  // AXI4-LITE SLAVE AND REGISTERS
  cem_axi_slave u_axi_slave (
    .axi_clk      (axi_clk),
    .axi_rst_n    (axi_rst_n_sync),
    .core_rst_n   (core_rst_n_sync),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .req_valid    (req_valid),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .request_clear(request_clear),
    .core_reset   (core_reset),
    .core_busy    (core_busy),
    .resp_valid   (resp_valid),
    .resp_error   (resp_error),
    .resp_rdata   (resp_rdata)
  );

  cem_regs u_regs (
    .clk                    (core_clk),
    .rst_n                  (core_rst_n_sync),
    .core_hold              (core_hold),
    .axi_hold               (axi_hold),
    .req_valid              (req_valid),
    .req_write              (req_write),
    .req_addr               (req_addr),
    .req_wdata              (req_wdata),
    .request_clear          (request_clear),
    .core_reset             (core_reset),
    .core_busy              (core_busy),
    .resp_valid             (resp_valid),
    .resp_error             (resp_error),
    .resp_rdata             (resp_rdata),
    .control_write          (control_write),
    .control_wdata          (control_wdata),
    .limit_write            (limit_write),
    .limit_wdata            (limit_wdata),
    .run                    (run),
    .noise_enable           (noise_enable),
    .clear_busy             (clear_busy),
    .running                (running),
    .run_pending            (run_pending),
    .frame_limit            (frame_limit),
    .frame_count            (frame_count),
    .overrun                (drive_overrun),
    .seed_load              (seed_load),
    .seed                   (seed),
    .capture_start          (capture_start),
    .capture_cavity         (capture_cavity),
    .capture_interval       (capture_interval),
    .capture_active         (capture_active),
    .capture_done           (capture_done),
    .capture_busy           (capture_busy),
    .capture_entries        (capture_entries),
    .capture_read_valid     (capture_read_valid),
    .capture_read_detuning  (capture_read_detuning),
    .capture_read_entry     (capture_read_entry),
    .capture_read_data_valid(capture_read_data_valid),
    .capture_read_data      (capture_read_data),
    .cfg_valid              (cfg_valid),
    .cfg_write              (cfg_write),
    .cfg_addr               (cfg_addr),
    .cfg_wdata              (cfg_wdata),
    .response_valid         (response_valid),
    .response_rdata         (response_rdata),
    .response_error         (response_error)
  );

  // DRIVE-TO-PROBE LATENCY
  // A probe word of cavity c is written at most 15 core cycles after the
  // drive table read of its slot. The reset port also disables the check,
  // since the synchronized hold is not yet known in the first cycles.
  for (genvar cavity = 0; cavity < 16; cavity++) begin : gen_latency
    assert property (@(posedge core_clk) disable iff (core_hold || !core_rst_n)
      probe_write && probe_write_cavity == 5'(cavity)
      |-> $past(drive_read && drive_read_cavity == 4'(cavity), 1) ||
         $past(drive_read && drive_read_cavity == 4'(cavity), 2) ||
         $past(drive_read && drive_read_cavity == 4'(cavity), 3) ||
         $past(drive_read && drive_read_cavity == 4'(cavity), 4) ||
         $past(drive_read && drive_read_cavity == 4'(cavity), 5) ||
         $past(drive_read && drive_read_cavity == 4'(cavity), 6) ||
         $past(drive_read && drive_read_cavity == 4'(cavity), 7) ||
         $past(drive_read && drive_read_cavity == 4'(cavity), 8) ||
         $past(drive_read && drive_read_cavity == 4'(cavity), 9) ||
         $past(drive_read && drive_read_cavity == 4'(cavity), 10) ||
         $past(drive_read && drive_read_cavity == 4'(cavity), 11) ||
         $past(drive_read && drive_read_cavity == 4'(cavity), 12) ||
         $past(drive_read && drive_read_cavity == 4'(cavity), 13) ||
         $past(drive_read && drive_read_cavity == 4'(cavity), 14) ||
         $past(drive_read && drive_read_cavity == 4'(cavity), 15));
  end

endmodule
