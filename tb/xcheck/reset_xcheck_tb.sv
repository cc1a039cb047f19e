`timescale 1ns / 1ps
// Four-state run of the top from unknown state through its three resets.
module reset_xcheck_tb;

  // TIMING
  localparam realtime CORE_PERIOD = 7.299;
  localparam realtime CONV_PERIOD = 10.0;
  localparam int RESET_CYCLES = 40;       // core cycles with every reset asserted, longer than 16 AXI cycles
  localparam int RELEASE_GAP = 7;         // core cycles between the three releases
  localparam int RUN_CYCLES = 400;        // core cycles after the last release
  localparam realtime STROBE = 0.5;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic conv_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic conv_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  // The converter clock starts off the core clock's edges.
  initial begin
    #1.7;
    forever #(CONV_PERIOD / 2) conv_clk = !conv_clk;
  end

  // INPUTS
  logic drive_valid = 1'b0;
  logic [3:0] drive_cavity = 4'd0;
  logic [31:0] drive_iq = 32'd0;
  logic [15:0] s_axi_awaddr = 16'd0;
  logic s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata = 32'd0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_bready = 1'b1;
  logic [15:0] s_axi_araddr = 16'd0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_rready = 1'b1;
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

  // SAMPLING
  // Every output is sampled each half nanosecond, from the time when every
  // reset has been held for its 16 cycles to the end of the run.
  localparam int PORTS = 13;
  logic checking = 1'b0;
  int unknown [PORTS];
  realtime first [PORTS];
  int samples = 0;
  logic [PORTS-1:0] sample_unknown;

  assign sample_unknown = {$isunknown(scan_out), $isunknown(s_axi_rvalid), $isunknown(s_axi_rresp),
                           $isunknown(s_axi_rdata), $isunknown(s_axi_arready), $isunknown(s_axi_bvalid),
                           $isunknown(s_axi_bresp), $isunknown(s_axi_wready), $isunknown(s_axi_awready),
                           $isunknown(probe_iq), $isunknown(probe_cavity), $isunknown(probe_valid),
                           $isunknown(axi_clk_out)};

  // The outputs are also sampled once before the first clock edge, to show
  // that the run starts from unknown state.
  initial begin
    foreach (unknown[index]) begin
      unknown[index] = 0;
      first[index] = 0;
    end
    #(STROBE / 10);
    $display("XCHECK start unknown %0d", $countones(sample_unknown));
    forever begin
      #(STROBE);
      if (checking) begin
        samples++;
        foreach (unknown[index]) begin
          if (sample_unknown[index]) begin
            if (unknown[index] == 0)
              first[index] = $realtime;
            unknown[index]++;
          end
        end
      end
    end
  end

  // RESET SEQUENCE
  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    checking = 1'b1;
    $display("XCHECK window from %.1f ns", $realtime);
    #1 core_rst_n = 1'b1;
    repeat (RELEASE_GAP) @(posedge core_clk);
    #1 conv_rst_n = 1'b1;
    repeat (RELEASE_GAP) @(posedge core_clk);
    #1 axi_rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge core_clk);
    report_port("axi_clk_out", unknown[0], first[0]);
    report_port("probe_valid", unknown[1], first[1]);
    report_port("probe_cavity", unknown[2], first[2]);
    report_port("probe_iq", unknown[3], first[3]);
    report_port("s_axi_awready", unknown[4], first[4]);
    report_port("s_axi_wready", unknown[5], first[5]);
    report_port("s_axi_bresp", unknown[6], first[6]);
    report_port("s_axi_bvalid", unknown[7], first[7]);
    report_port("s_axi_arready", unknown[8], first[8]);
    report_port("s_axi_rdata", unknown[9], first[9]);
    report_port("s_axi_rresp", unknown[10], first[10]);
    report_port("s_axi_rvalid", unknown[11], first[11]);
    report_port("scan_out", unknown[12], first[12]);
    $display("XCHECK samples %0d", samples);
    $finish;
  end

  function automatic void report_port(string name, int count, realtime at);
    if (count == 0)
      $display("XCHECK port %s known", name);
    else
      $display("XCHECK port %s unknown %0d first %.1f ns", name, count, at);
  endfunction

endmodule
