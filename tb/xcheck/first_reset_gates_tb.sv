`timescale 1ns / 1ps
// Short first reset of the routed top from unknown state, then a run.
module first_reset_gates_tb;

  import cem_bench_pkg::*;

  // TIMING
  localparam realtime CORE_PERIOD = 7.299;
  localparam int RUN_FRAMES = 2;          // whole frames of probe words to see
  localparam int WAIT_FRAMES = 5;         // frames from the RUN write before giving up
  localparam int AXI_TIMEOUT = 200;       // AXI cycles

  realtime conv_period = 10.0;
  int reset_cycles = 2;                   // of the slower clock behind each reset

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic conv_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic conv_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  // The converter clock starts off the core clock's edges.
  initial begin
    void'($value$plusargs("conv_period_ns=%f", conv_period));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    $display("converter clock %0.3f ns, first reset of %0d cycles", conv_period, reset_cycles);
    #1.7;
    forever #(conv_period / 2) conv_clk = !conv_clk;
  end

  // INPUTS
  logic drive_valid = 1'b0;
  logic [3:0] drive_cavity = 4'd0;
  logic [31:0] drive_iq = 32'd0;
  logic [15:0] s_axi_awaddr = 16'd0;
  logic s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata = 32'd0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_bready = 1'b0;
  logic [15:0] s_axi_araddr = 16'd0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_rready = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in = 20'd0;

  // OUTPUTS
  wire axi_clk_out;
  wire probe_valid;
  wire [4:0] probe_cavity;
  wire [31:0] probe_iq;
  wire s_axi_awready;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  wire [19:0] scan_out;

  tektite_cem dut (.*);

  // VERDICT
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run(bit complete);
    if (error_count == 0 && complete)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL first_reset_gates with %0d errors", error_count);
    $finish;
  endtask

  // RESETS
  // The core and converter resets last reset_cycles of the converter clock,
  // and the AXI reset as many of axi_clk_out, each released mid-cycle.
  initial begin
    fork
      begin
        repeat (reset_cycles) @(posedge conv_clk);
        #(conv_period / 2);
        core_rst_n = 1'b1;
        conv_rst_n = 1'b1;
      end
      begin
        repeat (2 * reset_cycles) @(posedge core_clk);
        #(CORE_PERIOD / 2);
        axi_rst_n = 1'b1;
      end
    join
    $display("first reset released at %0.3f ns", $realtime);
  end

  // AXI MASTER
  // Slave outputs are sampled on each falling core clock edge, so that a
  // rising edge of axi_clk_out sees the values from just before it. Inputs
  // change a quarter core period after that edge.
  logic pre_awready;
  logic pre_wready;
  logic pre_bvalid;
  logic [1:0] pre_bresp;
  logic pre_arready;
  logic pre_rvalid;
  logic [1:0] pre_rresp;
  logic [31:0] pre_rdata;

  always @(negedge core_clk) begin
    pre_awready = s_axi_awready;
    pre_wready = s_axi_wready;
    pre_bvalid = s_axi_bvalid;
    pre_bresp = s_axi_bresp;
    pre_arready = s_axi_arready;
    pre_rvalid = s_axi_rvalid;
    pre_rresp = s_axi_rresp;
    pre_rdata = s_axi_rdata;
  end

  task automatic axi_cycle();
    @(posedge axi_clk_out);
    #(CORE_PERIOD / 4);
  endtask

  task automatic axi_write(logic [15:0] address, logic [31:0] data);
    int cycles;
    bit address_taken;
    bit data_taken;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    address_taken = 1'b0;
    data_taken = 1'b0;
    cycles = 0;
    while (cycles < AXI_TIMEOUT) begin
      @(posedge axi_clk_out);
      cycles++;
      if (pre_bvalid === 1'b1 && address_taken && data_taken) begin
        if (pre_bresp !== 2'b00)
          fail($sformatf("write %h: response %b, expected OKAY", address, pre_bresp));
        break;
      end
      address_taken |= s_axi_awvalid && pre_awready === 1'b1;
      data_taken |= s_axi_wvalid && pre_wready === 1'b1;
      #(CORE_PERIOD / 4);
      if (address_taken)
        s_axi_awvalid = 1'b0;
      if (data_taken)
        s_axi_wvalid = 1'b0;
    end
    if (cycles >= AXI_TIMEOUT)
      fail($sformatf("write %h: no response in %0d AXI cycles (AWREADY %b WREADY %b)",
                     address, AXI_TIMEOUT, pre_awready, pre_wready));
    #(CORE_PERIOD / 4);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(logic [15:0] address, output logic [31:0] data);
    int cycles;
    bit address_taken;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    address_taken = 1'b0;
    data = 32'hxxxx_xxxx;
    cycles = 0;
    while (cycles < AXI_TIMEOUT) begin
      @(posedge axi_clk_out);
      cycles++;
      if (pre_rvalid === 1'b1 && address_taken) begin
        data = pre_rdata;
        if (pre_rresp !== 2'b00)
          fail($sformatf("read %h: response %b, expected OKAY", address, pre_rresp));
        break;
      end
      address_taken |= s_axi_arvalid && pre_arready === 1'b1;
      #(CORE_PERIOD / 4);
      if (address_taken)
        s_axi_arvalid = 1'b0;
    end
    if (cycles >= AXI_TIMEOUT)
      fail($sformatf("read %h: no data in %0d AXI cycles (ARREADY %b)", address, AXI_TIMEOUT, pre_arready));
    #(CORE_PERIOD / 4);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // PROBE MONITOR
  // Words must come in the stream's cavity order, from the first word of a frame.
  bit probe_checks_on = 1'b0;
  int probe_words = 0;
  int unknown_words = 0;

  always @(negedge conv_clk) begin
    if (probe_checks_on) begin
      if ($isunknown(probe_valid)) begin
        fail("probe_valid unknown");
        finish_run(1'b0);
      end else if (probe_valid) begin
        if (probe_cavity !== 5'(position_cavity(probe_words % 18)))
          fail($sformatf("probe word %0d has cavity %b, expected %0d", probe_words, probe_cavity,
                         position_cavity(probe_words % 18)));
        if ($isunknown(probe_iq))
          unknown_words++;
        probe_words++;
      end
    end
  end

  // MAIN
  initial begin
    logic [31:0] data;
    realtime deadline;

    wait (core_rst_n && conv_rst_n && axi_rst_n);
    repeat (20) @(posedge core_clk);
    probe_checks_on = 1'b1;

    axi_cycle();
    axi_read(ID_ADDRESS, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID read %h, expected %h", data, ID_VALUE));
    axi_write(CONTROL_ADDRESS, CONTROL_RUN);
    $display("RUN written at %0.3f ns", $realtime);

    deadline = $realtime + WAIT_FRAMES * 256 * CORE_PERIOD;
    while (probe_words < RUN_FRAMES * 18 && $realtime < deadline && error_count == 0)
      @(posedge conv_clk);
    if (probe_words < RUN_FRAMES * 18)
      fail($sformatf("%0d probe words in %0d frames after the RUN write, expected %0d",
                     probe_words, WAIT_FRAMES, RUN_FRAMES * 18));
    $display("%0d probe words, %0d of them with unknown data", probe_words, unknown_words);
    finish_run(1'b1);
  end

  // WATCHDOG
  initial begin
    #(20.0e3);
    fail("watchdog: the run did not end within 20 us");
    finish_run(1'b0);
  end

endmodule
