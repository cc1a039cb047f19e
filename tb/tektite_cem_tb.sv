`timescale 1ns / 1ps
// Self-checking top-level testbench of the cavity emulator.
module tektite_cem_tb;

  import cem_bench_pkg::*;

  // RUN SETTINGS
  function automatic real plusarg_real(string name, real fallback);
    real value;
    if ($value$plusargs({name, "=%f"}, value))
      return value;
    return fallback;
  endfunction

  function automatic int plusarg_int(string name, int fallback);
    int value;
    if ($value$plusargs({name, "=%d"}, value))
      return value;
    return fallback;
  endfunction

  function automatic string plusarg_test();
    string name;
    if ($value$plusargs("test=%s", name))
      return name;
    return "";
  endfunction

  realtime core_period = plusarg_real("period_ns", 7.299);
  realtime conv_period = plusarg_real("conv_period_ns", 10.0);
  string test_name = plusarg_test();
  int error_limit = plusarg_int("error_limit", 10);   // errors that end the run

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic conv_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic conv_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  // Each half period is rounded to the picosecond so that the two add up to the period.
  // A test pauses the core clock by setting core_pause_cycles while it is high.
  int core_pause_cycles = 0;
  initial begin
    realtime high;
    high = $rtoi(core_period * 500.0) / 1000.0;
    forever begin
      #(high) core_clk = 1'b1;
      #(core_period - high) core_clk = 1'b0;
      while (core_pause_cycles > 0) begin
        #(core_period);
        core_pause_cycles--;
      end
    end
  end

  // CORE EDGES
  // Rising core clock edges so far, the time of the last, and their number when core_rst_n last rose
  int core_edges = 0;
  realtime core_edge_time = 0.0;
  int core_release_edges = 0;
  always @(posedge core_clk) begin
    core_edges++;
    core_edge_time = $realtime;
  end

  // The converter clock starts off the core clock's edges; it is asynchronous to it.
  initial begin
    realtime high;
    high = $rtoi(conv_period * 500.0) / 1000.0;
    #1.7;
    forever begin
      #(high) conv_clk = 1'b1;
      #(conv_period - high) conv_clk = 1'b0;
    end
  end

  // Rising converter clock edges so far, and the time of the last
  int conv_edges = 0;
  realtime conv_edge_time = 0.0;
  always @(posedge conv_clk) begin
    conv_edges++;
    conv_edge_time = $realtime;
  end

  // DESIGN
  logic drive_valid = 1'b0;
  logic [3:0] drive_cavity = 4'd0;
  logic [31:0] drive_iq = 32'd0;
  wire probe_valid;
  wire [4:0] probe_cavity;
  wire [31:0] probe_iq;
  wire axi_clk_out;
  logic [15:0] s_axi_awaddr = 16'd0;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = 32'd0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [15:0] s_axi_araddr = 16'd0;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in = 20'd0;
  wire [19:0] scan_out;

  // AXI inputs copied by a module process, since writes from class tasks do
  // not wake the design's combinational nets in every simulator
  logic [15:0] dut_s_axi_awaddr = '0;
  logic dut_s_axi_awvalid = '0;
  logic [31:0] dut_s_axi_wdata = '0;
  logic dut_s_axi_wvalid = '0;
  logic dut_s_axi_bready = '0;
  logic [15:0] dut_s_axi_araddr = '0;
  logic dut_s_axi_arvalid = '0;
  logic dut_s_axi_rready = '0;
  always @(negedge core_clk) begin
    dut_s_axi_awaddr <= s_axi_awaddr;
    dut_s_axi_awvalid <= s_axi_awvalid;
    dut_s_axi_wdata <= s_axi_wdata;
    dut_s_axi_wvalid <= s_axi_wvalid;
    dut_s_axi_bready <= s_axi_bready;
    dut_s_axi_araddr <= s_axi_araddr;
    dut_s_axi_arvalid <= s_axi_arvalid;
    dut_s_axi_rready <= s_axi_rready;
  end

  tektite_cem dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .conv_clk(conv_clk),
    .conv_rst_n(conv_rst_n),
    .axi_rst_n(axi_rst_n),
    .axi_clk_out(axi_clk_out),
    .drive_valid(drive_valid),
    .drive_cavity(drive_cavity),
    .drive_iq(drive_iq),
    .probe_valid(probe_valid),
    .probe_cavity(probe_cavity),
    .probe_iq(probe_iq),
    .s_axi_awaddr(dut_s_axi_awaddr),
    .s_axi_awvalid(dut_s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(dut_s_axi_wdata),
    .s_axi_wvalid(dut_s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(dut_s_axi_bready),
    .s_axi_araddr(dut_s_axi_araddr),
    .s_axi_arvalid(dut_s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(dut_s_axi_rready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // VERDICT
  int error_count = 0;
  bit run_complete = 1'b0;

  // AXI MASTER STATE
  // Slave outputs are sampled on every falling core clock edge, so the
  // values seen at a rising edge of axi_clk_out are those just before it.
  // The master drives a quarter core period after each rising edge.
  logic pre_awready;
  logic pre_wready;
  logic pre_arready;
  logic pre_bvalid;
  logic [1:0] pre_bresp;
  logic pre_rvalid;
  logic [1:0] pre_rresp;
  logic [31:0] pre_rdata;
  int core_reset_samples = 0;
  int axi_reset_samples = 0;

  localparam int AXI_TIMEOUT = 4000;
  realtime axi_point = -1.0;
  int axi_parity = 0;         // core_edges modulo 2 at a rising edge of axi_clk_out
  bit ready_stalls = 1'b0;
  int access_present_edge = 0;
  int access_handshake_edge = 0;

  typedef struct {
    bit write;
    logic [15:0] address;
    logic [31:0] data;
    int present_edge;         // AXI edge after which the request is presented, 0 for at once
  } axi_request_t;

  axi_request_t axi_requests [$];
  int axi_issued = 0;
  int axi_served = 0;
  logic [31:0] axi_reply_data [int];
  logic [1:0] axi_reply_response [int];
  int axi_reply_present [int];
  int axi_reply_handshake [int];

  // AXI PROTOCOL STATE
  bit axi_checks_on = 1'b0;
  bit write_address_taken = 1'b0;
  bit write_data_taken = 1'b0;
  bit read_taken = 1'b0;
  bit write_response_held = 1'b0;
  bit read_response_held = 1'b0;
  logic [1:0] held_bresp;
  logic [33:0] held_read;
  int axi_edge = 0;
  bit axi_reset_event = 1'b0;
  int write_presented = -1;
  int read_presented = -1;

  // DRIVE STREAM STATE
  typedef struct {
    logic [3:0] cavity;
    logic [31:0] iq;
    bit used;
    int frame;
  } drive_item_t;

  drive_item_t drive_queue [$];
  bit drive_hold = 1'b0;
  realtime drive_last_time = 0.0;
  int overruns_expected = 0;
  int drive_words = 0;
  int extra_drive_words = 0;
  int burst_length = 0;
  int longest_burst = 0;
  logic [31:0] drive_taken [int];
  logic [31:0] paused_words [int];    // last word sent for each cavity while core_clk was stopped
  realtime traffic_until = 0.0;       // random drive words end here, while the drive port is closed

  // Words aimed at slot reads, by the converter edge that samples each at the
  // port, and by the core edge that begins its table cycle
  logic [35:0] aimed_words [int];
  int aimed_table_edge [int];
  logic [35:0] table_words [int];

  // Drive stimulus, from the case or made up from a seed
  bit drive_triggers_on = 1'b1;
  logic [31:0] scenario_seed = 32'd1;
  int send_percent = 100;
  int extra_percent = 0;
  bit mixed_order = 1'b0;
  bit forced_skip [int];

  // REFERENCE MODEL STATE
  // The field engine is run from the specification's arithmetic for set-ups
  // whose mode states never change (all coefficients zero), so the detuning
  // sum of every cavity is fixed by the y states written.
  logic [31:0] model_field_i [16];
  logic [31:0] model_field_q [16];
  logic [31:0] model_drive [16];
  logic [31:0] model_power [16];
  logic [23:0] model_hold [16];
  longint model_decay [16];
  longint model_coupling [16];
  int model_frame [16];
  logic [31:0] model_probe [int];
  logic [23:0] model_detuning [int];
  logic [31:0] model_state_x [4][256];
  logic [31:0] model_state_y [4][256];
  logic [63:0] noise_state [4];
  logic [31:0] seed_low [4];
  logic [31:0] seed_high [4];
  bit noise_tracking = 1'b0;
  int frame_count = 0;

  // CASE FILES
  logic [31:0] case_params [0:15];
  logic [47:0] case_setup [0:16383];
  logic [35:0] case_drive [0:16383];
  logic [39:0] case_probe [0:18431];
  logic [47:0] case_final [0:16383];
  int case_setup_lines;
  int case_final_lines;
  int case_phases;
  int case_frames;
  int case_frame_base = 0;

  // PROBE STREAM STATE
  typedef enum {SOURCE_NONE, SOURCE_CASE, SOURCE_MODEL} source_t;
  source_t source = SOURCE_NONE;
  bit probe_checks_on = 1'b0;
  bit stream_open = 1'b0;
  bit stream_phase_start = 1'b0;
  bit stream_resync = 1'b0;
  int stream_frame = 1;
  int stream_position = 0;
  int stream_last_frame = 0;
  realtime stream_deadline = 1.0e15;
  realtime phase_time = 0.0;
  int phase_frame = 0;
  int phase_position = 0;
  int seen_key = -1;
  int probe_words = 0;
  int capture_cavity = -1;
  logic [31:0] probe_seen [int];
  realtime cavity0_time [int];
  int conv_reset_samples = 0;
  bit conv_reset_event = 1'b0;
  logic [36:0] probe_held = '0;   // cavity and word shown while probe_valid is low
  bit probe_quiet = 1'b0;         // no probe word may come, since the core has written none
  int stale_key = -1;             // last word written before a converter reset, never to be sent after it
  int resync_key = -1;            // first word sent after the last converter reset

  // PHASE STATE
  bit phase_halt = 1'b0;
  bit phase_noise = 1'b0;
  int phase_first = 0;
  int phase_start_edge = -1;   // first core edge of the phase's first run frame, when known

  // PROCEDURES
  // The procedures are kept in a class because Verilator compiles class
  // methods once but copies a module task into every place that calls it.
  class bench;

    // VERDICT
    static function void finish_run();
      if (error_count == 0 && run_complete)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %s with %0d errors", test_name, error_count);
      $finish;
    endfunction

    static function void fail(string message);
      error_count++;
      $display("BENCH ERROR at %0.3f ns: %s", $realtime, message);
      if (error_count >= error_limit)
        finish_run();
    endfunction

    static function realtime magnitude(realtime value);
      return value < 0.0 ? -value : value;
    endfunction

    static function int frame_key(int frame, int cavity);
      return frame * 32 + cavity;
    endfunction

    // AXI CHANNELS
    static task axi_cycle();
      @(posedge axi_clk_out);
      #(core_period / 4.0);
      axi_point = $realtime;
      axi_parity = core_edges % 2;
    endtask

    static task axi_align();
      if ($realtime != axi_point)
        axi_cycle();
    endtask

    static function logic ready_choice();
      if (!ready_stalls)
        return 1'b1;
      return $urandom_range(0, 2) != 0;
    endfunction

    static task send_write_address(logic [15:0] address, int delay);
      int cycles;
      axi_align();
      repeat (delay) axi_cycle();
      s_axi_awaddr = address;
      s_axi_awvalid = 1'b1;
      access_present_edge = core_edges;
      cycles = 0;
      do begin
        axi_cycle();
        cycles++;
      end while (pre_awready !== 1'b1 && cycles < AXI_TIMEOUT);
      if (core_edges > access_handshake_edge)
        access_handshake_edge = core_edges;
      if (cycles >= AXI_TIMEOUT)
        fail($sformatf("write address %h never accepted", address));
      s_axi_awvalid = 1'b0;
      s_axi_awaddr = 16'($urandom);
    endtask

    static task send_write_data(logic [31:0] data, int delay);
      int cycles;
      axi_align();
      repeat (delay) axi_cycle();
      s_axi_wdata = data;
      s_axi_wvalid = 1'b1;
      cycles = 0;
      do begin
        axi_cycle();
        cycles++;
      end while (pre_wready !== 1'b1 && cycles < AXI_TIMEOUT);
      if (core_edges > access_handshake_edge)
        access_handshake_edge = core_edges;
      if (cycles >= AXI_TIMEOUT)
        fail($sformatf("write data %h never accepted", data));
      s_axi_wvalid = 1'b0;
      s_axi_wdata = $urandom;
    endtask

    static task receive_write_response(output logic [1:0] response);
      int cycles;
      logic taken;
      axi_align();
      cycles = 0;
      response = 2'bxx;
      do begin
        s_axi_bready = ready_choice();
        axi_cycle();
        cycles++;
        taken = s_axi_bready && pre_bvalid === 1'b1;
      end while (!taken && cycles < AXI_TIMEOUT);
      if (taken)
        response = pre_bresp;
      else
        fail("write response never came");
      s_axi_bready = 1'b0;
    endtask

    static task send_read_address(logic [15:0] address, int delay);
      int cycles;
      axi_align();
      repeat (delay) axi_cycle();
      s_axi_araddr = address;
      s_axi_arvalid = 1'b1;
      access_present_edge = core_edges;
      cycles = 0;
      do begin
        axi_cycle();
        cycles++;
      end while (pre_arready !== 1'b1 && cycles < AXI_TIMEOUT);
      access_handshake_edge = core_edges;
      if (cycles >= AXI_TIMEOUT)
        fail($sformatf("read address %h never accepted", address));
      s_axi_arvalid = 1'b0;
      s_axi_araddr = 16'($urandom);
    endtask

    static task receive_read_data(output logic [31:0] data, output logic [1:0] response);
      int cycles;
      logic taken;
      axi_align();
      cycles = 0;
      data = 32'hxxxx_xxxx;
      response = 2'bxx;
      do begin
        s_axi_rready = ready_choice();
        axi_cycle();
        cycles++;
        taken = s_axi_rready && pre_rvalid === 1'b1;
      end while (!taken && cycles < AXI_TIMEOUT);
      if (taken) begin
        data = pre_rdata;
        response = pre_rresp;
      end else begin
        fail("read data never came");
      end
      s_axi_rready = 1'b0;
    endtask

    // AXI ACCESSES
    // Accesses are served one at a time, in order, by the AXI server process.
    // Each returns the edges on which it was presented and accepted.
    static task axi_access_at(bit write, logic [15:0] address, logic [31:0] data, int present_edge,
                              output logic [31:0] read_data, output logic [1:0] response,
                              output int presented, output int handshake);
      axi_request_t request;
      int ticket;
      ticket = axi_issued;
      axi_issued++;
      request.write = write;
      request.address = address;
      request.data = data;
      request.present_edge = present_edge;
      axi_requests.push_back(request);
      wait (axi_served > ticket);
      read_data = axi_reply_data[ticket];
      response = axi_reply_response[ticket];
      presented = axi_reply_present[ticket];
      handshake = axi_reply_handshake[ticket];
      axi_reply_data.delete(ticket);
      axi_reply_response.delete(ticket);
      axi_reply_present.delete(ticket);
      axi_reply_handshake.delete(ticket);
    endtask

    static task axi_access(bit write, logic [15:0] address, logic [31:0] data,
                           output logic [31:0] read_data, output logic [1:0] response);
      int presented;
      int handshake;
      axi_access_at(write, address, data, 0, read_data, response, presented, handshake);
    endtask

    static task axi_write(logic [15:0] address, logic [31:0] data, output logic [1:0] response);
      logic [31:0] unused;
      axi_access(1'b1, address, data, unused, response);
    endtask

    static task axi_read(logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
      axi_access(1'b0, address, 32'd0, data, response);
    endtask

    // First AXI edge at or after a core edge
    static function int axi_edge_from(int edge_index);
      return edge_index % 2 == axi_parity ? edge_index : edge_index + 1;
    endfunction

    // First edge at or after a core edge that can begin the cycle in which an access acts
    static function int acting_edge_from(int edge_index);
      return edge_index % 2 == axi_parity ? edge_index + 1 : edge_index;
    endfunction

    // An access that acts in the core cycle starting at a given edge, the one
    // after its handshake edge. The slave's READY delay is first measured on
    // an idle read of ID, and an access that misses its cycle fails the run.
    static task access_in_cycle(bit write, logic [15:0] address, logic [31:0] write_data, int acting_edge,
                                output logic [31:0] data, output logic [1:0] response);
      int presented;
      int handshake;
      int lag;
      int present_edge;
      string kind;

      kind = write ? "write" : "read";
      axi_access_at(1'b0, ID_ADDRESS, 32'd0, axi_edge_from(core_edges + 8), data, response, presented, handshake);
      if (response !== OKAY || data !== ID_VALUE)
        fail($sformatf("read of ID: response %b data %h", response, data));
      lag = handshake - presented;
      present_edge = acting_edge - 1 - lag;
      data = 32'hxxxx_xxxx;
      response = 2'bxx;
      if (acting_edge % 2 == axi_parity) begin
        fail($sformatf("no %s can act in the cycle starting at core edge %0d, which is an AXI edge", kind, acting_edge));
        return;
      end
      if (present_edge < core_edges + 4) begin
        fail($sformatf("the %s meant for core edge %0d is due before edge %0d, now %0d",
                       kind, acting_edge, present_edge, core_edges));
        return;
      end
      axi_access_at(write, address, write_data, present_edge, data, response, presented, handshake);
      if (handshake + 1 != acting_edge)
        fail($sformatf("%s of %h meant to act at core edge %0d acted at edge %0d",
                       kind, address, acting_edge, handshake + 1));
    endtask

    static task read_in_cycle(logic [15:0] address, int acting_edge,
                              output logic [31:0] data, output logic [1:0] response);
      access_in_cycle(1'b0, address, 32'd0, acting_edge, data, response);
    endtask

    static task write_in_cycle(logic [15:0] address, logic [31:0] data, int acting_edge,
                               output logic [1:0] response);
      logic [31:0] unused;
      access_in_cycle(1'b1, address, data, acting_edge, unused, response);
    endtask

    static task write_ok(logic [15:0] address, logic [31:0] data);
      logic [1:0] response;
      axi_write(address, data, response);
      if (response !== OKAY)
        fail($sformatf("write %h to %h: response %b, expected OKAY", data, address, response));
    endtask

    static task write_error(logic [15:0] address, logic [31:0] data);
      logic [1:0] response;
      axi_write(address, data, response);
      if (response !== SLVERR)
        fail($sformatf("write %h to %h: response %b, expected SLVERR", data, address, response));
    endtask

    static task read_ok(logic [15:0] address, output logic [31:0] data);
      logic [1:0] response;
      axi_read(address, data, response);
      if (response !== OKAY)
        fail($sformatf("read %h: response %b, expected OKAY", address, response));
    endtask

    static task read_check(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
      logic [31:0] data;
      logic [1:0] response;
      axi_read(address, data, response);
      if (response !== OKAY)
        fail($sformatf("read %h: response %b, expected OKAY", address, response));
      else if ((data & mask) !== (expected & mask))
        fail($sformatf("read %h: expected %h, seen %h (mask %h)", address, expected, data, mask));
    endtask

    static task read_error(logic [15:0] address);
      logic [31:0] data;
      logic [1:0] response;
      axi_read(address, data, response);
      if (response !== SLVERR || data !== 32'd0)
        fail($sformatf("read %h: response %b data %h, expected SLVERR with data 0", address, response, data));
    endtask

    static task part_write(int partition, int word, logic [31:0] data);
      write_ok(partition_address(partition, word), data);
    endtask

    static task poll_status(int bit_index, logic value, int limit);
      logic [31:0] status;
      int polls;
      polls = 0;
      do begin
        read_ok(STATUS_ADDRESS, status);
        polls++;
      end while (status[bit_index] !== value && polls < limit);
      if (status[bit_index] !== value)
        fail($sformatf("STATUS bit %0d stayed %b after %0d reads", bit_index, status[bit_index], polls));
    endtask

    // DRIVE STREAM
    static task wait_drive_idle();
      while (drive_queue.size() > 0)
        @(posedge conv_clk);
      while ($realtime - drive_last_time < 4.0 * conv_period + 5.0 * core_period)
        @(posedge conv_clk);
    endtask

    static function void drive_plan(int frame, int cavity, output bit send, output logic [31:0] word);
      int index;
      logic [31:0] hash;
      if (source == SOURCE_CASE) begin
        index = (frame - case_frame_base - 1) * 16 + cavity;
        send = case_drive[index][32];
        word = case_drive[index][31:0];
        return;
      end
      hash = mix(scenario_seed, 32'(frame), 32'(cavity));
      send = (hash % 100) < send_percent && !forced_skip.exists(frame_key(frame, cavity));
      hash = mix(scenario_seed ^ 32'h0F0F_5A5A, 32'(frame), 32'(cavity));
      word = {16'($signed(hash[31:16]) >>> 1), 16'($signed(hash[15:0]) >>> 1)};
    endfunction

    static function int extra_words(int frame, int cavity);
      logic [31:0] hash;
      if (extra_percent == 0)
        return 0;
      hash = mix(scenario_seed ^ 32'h3C3C_1234, 32'(frame), 32'(cavity));
      if ((hash % 100) >= extra_percent)
        return 0;
      return 1 + int'(hash[20]);
    endfunction

    // Frame orders: 0 by cavity, 1 interleaved (0, 8, 1, 9, ...), 2 in two shuffled bursts
    static function int frame_order(int frame);
      if (!mixed_order)
        return 0;
      return frame % 3;
    endfunction

    // Queues the words of the cavities for a frame. Extra words, which a later
    // word replaces before the slot, go ahead of the words that the slots use.
    static function void push_words(int cavities [$], int frame);
      drive_item_t extras [$];
      drive_item_t words [$];
      drive_item_t item;
      bit send;
      logic [31:0] word;
      int pick;
      foreach (cavities[k]) begin
        drive_plan(frame, cavities[k], send, word);
        if (send) begin
          for (int extra = 0; extra < extra_words(frame, cavities[k]); extra++) begin
            item.cavity = 4'(cavities[k]);
            item.iq = mix(scenario_seed ^ 32'h7777_0000, 32'(frame), 32'(cavities[k] * 4 + extra));
            item.used = 1'b0;
            item.frame = frame;
            extras.push_back(item);
          end
          item.cavity = 4'(cavities[k]);
          item.iq = word;
          item.used = 1'b1;
          item.frame = frame;
          words.push_back(item);
        end
      end

      if (cavities.size() > 1 && mixed_order) begin
        for (int k = extras.size() - 1; k > 0; k--) begin
          pick = int'(mix(scenario_seed, 32'(frame), 32'(k + 100)) % (k + 1));
          item = extras[k];
          extras[k] = extras[pick];
          extras[pick] = item;
        end
        for (int k = words.size() - 1; k > 0; k--) begin
          pick = int'(mix(scenario_seed, 32'(frame), 32'(k + 200)) % (k + 1));
          item = words[k];
          words[k] = words[pick];
          words[pick] = item;
        end
      end
      foreach (extras[k])
        drive_queue.push_back(extras[k]);
      foreach (words[k])
        drive_queue.push_back(words[k]);
    endfunction

    static function void push_cavity(int cavity, int frame);
      int cavities [$];
      cavities.push_back(cavity);
      push_words(cavities, frame);
    endfunction

    // A word that no slot may use, sent only while a reset keeps the port closed.
    static function void push_stray(int cavity, logic [31:0] word);
      drive_item_t item;
      item.cavity = 4'(cavity);
      item.iq = word;
      item.used = 1'b1;
      item.frame = 0;
      drive_queue.push_back(item);
    endfunction

    // Words for the next frame released by the probe word of a cavity.
    // Each word is sent after its cavity's slot and well before the next.
    static function void drive_after_probe(int cavity, int frame);
      int next;
      int cavities [$];
      next = frame + 1;
      if (!drive_triggers_on || next > stream_last_frame)
        return;
      case (frame_order(next))
        0: begin
          push_cavity(cavity, next);
        end
        1: begin
          if (cavity >= 8 && next % 2 == 1) begin
            push_cavity(cavity - 8, next);
            push_cavity(cavity, next);
          end else if (cavity >= 8) begin
            push_cavity(cavity, next);
            push_cavity(cavity - 8, next);
          end
        end
        default: begin
          if (cavity == 7 || cavity == 15) begin
            for (int k = cavity - 7; k <= cavity; k++)
              cavities.push_back(k);
            push_words(cavities, next);
          end
        end
      endcase
    endfunction

    // REFERENCE MODEL
    static function logic [23:0] model_sum(int cavity);
      logic [23:0] sum;
      int partition;
      int local_cavity;
      partition = cavity / 4;
      local_cavity = cavity % 4;
      sum = 24'd0;
      for (int mode = 0; mode < 64; mode++)
        sum = sum + detuning_term(model_state_y[partition][local_cavity * 64 + mode]);
      return sum;
    endfunction

    // Slots of a cavity up to a run frame. Each uses the detuning summed in
    // the run frame before it and the newest word sent for it.
    static function void model_advance(int cavity, int frame);
      field_result_t result;
      int key;
      while (model_frame[cavity] < frame) begin
        model_frame[cavity]++;
        key = frame_key(model_frame[cavity], cavity);
        model_detuning[key] = model_hold[cavity];
        if (drive_taken.exists(key))
          model_drive[cavity] = drive_taken[key];
        result = field_step(model_field_i[cavity], model_field_q[cavity], model_drive[cavity],
                            model_hold[cavity], model_decay[cavity], model_coupling[cavity]);
        model_hold[cavity] = model_sum(cavity);
        model_field_i[cavity] = result.field_i;
        model_field_q[cavity] = result.field_q;
        model_power[cavity] = result.power;
        model_probe[key] = result.probe;
      end
    endfunction

    static function logic [31:0] model_word(int frame, int position);
      int cavity;
      logic [31:0] words [8];
      cavity = position_cavity(position);
      if (cavity < 16) begin
        model_advance(cavity, frame);
        return model_probe[frame_key(frame, cavity)];
      end
      for (int k = 0; k < 8; k++) begin
        model_advance(8 * (cavity - 16) + k, frame);
        words[k] = model_probe[frame_key(frame, 8 * (cavity - 16) + k)];
      end
      return vector_sum(words);
    endfunction

    // Noise generators over the run frames of one phase, adding to x when enabled.
    static function void model_noise(int frames, bit enabled);
      if (!noise_tracking)
        return;
      for (int frame = 0; frame < frames; frame++) begin
        for (int partition = 0; partition < 4; partition++) begin
          for (int address = 0; address < 256; address++) begin
            noise_state[partition] = xorshift(noise_state[partition]);
            if (enabled)
              model_state_x[partition][address] = sat32(longint'($signed(model_state_x[partition][address]))
                                                        + noise_sample(noise_state[partition]));
          end
        end
      end
    endfunction

    static function void model_core_reset();
      for (int cavity = 0; cavity < 16; cavity++) begin
        model_field_i[cavity] = 32'd0;
        model_field_q[cavity] = 32'd0;
        model_drive[cavity] = 32'd0;
        model_power[cavity] = 32'd0;
        model_hold[cavity] = 24'd0;
        model_decay[cavity] = 0;
        model_coupling[cavity] = 0;
        model_frame[cavity] = 0;
      end
      for (int partition = 0; partition < 4; partition++) begin
        noise_state[partition] = NOISE_RESET_SEED + 64'(partition);
        seed_low[partition] = 32'd0;
        seed_high[partition] = 32'd0;
      end
      model_probe.delete();
      model_detuning.delete();
      drive_taken.delete();
      forced_skip.delete();
      frame_count = 0;
      overruns_expected = 0;
      seen_key = -1;
    endfunction

    static function void model_catch_up();
      for (int cavity = 0; cavity < 16; cavity++)
        model_advance(cavity, frame_count);
    endfunction

    static function void model_clear_states();
      for (int partition = 0; partition < 4; partition++) begin
        for (int address = 0; address < 256; address++) begin
          model_state_x[partition][address] = 32'd0;
          model_state_y[partition][address] = 32'd0;
        end
      end
    endfunction

    // PROBE STREAM
    static function void take_probe_word(logic [4:0] cavity, logic [31:0] iq, realtime now);
      int position;
      int frame;
      int index;
      logic [31:0] expected;
      realtime expected_time;

      if (!stream_open || now > stream_deadline) begin
        fail($sformatf("probe word %h of cavity %0d when none is due", iq, cavity));
        return;
      end
      if ($isunknown(cavity) || cavity > 17) begin
        fail($sformatf("probe word with cavity %b", cavity));
        return;
      end
      position = cavity_position(cavity);

      // After a converter reset the frame of the first word follows from its time
      if (stream_resync) begin
        stream_frame = phase_frame + int'(((now - phase_time) / core_period
                                           - (position_offset(position) - position_offset(phase_position))) / 256.0);
        stream_position = position;
        stream_resync = 1'b0;
        resync_key = stream_frame * 18 + position;
      end
      if (position != stream_position) begin
        fail($sformatf("probe stream order: expected cavity %0d of frame %0d, seen cavity %0d",
                       position_cavity(stream_position), stream_frame, cavity));
        if (position < stream_position)
          stream_frame++;
        stream_position = position;
      end
      frame = stream_frame;
      if (frame * 18 + position <= stale_key)
        fail($sformatf("probe word of cavity %0d, frame %0d, written before the converter reset and sent after it",
                       cavity, frame));
      if (frame > stream_last_frame)
        fail($sformatf("probe word of cavity %0d in frame %0d, after the last run frame %0d",
                       cavity, frame, stream_last_frame));

      // Timing against the phase's first word, with frames of 256 cycles and slots 16 apart
      if (stream_phase_start) begin
        phase_time = now;
        phase_frame = frame;
        phase_position = position;
        stream_phase_start = 1'b0;
      end
      expected_time = word_time(frame, position);
      if (magnitude(now - expected_time) > conv_period + core_period + 1.0)
        fail($sformatf("probe word of cavity %0d, frame %0d at %0.3f ns, expected %0.3f ns from the frame schedule",
                       cavity, frame, now, expected_time));

      // Data
      if (source == SOURCE_CASE) begin
        index = (frame - case_frame_base - 1) * 18 + position;
        expected = case_probe[index][31:0];
        if (case_probe[index][36:32] != 5'(cavity))
          fail($sformatf("case probe line %0d is for cavity %0d, the stream has cavity %0d",
                         index, case_probe[index][36:32], cavity));
      end else begin
        expected = model_word(frame, position);
      end
      if (iq !== expected)
        fail($sformatf("probe word of cavity %0d, frame %0d: expected %h, seen %h", cavity, frame, expected, iq));

      probe_words++;
      if (cavity == 0)
        cavity0_time[frame] = now;
      if (cavity == capture_cavity)
        probe_seen[frame] = iq;
      seen_key = frame * 18 + position;
      stream_position++;
      if (stream_position == 18) begin
        stream_position = 0;
        stream_frame++;
      end
      if (cavity < 16)
        drive_after_probe(cavity, frame);
    endfunction

    // Arrival time of a frame's probe word at a position, from the phase's first word.
    static function realtime word_time(int frame, int position);
      return phase_time + core_period * ((frame - phase_frame) * 256 + position_offset(position)
                                         - position_offset(phase_position));
    endfunction

    static task wait_word(int cavity, int frame);
      int key;
      int cycles;
      int limit;
      key = frame * 18 + cavity_position(cavity);
      limit = int'(((key - seen_key) / 18 + 3) * 256 * core_period / conv_period);
      cycles = 0;
      while (seen_key < key && cycles < limit) begin
        @(posedge conv_clk);
        cycles++;
      end
      if (seen_key < key)
        fail($sformatf("probe word of cavity %0d, frame %0d never came", cavity, frame));
    endtask

    // FRAME SCHEDULE
    // Frame cycle 0 of the first frame after a core reset begins at the
    // second rising core clock edge after the release.
    static function int frame_cycle_at(int edge_index);
      int offset;
      offset = (edge_index - core_release_edges - 2) % 256;
      return offset < 0 ? offset + 256 : offset;
    endfunction

    static function int next_frame_edge(int edge_index);
      return edge_index + 256 - frame_cycle_at(edge_index);
    endfunction

    static task wait_frame_cycle(int first, int last);
      axi_align();
      while (frame_cycle_at(core_edges) < first || frame_cycle_at(core_edges) > last)
        axi_cycle();
    endtask

    // STATUS running is 0 in the cycle before the first run frame and 1 in
    // its first cycle. The AXI clock's phase decides which of the two a read
    // can act in.
    static task check_run_start(int start_edge);
      logic [31:0] status;
      logic [1:0] response;
      int acting_edge;
      acting_edge = start_edge % 2 == axi_parity ? start_edge - 1 : start_edge;
      read_in_cycle(STATUS_ADDRESS, acting_edge, status, response);
      if (response !== OKAY || status[STATUS_RUNNING] !== (acting_edge == start_edge))
        fail($sformatf("STATUS read %0d cycles from the first run frame's start: response %b, running %b",
                       acting_edge - start_edge, response, status[STATUS_RUNNING]));
    endtask

    // PHASES
    static task clear_states();
      write_ok(CONTROL_ADDRESS, CONTROL_CLEAR);
      read_check(STATUS_ADDRESS, 32'h2, 32'h7);
      poll_status(STATUS_CLEAR_BUSY, 1'b0, 200);
      read_check(CONTROL_ADDRESS, 32'h0);
      model_clear_states();
    endtask

    // Sends the first frame's words before RUN, with their extra words.
    static task send_first_frame(int frame);
      int cavities [$];
      for (int cavity = 0; cavity < 16; cavity++)
        cavities.push_back(cavity);
      if (mixed_order) begin
        push_words(cavities, frame);
      end else begin
        foreach (cavities[k])
          push_cavity(cavities[k], frame);
      end
      wait_drive_idle();
    endtask

    // Starts a phase of run frames and checks the registers in its first frame.
    // With halt set the run has no frame limit and a write in its last frame stops it.
    static task begin_phase(int frames, bit halt, bit noise, bit clear = 1'b0);
      logic [31:0] control;
      int start_edge;
      phase_first = frame_count + 1;
      phase_halt = halt;
      phase_noise = noise;
      stream_last_frame = frame_count + frames;
      stream_frame = phase_first;
      stream_position = 0;
      stream_phase_start = 1'b1;
      stream_deadline = 1.0e15;
      stream_open = 1'b1;

      send_first_frame(phase_first);
      write_ok(FRAME_LIMIT_ADDRESS, halt ? 32'd0 : 32'(frames));
      control = CONTROL_RUN | (noise ? CONTROL_NOISE : 32'd0) | (clear ? CONTROL_CLEAR : 32'd0);
      phase_start_edge = -1;
      if (clear) begin
        write_ok(CONTROL_ADDRESS, control);
        check_clear_frame();
      end else begin
        // RUN written early in a frame, so that the next frame is the first run frame
        wait_frame_cycle(8, 150);
        start_edge = next_frame_edge(core_edges);
        write_ok(CONTROL_ADDRESS, control);
        if (core_edges > start_edge - 16)
          fail($sformatf("the RUN write ended in frame cycle %0d", frame_cycle_at(core_edges)));
        phase_start_edge = start_edge;
        check_run_start(start_edge);
      end

      wait_word(0, phase_first);
      read_check(STATUS_ADDRESS, 32'h1, 32'h7);
      read_check(FRAME_COUNT_ADDRESS, 32'(phase_first));
      read_check(FRAME_LIMIT_ADDRESS, halt ? 32'd0 : 32'(frames - 1));
      read_check(CONTROL_ADDRESS, (halt || frames > 1 ? CONTROL_RUN : 32'd0) | (noise ? CONTROL_NOISE : 32'd0));
    endtask

    // In the clear frame of a RUN and CLEAR write, state accesses are refused.
    static task check_clear_frame();
      logic [31:0] part_status;
      int polls;
      polls = 0;
      do begin
        read_ok(partition_address(0, PART_STATUS_WORD), part_status);
        polls++;
      end while (part_status[1] !== 1'b1 && polls < 100);
      if (part_status[1] !== 1'b1) begin
        fail("PART_STATUS never showed the clear frame");
        return;
      end
      read_check(STATUS_ADDRESS, 32'h6, 32'h7);
      read_error(partition_address(1, state_x_word(77)));
      write_error(partition_address(2, state_y_word(3)), 32'h1234_5678);
      read_error(partition_address(3, state_y_word(200)));
      read_error(partition_address(0, coef_high_word(5)));
      read_check(CONTROL_ADDRESS, CONTROL_RUN | CONTROL_CLEAR, CONTROL_RUN | CONTROL_CLEAR);
      model_clear_states();
    endtask

    // Ends the phase: every word seen, the run drained, the counters as expected.
    static task end_phase();
      int last;
      last = stream_last_frame;
      if (phase_halt) begin
        wait_word(3, last);
        write_ok(CONTROL_ADDRESS, phase_noise ? CONTROL_NOISE : 32'd0);
      end
      wait_word(17, last);
      poll_status(STATUS_RUNNING, 1'b0, 40);
      stream_open = 1'b0;
      frame_count = last;
      read_check(STATUS_ADDRESS, 32'h0, 32'h7);
      read_check(CONTROL_ADDRESS, phase_noise ? CONTROL_NOISE : 32'd0);
      read_check(FRAME_LIMIT_ADDRESS, 32'd0);
      read_check(FRAME_COUNT_ADDRESS, 32'(last));
      read_check(DRIVE_OVERRUNS_ADDRESS, 32'(overruns_expected));
      for (int partition = 0; partition < 4; partition++)
        read_check(partition_address(partition, PART_STATUS_WORD), 32'h4);
      if (source == SOURCE_MODEL) begin
        model_catch_up();
        model_noise(last - phase_first + 1, phase_noise);
      end
      $display("run frames %0d to %0d: %0d probe words checked, %0d drive words sent (%0d extra, longest burst %0d)",
               phase_first, last, probe_words, drive_words, extra_drive_words, longest_burst);
    endtask

    // Field, power and detuning registers of every cavity against the model.
    static task check_cavity_registers();
      int partition;
      int local_cavity;
      for (int cavity = 0; cavity < 16; cavity++) begin
        partition = cavity / 4;
        local_cavity = cavity % 4;
        read_check(partition_address(partition, field_i_word(local_cavity)), model_field_i[cavity]);
        read_check(partition_address(partition, field_q_word(local_cavity)), model_field_q[cavity]);
        read_check(partition_address(partition, power_word(local_cavity)), model_power[cavity]);
        read_check(partition_address(partition, detuning_word(local_cavity)),
                   {{8{model_hold[cavity][23]}}, model_hold[cavity]});
      end
    endtask

    // CASES
    static task load_case(string name, output bit loaded);
      string folder;
      int lines;
      folder = {"tests/cases/", name, "/"};
      foreach (case_params[k])
        case_params[k] = 32'hDEAD_BEEF;
      foreach (case_setup[k])
        case_setup[k] = '1;
      foreach (case_drive[k])
        case_drive[k] = '1;
      foreach (case_probe[k])
        case_probe[k] = '1;
      foreach (case_final[k])
        case_final[k] = '1;
      $readmemh({folder, "params.hex"}, case_params);
      loaded = 1'b0;
      case_setup_lines = case_params[0];
      case_final_lines = case_params[1];
      case_phases = case_params[2];
      if ($isunknown(case_params[2]) || case_params[2] == 32'hDEAD_BEEF || case_phases < 1 || case_phases > 8
          || case_setup_lines > 16384 || case_final_lines > 16384) begin
        fail($sformatf("case %s: params.hex missing or unreadable", name));
        return;
      end
      case_frames = 0;
      for (int phase = 0; phase < case_phases; phase++) begin
        if ($isunknown(case_params[3 + phase]) || case_params[3 + phase] == 32'hDEAD_BEEF
            || case_params[3 + phase][23:0] == 0) begin
          fail($sformatf("case %s: phase %0d unreadable", name, phase));
          return;
        end
        case_frames += case_params[3 + phase][23:0];
      end
      if (case_frames * 18 > 18432) begin
        fail($sformatf("case %s: %0d frames is more than the bench holds", name, case_frames));
        return;
      end
      $readmemh({folder, "setup.hex"}, case_setup);
      $readmemh({folder, "drive.hex"}, case_drive);
      $readmemh({folder, "probe.hex"}, case_probe);
      $readmemh({folder, "final.hex"}, case_final);
      lines = case_frames * 18;
      if ((case_setup_lines > 0 && (case_setup[case_setup_lines - 1] === '1
                                    || $isunknown(case_setup[case_setup_lines - 1])))
          || case_drive[case_frames * 16 - 1][35:33] !== 3'b000
          || case_probe[lines - 1][39:37] !== 3'b000
          || (case_final_lines > 0 && (case_final[case_final_lines - 1] === '1
                                       || $isunknown(case_final[case_final_lines - 1])))) begin
        fail($sformatf("case %s: a case file is missing or shorter than params.hex says", name));
        return;
      end
      loaded = 1'b1;
    endtask

    // Runs a case from the core reset. Style 1 stops its first phase by a
    // write in the last frame, starts its first phase with a clear by one RUN
    // and CLEAR write, and tries CLEAR while RUN is set.
    static task play_case(string name, int style = 0);
      bit loaded;
      bit clear;
      bit noise;
      bit halt;
      bit combined;
      int frames;
      int clears;

      load_case(name, loaded);
      if (!loaded)
        return;
      $display("case %s: %0d set-up writes, %0d phases, %0d run frames, %0d final reads",
               name, case_setup_lines, case_phases, case_frames, case_final_lines);
      source = SOURCE_CASE;
      case_frame_base = frame_count;

      for (int line = 0; line < case_setup_lines; line++)
        write_ok(case_setup[line][47:32], case_setup[line][31:0]);

      clears = 0;
      for (int phase = 0; phase < case_phases; phase++) begin
        clear = case_params[3 + phase][31];
        noise = case_params[3 + phase][30];
        frames = case_params[3 + phase][23:0];
        halt = style == 1 && phase == 0;
        combined = clear && style == 1 && clears == 0;
        if (clear && !combined)
          clear_states();
        if (clear)
          clears++;
        begin_phase(frames, halt, noise, combined);
        if (style == 1 && frames >= 2) begin
          write_error(CONTROL_ADDRESS, CONTROL_CLEAR | (noise ? CONTROL_NOISE : 32'd0));
          write_error(CONTROL_ADDRESS, CONTROL_RUN | CONTROL_CLEAR | (noise ? CONTROL_NOISE : 32'd0));
          read_check(CONTROL_ADDRESS, CONTROL_RUN | (noise ? CONTROL_NOISE : 32'd0));
        end
        end_phase();
      end

      for (int line = 0; line < case_final_lines; line++)
        read_check(case_final[line][47:32], case_final[line][31:0]);
    endtask

    // Core cycles between successive probe words of cavity 0 over frames first to last.
    static function int frame_cycles(int first, int last);
      realtime span;
      for (int frame = first + 1; frame <= last; frame++) begin
        span = (cavity0_time[frame] - cavity0_time[frame - 1]) / core_period;
        if (magnitude(span - 256.0) > 2.0)
          fail($sformatf("cavity 0 words of frames %0d and %0d are %0.1f core cycles apart", frame - 1, frame, span));
      end
      span = (cavity0_time[last] - cavity0_time[first]) / core_period;
      return int'(span / (last - first));
    endfunction

    // MODEL SET-UP
    // Zero coefficients keep every state as written. Four y states per cavity
    // set its detuning sum, and decays, couplings and fields cover their ranges.
    static task model_setup(logic [31:0] seed);
      logic [31:0] hash;
      logic [31:0] value;
      longint limit;
      int partition;
      int local_cavity;
      int address;

      source = SOURCE_MODEL;
      scenario_seed = seed;
      limit = (longint'(1) <<< (W - 1)) - 1;
      clear_states();
      for (partition = 0; partition < 4; partition++) begin
        write_ok(partition_address(partition, coef_low_word(0)), 32'd0);
        for (address = 0; address < 256; address++)
          write_ok(partition_address(partition, coef_high_word(address)), 32'd0);
      end

      for (int cavity = 0; cavity < 16; cavity++) begin
        partition = cavity / 4;
        local_cavity = cavity % 4;
        for (int mode = 0; mode < 4; mode++) begin
          address = local_cavity * 64 + 16 * mode + 5;
          value = cavity == 9 ? 32'h8000_0000 : mix(seed, 32'(cavity), 32'(mode + 10));
          model_state_y[partition][address] = value;
          write_ok(partition_address(partition, state_y_word(address)), value);
        end

        hash = mix(seed, 32'(cavity), 32'd20);
        case (cavity % 4)
          0: model_decay[cavity] = 0;
          1: model_decay[cavity] = 533;
          2: model_decay[cavity] = 20000;
          default: model_decay[cavity] = longint'(hash[W - 2:0]);
        endcase
        if (cavity == 13)
          model_decay[cavity] = limit;
        hash = mix(seed, 32'(cavity), 32'd21);
        model_coupling[cavity] = longint'($signed(hash[W - 1:0]));
        if (cavity == 5)
          model_coupling[cavity] = -limit - 1;
        if (cavity == 10)
          model_coupling[cavity] = limit;
        model_field_i[cavity] = cavity % 2 == 0 ? mix(seed, 32'(cavity), 32'd22) : 32'd0;
        model_field_q[cavity] = cavity % 3 == 0 ? mix(seed, 32'(cavity), 32'd23) : 32'd0;
        if (cavity == 14)
          model_field_i[cavity] = 32'h7FFF_FFFF;
        part_write(partition, decay_word(local_cavity), 32'(model_decay[cavity]));
        part_write(partition, coupling_word(local_cavity), 32'(model_coupling[cavity]));
        part_write(partition, field_i_word(local_cavity), model_field_i[cavity]);
        part_write(partition, field_q_word(local_cavity), model_field_q[cavity]);
      end
    endtask

    // Idle-only word of each kind (state x and y, coefficient halves, decay,
    // coupling, field I and Q) at an address or cavity that moves with the partition.
    static function int refused_word(int partition, int kind);
      int index;
      index = 3 * partition + kind + 1;
      case (kind)
        0: return state_x_word((37 * index) % 256);
        1: return state_y_word((37 * index) % 256);
        2: return coef_low_word((11 * index) % 256);
        3: return coef_high_word((11 * index) % 256);
        4: return decay_word(index % 4);
        5: return coupling_word(index % 4);
        6: return field_i_word(index % 4);
        default: return field_q_word(index % 4);
      endcase
    endfunction

    // Model value of an idle-only word. The model set-ups leave every coefficient at zero.
    static function logic [31:0] model_value(int partition, int word);
      int cavity;
      if (word < 12'h100)
        return model_state_x[partition][word];
      if (word < 12'h200)
        return model_state_y[partition][word - 12'h100];
      if (word < 12'h400)
        return 32'd0;
      cavity = 4 * partition + (word - 12'h400) / 4;
      case (word % 4)
        0: return 32'(model_decay[cavity]);
        1: return 32'(model_coupling[cavity]);
        2: return model_field_i[cavity];
        default: return model_field_q[cavity];
      endcase
    endfunction

    static task write_field_parameters();
      for (int cavity = 0; cavity < 16; cavity++) begin
        part_write(cavity / 4, decay_word(cavity % 4), 32'(model_decay[cavity]));
        part_write(cavity / 4, coupling_word(cavity % 4), 32'(model_coupling[cavity]));
      end
    endtask

    // RESETS
    // A first_reset_* run releases the named reset early and the others as usual.
    static task first_reset();
      string short_domain;
      short_domain = "";
      if (test_name.len() > 12 && test_name.substr(0, 11) == "first_reset_")
        short_domain = test_name.substr(12, test_name.len() - 1);
      core_rst_n = 1'b0;
      conv_rst_n = 1'b0;
      axi_rst_n = 1'b0;
      if (short_domain != "")
        fork
          short_first_reset(short_domain);
        join_none
      repeat (16) @(posedge core_clk);
      #(core_period / 2.0);
      if (short_domain != "conv")
        conv_rst_n = 1'b1;
      if (short_domain != "core") begin
        core_rst_n = 1'b1;
        core_release_edges = core_edges;
      end
      if (short_domain != "axi")
        axi_rst_n = 1'b1;
      repeat (12) @(posedge core_clk);
      model_core_reset();
      probe_checks_on = 1'b1;
      axi_checks_on = 1'b1;
    endtask

    // Releases one reset from power-up after two cycles of the slower clock
    // behind it, mid-cycle. The core and converter resets each reach both
    // sides of the FIFOs, and the AXI reset's clock is half the core clock.
    static task short_first_reset(string domain);
      if (domain == "axi") begin
        repeat (4) @(posedge core_clk);
        #(core_period / 2.0);
      end else if (conv_period > core_period) begin
        repeat (2) @(posedge conv_clk);
        #(conv_period / 2.0);
      end else begin
        repeat (2) @(posedge core_clk);
        #(core_period / 2.0);
      end
      $display("first %s reset released at %0.3f ns", domain, $realtime);
      case (domain)
        "core": begin
          core_rst_n = 1'b1;
          core_release_edges = core_edges;
        end
        "conv": conv_rst_n = 1'b1;
        "axi": axi_rst_n = 1'b1;
        default: fail($sformatf("no reset domain '%s'", domain));
      endcase
    endtask

    // The AXI clock is the core clock divided by two.
    static task check_axi_clock(int edges);
      realtime last;
      realtime period;
      @(posedge axi_clk_out);
      last = $realtime;
      repeat (edges) begin
        @(posedge axi_clk_out);
        period = $realtime - last;
        last = $realtime;
        if (magnitude(period - 2.0 * core_period) > 0.01)
          fail($sformatf("axi_clk_out period %0.3f ns, expected %0.3f ns", period, 2.0 * core_period));
      end
    endtask

    // Register values after a core reset, with the seeds that the model holds.
    static task check_reset_values();
      read_check(ID_ADDRESS, ID_VALUE);
      read_check(CONTROL_ADDRESS, 32'd0);
      read_check(STATUS_ADDRESS, 32'd0);
      read_check(FRAME_LIMIT_ADDRESS, 32'd0);
      read_check(FRAME_COUNT_ADDRESS, 32'd0);
      read_check(DRIVE_OVERRUNS_ADDRESS, 32'd0);
      read_check(MULT_WIDTH_ADDRESS, 32'(W));
      read_check(CAPTURE_CONTROL_ADDRESS, 32'd0);
      read_check(CAPTURE_STATUS_ADDRESS, 32'd0);
      for (int partition = 0; partition < 4; partition++) begin
        read_check(noise_seed_low_address(partition), seed_low[partition]);
        read_check(noise_seed_high_address(partition), seed_high[partition]);
        read_check(partition_address(partition, PART_STATUS_WORD), 32'h4);
        for (int local_cavity = 0; local_cavity < 4; local_cavity++) begin
          read_check(partition_address(partition, decay_word(local_cavity)), 32'd0);
          read_check(partition_address(partition, coupling_word(local_cavity)), 32'd0);
          read_check(partition_address(partition, field_i_word(local_cavity)), 32'd0);
          read_check(partition_address(partition, field_q_word(local_cavity)), 32'd0);
          read_check(partition_address(partition, detuning_word(local_cavity)), 32'd0);
          read_check(partition_address(partition, power_word(local_cavity)), 32'd0);
        end
      end
    endtask

    // A few x states of every partition, which only the noise changes here.
    static task check_states_x();
      int addresses [6];
      addresses = '{0, 1, 2, 63, 130, 255};
      for (int partition = 0; partition < 4; partition++)
        foreach (addresses[k])
          read_check(partition_address(partition, state_x_word(addresses[k])),
                     model_state_x[partition][addresses[k]]);
    endtask

    // Asserts the core reset now for 40 core cycles and checks what the other
    // domains see meanwhile. Stray drive words sent in the reset must not be taken.
    static task core_reset_pulse(int stray_cavity);
      int edges;
      drive_triggers_on = 1'b0;
      core_rst_n = 1'b0;
      stream_deadline = $realtime + 3.0 * conv_period;
      edges = axi_edge;
      for (int k = 0; k < 6; k++)
        push_stray(stray_cavity, 32'h7FFF_7FFF - 32'(k));
      repeat (40) @(posedge core_clk);
      if (axi_edge - edges < 19)
        fail($sformatf("axi_clk_out gave %0d rising edges in 40 core cycles of core reset", axi_edge - edges));
      wait_drive_idle();
      @(negedge core_clk);
      core_rst_n = 1'b1;
      core_release_edges = core_edges;
      stream_open = 1'b0;
      model_core_reset();
    endtask

    // RUNS
    static task test_workload();
      int first;
      int last;
      int cycles;
      play_case("workload");
      first = case_frame_base + 1;
      last = case_frame_base + case_params[3][23:0];
      if (last <= first) begin
        fail("the workload case has too few frames for the frame figure");
        return;
      end
      cycles = frame_cycles(first, last);
      $display("FIGURE frame_cycles %0d", cycles);
      if (cycles != 256)
        fail($sformatf("cavity 0 is updated every %0d core cycles, expected 256", cycles));
    endtask

    static task test_detuning_limits();
      play_case("detuning_limits");
    endtask

    static task test_halt_clear_run();
      play_case("halt_clear_run", 1);
    endtask

    // Shuffled orders, extra words ahead of the used ones and skipped cavities,
    // then bursts of up to 48 words while halted, and a burst while the core clock pauses.
    static task test_drive_order();
      logic [31:0] hash;

      model_setup(32'h0D71_0E00);
      send_percent = 70;
      extra_percent = 35;
      mixed_order = 1'b1;
      begin_phase(9, 1'b0, 1'b0);
      end_phase();
      check_cavity_registers();

      send_percent = 100;
      extra_percent = 100;
      begin_phase(6, 1'b1, 1'b0);
      end_phase();
      check_cavity_registers();
      write_ok(DRIVE_OVERRUNS_ADDRESS, 32'h0000_0001);
      read_check(DRIVE_OVERRUNS_ADDRESS, 32'd0);
      overruns_expected = 0;

      // 24 words while the core clock pauses. The drive FIFO keeps the first
      // 16, one for each cavity, and drops the rest, so nothing is overrun.
      drive_triggers_on = 1'b0;
      send_percent = 0;
      wait_drive_idle();
      repeat (8) axi_cycle();
      @(posedge core_clk);
      core_pause_cycles = 60;
      @(negedge core_clk);
      drive_hold = 1'b1;
      @(negedge conv_clk);
      for (int k = 0; k < 24; k++) begin
        hash = mix(32'h0D71_0F00, 32'(k), 32'd0);
        drive_valid = 1'b1;
        drive_cavity = 4'(k % 16);
        drive_iq = {16'($signed(hash[31:16]) >>> 1), 16'($signed(hash[15:0]) >>> 1)};
        if (k < 16)
          drive_taken[frame_key(frame_count + 1, k)] = drive_iq;
        @(negedge conv_clk);
      end
      drive_valid = 1'b0;
      drive_last_time = $realtime;
      drive_hold = 1'b0;
      if (core_pause_cycles == 0)
        fail("the core clock ran again before the last word");
      wait (core_pause_cycles == 0);
      drive_triggers_on = 1'b1;
      begin_phase(2, 1'b0, 1'b0);
      end_phase();
      check_cavity_registers();
    endtask

    // DRIVE WORDS AT THE SLOT READ
    // Core edges up to a time, counted from the last edge seen. A time within
    // half a nanosecond of an edge gives -1, because a crossing sampled there
    // is a race between the two clocks.
    static function int core_edges_at(realtime when);
      real cycles;
      real whole;
      cycles = (when - core_edge_time) / core_period;
      whole = $floor(cycles);
      if ((cycles - whole) * core_period < 0.5 || (whole + 1.0 - cycles) * core_period < 0.5)
        return -1;
      return core_edges + int'(whole);
    endfunction

    // Core edge that begins the drive table read of a cavity's slot in a run frame of the phase
    static function int read_edge(int frame, int cavity);
      return phase_start_edge + 256 * (frame - phase_first) + 2 + 16 * cavity;
    endfunction

    // A word sampled at converter edge j is written into the drive FIFO at
    // edge j + 1 and reaches the table in the core cycle that begins at the
    // third core edge after that write. Of the converter edges from the
    // earliest on, the one whose word reaches the table closest to the target
    // core edge is picked.
    static function void aim_word(int target_edge, int earliest, output int conv_index, output int table_edge);
      realtime write_time;
      int estimate;
      int edges;
      conv_index = -1;
      table_edge = -1;
      write_time = core_edge_time + (target_edge - 3 - core_edges + 0.5) * core_period;
      estimate = conv_edges + int'($floor((write_time - conv_edge_time) / conv_period)) - 1;
      for (int index = estimate - 2; index <= estimate + 2; index++) begin
        if (index < earliest)
          continue;
        edges = core_edges_at(conv_edge_time + (index + 1 - conv_edges) * conv_period);
        if (edges < 0)
          continue;
        if (conv_index < 0 || (edges + 3 - target_edge) ** 2 < (table_edge - target_edge) ** 2) begin
          conv_index = index;
          table_edge = edges + 3;
        end
      end
    endfunction

    // A word in the table goes to the first slot read after its table cycle,
    // so one written in the read cycle itself waits for the next slot. It
    // overruns a word still waiting for the same slot.
    static function void plan_word(int conv_index, int table_edge, int cavity, logic [31:0] word);
      int frame;
      int key;
      aimed_words[conv_index] = {4'(cavity), word};
      aimed_table_edge[conv_index] = table_edge;
      table_words[table_edge] = {4'(cavity), word};
      frame = phase_first;
      while (read_edge(frame, cavity) <= table_edge)
        frame++;
      if (frame > stream_last_frame)
        fail($sformatf("drive word for cavity %0d at core edge %0d comes after the last slot", cavity, table_edge));
      key = frame_key(frame, cavity);
      if (drive_taken.exists(key))
        overruns_expected++;
      drive_taken[key] = word;
    endfunction

    // Words aimed at the slot reads of four run frames, at the cycle before
    // the read, the read cycle and the cycle after it in turn. Slots go in
    // groups of three, and every other group also gets a word eight cycles
    // earlier, so that the aimed word meets a set flag. The probe words show
    // which word each slot used, and the overrun count is read at the end.
    static task test_drive_slot_read();
      int earliest;
      int slot;
      int target;
      int conv_index;
      int table_edge;
      int offset;
      int counts [int];
      int primed;
      int flagged;
      int last_index;
      int written;
      int seen;
      logic [31:0] hash;

      model_setup(32'h5107_2EAD);
      drive_triggers_on = 1'b0;
      begin_phase(6, 1'b0, 1'b0);
      drive_hold = 1'b1;
      @(negedge conv_clk);

      // Plan from the edges seen so far, skipping slots already too close
      earliest = conv_edges + 3;
      primed = 0;
      flagged = 0;
      for (int distance = -3; distance <= 3; distance++)
        counts[distance] = 0;
      for (int frame = phase_first + 1; frame < stream_last_frame; frame++) begin
        for (int cavity = 0; cavity < 16; cavity++) begin
          slot = 16 * (frame - phase_first - 1) + cavity;
          target = read_edge(frame, cavity) + slot % 3 - 1;
          if ((slot / 3) % 2 == 0) begin
            aim_word(target - 8, earliest, conv_index, table_edge);
            if (conv_index >= 0) begin
              hash = mix(32'h5107_0001, 32'(frame), 32'(cavity));
              plan_word(conv_index, table_edge, cavity, {16'($signed(hash[31:16]) >>> 1), 16'($signed(hash[15:0]) >>> 1)});
              earliest = conv_index + 2;
              primed++;
            end
          end
          aim_word(target, earliest, conv_index, table_edge);
          if (conv_index < 0)
            continue;
          offset = table_edge - read_edge(frame, cavity);
          if (offset == 0 && drive_taken.exists(frame_key(frame, cavity)))
            flagged++;
          if (offset >= -3 && offset <= 3)
            counts[offset]++;
          hash = mix(32'h5107_0002, 32'(frame), 32'(cavity));
          plan_word(conv_index, table_edge, cavity, {16'($signed(hash[31:16]) >>> 1), 16'($signed(hash[15:0]) >>> 1)});
          earliest = conv_index + 2;
        end
      end
      if (aimed_words.size() == 0) begin
        fail("no drive word could be aimed at a slot read");
        return;
      end

      // Each word at its converter edge, and its FIFO write against the plan
      void'(aimed_words.last(last_index));
      while (conv_edges < last_index + 1) begin
        @(negedge conv_clk);
        if (aimed_words.exists(conv_edges + 1)) begin
          drive_valid = 1'b1;
          drive_cavity = aimed_words[conv_edges + 1][35:32];
          drive_iq = aimed_words[conv_edges + 1][31:0];
          drive_words++;
        end else begin
          drive_valid = 1'b0;
          drive_cavity = 4'($urandom);
          drive_iq = $urandom;
        end
        written = conv_edges - 1;
        if (aimed_words.exists(written)) begin
          seen = core_edges - (core_edge_time > conv_edge_time ? 1 : 0) + 3;
          if (magnitude(core_edge_time - conv_edge_time) < 0.5 || seen != aimed_table_edge[written])
            fail($sformatf("drive word of converter edge %0d was written into the FIFO at %0.3f ns, %0.3f ns from a core edge, for table edge %0d, planned %0d",
                           written, conv_edge_time, core_edge_time - conv_edge_time, seen, aimed_table_edge[written]));
        end
      end
      drive_last_time = $realtime;
      drive_hold = 1'b0;

      $display("drive words aimed at %0d slot reads (%0d primed): %0d in the cycle before the read, %0d in the read cycle (%0d with the flag set), %0d in the cycle after, %0d further off; %0d overruns expected",
               aimed_words.size() - primed, primed, counts[-1], counts[0], flagged, counts[1],
               aimed_words.size() - primed - counts[-1] - counts[0] - counts[1], overruns_expected);
      if (counts[-1] == 0 || counts[0] == 0 || counts[1] == 0 || flagged == 0)
        fail("the drive words missed the read cycle, a cycle beside it, or a set flag in the read cycle");
      end_phase();
      check_cavity_registers();
    endtask

    static task test_core_reset();
      logic [1:0] write_response;
      logic [1:0] read_response;
      logic [31:0] data;
      longint decay [16];
      longint coupling [16];

      model_setup(32'hC0DE_5E70);
      decay = model_decay;
      coupling = model_coupling;
      begin_phase(8, 1'b1, 1'b0);

      // A write in flight gets SLVERR
      wait_word(2, phase_first + 1);
      fork
        send_write_address(noise_seed_low_address(3), 0);
        send_write_data(32'hC0DE_0003, 0);
      join
      fork
        core_reset_pulse(9);
        receive_write_response(write_response);
      join
      if (write_response !== SLVERR)
        fail($sformatf("write in flight at the core reset: response %b, expected SLVERR", write_response));

      // The first AXI cycle after the release
      write_ok(noise_seed_low_address(1), 32'hA5A5_0001);
      seed_low[1] = 32'hA5A5_0001;
      check_reset_values();
      for (int cavity = 0; cavity < 16; cavity++)
        for (int mode = 0; mode < 4; mode++)
          read_check(partition_address(cavity / 4, state_y_word((cavity % 4) * 64 + 16 * mode + 5)),
                     model_state_y[cavity / 4][(cavity % 4) * 64 + 16 * mode + 5]);
      read_check(partition_address(1, coef_low_word(17)), 32'd0);
      read_check(partition_address(2, coef_high_word(200)), 32'd0);

      // Accesses that meet the reset one and a half core cycles after their
      // handshake edge, while the register block is completing them, also get
      // SLVERR. The handshake tasks return a quarter core period after the edge.
      fork
        send_write_address(noise_seed_low_address(0), 0);
        send_write_data(32'hC0DE_0010, 0);
      join
      #(1.25 * core_period);
      fork
        core_reset_pulse(4);
        receive_write_response(write_response);
      join
      if (write_response !== SLVERR)
        fail($sformatf("write taken just before the core reset: response %b, expected SLVERR", write_response));
      send_read_address(ID_ADDRESS, 0);
      #(1.25 * core_period);
      fork
        core_reset_pulse(5);
        receive_read_data(data, read_response);
      join
      if (read_response !== SLVERR || data !== 32'd0)
        fail($sformatf("read taken just before the core reset: response %b data %h, expected SLVERR with data 0",
                       read_response, data));
      read_check(noise_seed_low_address(0), 32'd0);

      // Cavity 9 gets no word in the first frame of the new run, so a stray word taken in the reset would show
      model_decay = decay;
      model_coupling = coupling;
      write_field_parameters();
      forced_skip[frame_key(1, 9)] = 1'b1;
      drive_triggers_on = 1'b1;
      begin_phase(5, 1'b1, 1'b0);

      // A read in flight gets SLVERR. A write presented during the reset waits for the release.
      wait_word(6, phase_first + 1);
      send_read_address(partition_address(2, detuning_word(1)), 0);
      fork
        core_reset_pulse(12);
        begin
          receive_read_data(data, read_response);
          repeat (4) axi_cycle();
          if (core_rst_n !== 1'b0)
            fail("the read in flight took the whole core reset to complete");
          fork
            send_write_address(noise_seed_low_address(2), 0);
            send_write_data(32'h0BAD_CAFE, 0);
            receive_write_response(write_response);
          join
        end
      join
      if (read_response !== SLVERR)
        fail($sformatf("read in flight at the core reset: response %b, expected SLVERR", read_response));
      if (write_response !== OKAY)
        fail($sformatf("write presented during the core reset: response %b, expected OKAY", write_response));
      seed_low[2] = 32'h0BAD_CAFE;
      read_check(noise_seed_low_address(2), 32'h0BAD_CAFE);
      read_check(ID_ADDRESS, ID_VALUE);
      read_check(noise_seed_low_address(1), 32'd0);

      // Noise from the reset seeds
      model_decay = decay;
      model_coupling = coupling;
      write_field_parameters();
      noise_tracking = 1'b1;
      drive_triggers_on = 1'b1;
      begin_phase(3, 1'b0, 1'b1);
      end_phase();
      check_states_x();
      check_cavity_registers();
    endtask

    // A write and a read that the core completed before the core reset keep
    // their OKAY responses, held across the reset while BREADY and RREADY are low.
    static task test_core_reset_response();
      logic [1:0] response;
      logic [31:0] data;
      longint decay [16];
      longint coupling [16];

      model_setup(32'hC0DE_4E5B);
      decay = model_decay;
      coupling = model_coupling;
      begin_phase(6, 1'b1, 1'b0);

      // Write completed in the core, response not yet taken
      wait_word(4, phase_first + 1);
      fork
        send_write_address(noise_seed_low_address(1), 0);
        send_write_data(32'h5EED_0101, 0);
      join
      repeat (8) axi_cycle();
      if (pre_bvalid !== 1'b1)
        fail("write response not ready eight AXI cycles after the handshake");
      fork
        core_reset_pulse(7);
        begin
          repeat (4) axi_cycle();
          receive_write_response(response);
        end
      join
      if (response !== OKAY)
        fail($sformatf("write completed before the core reset: response %b, expected OKAY", response));
      check_reset_values();

      // Read completed in the core, data not yet taken
      model_decay = decay;
      model_coupling = coupling;
      write_field_parameters();
      drive_triggers_on = 1'b1;
      begin_phase(4, 1'b1, 1'b0);
      wait_word(10, phase_first + 1);
      send_read_address(ID_ADDRESS, 0);
      repeat (8) axi_cycle();
      if (pre_rvalid !== 1'b1)
        fail("read data not ready eight AXI cycles after the handshake");
      fork
        core_reset_pulse(11);
        begin
          repeat (4) axi_cycle();
          receive_read_data(data, response);
        end
      join
      if (response !== OKAY || data !== ID_VALUE)
        fail($sformatf("read completed before the core reset: response %b data %h, expected OKAY with %h",
                       response, data, ID_VALUE));
      read_check(noise_seed_low_address(1), 32'd0);

      // Traffic again after both resets
      model_decay = decay;
      model_coupling = coupling;
      write_field_parameters();
      drive_triggers_on = 1'b1;
      begin_phase(3, 1'b0, 1'b0);
      end_phase();
      check_cavity_registers();
    endtask

    static task test_axi_reset();
      logic [31:0] seeds [4];
      logic [23:0] sum;

      model_setup(32'hA1_5E7A);
      for (int partition = 0; partition < 4; partition++) begin
        seeds[partition] = 32'h5EED_0000 + 32'(partition * 32'h1111);
        write_ok(noise_seed_low_address(partition), seeds[partition]);
        seed_low[partition] = seeds[partition];
      end
      begin_phase(8, 1'b1, 1'b0);

      // The response of a read in flight is dropped. The reset is one core
      // cycle long, so the slave leaves it while the core may still be busy.
      wait_word(0, phase_first + 1);
      send_read_address(partition_address(1, detuning_word(2)), 0);
      axi_rst_n = 1'b0;
      s_axi_rready = 1'b0;
      #(core_period);
      axi_rst_n = 1'b1;

      // Back-to-back reads from the first cycle after the release, each checked by value
      read_check(ID_ADDRESS, ID_VALUE);
      for (int partition = 0; partition < 4; partition++)
        read_check(noise_seed_low_address(partition), seeds[partition]);
      read_check(MULT_WIDTH_ADDRESS, 32'(W));
      sum = model_sum(6);
      read_check(partition_address(1, detuning_word(2)), {{8{sum[23]}}, sum});
      sum = model_sum(13);
      read_check(partition_address(3, detuning_word(1)), {{8{sum[23]}}, sum});
      read_check(FRAME_LIMIT_ADDRESS, 32'd0);

      // A write in flight still completes inside the core
      wait_word(0, phase_first + 3);
      fork
        send_write_address(noise_seed_low_address(2), 0);
        send_write_data(32'hFACE_0002, 0);
      join
      axi_rst_n = 1'b0;
      s_axi_bready = 1'b0;
      repeat (3) axi_cycle();
      axi_rst_n = 1'b1;
      seed_low[2] = 32'hFACE_0002;
      read_check(noise_seed_low_address(2), 32'hFACE_0002);
      read_check(ID_ADDRESS, ID_VALUE);

      end_phase();
      check_cavity_registers();
    endtask

    static task test_conv_reset();
      realtime release_time;
      realtime slot_time;
      int chosen;
      int chosen_frame;
      logic [31:0] word;

      model_setup(32'hC0_4E5E);
      begin_phase(8, 1'b1, 1'b0);

      // No drive word in flight when the reset comes
      wait_word(3, phase_first + 1);
      drive_triggers_on = 1'b0;
      wait_drive_idle();
      @(negedge conv_clk);
      drive_hold = 1'b1;
      conv_rst_n = 1'b0;
      stream_resync = 1'b1;

      // Words presented during the reset are not taken
      repeat (10) begin
        drive_valid = 1'b1;
        drive_cavity = 4'd9;
        drive_iq = $urandom;
        @(negedge conv_clk);
      end
      drive_valid = 1'b0;
      repeat (290) @(negedge conv_clk);

      // The first word that the port takes after the release goes to the
      // first slot at least 40 core cycles away, well after it reaches the table.
      release_time = $realtime;
      chosen = -1;
      chosen_frame = 0;
      for (int frame = phase_frame; frame <= stream_last_frame && chosen < 0; frame++) begin
        for (int cavity = 0; cavity < 16 && chosen < 0; cavity++) begin
          slot_time = word_time(frame, cavity_position(cavity)) - 13.0 * core_period - 6.0 * conv_period;
          if (slot_time > release_time + 40.0 * core_period) begin
            chosen = cavity;
            chosen_frame = frame;
          end
        end
      end
      // The synchronizer holds the port for the first two edges after the
      // release, so a word there is dropped; the third edge takes one.
      word = 32'h4000_C000;
      conv_rst_n = 1'b1;
      drive_valid = 1'b1;
      drive_cavity = 4'((chosen + 1) % 16);
      drive_iq = 32'h7FFF_8001;
      repeat (2) @(negedge conv_clk);
      drive_cavity = 4'(chosen);
      drive_iq = word;
      drive_taken[frame_key(chosen_frame, chosen)] = word;
      @(negedge conv_clk);
      drive_valid = 1'b0;
      drive_hold = 1'b0;
      drive_triggers_on = 1'b1;
      $display("converter reset released at %0.3f ns, cavity %0d takes the first word in frame %0d",
               release_time, chosen, chosen_frame);

      end_phase();
      check_cavity_registers();

      // A converter reset of three cycles, shorter than the 16-cycle minimum,
      // must still empty both FIFOs and replay no stale drive word. The port
      // gets no word for 40 cycles after it, since the flush stretches the reset.
      begin_phase(6, 1'b1, 1'b0);
      wait_word(5, phase_first + 1);
      drive_triggers_on = 1'b0;
      wait_drive_idle();
      @(negedge conv_clk);
      drive_hold = 1'b1;
      conv_rst_n = 1'b0;
      stream_resync = 1'b1;
      repeat (3) @(negedge conv_clk);
      conv_rst_n = 1'b1;
      repeat (40) @(negedge conv_clk);
      drive_hold = 1'b0;
      drive_triggers_on = 1'b1;
      end_phase();
      check_cavity_registers();

      conv_reset_drive_sweep();
    endtask

    // DRIVE WORDS AT A CONVERTER RESET
    // A converter reset of two cycles falls in idle frames while one word per
    // converter cycle is presented, at a grid of lead times ahead of the next
    // core and converter edges. Every cavity's flag is set first, so each
    // word that reaches the table counts one overrun.
    static task conv_reset_drive_sweep();
      logic [31:0] last;
      int expected;
      int second_edge_rounds;
      int rounds;

      drive_triggers_on = 1'b0;
      wait_drive_idle();
      drive_hold = 1'b1;
      @(negedge conv_clk);
      for (int cavity = 0; cavity < 16; cavity++)
        drive_burst(cavity, 1, 32'h5EE9_F1A6, last);
      repeat (20) @(negedge conv_clk);
      write_ok(DRIVE_OVERRUNS_ADDRESS, 32'd0);

      expected = 0;
      second_edge_rounds = 0;
      rounds = 0;
      for (int core_step = 0; core_step < 16; core_step++)
        for (int conv_step = 0; conv_step < 17; conv_step++) begin
          drive_reset_at_phase(0.25 + 0.45 * core_step, 0.25 + 0.6 * conv_step, rounds, expected,
                               second_edge_rounds);
          rounds++;
        end
      $display("%0d converter resets in drive words, %0d with a word at the second core edge after the fall",
               rounds, second_edge_rounds);
      if (second_edge_rounds < 20)
        fail($sformatf("only %0d converter resets had a word at the second core edge after the fall",
                       second_edge_rounds));

      write_ok(DRIVE_OVERRUNS_ADDRESS, 32'd0);
      overruns_expected = 0;
      drive_hold = 1'b0;
      drive_last_time = $realtime;
      drive_triggers_on = 1'b1;
    endtask

    // The fall is placed core_lead before a core edge and about conv_lead
    // before the next converter edge. Fall times with a converter edge within
    // 0.1 ns of the fall or of the last core edge before it are skipped,
    // because there the word count depends on the order of two events in one
    // time step. A word written into the FIFO before that core edge begins
    // its table cycle by the second core edge after the fall, and reaches the
    // table. Later words must not.
    static task drive_reset_at_phase(realtime core_lead, realtime conv_lead, int number, inout int expected,
                                     inout int second_edge_rounds);
      realtime fall;
      realtime release_time;
      realtime last_core_edge;
      realtime candidate;
      realtime edge_time;
      realtime lead;
      realtime error;
      realtime best_error;
      realtime gap;
      realtime sample;
      logic [31:0] seed;
      logic [31:0] data;
      logic [1:0] response;
      int cavity;
      int due;
      int index;
      bit second_edge;

      // FALL TIME
      best_error = 1.0e9;
      fall = -1.0;
      lead = 0.0;
      for (int k = 1; k < 200; k++) begin
        edge_time = core_edge_time + k * core_period;
        candidate = $rtoi((edge_time - core_lead) * 1000.0 + 0.5) / 1000.0;
        if (candidate < $realtime + 8.0 * conv_period)
          continue;
        gap = candidate - conv_edge_time;
        gap = conv_period * ($floor(gap / conv_period) + 1.0) - gap;
        error = magnitude(gap - conv_lead);
        edge_time -= core_period;
        edge_time = edge_time - conv_edge_time - conv_period * $floor((edge_time - conv_edge_time) / conv_period);
        if (gap < 0.1 || gap > conv_period - 0.1 || edge_time < 0.1 || edge_time > conv_period - 0.1)
          continue;
        if (error < best_error) begin
          best_error = error;
          fall = candidate;
          lead = gap;
          last_core_edge = core_edge_time + (k - 1) * core_period;
        end
      end
      if (fall < 0.0) begin
        fail($sformatf("converter reset %0d: no fall time %0.2f ns ahead of a core edge", number, core_lead));
        return;
      end
      release_time = fall + 2.0 * conv_period;

      // WORDS AROUND THE RESET
      cavity = number % 16;
      seed = mix(32'hD0E5_0000, 32'(number), 32'd7);
      due = 0;
      index = 0;
      second_edge = 1'b0;
      while (conv_edge_time + conv_period < fall - 6.0 * conv_period)
        @(negedge conv_clk);
      while (conv_rst_n == 1'b0 || $realtime < fall) begin
        sample = conv_edge_time + conv_period;
        drive_valid = 1'b1;
        drive_cavity = 4'(cavity);
        drive_iq = drive_word(seed, index, cavity);
        index++;
        if (sample < fall && sample + conv_period < last_core_edge) begin
          due++;
          if (sample + conv_period >= last_core_edge - core_period)
            second_edge = 1'b1;
        end
        if (fall >= $realtime && fall < $realtime + conv_period) begin
          #(fall - $realtime);
          conv_rst_n = 1'b0;
        end
        if (release_time >= $realtime && release_time < $realtime + conv_period) begin
          #(release_time - $realtime);
          conv_rst_n = 1'b1;
        end
        @(negedge conv_clk);
      end
      drive_valid = 1'b0;
      repeat (40) @(negedge conv_clk);

      // TABLE WRITES
      expected += due;
      if (second_edge)
        second_edge_rounds++;
      axi_read(DRIVE_OVERRUNS_ADDRESS, data, response);
      if (response !== OKAY || data !== 32'(expected)) begin
        fail($sformatf("converter reset %0d, %0.2f ns before a core edge and %0.2f ns before a converter edge: DRIVE_OVERRUNS %0d (response %b), expected %0d, with %0d of %0d words due",
                       number, core_lead, lead, data, response, expected, due, index));
        expected = int'(data);
      end
    endtask

    // A reset of each domain alone in mid-traffic, held for two cycles of its
    // clock, the least that the chip guarantees. The block stretches it, so
    // both FIFOs must be emptied as by a long reset.
    static task test_short_resets();
      longint decay [16];
      longint coupling [16];

      model_setup(32'h5407_4E5E);
      decay = model_decay;
      coupling = model_coupling;
      begin_phase(8, 1'b1, 1'b0);

      // Converter reset of two cycles
      wait_word(5, phase_first + 1);
      drive_triggers_on = 1'b0;
      wait_drive_idle();
      stream_resync = 1'b1;
      @(posedge conv_clk);
      #(conv_period / 4.0);
      conv_rst_n = 1'b0;
      #(2.0 * conv_period);
      conv_rst_n = 1'b1;
      repeat (40) @(negedge conv_clk);
      drive_triggers_on = 1'b1;
      end_phase();
      check_cavity_registers();

      // Core reset of two cycles
      begin_phase(6, 1'b1, 1'b0);
      wait_word(10, phase_first + 1);
      drive_triggers_on = 1'b0;
      wait_drive_idle();
      stream_deadline = $realtime + 3.0 * conv_period;
      @(posedge core_clk);
      #(core_period / 4.0);
      core_rst_n = 1'b0;
      #(2.0 * core_period);
      core_rst_n = 1'b1;
      core_release_edges = core_edges;
      repeat (40) @(negedge conv_clk);
      stream_open = 1'b0;
      model_core_reset();
      read_check(CONTROL_ADDRESS, 32'd0);
      read_check(FRAME_COUNT_ADDRESS, 32'd0);
      read_check(DRIVE_OVERRUNS_ADDRESS, 32'd0);

      // Traffic again after both resets
      model_decay = decay;
      model_coupling = coupling;
      write_field_parameters();
      drive_triggers_on = 1'b1;
      begin_phase(4, 1'b0, 1'b0);
      end_phase();
      check_cavity_registers();

      // Converter resets as the core side's flush ends
      drive_triggers_on = 1'b0;
      wait_drive_idle();
      core_flush_conv_reset(7, 12);
      core_flush_conv_reset(11, 12);

      overlap_restart_sweep();
    endtask

    // FIRST DRIVE WORD AFTER OVERLAPPING RESETS
    // A converter reset of two cycles, then a core reset of 2 or 40 cycles
    // that asserts between the converter side's release and its 14th edge,
    // at offsets 0.9 ns apart. Words for one cavity are presented in every
    // converter cycle, and the core reset clears the table's flags, so the
    // overrun count shows which word the drive port took first.
    static task overlap_restart_sweep();
      int lengths [2];
      int rounds;
      int judged;

      drive_triggers_on = 1'b0;
      wait_drive_idle();
      drive_hold = 1'b1;
      lengths = '{2, 40};
      rounds = 0;
      judged = 0;
      foreach (lengths[choice])
        for (int step = 0; step < 108; step++) begin
          overlap_restart(lengths[choice], 38.0 + 0.9 * step, rounds, judged);
          rounds++;
        end
      $display("%0d converter resets overlapped by a core reset, %0d with the first drive word checked", rounds, judged);
      if (judged < rounds * 3 / 4)
        fail($sformatf("only %0d of %0d overlapping resets were judged", judged, rounds));
      drive_hold = 1'b0;
      drive_last_time = $realtime;
    endtask

    static function realtime core_edge_after(realtime when);
      return core_edge_time + core_period * ($floor((when - core_edge_time) / core_period) + 1.0);
    endfunction

    static function realtime conv_edge_after(realtime when);
      return conv_edge_time + conv_period * ($floor((when - conv_edge_time) / conv_period) + 1.0);
    endfunction

    static function bit near_core_edge(realtime when);
      return core_edge_after(when - 0.1) < when + 0.1;
    endfunction

    static function bit near_conv_edge(realtime when);
      return conv_edge_after(when - 0.1) < when + 0.1;
    endfunction

    // The core side flushes to the latest of its release, its 14th edge after
    // the pin falls and the 13th after the last edge at which it saw the
    // converter side's flag while in reset. The drive port resumes at the
    // second converter edge after the core's flag falls. A side sees the
    // other side's flag two of its own edges late, the same delay as a port
    // that resumes. The core reset counts as asserted from the third core
    // edge after its pin falls, where the synchronized level is high, so an
    // offset that puts the core's last view of the flag on the second edge
    // is moved on, since the pin is already low there. Offsets with an edge
    // of the other clock within 0.1 ns of a reset or restart are moved on as
    // well, and the round is left out when that fails.
    static task overlap_restart(int core_cycles, realtime offset, int number, inout int judged);
      realtime times [4];
      realtime first_core_edge;
      realtime conv_flag_fall;
      realtime core_release;
      realtime last_seen;
      realtime flush_end;
      realtime resume;
      realtime limit;
      realtime sample;
      logic [31:0] seed;
      logic [31:0] data;
      logic [1:0] response;
      int cavity;
      int taken;
      int index;
      int next_event;
      bit settled;
      string name;

      // RESET AND RESTART TIMES
      @(negedge conv_clk);
      times[0] = conv_edge_time + 4.25 * conv_period;
      times[1] = times[0] + 2.0 * conv_period;
      conv_flag_fall = conv_edge_after(times[0]) + 14.0 * conv_period;
      settled = 1'b0;
      for (int attempt = 0; attempt < 8 && !settled; attempt++) begin
        times[2] = $rtoi((times[0] + offset) * 1000.0 + 0.5) / 1000.0;
        times[3] = times[2] + core_cycles * core_period;
        first_core_edge = core_edge_after(times[2]);
        core_release = core_edge_after(times[3]) + core_period;
        last_seen = core_edge_after(conv_flag_fall) + core_period;
        if (last_seen > core_release)
          last_seen = core_release;
        flush_end = core_release;
        if (first_core_edge + 13.0 * core_period > flush_end)
          flush_end = first_core_edge + 13.0 * core_period;
        if (last_seen > first_core_edge + 1.5 * core_period && last_seen + 13.0 * core_period > flush_end)
          flush_end = last_seen + 13.0 * core_period;
        resume = conv_edge_after(flush_end + core_period) + conv_period;
        settled = !near_core_edge(times[2]) && !near_conv_edge(times[2]) && !near_conv_edge(flush_end + core_period)
                  && !near_core_edge(conv_flag_fall)
                  && magnitude(last_seen - first_core_edge - core_period) > 0.5 * core_period;
        if (!settled)
          offset += 0.25;
      end
      if (times[2] < conv_edge_after(times[1]) + conv_period || times[2] > conv_flag_fall - conv_period)
        fail($sformatf("overlap %0d: core reset %0.2f ns after the converter reset is outside its stretch", number, offset));
      name = $sformatf("a converter reset, then a core reset of %0d cycles %0.2f ns after it", core_cycles, offset);

      // WORDS THROUGH BOTH RESETS
      cavity = number % 16;
      seed = mix(32'h0E7A_0000, 32'(number), 32'(core_cycles));
      taken = 0;
      index = 0;
      next_event = 0;
      while (next_event < 4 || conv_edge_time + conv_period < resume + 6.0 * conv_period) begin
        sample = conv_edge_time + conv_period;
        drive_valid = 1'b1;
        drive_cavity = 4'(cavity);
        drive_iq = drive_word(seed, index, cavity);
        index++;
        if (sample > resume - 0.5 * conv_period)
          taken++;
        limit = $realtime + conv_period;
        while (next_event < 4 && times[next_event] < limit) begin
          #(times[next_event] - $realtime);
          case (next_event)
            0: conv_rst_n = 1'b0;
            1: conv_rst_n = 1'b1;
            2: begin
              core_rst_n = 1'b0;
              stream_deadline = $realtime + 3.0 * conv_period;
            end
            default: begin
              core_rst_n = 1'b1;
              core_release_edges = core_edges;
            end
          endcase
          next_event++;
        end
        @(negedge conv_clk);
      end
      drive_valid = 1'b0;
      repeat (20) @(negedge conv_clk);
      stream_open = 1'b0;
      model_core_reset();

      if (!settled) begin
        $display("%s left out: an edge of the other clock falls within 0.1 ns of a reset or restart", name);
        return;
      end
      judged++;
      axi_read(DRIVE_OVERRUNS_ADDRESS, data, response);
      if (response !== OKAY || data !== 32'(taken - 1))
        fail($sformatf("DRIVE_OVERRUNS %0d (response %b) after %s, expected %0d: the port should take word %0d of %0d first, at %0.3f ns",
                       data, response, name, taken - 1, index - taken, index, resume));
    endtask

    // A core reset of two cycles, and a converter reset of two cycles from a
    // quarter period after the given core edge of the core reset. From the
    // twelfth edge the core side of the drive FIFO sees it just as its own
    // flush ends. Both sides
    // must still empty the FIFO together. Words for one cavity go ahead of the
    // resets and after them, and only the later ones may reach the table, so
    // each of these but the first counts one overrun. A side left with its
    // pointer at zero shows nothing, which is why the pair is given twice with
    // different numbers of words ahead.
    static task core_flush_conv_reset(int fill, int edges);
      logic [31:0] last;
      logic [31:0] data;
      logic [1:0] response;
      int words;

      words = 12;
      drive_hold = 1'b1;
      @(negedge conv_clk);
      drive_burst(9, fill, 32'h5407_F100 + 32'(fill), last);
      repeat (10) @(negedge conv_clk);

      @(posedge core_clk);
      #(core_period / 4.0);
      core_rst_n = 1'b0;
      fork
        begin
          #(2.0 * core_period);
          core_rst_n = 1'b1;
          core_release_edges = core_edges;
        end
      join_none
      repeat (edges) @(posedge core_clk);
      #(core_period / 4.0);
      conv_rst_n = 1'b0;
      #(2.0 * conv_period);
      conv_rst_n = 1'b1;
      repeat (40) @(negedge conv_clk);
      model_core_reset();

      drive_burst(9, words, 32'h5407_F200 + 32'(fill), last);
      drive_hold = 1'b0;
      drive_last_time = $realtime;
      repeat (40) @(posedge core_clk);
      axi_read(DRIVE_OVERRUNS_ADDRESS, data, response);
      if (response !== OKAY || data !== 32'(words - 1))
        fail($sformatf("DRIVE_OVERRUNS %0d (response %b) after %0d words, a core reset with a converter reset from its edge %0d and %0d words, all for cavity 9, expected %0d",
                       data, response, fill, edges, words, words - 1));
    endtask

    // The converter reset from edges 12 to 14 of the core reset, where the
    // core side clears its pointer after its flush just as the converter
    // side takes over the old one, then rounds with the converter reset
    // anywhere between edges 13 and 14.
    static task test_flush_overlap();
      drive_triggers_on = 1'b0;
      wait_drive_idle();
      for (int edges = 12; edges <= 14; edges++) begin
        core_flush_conv_reset(7, edges);
        core_flush_conv_reset(11, edges);
      end
      for (int round = 0; round < 30; round++)
        flush_overlap_round(round);
    endtask

    // Words for cavity A in idle frames, a core reset of two cycles from a
    // quarter period after core edge E0, and a converter reset of two cycles
    // from a random point between core edges E0 + 13 and E0 + 14. Both
    // resets clear the table's flags and empty the FIFO, so one later word
    // for A counts no overrun, and n words for cavity B count n - 1.
    static task flush_overlap_round(int number);
      logic [31:0] seed;
      logic [31:0] last;
      logic [31:0] data;
      logic [1:0] response;
      int cavity_a;
      int cavity_b;
      int fill;
      int words;
      realtime offset;
      string name;

      cavity_a = $urandom_range(0, 15);
      cavity_b = (cavity_a + $urandom_range(1, 15)) % 16;
      fill = $urandom_range(2, 13);
      words = $urandom_range(2, 13);
      offset = core_period * $urandom_range(2, 98) / 100.0;
      seed = mix(32'hF10E_0000, 32'(number), 32'(fill));
      name = $sformatf("%0d words for cavity %0d, a core reset and a converter reset %0.3f ns after its edge 13",
                       fill, cavity_a, offset);

      // Long resets of both sides apart, so that no round inherits the last one's FIFO
      core_reset_cycles(20);
      @(posedge conv_clk);
      #(conv_period / 4.0);
      conv_rst_n = 1'b0;
      repeat (20) @(posedge conv_clk);
      #(conv_period / 4.0);
      conv_rst_n = 1'b1;
      repeat (40) @(negedge conv_clk);

      drive_hold = 1'b1;
      @(negedge conv_clk);
      drive_burst(cavity_a, fill, seed, last);
      repeat (10) @(negedge conv_clk);

      @(posedge core_clk);
      #(core_period / 4.0);
      core_rst_n = 1'b0;
      fork
        begin
          #(2.0 * core_period);
          core_rst_n = 1'b1;
          core_release_edges = core_edges;
        end
      join_none
      repeat (13) @(posedge core_clk);
      #(offset);
      conv_rst_n = 1'b0;
      #(2.0 * conv_period);
      conv_rst_n = 1'b1;
      repeat (40) @(negedge conv_clk);
      model_core_reset();

      axi_read(DRIVE_OVERRUNS_ADDRESS, data, response);
      if (response !== OKAY || data !== 32'd0)
        fail($sformatf("DRIVE_OVERRUNS %0d (response %b) after %s, expected 0", data, response, name));

      // One word for A, then words for B
      @(negedge conv_clk);
      drive_burst(cavity_a, 1, seed ^ 32'h0000_A000, last);
      drive_last_time = $realtime;
      repeat (40) @(posedge core_clk);
      axi_read(DRIVE_OVERRUNS_ADDRESS, data, response);
      if (response !== OKAY || data !== 32'd0)
        fail($sformatf("DRIVE_OVERRUNS %0d (response %b) after %s, then one word for cavity %0d, expected 0",
                       data, response, name, cavity_a));
      @(negedge conv_clk);
      drive_burst(cavity_b, words, seed ^ 32'h0000_B000, last);
      drive_hold = 1'b0;
      drive_last_time = $realtime;
      repeat (40) @(posedge core_clk);
      axi_read(DRIVE_OVERRUNS_ADDRESS, data, response);
      if (response !== OKAY || data !== 32'(words - 1))
        fail($sformatf("DRIVE_OVERRUNS %0d (response %b) after %s, one word for cavity %0d and %0d for cavity %0d, expected %0d",
                       data, response, name, cavity_a, words, cavity_b, words - 1));
    endtask

    // OVERLAPPING SHORT RESETS IN TRAFFIC
    // Each round starts from a core reset and runs frames without a limit.
    // Random drive words come in about a third of the converter cycles from
    // the first reset on, and end six core cycles after the last core reset
    // asserts, well inside its flush. After the resets the decays and
    // couplings are loaded again and three run frames follow. The probe
    // stream must hold exactly their words, and the table only the words
    // sent after the releases.
    static task test_overlap_traffic();
      longint decay [16];
      longint coupling [16];
      int domains [$];
      int lengths [$];
      real starts [$];
      model_setup(32'h0E71_4A00);
      decay = model_decay;
      coupling = model_coupling;
      for (int round = 0; round < 15; round++) begin
        traffic_run(decay, coupling);

        // Converter reset, then a core reset from converter edge 13 to 16
        domains = '{1, 0};
        lengths = '{2, 2};
        starts = '{0.25, 13.0 + 3.0 * $urandom_range(1, 99) / 100.0};
        $display("overlap round %0d at %0.3f ns: core reset %0.2f converter periods after the converter reset's edge",
                 round, $realtime, starts[1]);
        reset_chain(domains, lengths, starts, $sformatf("round %0d", round));
        traffic_recover(decay, coupling);
      end
    endtask

    // Chains of 3 to 6 short resets of both domains. Each starts from the
    // last edge of the previous reset's clock before that reset asserted,
    // either about the 14th edge, where the other side's flush ends, or
    // anywhere in the first 30. The run reports how many chains failed.
    static task test_reset_chains();
      longint decay [16];
      longint coupling [16];
      int domains [$];
      int lengths [$];
      real starts [$];
      int count;
      int errors;
      int failed;
      string plan;

      model_setup(32'hC4A1_0000);
      decay = model_decay;
      coupling = model_coupling;
      failed = 0;
      for (int chain = 0; chain < 40; chain++) begin
        domains.delete();
        lengths.delete();
        starts.delete();
        count = $urandom_range(3, 6);
        for (int k = 0; k < count; k++) begin
          if (k == 0)
            domains.push_back($urandom_range(0, 1));
          else
            domains.push_back($urandom_range(0, 3) == 0 ? domains[k - 1] : 1 - domains[k - 1]);
          lengths.push_back($urandom_range(0, 2) != 0 ? $urandom_range(2, 4) : $urandom_range(2, 20));
          if ($urandom_range(0, 2) != 0)
            starts.push_back($urandom_range(13, 14) + $urandom_range(2, 98) / 100.0);
          else
            starts.push_back($urandom_range(0, 29) + $urandom_range(2, 98) / 100.0);
        end
        if (domains.sum() == 0 || domains.sum() == count)
          domains[$urandom_range(0, count - 1)] ^= 1;
        plan = "";
        for (int k = 0; k < count; k++)
          plan = {plan, $sformatf(" %s %0d from %0.2f", domains[k] == 0 ? "core" : "conv", lengths[k], starts[k])};

        errors = error_count;
        traffic_run(decay, coupling);
        reset_chain(domains, lengths, starts, $sformatf("chain %0d:%s", chain, plan));
        traffic_recover(decay, coupling);
        if (error_count > errors)
          failed++;
        $display("reset chain %0d:%s, %s", chain, plan, error_count > errors ? "FAILED" : "passed");
      end
      $display("%0d of 40 reset chains failed", failed);
    endtask

    static task traffic_run(longint decay [16], longint coupling [16]);
      core_reset_cycles(20);
      model_decay = decay;
      model_coupling = coupling;
      write_field_parameters();
      drive_triggers_on = 1'b1;
      begin_phase(4, 1'b1, 1'b0);
      wait_word($urandom_range(0, 15), phase_first + 1);
      drive_triggers_on = 1'b0;
      wait_drive_idle();
    endtask

    // Resets in the order given (0 core, 1 converter), each held for its
    // number of cycles of its own clock. The first starts the given part of
    // a period after the next edge of its clock, and every later one the
    // given number of periods after the last edge of the previous reset's
    // clock before that reset asserted. A reset whose pin is still low waits
    // for its release. Random words start with the first core reset, or
    // with a converter reset that a core reset follows within 16 of its
    // edges, before the converter side can pass a word to a slot.
    static task reset_chain(int domains [$], int lengths [$], real starts [$], string name);
      realtime next_start;
      realtime core_release;
      realtime conv_release;
      realtime when;
      realtime period;
      realtime anchor;
      int event_kind;
      int next;
      bit early;
      bit traffic;

      early = domains.size() > 1 && domains[0] == 1 && domains[1] == 0 && starts[1] < 16.0;
      traffic = 1'b0;
      drive_hold = 1'b1;
      drive_valid = 1'b0;
      if (domains[0] == 0)
        @(posedge core_clk);
      else
        @(posedge conv_clk);
      next_start = $realtime + starts[0] * (domains[0] == 0 ? core_period : conv_period);
      core_release = -1.0;
      conv_release = -1.0;
      next = 0;
      while (next < domains.size() || core_release >= 0.0 || conv_release >= 0.0) begin
        when = 1.0e15;
        event_kind = -1;
        if (next < domains.size()) begin
          when = next_start;
          event_kind = 0;
        end
        if (core_release >= 0.0 && core_release <= when) begin
          when = core_release;
          event_kind = 1;
        end
        if (conv_release >= 0.0 && conv_release <= when) begin
          when = conv_release;
          event_kind = 2;
        end
        if (when > $realtime)
          #(when - $realtime);

        case (event_kind)
          1: begin
            core_rst_n = 1'b1;
            core_release_edges = core_edges;
            core_release = -1.0;
          end
          2: begin
            conv_rst_n = 1'b1;
            conv_release = -1.0;
          end
          default: begin
            period = domains[next] == 0 ? core_period : conv_period;
            if (domains[next] == 0 && core_release >= 0.0) begin
              next_start = core_release + period * (0.1 + 0.8 * (starts[next] - $floor(starts[next])));
            end else if (domains[next] == 1 && conv_release >= 0.0) begin
              next_start = conv_release + period * (0.1 + 0.8 * (starts[next] - $floor(starts[next])));
            end else begin
              if (domains[next] == 0) begin
                core_rst_n = 1'b0;
                core_release = $realtime + lengths[next] * period;
                anchor = core_edge_time;
                stream_deadline = $realtime + 3.0 * conv_period;
                traffic_until = $realtime + 6.0 * core_period;
              end else begin
                conv_rst_n = 1'b0;
                conv_release = $realtime + lengths[next] * period;
                anchor = conv_edge_time;
                stream_resync = 1'b1;
                if (next == 0 && early)
                  traffic_until = $realtime + 20.0 * conv_period;
              end
              if (!traffic && traffic_until > $realtime) begin
                traffic = 1'b1;
                fork
                  random_traffic();
                join_none
              end
              next++;
              if (next < domains.size())
                next_start = anchor + starts[next] * period;
            end
          end
        endcase
      end
      while ($realtime < traffic_until + conv_period)
        @(negedge conv_clk);
      drive_hold = 1'b0;
      drive_last_time = $realtime;
    endtask

    // A random word in about a third of the converter cycles until traffic_until
    static task random_traffic();
      while ($realtime < traffic_until) begin
        @(negedge conv_clk);
        drive_valid = $realtime < traffic_until && $urandom_range(0, 2) == 0;
        drive_cavity = 4'($urandom);
        drive_iq = $urandom;
      end
      drive_valid = 1'b0;
    endtask

    static task traffic_recover(longint decay [16], longint coupling [16]);
      repeat (60) @(negedge conv_clk);
      stream_open = 1'b0;
      stream_resync = 1'b0;
      model_core_reset();
      read_check(CONTROL_ADDRESS, 32'd0);
      read_check(FRAME_COUNT_ADDRESS, 32'd0);
      read_check(DRIVE_OVERRUNS_ADDRESS, 32'd0);

      model_decay = decay;
      model_coupling = coupling;
      write_field_parameters();
      drive_triggers_on = 1'b1;
      begin_phase(3, 1'b0, 1'b0);
      end_phase();
      check_cavity_registers();
    endtask

    // A converter reset shorter than a cycle in mid-traffic, asserted and
    // released inside the high phase of conv_clk, so that no edge of the clock
    // samples the pin. The reset rule of the integration notes asks the chip
    // for two cycles, but the interface specification (Resets) allows a reset
    // at any time and has the block stretch a short one. Both FIFOs must be
    // emptied and no stale word may follow on either stream. The pulse is
    // given twice, because a side that misses the flush shows only while its
    // FIFO pointer is away from zero.
    static task test_conv_reset_between_edges();
      model_setup(32'hED6E_5E70);
      begin_phase(8, 1'b1, 1'b0);
      wait_word(5, phase_first + 1);
      conv_reset_between_edges();
      end_phase();
      check_cavity_registers();

      begin_phase(6, 1'b1, 1'b0);
      wait_word(12, phase_first + 2);
      conv_reset_between_edges();
      end_phase();
      check_cavity_registers();
    endtask

    static task conv_reset_between_edges();
      drive_triggers_on = 1'b0;
      wait_drive_idle();
      stream_resync = 1'b1;
      @(posedge conv_clk);
      #(conv_period / 8.0);
      conv_rst_n = 1'b0;
      #(conv_period / 4.0);
      conv_rst_n = 1'b1;
      repeat (40) @(negedge conv_clk);
      drive_triggers_on = 1'b1;
    endtask

    static task test_registers();
      logic [1:0] write_response;
      logic [1:0] read_response;
      logic [31:0] data;
      logic [15:0] unmapped [8];
      int unmapped_words [5];
      logic [15:0] read_only [7];
      longint limit;

      unmapped = '{16'h001C, 16'h0048, 16'h004C, 16'h0100, 16'h0800, 16'h0FFC, 16'h2000, 16'h7FFC};
      unmapped_words = '{12'h419, 12'h41F, 12'h500, 12'h7FF, 12'h600};
      read_only = '{ID_ADDRESS, STATUS_ADDRESS, FRAME_COUNT_ADDRESS, MULT_WIDTH_ADDRESS,
                    CAPTURE_STATUS_ADDRESS, PROBE_CAPTURE_ADDRESS + 16'h8, DETUNING_CAPTURE_ADDRESS + 16'h7FC};

      // Reset values and the fixed registers
      check_reset_values();
      foreach (read_only[k])
        write_error(read_only[k], 32'hFFFF_FFFF);
      write_error(partition_address(1, detuning_word(3)), 32'h0012_3456);
      write_error(partition_address(2, power_word(0)), 32'h0000_0777);
      write_error(partition_address(3, PART_STATUS_WORD), 32'h0000_0003);
      foreach (unmapped[k]) begin
        read_error(unmapped[k]);
        write_error(unmapped[k], 32'h0000_0001);
      end
      foreach (unmapped_words[k]) begin
        read_error(partition_address(k % 4, unmapped_words[k]));
        write_error(partition_address(k % 4, unmapped_words[k]), 32'h0000_0001);
      end
      check_reset_values();

      // Write and read of one register in one cycle, with stalled ready signals
      ready_stalls = 1'b1;
      fork
        send_write_address(FRAME_LIMIT_ADDRESS, 0);
        send_write_data(32'h0000_0123, 0);
        receive_write_response(write_response);
        send_read_address(FRAME_LIMIT_ADDRESS, 0);
        receive_read_data(data, read_response);
      join
      if (write_response !== OKAY || read_response !== OKAY || data !== 32'h0000_0123)
        fail($sformatf("write and read of FRAME_LIMIT in one cycle: responses %b %b, read %h, expected 00000123",
                       write_response, read_response, data));
      fork
        send_write_address(noise_seed_high_address(3), 0);
        send_write_data(32'h8765_4321, 0);
        receive_write_response(write_response);
        send_read_address(noise_seed_high_address(3), 0);
        receive_read_data(data, read_response);
      join
      if (write_response !== OKAY || read_response !== OKAY || data !== 32'h8765_4321)
        fail($sformatf("write and read of NOISE_SEED_HI[3] in one cycle: responses %b %b, read %h",
                       write_response, read_response, data));
      seed_high[3] = 32'h8765_4321;

      // Write address and data in either order
      fork
        send_write_address(noise_seed_low_address(0), 0);
        send_write_data(32'h0123_4567, 3);
        receive_write_response(write_response);
      join
      if (write_response !== OKAY)
        fail("write with the data three cycles after the address: not OKAY");
      fork
        send_write_address(noise_seed_low_address(1), 4);
        send_write_data(32'h89AB_CDEF, 0);
        receive_write_response(write_response);
      join
      if (write_response !== OKAY)
        fail("write with the address four cycles after the data: not OKAY");
      seed_low[0] = 32'h0123_4567;
      seed_low[1] = 32'h89AB_CDEF;
      read_check(noise_seed_low_address(0), 32'h0123_4567);
      read_check(noise_seed_low_address(1), 32'h89AB_CDEF);
      read_check(FRAME_LIMIT_ADDRESS, 32'h0000_0123);
      write_ok(FRAME_LIMIT_ADDRESS, 32'd0);

      // Plain read-write registers
      write_ok(CAPTURE_CONTROL_ADDRESS, 32'h0000_0705);
      read_check(CAPTURE_CONTROL_ADDRESS, 32'h0000_0705);
      write_ok(CAPTURE_CONTROL_ADDRESS, 32'd0);
      read_check(STATUS_ADDRESS, 32'd0);
      write_ok(CONTROL_ADDRESS, CONTROL_NOISE);
      read_check(CONTROL_ADDRESS, CONTROL_NOISE);
      read_check(STATUS_ADDRESS, 32'd0);
      write_ok(CONTROL_ADDRESS, 32'd0);
      ready_stalls = 1'b0;

      // Model set-up, then the coefficient staging register
      model_setup(32'h7E61_5000);
      write_ok(partition_address(1, coef_low_word(10)), 32'hAAAA_0010);
      write_ok(partition_address(1, coef_high_word(10)), 32'hBBBB_0010);
      write_ok(partition_address(1, coef_low_word(20)), 32'hAAAA_0020);
      write_ok(partition_address(1, coef_high_word(11)), 32'hBBBB_0011);
      read_check(partition_address(1, coef_low_word(10)), 32'hAAAA_0010);
      read_check(partition_address(1, coef_high_word(10)), 32'hBBBB_0010);
      read_check(partition_address(1, coef_low_word(11)), 32'hAAAA_0020);
      read_check(partition_address(1, coef_high_word(11)), 32'hBBBB_0011);
      read_check(partition_address(1, coef_low_word(20)), 32'd0);
      read_check(partition_address(1, coef_high_word(20)), 32'd0);
      write_ok(partition_address(1, coef_low_word(99)), 32'd0);
      write_ok(partition_address(1, coef_high_word(10)), 32'd0);
      write_ok(partition_address(1, coef_high_word(11)), 32'd0);
      read_check(partition_address(1, coef_low_word(10)), 32'd0);
      read_check(partition_address(1, coef_low_word(11)), 32'd0);

      // Decay and coupling widths
      limit = (longint'(1) <<< (W - 1)) - 1;
      write_ok(partition_address(0, decay_word(1)), 32'hFFFF_FFFF);
      read_check(partition_address(0, decay_word(1)), 32'(limit));
      write_ok(partition_address(0, coupling_word(1)), 32'(limit + 1));
      read_check(partition_address(0, coupling_word(1)), 32'(-limit - 1));
      write_ok(partition_address(3, coupling_word(2)), 32'(limit));
      read_check(partition_address(3, coupling_word(2)), 32'(limit));
      write_field_parameters();
      write_ok(partition_address(3, state_x_word(3)), 32'h1357_9BDF);
      model_state_x[3][3] = 32'h1357_9BDF;
      read_check(partition_address(3, state_x_word(3)), 32'h1357_9BDF);

      // Exactly three run frames, with configuration accesses refused while running
      begin_phase(3, 1'b0, 1'b0);
      read_error(partition_address(0, state_x_word(3)));
      write_error(partition_address(1, state_y_word(5)), 32'h0BAD_0BAD);
      read_error(partition_address(2, coef_low_word(5)));
      write_error(partition_address(3, coef_high_word(7)), 32'h0BAD_0BAD);
      write_error(partition_address(0, decay_word(0)), 32'h0000_0001);
      read_error(partition_address(1, field_i_word(2)));
      read_error(partition_address(2, coupling_word(1)));
      write_error(partition_address(3, field_q_word(3)), 32'h0BAD_0BAD);
      read_check(partition_address(2, PART_STATUS_WORD), 32'h1, 32'h7);
      read_ok(partition_address(1, detuning_word(0)), data);
      end_phase();
      read_check(partition_address(1, state_y_word(5)), model_state_y[1][5]);
      read_check(partition_address(3, coef_high_word(7)), 32'd0);
      read_check(partition_address(0, decay_word(0)), 32'(model_decay[0]));
      read_check(partition_address(3, field_q_word(3)), model_field_q[15]);
      check_cavity_registers();

      // Every kind of idle-only word in every partition refused while running
      begin_phase(6, 1'b0, 1'b0);
      for (int partition = 0; partition < 4; partition++)
        for (int kind = 0; kind < 8; kind++)
          write_error(partition_address(partition, refused_word(partition, kind)),
                      32'h0BAD_0000 | 32'(partition << 8) | 32'(kind));
      read_check(partition_address(0, PART_STATUS_WORD), 32'h1, 32'h7);
      end_phase();
      for (int partition = 0; partition < 4; partition++)
        for (int kind = 0; kind < 8; kind++)
          read_check(partition_address(partition, refused_word(partition, kind)),
                     model_value(partition, refused_word(partition, kind)));
      check_cavity_registers();

      // The refused COEF_LO writes left the staged low word at zero
      for (int partition = 0; partition < 4; partition++) begin
        write_ok(partition_address(partition, coef_high_word(30 + partition)), 32'h600D_0000 | 32'(partition));
        read_check(partition_address(partition, coef_low_word(30 + partition)), 32'd0);
        read_check(partition_address(partition, coef_high_word(30 + partition)), 32'h600D_0000 | 32'(partition));
        write_ok(partition_address(partition, coef_high_word(30 + partition)), 32'd0);
      end

      // Reads and other writes between the two halves leave the staged word alone
      for (int partition = 0; partition < 4; partition++) begin
        write_ok(partition_address(partition, coef_low_word(40 + partition)), 32'h1A1A_0000 | 32'(partition));
        part_write(partition, decay_word(0), 32'(model_decay[4 * partition]));
        read_check(partition_address(partition, coef_low_word(50 + partition)), 32'd0);
        write_ok(partition_address(partition, coef_high_word(40 + partition)), 32'h2B2B_0000 | 32'(partition));
        read_check(partition_address(partition, coef_low_word(40 + partition)), 32'h1A1A_0000 | 32'(partition));
        read_check(partition_address(partition, coef_high_word(40 + partition)), 32'h2B2B_0000 | 32'(partition));
        write_ok(partition_address(partition, coef_low_word(40 + partition)), 32'd0);
        write_ok(partition_address(partition, coef_high_word(40 + partition)), 32'd0);
      end

      // Exactly one run frame
      begin_phase(1, 1'b0, 1'b0);
      end_phase();

      // Two words wait for cavity 3 and the second counts one overrun. Any write clears the count.
      push_stray(3, 32'h1111_2222);
      push_stray(3, 32'h3333_4444);
      wait_drive_idle();
      read_check(DRIVE_OVERRUNS_ADDRESS, 32'd1);
      write_ok(DRIVE_OVERRUNS_ADDRESS, 32'h8000_0000);
      read_check(DRIVE_OVERRUNS_ADDRESS, 32'd0);
      overruns_expected = 1;

      // Noise from loaded seeds into the x states
      for (int partition = 0; partition < 4; partition++) begin
        seed_low[partition] = mix(32'h5EED, 32'(partition), 32'd1);
        seed_high[partition] = mix(32'h5EED, 32'(partition), 32'd2);
        write_ok(noise_seed_low_address(partition), seed_low[partition]);
        write_ok(noise_seed_high_address(partition), seed_high[partition]);
        noise_state[partition] = {seed_high[partition], seed_low[partition]};
      end
      noise_tracking = 1'b1;
      begin_phase(2, 1'b0, 1'b1);
      end_phase();
      check_states_x();

      // RUN and CLEAR in one write give a clear frame and then the run
      begin_phase(2, 1'b0, 1'b0, 1'b1);
      end_phase();
      check_states_x();
      check_cavity_registers();

      // Cavity 3 held just below the rounding point of both probe halves
      model_coupling[3] = 0;
      model_field_i[3] = 32'h0000_7FFF;
      model_field_q[3] = 32'h0000_7FFF;
      part_write(0, coupling_word(3), 32'd0);
      part_write(0, field_i_word(3), model_field_i[3]);
      part_write(0, field_q_word(3), model_field_q[3]);
      begin_phase(2, 1'b0, 1'b0);
      end_phase();
      check_cavity_registers();
      read_check(MULT_WIDTH_ADDRESS, 32'(cem_pkg::MULT_WIDTH));
      read_check(ID_ADDRESS, ID_VALUE);
    endtask

    // Captures cavity 6 every second run frame until the buffers are full,
    // then starts captures during runs.
    static task test_capture();
      int entry_frame;
      int interval;
      int frames;
      int key;
      int last_entry_edge;
      logic [31:0] data;
      logic [1:0] response;

      core_reset_phase(0);
      model_setup(32'hCA97_0000);
      capture_cavity = 6;
      interval = 2;
      frames = 255 * interval + 3;
      write_ok(CAPTURE_CONTROL_ADDRESS, CAPTURE_START | 32'((interval - 1) << 8) | 32'(capture_cavity));
      read_check(CAPTURE_STATUS_ADDRESS, 32'h0000_0001);
      read_check(STATUS_ADDRESS, 32'h08, 32'h18);
      read_check(CAPTURE_CONTROL_ADDRESS, 32'((interval - 1) << 8) | 32'(capture_cavity));
      begin_phase(frames, 1'b0, 1'b0);

      // Entry count, refused buffer reads and an ignored START while capturing
      wait_word(10, phase_first + 4);
      read_check(CAPTURE_STATUS_ADDRESS, 32'h0003_0001);
      read_error(PROBE_CAPTURE_ADDRESS + 16'h8);
      read_error(DETUNING_CAPTURE_ADDRESS + 16'h4);
      write_ok(CAPTURE_CONTROL_ADDRESS, CAPTURE_START | 32'((interval - 1) << 8) | 32'(capture_cavity));
      write_error(CAPTURE_STATUS_ADDRESS, 32'd0);
      wait_word(10, phase_first + 6);
      read_check(CAPTURE_STATUS_ADDRESS, 32'h0004_0001);
      read_check(STATUS_ADDRESS, 32'h09, 32'h1F);
      wait_word(0, phase_first + 7);
      model_advance(capture_cavity, phase_first + 7);
      key = frame_key(phase_first + 7, capture_cavity);
      read_check(partition_address(1, detuning_word(2)), {{8{model_detuning[key][23]}}, model_detuning[key]});

      // The last entry is written in frame cycle 16 + 16c, and a buffer read that acts then is refused
      last_entry_edge = phase_start_edge + 256 * interval * 255 + 16 * capture_cavity + 16;
      read_in_cycle(PROBE_CAPTURE_ADDRESS + 16'h8, last_entry_edge, data, response);
      if (response !== SLVERR || data !== 32'd0)
        fail($sformatf("buffer read in the cycle of the last entry: response %b data %h, expected SLVERR with data 0",
                       response, data));
      end_phase();

      // The full buffers against the probe stream and the model's detuning
      read_check(CAPTURE_STATUS_ADDRESS, 32'h0100_0002);
      read_check(STATUS_ADDRESS, 32'h10, 32'h1F);
      for (int entry = 0; entry < 256; entry++) begin
        entry_frame = phase_first + interval * entry;
        key = frame_key(entry_frame, capture_cavity);
        if (!probe_seen.exists(entry_frame)) begin
          fail($sformatf("no probe word of cavity %0d seen in frame %0d", capture_cavity, entry_frame));
          continue;
        end
        read_check(PROBE_CAPTURE_ADDRESS + 16'(8 * entry), probe_seen[entry_frame]);
        read_check(PROBE_CAPTURE_ADDRESS + 16'(8 * entry + 4), 32'(entry_frame));
        read_check(DETUNING_CAPTURE_ADDRESS + 16'(8 * entry), {8'h00, model_detuning[key]});
        read_check(DETUNING_CAPTURE_ADDRESS + 16'(8 * entry + 4), 32'(entry_frame));
      end

      // A new start clears done and the count
      capture_cavity = 11;
      write_ok(CAPTURE_CONTROL_ADDRESS, CAPTURE_START | 32'(capture_cavity));
      read_check(CAPTURE_STATUS_ADDRESS, 32'h0000_0001);
      read_check(STATUS_ADDRESS, 32'h08, 32'h1F);
      begin_phase(2, 1'b0, 1'b0);
      end_phase();
      read_check(CAPTURE_STATUS_ADDRESS, 32'h0002_0001);
      read_error(PROBE_CAPTURE_ADDRESS);

      // Starts during a run, around the slot and the frame boundary
      capture_in_run(9, 60);
      capture_in_run(4, 67);
      capture_in_run(12, 207);
      capture_in_run(12, 208);
      capture_in_run(15, 254);
      capture_in_run(3, 255);
      capture_in_run(7, 256);
      capture_in_run(0, 257);
      capture_in_last_frame();
    endtask

    // A core reset alone, released on the phase of the AXI clock that lets
    // accesses act in even (0) or odd (1) frame cycles
    static task core_reset_phase(int parity);
      axi_cycle();
      core_rst_n = 1'b0;
      repeat (20) @(negedge core_clk);
      if ((core_edges + parity) % 2 == axi_parity)
        @(negedge core_clk);
      core_rst_n = 1'b1;
      core_release_edges = core_edges;
      repeat (12) @(posedge core_clk);
      model_core_reset();
    endtask

    // CAPTURE STARTS DURING A RUN
    // Four run frames after a core reset, with one cavity captured in every
    // run frame. START takes effect at the edge that begins the given cycle of
    // run frame 2, where cycles 256 and 257 are cycles 0 and 1 of run frame 3.
    // Since a write of START takes effect at the end of the cycle after the
    // one in which it acts, the write acts two edges earlier.
    static task capture_in_run(int cavity, int cycle);
      int effect_edge;
      int entry_frames [$];
      logic [1:0] response;

      core_reset_phase(cycle % 2);
      coupling_setup(32'hCA97_0100 + 32'(cycle));
      capture_cavity = cavity;
      begin_phase(4, 1'b0, 1'b0);

      effect_edge = phase_start_edge + 256 + cycle;
      write_in_cycle(CAPTURE_CONTROL_ADDRESS, CAPTURE_START | 32'(cavity), effect_edge - 2, response);
      if (response !== OKAY)
        fail($sformatf("START for cavity %0d in cycle %0d of run frame 2: response %b", cavity, cycle, response));

      // The first run frame that begins at or after the edge, then every run frame
      for (int frame = 2; frame <= 4; frame++)
        if (phase_start_edge + 256 * (frame - 1) >= effect_edge)
          entry_frames.push_back(frame);
      check_entry_counts(cavity, 2, effect_edge, entry_frames,
                         $sformatf("START in cycle %0d of run frame 2", cycle));
      end_phase();
      check_capture_entries(cavity, entry_frames, $sformatf("START in cycle %0d of run frame 2", cycle));
    endtask

    // START before the cavity's slot in the last run frame of a run, every
    // second run frame. No entry may be written before the next run, and the
    // idle frames between the two runs do not count towards the interval.
    static task capture_in_last_frame();
      int cavity;
      int effect_edge;
      int entry_frames [$];
      logic [31:0] data;
      logic [1:0] response;

      cavity = 10;
      core_reset_phase(0);
      coupling_setup(32'hCA97_0200);
      capture_cavity = cavity;
      begin_phase(2, 1'b0, 1'b0);
      effect_edge = phase_start_edge + 256 + 40;
      write_in_cycle(CAPTURE_CONTROL_ADDRESS, CAPTURE_START | 32'(1 << 8) | 32'(cavity), effect_edge - 2, response);
      if (response !== OKAY)
        fail($sformatf("START in the last run frame: response %b", response));
      entry_frames = '{3, 5};
      check_entry_counts(cavity, 2, effect_edge, entry_frames, "START in the last run frame");
      end_phase();
      read_ok(CAPTURE_STATUS_ADDRESS, data);
      if (data !== 32'h0000_0001)
        fail($sformatf("START in the last run frame, cavity %0d: CAPTURE_STATUS %h between the runs, expected 00000001",
                       cavity, data));

      begin_phase(3, 1'b0, 1'b0);
      check_entry_counts(cavity, 3, core_edges, entry_frames, "START in the last run frame");
      end_phase();
      check_capture_entries(cavity, entry_frames, "START in the last run frame");
    endtask

    // CAPTURE_STATUS in the cycle in which the cavity's entry of each run
    // frame of the phase is written, from the given frame on, or in the first
    // later cycle that a read can reach after the given edge. Entries of
    // earlier phases are counted as written.
    static task check_entry_counts(int cavity, int first_frame, int after_edge, int entry_frames [$], string name);
      int read_edge;
      int entry_edge;
      int entries;
      int cycle;
      logic [31:0] data;
      logic [1:0] response;
      logic [31:0] expected;

      // Reads are kept 48 cycles apart, which leaves room for the ID read that times each of them.
      read_edge = after_edge;
      for (int frame = first_frame; frame <= stream_last_frame; frame++) begin
        entry_edge = phase_start_edge + 256 * (frame - phase_first) + 16 * cavity + 16;
        read_edge = acting_edge_from(entry_edge > read_edge + 48 ? entry_edge : read_edge + 48);
        entries = 0;
        foreach (entry_frames[k])
          if (entry_frames[k] < phase_first ||
              phase_start_edge + 256 * (entry_frames[k] - phase_first) + 16 * cavity + 16 <= read_edge)
            entries++;
        expected = 32'(entries << 16) | 32'h1;
        read_in_cycle(CAPTURE_STATUS_ADDRESS, read_edge, data, response);
        cycle = read_edge - entry_edge + 16 * cavity + 16;
        if (response !== OKAY || data !== expected)
          fail($sformatf("%s, cavity %0d: CAPTURE_STATUS read in cycle %0d of run frame %0d: response %b data %h, expected %h",
                         name, cavity, cycle % 256, frame + cycle / 256, response, data, expected));
      end
    endtask

    // Buffer entries against the probe stream and the model's detuning, read
    // after a core reset, which ends the capture and keeps the buffers
    static task check_capture_entries(int cavity, int entry_frames [$], string name);
      logic [31:0] probe_words [$];
      logic [23:0] detuning_words [$];
      logic [31:0] low;
      logic [31:0] high;
      int frame;

      foreach (entry_frames[k]) begin
        frame = entry_frames[k];
        if (!probe_seen.exists(frame))
          fail($sformatf("%s: no probe word of cavity %0d seen in run frame %0d", name, cavity, frame));
        probe_words.push_back(probe_seen.exists(frame) ? probe_seen[frame] : 32'hxxxx_xxxx);
        detuning_words.push_back(model_detuning[frame_key(frame, cavity)]);
      end
      core_reset_phase(0);

      foreach (entry_frames[k]) begin
        frame = entry_frames[k];
        read_ok(PROBE_CAPTURE_ADDRESS + 16'(8 * k), low);
        read_ok(PROBE_CAPTURE_ADDRESS + 16'(8 * k + 4), high);
        if (high !== 32'(frame) || low !== probe_words[k])
          fail($sformatf("%s, cavity %0d: probe entry %0d holds frame %0d word %h, expected frame %0d word %h",
                         name, cavity, k, high, low, frame, probe_words[k]));
        read_ok(DETUNING_CAPTURE_ADDRESS + 16'(8 * k), low);
        read_ok(DETUNING_CAPTURE_ADDRESS + 16'(8 * k + 4), high);
        if (high !== 32'(frame) || low !== {8'h00, detuning_words[k]})
          fail($sformatf("%s, cavity %0d: detuning entry %0d holds frame %0d word %h, expected frame %0d word %h",
                         name, cavity, k, high, low, frame, {8'h00, detuning_words[k]}));
      end
    endtask

    // RESET-STATE RUNS
    // After a core reset the detuning and power snapshots are zero, so the
    // first run frame's probe words follow from the couplings and drive
    // words alone, whatever the mode states hold. Each run below stays in
    // the first run frame after a core reset.
    static task coupling_setup(logic [31:0] seed);
      logic [31:0] hash;
      source = SOURCE_MODEL;
      scenario_seed = seed;
      for (int cavity = 0; cavity < 16; cavity++) begin
        hash = mix(seed, 32'(cavity), 32'd21);
        model_coupling[cavity] = longint'($signed(hash[W - 1:0]));
        part_write(cavity / 4, coupling_word(cavity % 4), 32'(model_coupling[cavity]));
      end
    endtask

    // Waits for a quarter period after a rising core edge, which must still be ahead.
    static task wait_core_edge(int edge_index);
      if (core_edges >= edge_index)
        fail($sformatf("core edge %0d has passed, now %0d", edge_index, core_edges));
      do begin
        @(posedge core_clk);
        #(core_period / 4.0);
      end while (core_edges < edge_index);
    endtask

    // Asserts the core reset now and releases it a quarter period after the given number of edges.
    static task core_reset_now(int cycles);
      core_rst_n = 1'b0;
      stream_deadline = $realtime + 3.0 * conv_period;
      repeat (cycles) @(posedge core_clk);
      #(core_period / 4.0);
      core_rst_n = 1'b1;
      core_release_edges = core_edges;
      stream_open = 1'b0;
      repeat (12) @(posedge core_clk);
      model_core_reset();
    endtask

    static task core_reset_cycles(int cycles);
      @(posedge core_clk);
      #(core_period / 4.0);
      core_reset_now(cycles);
    endtask

    static task check_core_reset_registers();
      read_check(CONTROL_ADDRESS, 32'd0);
      read_check(STATUS_ADDRESS, 32'd0);
      read_check(FRAME_LIMIT_ADDRESS, 32'd0);
      read_check(FRAME_COUNT_ADDRESS, 32'd0);
      read_check(DRIVE_OVERRUNS_ADDRESS, 32'd0);
    endtask

    // AXI ACCESS ACROSS A CORE RESET
    // The reset falls a quarter period after core edge E0, on an AXI edge or
    // one core cycle off it. The access is presented lead core cycles before
    // the fall (after it when negative) and held until it is accepted. No
    // handshake may come while core_rst_n is low, and the access must be
    // handled normally after the release.
    static task test_core_reset_ready();
      int lengths [3];
      int number;
      lengths = '{20, 2, 3};
      number = 0;
      foreach (lengths[k])
        for (int aligned = 1; aligned >= 0; aligned--)
          for (int lead = 2; lead >= -1; lead--)
            for (int write = 0; write < 2; write++) begin
              access_across_reset(write, lengths[k], aligned, lead, number);
              number++;
            end
      $display("%0d accesses presented around core resets", number);
    endtask

    static task access_across_reset(bit write, int length, bit aligned, int lead, int number);
      logic [15:0] address;
      logic [31:0] data;
      logic [31:0] expected;
      logic [31:0] read_data;
      logic [1:0] response;
      string name;
      int fall_edge;
      int release_edge;
      int present_edge;
      int handshake_edge;
      bit address_taken;
      bit data_taken;
      bit responded;

      case (number % 3)
        0: begin
          address = write ? noise_seed_low_address(0) : FRAME_LIMIT_ADDRESS;
          expected = 32'd0;
        end
        1: begin
          address = write ? noise_seed_high_address(0) : ID_ADDRESS;
          expected = ID_VALUE;
        end
        default: begin
          address = write ? FRAME_LIMIT_ADDRESS : noise_seed_low_address(0);
          expected = 32'd0;
        end
      endcase
      data = 32'h8FBE_B898;
      if (lead < 0)
        name = $sformatf("%0d cycle into", -lead);
      else if (lead == 1)
        name = "1 cycle before";
      else
        name = $sformatf("%0d cycles before", lead);
      if (write)
        name = $sformatf("write of %h presented %s a core reset of %0d cycles", address, name, length);
      else
        name = $sformatf("read of %h presented %s a core reset of %0d cycles", address, name, length);
      if (aligned)
        name = {name, " that falls after an AXI edge"};
      else
        name = {name, " that falls one cycle after an AXI edge"};

      axi_cycle();
      fall_edge = core_edges + (aligned ? 4 : 5);
      release_edge = fall_edge + length;
      present_edge = fall_edge - lead;
      handshake_edge = -1;
      address_taken = 1'b0;
      data_taken = 1'b0;
      responded = 1'b0;
      read_data = 32'hxxxx_xxxx;
      response = 2'bxx;
      while ((!responded || core_edges < release_edge) && core_edges < release_edge + 200) begin
        @(posedge core_clk);
        #(core_period / 4.0);

        // Handshakes of the AXI edge just passed, before anything changes
        if (core_edges % 2 == axi_parity) begin
          if (write && s_axi_awvalid && pre_awready === 1'b1) begin
            address_taken = 1'b1;
            s_axi_awvalid = 1'b0;
          end
          if (write && s_axi_wvalid && pre_wready === 1'b1) begin
            data_taken = 1'b1;
            s_axi_wvalid = 1'b0;
          end
          if (!write && s_axi_arvalid && pre_arready === 1'b1) begin
            address_taken = 1'b1;
            data_taken = 1'b1;
            s_axi_arvalid = 1'b0;
          end
          if (handshake_edge < 0 && address_taken && data_taken) begin
            handshake_edge = core_edges;
            if (core_rst_n !== 1'b1)
              fail($sformatf("%s: accepted at core edge E0 + %0d while core_rst_n is low",
                             name, core_edges - fall_edge));
          end
          if (write && s_axi_bready && pre_bvalid === 1'b1) begin
            response = pre_bresp;
            responded = 1'b1;
          end
          if (!write && s_axi_rready && pre_rvalid === 1'b1) begin
            read_data = pre_rdata;
            response = pre_rresp;
            responded = 1'b1;
          end
        end

        if (core_edges == present_edge) begin
          if (write) begin
            s_axi_awaddr = address;
            s_axi_wdata = data;
            s_axi_awvalid = 1'b1;
            s_axi_wvalid = 1'b1;
            s_axi_bready = 1'b1;
          end else begin
            s_axi_araddr = address;
            s_axi_arvalid = 1'b1;
            s_axi_rready = 1'b1;
          end
        end
        if (core_edges == fall_edge)
          core_rst_n = 1'b0;
        if (core_edges == release_edge) begin
          core_rst_n = 1'b1;
          core_release_edges = core_edges;
        end
      end
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
      repeat (12) @(posedge core_clk);
      model_core_reset();

      if (handshake_edge < 0)
        fail($sformatf("%s: never accepted", name));
      else if (!responded)
        fail($sformatf("%s: no response", name));
      else if (write && response !== OKAY)
        fail($sformatf("%s: response %b, expected OKAY", name, response));
      else if (!write && (response !== OKAY || read_data !== expected))
        fail($sformatf("%s: response %b data %h, expected OKAY with %h", name, response, read_data, expected));
      if (write)
        read_check(address, data);
    endtask

    // CONVERTER RESET WHILE CORE_CLK IS STOPPED
    // The core clock stops in a run frame, every probe word written is sent,
    // and the converter side is reset. No probe word may follow until the
    // core writes one, and the frame goes on when the clock runs again.
    static task test_conv_reset_paused();
      int stops [3];
      stops = '{5, 11, 15};
      foreach (stops[k]) begin
        if (k > 0)
          core_reset_cycles(20);
        coupling_setup(32'h9A05_E000 + 32'(k));
        begin_phase(1, 1'b0, 1'b0);
        wait_word(stops[k], phase_first);
        probe_reset_paused();
        end_phase();
      end
    endtask

    static task probe_reset_paused();
      int pause;
      pause = int'($ceil(154.0 * conv_period / core_period));
      @(posedge core_clk);
      core_pause_cycles = pause;
      @(negedge core_clk);
      repeat (30) @(posedge conv_clk);
      #(conv_period / 4.0);
      conv_rst_n = 1'b0;
      probe_quiet = 1'b1;
      stream_resync = 1'b1;
      repeat (20) @(posedge conv_clk);
      #(conv_period / 4.0);
      conv_rst_n = 1'b1;
      if (core_pause_cycles == 0)
        fail("the core clock ran again before the converter reset was released");
      wait (core_pause_cycles == 0);
      probe_quiet = 1'b0;

      // Every later core edge comes the pause later
      phase_time += pause * core_period;
    endtask

    // Drive words for cavity A while the core clock is stopped, a converter
    // reset, and words for cavity B. Only B's words may reach the table, so
    // each after the first counts one overrun. The reset is released while
    // the clock is stopped (variant 0) or some core cycles after it runs
    // again (variant 1). Words for cavity 15 before each case move the FIFO
    // pointers away from zero. A run frame at the end of each variant shows
    // the table's entry of every B.
    static task test_conv_reset_paused_drive();
      for (int variant = 0; variant < 2; variant++) begin
        if (variant > 0)
          core_reset_cycles(20);
        paused_words.delete();
        for (int number = 0; number < 12; number++)
          drive_reset_paused(variant, number);
        paused_table_run(32'hD21F_7AB0 + 32'(variant));
      end
    endtask

    static function logic [31:0] drive_word(logic [31:0] seed, int index, int cavity);
      logic [31:0] hash;
      hash = mix(seed, 32'(index), 32'(cavity));
      return {16'($signed(hash[31:16]) >>> 1), 16'($signed(hash[15:0]) >>> 1)};
    endfunction

    // One word per converter cycle from the next falling edge on, and the last word sent
    static task drive_burst(int cavity, int words, logic [31:0] seed, output logic [31:0] last);
      for (int k = 0; k < words; k++) begin
        last = drive_word(seed, k, cavity);
        drive_valid = 1'b1;
        drive_cavity = 4'(cavity);
        drive_iq = last;
        @(negedge conv_clk);
      end
      drive_valid = 1'b0;
    endtask

    static task drive_reset_paused(int variant, int number);
      logic [31:0] seed;
      logic [31:0] last;
      logic [31:0] data;
      logic [1:0] response;
      int cavity_a;
      int cavity_b;
      int first_words;
      int second_words;
      int release_delay;
      int fill;
      int pause;
      string name;

      seed = mix(32'hD21F_0000, 32'(variant), 32'(number));
      cavity_b = (7 * number + 3 * variant) % 15;
      cavity_a = (cavity_b + 1 + int'(mix(seed, 32'd1, 32'd0) % 14)) % 15;
      first_words = 2 + int'(mix(seed, 32'd2, 32'd0) % 12);
      second_words = 2 + int'(mix(seed, 32'd3, 32'd0) % 12);
      release_delay = 4 + int'(mix(seed, 32'd4, 32'd0) % 11);
      fill = 1 + int'(mix(seed, 32'd5, 32'd0) % 6);

      drive_triggers_on = 1'b0;
      for (int k = 0; k < fill; k++)
        push_stray(15, drive_word(seed, k, 15));
      wait_drive_idle();
      write_ok(DRIVE_OVERRUNS_ADDRESS, 32'd0);
      repeat (4) axi_cycle();

      if (variant == 0)
        pause = int'($ceil((first_words + second_words + 34) * conv_period / core_period));
      else
        pause = int'($ceil((first_words + 24) * conv_period / core_period));
      @(posedge core_clk);
      core_pause_cycles = pause;
      @(negedge core_clk);
      drive_hold = 1'b1;
      @(negedge conv_clk);
      drive_burst(cavity_a, first_words, seed, last);
      @(posedge conv_clk);
      #(conv_period / 4.0);
      conv_rst_n = 1'b0;
      if (variant == 0) begin
        repeat (20) @(posedge conv_clk);
        #(conv_period / 4.0);
        conv_rst_n = 1'b1;
        repeat (6) @(negedge conv_clk);
        drive_burst(cavity_b, second_words, seed ^ 32'h0000_B000, last);
        if (core_pause_cycles == 0)
          fail("the core clock ran again before the last drive word");
        wait (core_pause_cycles == 0);
      end else begin
        wait (core_pause_cycles == 0);
        repeat (release_delay) @(posedge core_clk);
        #(core_period / 4.0);
        conv_rst_n = 1'b1;
        repeat (6) @(negedge conv_clk);
        drive_burst(cavity_b, second_words, seed ^ 32'h0000_B000, last);
      end
      drive_hold = 1'b0;
      drive_last_time = $realtime;
      paused_words[cavity_b] = last;

      repeat (100) @(posedge core_clk);
      axi_read(DRIVE_OVERRUNS_ADDRESS, data, response);
      if (variant == 0)
        name = "released while core_clk was stopped";
      else
        name = $sformatf("released %0d core cycles after core_clk ran again", release_delay);
      if (response !== OKAY || data !== 32'(second_words - 1))
        fail($sformatf("DRIVE_OVERRUNS %0d (response %b) after %0d words for cavity %0d, a converter reset %s and %0d words for cavity %0d, expected %0d",
                       data, response, first_words, cavity_a, name, second_words, cavity_b, second_words - 1));
    endtask

    // Each B keeps its last word in the table for the first run frame. The
    // first frame's word for cavity 15 meets the flag of the fill words.
    static task paused_table_run(logic [31:0] seed, int overruns = 1);
      write_ok(DRIVE_OVERRUNS_ADDRESS, 32'd0);
      overruns_expected = overruns;
      coupling_setup(seed);
      foreach (paused_words[cavity]) begin
        forced_skip[frame_key(frame_count + 1, cavity)] = 1'b1;
        drive_taken[frame_key(frame_count + 1, cavity)] = paused_words[cavity];
      end
      drive_triggers_on = 1'b1;
      begin_phase(1, 1'b0, 1'b0);
      end_phase();
    endtask

    // CONVERTER RESET ACROSS THE END OF A CORE_CLK PAUSE
    // The core clock stops while a FIFO holds a word that the core side has
    // already seen, or has just written, and runs again while the converter
    // reset is still low. Drive rounds come in idle frames, in two groups
    // whose cavities are all different, each closed by a run frame that
    // shows the table. Probe rounds stop the clock in the second frame of a
    // run. The states are written first, since the runs go past the first
    // run frame after a core reset.
    static task test_conv_reset_resume();
      model_setup(32'h2E5E_0000);
      begin_phase(1, 1'b0, 1'b0);
      end_phase();
      for (int group = 0; group < 2; group++) begin
        paused_words.delete();
        for (int round = 0; round < 6; round++)
          drive_reset_resume(6 * group + round);
        paused_table_run(32'h2E5E_7AB0 + 32'(group), 0);
      end

      for (int round = 0; round < 8; round++) begin
        core_reset_cycles(20);
        coupling_setup(32'h2E5E_9000 + 32'(round));
        begin_phase(2, 1'b0, 1'b0);
        probe_reset_resume(round);
        stale_key = -1;
      end
    endtask

    // Words for cavity A, then one for cavity C, one per converter cycle.
    // The core clock stops after the second core edge that follows C's FIFO
    // write, before the edge that would begin C's table cycle, so C's word is
    // in the FIFO and the core side has seen it. The converter reset empties
    // the FIFO, and a later word for C must find C's flag clear.
    static task drive_reset_resume(int number);
      logic [31:0] seed;
      logic [31:0] word;
      logic [31:0] data;
      logic [1:0] response;
      int cavities [$];
      int cavity_a;
      int cavity_c;
      int words;
      int resume;
      int release_delay;
      int pick;
      int pause;
      string name;

      for (int cavity = 0; cavity < 16; cavity++)
        if (!paused_words.exists(cavity))
          cavities.push_back(cavity);
      pick = $urandom_range(0, cavities.size() - 1);
      cavity_a = cavities[pick];
      cavities.delete(pick);
      cavity_c = cavities[$urandom_range(0, cavities.size() - 1)];
      words = $urandom_range(2, 13);
      resume = $urandom_range(6, 18);
      release_delay = $urandom_range(4, 14);
      seed = mix(32'h2E5E_D000, 32'(number), 32'(words));
      name = $sformatf("%0d %s for cavity %0d and one for cavity %0d, core_clk resumed %0d converter cycles into the converter reset and the reset released %0d core cycles later",
                       words - 1, words == 2 ? "word" : "words", cavity_a, cavity_c, resume, release_delay);

      drive_triggers_on = 1'b0;
      wait_drive_idle();
      write_ok(DRIVE_OVERRUNS_ADDRESS, 32'd0);
      repeat (4) axi_cycle();

      drive_hold = 1'b1;
      @(negedge conv_clk);
      for (int k = 0; k < words; k++) begin
        word = drive_word(seed, k, k < words - 1 ? cavity_a : cavity_c);
        drive_valid = 1'b1;
        drive_cavity = 4'(k < words - 1 ? cavity_a : cavity_c);
        drive_iq = word;
        if (k < words - 1) begin
          paused_words[cavity_a] = word;
          @(negedge conv_clk);
        end
      end
      @(posedge conv_clk);
      @(negedge conv_clk);
      drive_valid = 1'b0;
      @(posedge conv_clk);

      // Core clock stopped before C's table cycle
      pause = int'($ceil((resume + 6) * conv_period / core_period));
      repeat (2) @(posedge core_clk);
      core_pause_cycles = pause;
      @(negedge core_clk);
      repeat (5) @(posedge conv_clk);
      #(conv_period / 4.0);
      conv_rst_n = 1'b0;
      if (core_pause_cycles == 0)
        fail("the core clock ran again before the converter reset");
      wait (core_pause_cycles == 0);
      repeat (release_delay) @(posedge core_clk);
      #(core_period / 4.0);
      conv_rst_n = 1'b1;
      repeat (40) @(negedge conv_clk);

      axi_read(DRIVE_OVERRUNS_ADDRESS, data, response);
      if (response !== OKAY || data !== 32'(words - 2))
        fail($sformatf("DRIVE_OVERRUNS %0d (response %b) after %s, expected %0d", data, response, name, words - 2));
      write_ok(DRIVE_OVERRUNS_ADDRESS, 32'd0);
      repeat (4) axi_cycle();

      // One word for C after the reset
      word = drive_word(seed ^ 32'h0000_C000, 0, cavity_c);
      @(negedge conv_clk);
      drive_valid = 1'b1;
      drive_cavity = 4'(cavity_c);
      drive_iq = word;
      @(negedge conv_clk);
      drive_valid = 1'b0;
      drive_hold = 1'b0;
      drive_last_time = $realtime;
      paused_words[cavity_c] = word;
      repeat (40) @(posedge core_clk);
      axi_read(DRIVE_OVERRUNS_ADDRESS, data, response);
      if (response !== OKAY || data !== 32'd0)
        fail($sformatf("DRIVE_OVERRUNS %0d (response %b) after %s, then one word for cavity %0d, expected 0",
                       data, response, name, cavity_c));
    endtask

    // The core clock stops just after the edge that writes a cavity's probe
    // word (frame cycle 16 + 16c), and the converter reset falls 0 to 4
    // converter cycles later, so that the word may still be in the FIFO.
    // No word written before the reset may be sent after it. Every word
    // written from five core edges after the converter side's flush flag can
    // have fallen, as the interface specification (Resets) bounds it, must be sent.
    static task probe_reset_resume(int number);
      int frame;
      int cavity;
      int delay;
      int resume;
      int release_delay;
      int pause;
      int stop_edge;
      int bound_edge;
      int restart_key;
      int write_edge;
      realtime fall_time;
      realtime flag_time;

      frame = phase_first + 1;
      cavity = $urandom_range(0, 12);
      delay = $urandom_range(0, 4);
      resume = $urandom_range(6, 18);
      release_delay = $urandom_range(4, 14);
      stop_edge = phase_start_edge + 256 + 16 + 16 * cavity;
      pause = int'($ceil((delay + resume + 1) * conv_period / core_period));

      wait_core_edge(stop_edge);
      core_pause_cycles = pause;
      @(negedge core_clk);
      repeat (delay) @(posedge conv_clk);
      #(conv_period / 4.0);
      conv_rst_n = 1'b0;
      fall_time = $realtime;
      probe_quiet = 1'b1;
      stream_resync = 1'b1;
      resync_key = -1;
      stale_key = frame * 18 + cavity_position(cavity);
      if (core_pause_cycles == 0)
        fail("the core clock ran again before the converter reset");
      wait (core_pause_cycles == 0);
      phase_time += pause * core_period;
      probe_quiet = 1'b0;
      repeat (release_delay) @(posedge core_clk);
      #(core_period / 4.0);
      conv_rst_n = 1'b1;

      // Latest restart of the probe port
      flag_time = $realtime + 3.0 * conv_period;
      if (flag_time < fall_time + 14.0 * conv_period)
        flag_time = fall_time + 14.0 * conv_period;
      flag_time += conv_period + 5.0 * core_period;
      #(flag_time - $realtime);
      bound_edge = core_edges;
      restart_key = -1;
      for (int position = 17; position >= 0; position--) begin
        write_edge = phase_start_edge + 256 + 16 + position_offset(position);
        if (write_edge > bound_edge)
          restart_key = frame * 18 + position;
      end

      end_phase();
      $display("converter reset %0d cycles after core_clk stopped at cavity %0d's probe write: first word after it at position %0d of frame %0d, due by position %0d",
               delay, cavity, resync_key % 18, resync_key / 18, restart_key % 18);
      if (restart_key >= 0 && (resync_key < 0 || resync_key > restart_key))
        fail($sformatf("first probe word after a converter reset across the end of a core_clk pause (stop after cavity %0d's write, reset %0d converter cycles later, resumed %0d cycles into it, released %0d core cycles later) is position %0d of frame %0d, expected position %0d at the latest",
                       cavity, delay, resume, release_delay, resync_key % 18, resync_key / 18,
                       restart_key % 18));
    endtask

    // RUN PENDING BEFORE THE LAST RUN FRAME
    // FRAME_LIMIT 1 and RUN written in an idle frame. One STATUS or CONTROL
    // read per core reset, acting in a cycle from 248 of that frame to 3 of
    // the run frame. The core reset is released on the AXI clock phase that
    // lets the read act in the wanted cycle.
    static task test_last_frame_status();
      int cycles [12];
      int number;
      cycles = '{248, 249, 250, 251, 252, 253, 254, 255, 0, 1, 2, 3};
      source = SOURCE_MODEL;
      model_clear_states();
      number = 0;
      for (int control = 0; control < 2; control++)
        foreach (cycles[k]) begin
          run_request_read(control, cycles[k], number);
          number++;
        end
      end_phase();
    endtask

    static task run_request_read(bit control, int cycle, int number);
      logic [31:0] data;
      logic [1:0] response;
      logic [2:0] expected;
      int start_edge;
      int acting_edge;
      string name;

      axi_cycle();
      core_rst_n = 1'b0;
      stream_deadline = $realtime + 3.0 * conv_period;
      repeat (20) @(negedge core_clk);
      if ((core_edges + cycle) % 2 == axi_parity)
        @(negedge core_clk);
      core_rst_n = 1'b1;
      core_release_edges = core_edges;
      stream_open = 1'b0;
      repeat (12) @(posedge core_clk);
      model_core_reset();

      write_ok(FRAME_LIMIT_ADDRESS, 32'd1);
      phase_first = 1;
      phase_halt = 1'b0;
      phase_noise = 1'b0;
      stream_last_frame = 1;
      stream_frame = 1;
      stream_position = 0;
      stream_phase_start = 1'b1;
      stream_deadline = 1.0e15;
      stream_open = 1'b1;

      wait_frame_cycle(100 + (number * 13) % 60, 170);
      start_edge = next_frame_edge(core_edges);
      phase_start_edge = start_edge;
      write_ok(CONTROL_ADDRESS, CONTROL_RUN);
      if (core_edges > start_edge - 56)
        fail($sformatf("the RUN write ended in frame cycle %0d", frame_cycle_at(core_edges)));

      acting_edge = cycle >= 248 ? start_edge - 256 + cycle : start_edge + cycle;
      read_in_cycle(control ? CONTROL_ADDRESS : STATUS_ADDRESS, acting_edge, data, response);
      if (cycle >= 248)
        expected = control ? 3'b001 : 3'b100;
      else
        expected = control ? 3'b000 : 3'b001;
      if (control)
        name = "CONTROL";
      else
        name = "STATUS";
      if (cycle >= 248)
        name = $sformatf("%s read in frame cycle %0d before the only run frame", name, cycle);
      else
        name = $sformatf("%s read in frame cycle %0d of the only run frame", name, cycle);
      if (response !== OKAY || data[2:0] !== expected)
        fail($sformatf("%s: response %b, bits [2:0] %b, expected %b", name, response, data[2:0], expected));
    endtask

    // RESETS IN MID-ACCESS
    // Each reset asserted a quarter period after an edge while a load
    // condition that another domain samples is active, then normal traffic.
    // AXI CLOCK THROUGH BOTH RESETS
    // axi_clk_out stops low while the core sees both the core and the AXI
    // reset low, from the fourth core edge after both pins fall. It rises
    // again at the second core edge after the core sees one of them high,
    // the fourth after the pin.
    static task test_both_resets_clock();
      int fall_edge;
      int release_edge;
      @(posedge core_clk);
      #(core_period / 4.0);
      fall_edge = core_edges;
      core_rst_n = 1'b0;
      axi_rst_n = 1'b0;
      stream_deadline = $realtime + 3.0 * conv_period;
      while (core_edges < fall_edge + 24) begin
        @(posedge core_clk);
        #(core_period / 4.0);
        if (core_edges >= fall_edge + 4 && axi_clk_out !== 1'b0)
          fail($sformatf("axi_clk_out pulses at core edge %0d after both resets fell", core_edges - fall_edge));
      end
      release_edge = core_edges;
      core_rst_n = 1'b1;
      core_release_edges = core_edges;
      while (core_edges < release_edge + 4) begin
        @(posedge core_clk);
        #(core_period / 4.0);
        if (core_edges < release_edge + 4 && axi_clk_out !== 1'b0)
          fail($sformatf("axi_clk_out pulses at core edge %0d after the core reset rose", core_edges - release_edge));
        if (core_edges == release_edge + 4 && axi_clk_out !== 1'b1)
          fail("axi_clk_out did not rise at the fourth core edge after the core reset rose");
      end
      repeat (6) @(posedge core_clk);
      #(core_period / 4.0);
      axi_rst_n = 1'b1;
      stream_open = 1'b0;
      repeat (12) @(posedge core_clk);
      model_core_reset();
      axi_cycle();
      check_core_reset_registers();
    endtask

    static task test_reset_in_access();
      source = SOURCE_MODEL;
      model_clear_states();
      clear_states();
      drive_triggers_on = 1'b0;

      axi_reset_in_accept();
      conv_reset_in_burst();

      // Core reset in the cycle of a register read's completion
      core_reset_in_read(CONTROL_ADDRESS, 1);
      check_core_reset_registers();

      // Core reset with a partition read's request at the partition port
      core_reset_in_read(partition_address(2, PART_STATUS_WORD), 3);
      check_core_reset_registers();

      // Core reset while cavity 9's probe word is written into the FIFO
      coupling_setup(32'h4E5E_0001);
      drive_triggers_on = 1'b1;
      begin_phase(1, 1'b0, 1'b0);
      wait_core_edge(phase_start_edge + 15 + 16 * 9);
      core_reset_now(20);
      check_core_reset_registers();

      // Core reset while cavity 10's slot is launched to partition 2
      coupling_setup(32'h4E5E_0002);
      begin_phase(1, 1'b0, 1'b0);
      wait_core_edge(phase_start_edge + 5 + 16 * 10);
      core_reset_now(20);
      check_core_reset_registers();

      // Core reset in frame cycle 255, with frame_start and the run at the partition ports
      write_ok(FRAME_LIMIT_ADDRESS, 32'd1);
      wait_frame_cycle(100, 150);
      phase_start_edge = next_frame_edge(core_edges);
      write_ok(CONTROL_ADDRESS, CONTROL_RUN);
      wait_core_edge(phase_start_edge - 1);
      core_reset_now(20);
      check_core_reset_registers();

      // Traffic again
      coupling_setup(32'h4E5E_0003);
      begin_phase(1, 1'b0, 1'b0);
      end_phase();
      check_field_registers();
    endtask

    // A write whose READY has risen, with the AXI reset before its handshake
    // edge. The write may or may not have reached the core.
    static task axi_reset_in_accept();
      logic [31:0] data;
      logic [1:0] response;
      logic [31:0] written;
      int cycles;
      written = 32'h5A17_0ACC;
      axi_cycle();
      s_axi_awaddr = noise_seed_low_address(1);
      s_axi_wdata = written;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      cycles = 0;
      do begin
        axi_cycle();
        cycles++;
      end while (s_axi_awready !== 1'b1 && cycles < 40);
      if (s_axi_awready !== 1'b1)
        fail("write to NOISE_SEED_LO[1] never raised AWREADY");
      axi_rst_n = 1'b0;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      repeat (8) @(posedge core_clk);
      #(core_period / 4.0);
      axi_rst_n = 1'b1;

      axi_read(noise_seed_low_address(1), data, response);
      if (response !== OKAY || (data !== seed_low[1] && data !== written))
        fail($sformatf("NOISE_SEED_LO[1] after an AXI reset in the write's accept cycle: response %b data %h, expected OKAY with %h or %h",
                       response, data, seed_low[1], written));
      seed_low[1] = 32'h0BAD_F00D;
      write_ok(noise_seed_low_address(1), seed_low[1]);
      read_check(noise_seed_low_address(1), seed_low[1]);
    endtask

    // AXI RESET BEFORE A WRITE'S HANDSHAKE
    // AWREADY and WREADY rise at axi_clk_out edge E for a write of FRAME_LIMIT
    // whose valids are high, and the AXI reset falls before edge E + 1. The
    // reset drops READY at once, so no transfer takes place, and the master
    // drops its valids as it enters reset. In variant 1 the master then
    // puts other data on the bus, and in variant 2 also the address of
    // NOISE_SEED_LO[2]. Nothing may be written.
    static task test_axi_reset_handshake();
      for (int variant = 0; variant < 3; variant++)
        for (int round = 0; round < 6; round++)
          axi_reset_before_handshake(variant, round);
    endtask

    static task axi_reset_before_handshake(int variant, int number);
      logic [31:0] limit;
      logic [31:0] written;
      logic [31:0] other;
      logic [31:0] seed_before;
      logic [31:0] data;
      logic [1:0] response;
      realtime edge_time;
      realtime fall_delay;
      int hold;
      int cycles;
      string name;

      limit = $urandom;
      written = $urandom;
      other = $urandom;
      if (written == limit)
        written = ~limit;
      fall_delay = (2.0 * core_period) * $urandom_range(2, 98) / 100.0;
      hold = $urandom_range(30, 50);
      write_ok(FRAME_LIMIT_ADDRESS, limit);
      read_check(FRAME_LIMIT_ADDRESS, limit);
      read_ok(noise_seed_low_address(2), seed_before);

      // Write presented until READY rises
      axi_cycle();
      s_axi_awaddr = FRAME_LIMIT_ADDRESS;
      s_axi_wdata = written;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      s_axi_bready = 1'b1;
      cycles = 0;
      do begin
        @(posedge axi_clk_out);
        edge_time = $realtime;
        #(0.001);
        cycles++;
      end while ((s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1) && cycles < 40);
      if (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1) begin
        fail("write to FRAME_LIMIT never raised AWREADY and WREADY");
        return;
      end

      // AXI reset before the next edge, and the master in reset
      #(edge_time + fall_delay - $realtime);
      axi_rst_n = 1'b0;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_bready = 1'b0;
      if (variant > 0)
        s_axi_wdata = other;
      if (variant > 1)
        s_axi_awaddr = noise_seed_low_address(2);
      name = $sformatf("AXI reset %0.3f ns after the edge at which AWREADY and WREADY rose for a write of %h over %h (variant %0d)",
                       fall_delay, written, limit, variant);
      #(0.01);
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0)
        fail($sformatf("%s: AWREADY %b WREADY %b after the reset fell", name, s_axi_awready, s_axi_wready));
      repeat (hold) @(posedge core_clk);
      #(core_period / 4.0);
      axi_rst_n = 1'b1;
      s_axi_awaddr = 16'($urandom);
      s_axi_wdata = $urandom;

      axi_read(FRAME_LIMIT_ADDRESS, data, response);
      if (response !== OKAY || data !== limit)
        fail($sformatf("FRAME_LIMIT after an %s: response %b data %h, expected OKAY with %h",
                       name, response, data, limit));
      axi_read(noise_seed_low_address(2), data, response);
      if (response !== OKAY || data !== seed_before)
        fail($sformatf("NOISE_SEED_LO[2] after an %s: response %b data %h, expected OKAY with %h",
                       name, response, data, seed_before));
    endtask

    // A word on every converter cycle, with the converter reset in the middle.
    // Words near the reset may or may not reach the table, so a core reset follows.
    static task conv_reset_in_burst();
      logic [31:0] last;
      wait_drive_idle();
      drive_hold = 1'b1;
      @(negedge conv_clk);
      fork
        for (int k = 0; k < 40; k++) begin
          drive_valid = 1'b1;
          drive_cavity = 4'(k);
          drive_iq = drive_word(32'hB025_7000, k, k % 16);
          @(negedge conv_clk);
        end
        begin
          repeat (10) @(posedge conv_clk);
          #(conv_period / 4.0);
          conv_rst_n = 1'b0;
          repeat (20) @(posedge conv_clk);
          #(conv_period / 4.0);
          conv_rst_n = 1'b1;
        end
      join
      drive_valid = 1'b0;
      drive_hold = 1'b0;
      drive_last_time = $realtime;
    endtask

    // The read's handshake edge H, then the reset a quarter period after core edge H + offset
    static task core_reset_in_read(logic [15:0] address, int offset);
      logic [31:0] data;
      logic [1:0] response;
      send_read_address(address, 0);
      repeat (offset) @(posedge core_clk);
      #(core_period / 4.0);
      fork
        core_reset_now(20);
        receive_read_data(data, response);
      join
      if (response !== SLVERR || data !== 32'd0)
        fail($sformatf("read of %h with a core reset %0d cycles after its handshake: response %b data %h, expected SLVERR with data 0",
                       address, offset, response, data));
    endtask

    static task check_field_registers();
      for (int cavity = 0; cavity < 16; cavity++) begin
        read_check(partition_address(cavity / 4, field_i_word(cavity % 4)), model_field_i[cavity]);
        read_check(partition_address(cavity / 4, field_q_word(cavity % 4)), model_field_q[cavity]);
        read_check(partition_address(cavity / 4, power_word(cavity % 4)), model_power[cavity]);
      end
    endtask

    static task run_test();
      $display("test %s, core clock %0.3f ns, converter clock %0.3f ns", test_name, core_period, conv_period);
      first_reset();
      check_axi_clock(4);
      case (test_name)
        "workload", "first_reset_core", "first_reset_conv", "first_reset_axi": test_workload();
        "detuning_limits": test_detuning_limits();
        "halt_clear_run": test_halt_clear_run();
        "drive_order": test_drive_order();
        "drive_slot_read": test_drive_slot_read();
        "core_reset": begin
          test_core_reset();
          core_reset_cycles(20);
          test_core_reset_ready();
          core_reset_cycles(20);
          test_last_frame_status();
        end
        "core_reset_response": test_core_reset_response();
        "axi_reset": begin
          test_axi_reset();
          core_reset_cycles(20);
          test_reset_in_access();
          test_axi_reset_handshake();
          test_both_resets_clock();
        end
        "conv_reset": test_conv_reset();
        "short_resets": test_short_resets();
        "conv_reset_between_edges": test_conv_reset_between_edges();
        "flush_overlap": test_flush_overlap();
        "overlap_traffic": test_overlap_traffic();
        "reset_chains": test_reset_chains();
        "registers": test_registers();
        "capture": test_capture();
        "core_reset_ready": test_core_reset_ready();
        "conv_reset_paused": test_conv_reset_paused();
        "conv_reset_paused_drive": test_conv_reset_paused_drive();
        "conv_reset_resume": test_conv_reset_resume();
        "last_frame_status": test_last_frame_status();
        "reset_in_access": test_reset_in_access();
        default: fail($sformatf("unknown test '%s'", test_name));
      endcase
      repeat (400) @(posedge core_clk);
      $display("%0d probe words and %0d register accesses checked", probe_words, axi_served);
      run_complete = 1'b1;
      finish_run();
    endtask

  endclass

  // SAMPLING
  always @(negedge core_clk) begin
    pre_awready = s_axi_awready;
    pre_wready = s_axi_wready;
    pre_arready = s_axi_arready;
    pre_bvalid = s_axi_bvalid;
    pre_bresp = s_axi_bresp;
    pre_rvalid = s_axi_rvalid;
    pre_rresp = s_axi_rresp;
    pre_rdata = s_axi_rdata;
    core_reset_samples = core_rst_n ? 0 : core_reset_samples + 1;
    axi_reset_samples = axi_rst_n ? 0 : axi_reset_samples + 1;
  end

  // AXI SERVER
  initial begin
    axi_request_t request;
    logic [31:0] data;
    logic [1:0] response;
    forever begin
      wait (axi_requests.size() > 0);
      request = axi_requests.pop_front();
      data = 32'd0;
      if (request.present_edge > 0) begin
        bench::axi_align();
        while (core_edges < request.present_edge)
          bench::axi_cycle();
      end
      access_present_edge = -1;
      access_handshake_edge = -1;
      if (request.write) begin
        fork
          bench::send_write_address(request.address, 0);
          bench::send_write_data(request.data, 0);
          bench::receive_write_response(response);
        join
      end else begin
        fork
          bench::send_read_address(request.address, 0);
          bench::receive_read_data(data, response);
        join
      end
      axi_reply_data[axi_served] = data;
      axi_reply_response[axi_served] = response;
      axi_reply_present[axi_served] = access_present_edge;
      axi_reply_handshake[axi_served] = access_handshake_edge;
      axi_served++;
    end
  end

  // A reset shorter than a core cycle still clears the slave.
  always @(negedge axi_rst_n)
    axi_reset_event = 1'b1;

  // AXI PROTOCOL CHECKS
  // Every rising edge of axi_clk_out after the first reset. No READY of an
  // address or data channel may be high from the first sample after
  // core_rst_n falls while it stays low.
  always @(posedge axi_clk_out) begin
    logic write_address_handshake;
    logic write_data_handshake;
    logic read_address_handshake;
    logic write_response_handshake;
    logic read_response_handshake;
    logic write_open;

    axi_edge++;
    if (axi_checks_on && (axi_reset_samples > 0 || axi_reset_event)) begin
      if (axi_reset_samples > 1 && {pre_awready, pre_wready, pre_arready, pre_bvalid, pre_rvalid} !== 5'b0)
        bench::fail($sformatf("AXI reset: AWREADY WREADY ARREADY BVALID RVALID = %b, expected all low",
                              {pre_awready, pre_wready, pre_arready, pre_bvalid, pre_rvalid}));
      write_address_taken = 1'b0;
      write_data_taken = 1'b0;
      read_taken = 1'b0;
      write_response_held = 1'b0;
      read_response_held = 1'b0;
      write_presented = -1;
      read_presented = -1;
      axi_reset_event = 1'b0;
    end else if (axi_checks_on) begin
      if ($isunknown({pre_awready, pre_wready, pre_arready, pre_bvalid, pre_rvalid}))
        bench::fail("AXI handshake output unknown");
      if (pre_bvalid === 1'b1 && $isunknown(pre_bresp))
        bench::fail("BRESP unknown while BVALID");
      if (pre_rvalid === 1'b1 && $isunknown({pre_rresp, pre_rdata}))
        bench::fail("RRESP or RDATA unknown while RVALID");
      if (core_reset_samples > 5 && (pre_awready !== 1'b0 || pre_arready !== 1'b0))
        bench::fail("AWREADY or ARREADY high while the core is in reset");
      if (core_rst_n === 1'b0 && core_reset_samples > 0 && {pre_awready, pre_wready, pre_arready} !== 3'b000)
        bench::fail($sformatf("AWREADY WREADY ARREADY = %b at an axi_clk_out edge while core_rst_n is low",
                              {pre_awready, pre_wready, pre_arready}));

      write_address_handshake = s_axi_awvalid && pre_awready === 1'b1;
      write_data_handshake = s_axi_wvalid && pre_wready === 1'b1;
      read_address_handshake = s_axi_arvalid && pre_arready === 1'b1;
      write_response_handshake = s_axi_bready && pre_bvalid === 1'b1;
      read_response_handshake = s_axi_rready && pre_rvalid === 1'b1;
      write_open = write_address_taken || write_data_taken;

      // Responses only for accepted accesses, held until taken
      if (pre_bvalid === 1'b1 && !(write_address_taken && write_data_taken))
        bench::fail("BVALID without an accepted write");
      if (pre_rvalid === 1'b1 && !read_taken)
        bench::fail("RVALID without an accepted read");
      if (write_response_held && (pre_bvalid !== 1'b1 || pre_bresp !== held_bresp))
        bench::fail("write response dropped or changed before BREADY");
      if (read_response_held && (pre_rvalid !== 1'b1 || {pre_rresp, pre_rdata} !== held_read))
        bench::fail("read response dropped or changed before RREADY");
      write_response_held = pre_bvalid === 1'b1 && !s_axi_bready;
      held_bresp = pre_bresp;
      read_response_held = pre_rvalid === 1'b1 && !s_axi_rready;
      held_read = {pre_rresp, pre_rdata};

      // One access at a time, and a write presented with a read goes first
      if (read_address_handshake && (write_open || read_taken))
        bench::fail("read accepted while another access is open");
      if ((write_address_handshake && write_address_taken) || (write_data_handshake && write_data_taken))
        bench::fail("second write accepted before the first one's response");
      if ((write_address_handshake || write_data_handshake) && read_taken)
        bench::fail("write accepted while a read is open");
      if (read_address_handshake && write_presented >= 0 && write_presented <= read_presented)
        bench::fail("read accepted before a write presented in the same cycle or earlier");

      if (s_axi_awvalid && s_axi_wvalid && write_presented < 0 && !write_open)
        write_presented = axi_edge;
      if (s_axi_arvalid && read_presented < 0)
        read_presented = axi_edge;
      if (write_address_handshake)
        write_address_taken = 1'b1;
      if (write_data_handshake)
        write_data_taken = 1'b1;
      if (write_address_taken && write_data_taken)
        write_presented = -1;
      if (read_address_handshake) begin
        read_taken = 1'b1;
        read_presented = -1;
      end
      if (write_response_handshake) begin
        write_address_taken = 1'b0;
        write_data_taken = 1'b0;
      end
      if (read_response_handshake)
        read_taken = 1'b0;
    end
  end

  // DRIVE SENDER
  // One queued word per converter clock. A test that drives the port itself sets drive_hold.
  always @(negedge conv_clk) begin
    drive_item_t item;
    if (!drive_hold) begin
      if (drive_queue.size() > 0) begin
        item = drive_queue.pop_front();
        drive_valid = 1'b1;
        drive_cavity = item.cavity;
        drive_iq = item.iq;
        drive_last_time = $realtime;
        drive_words++;
        burst_length++;
        if (burst_length > longest_burst)
          longest_burst = burst_length;
        if (!item.used)
          extra_drive_words++;
        if (conv_rst_n && core_rst_n) begin
          if (item.used)
            drive_taken[bench::frame_key(item.frame, item.cavity)] = item.iq;
          else
            overruns_expected++;
        end
      end else begin
        drive_valid = 1'b0;
        drive_cavity = 4'($urandom);
        drive_iq = $urandom;
        burst_length = 0;
      end
    end
  end

  // A converter reset between two samples still clears the probe port.
  always @(negedge conv_rst_n)
    conv_reset_event = 1'b1;

  // PROBE MONITOR
  // Between words the port holds the last word, and zero after a converter
  // reset. The sample that sees the reset asserted may race it, so it is not judged.
  always @(negedge conv_clk) begin
    conv_reset_samples = conv_rst_n ? 0 : conv_reset_samples + 1;
    if (conv_reset_samples > 0 || conv_reset_event)
      probe_held = '0;
    conv_reset_event = 1'b0;
    if (probe_checks_on) begin
      if ($isunknown(probe_valid))
        bench::fail("probe_valid unknown");
      else if (probe_valid && conv_reset_samples > 1)
        bench::fail("probe word during the converter reset");
      else if (probe_valid && probe_quiet)
        bench::fail($sformatf("probe word %h of cavity %0d after the converter reset, before the core wrote one",
                              probe_iq, probe_cavity));
      else if (probe_valid)
        bench::take_probe_word(probe_cavity, probe_iq, $realtime);
      else if (conv_reset_samples != 1 && {probe_cavity, probe_iq} !== probe_held)
        bench::fail($sformatf("probe port shows cavity %0d word %h while probe_valid is low, expected cavity %0d word %h",
                              probe_cavity, probe_iq, probe_held[36:32], probe_held[31:0]));
    end
    if (probe_valid === 1'b1)
      probe_held = {probe_cavity, probe_iq};
  end

  // WATCHDOG
  initial begin
    realtime limit;
    limit = test_name == "capture" ? 8.0e6 : 3.0e6;
    #(limit);
    bench::fail($sformatf("watchdog: the run did not end within %0.0f ns", limit));
    bench::finish_run();
  end

  // MAIN
  initial
    bench::run_test();

endmodule
