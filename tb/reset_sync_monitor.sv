`timescale 1ns / 1ps
// Reset and level synchronizers of the top, checked at every edge of their clocks under the top-level testbench.
module reset_sync_monitor;

  tektite_cem_tb testbench ();

  // RESET SYNCHRONIZERS
  reset_release_check #(.NAME("core")) core_release (
    .clk       (testbench.dut.u_core_reset_sync.clk),
    .test_mode (testbench.dut.u_core_reset_sync.test_mode),
    .meta      (testbench.dut.u_core_reset_sync.meta),
    .rst_n_sync(testbench.dut.u_core_reset_sync.rst_n_sync)
  );

  reset_release_check #(.NAME("conv")) conv_release (
    .clk       (testbench.dut.u_conv_reset_sync.clk),
    .test_mode (testbench.dut.u_conv_reset_sync.test_mode),
    .meta      (testbench.dut.u_conv_reset_sync.meta),
    .rst_n_sync(testbench.dut.u_conv_reset_sync.rst_n_sync)
  );

  reset_release_check #(.NAME("axi")) axi_release (
    .clk       (testbench.dut.u_axi_reset_sync.clk),
    .test_mode (testbench.dut.u_axi_reset_sync.test_mode),
    .meta      (testbench.dut.u_axi_reset_sync.meta),
    .rst_n_sync(testbench.dut.u_axi_reset_sync.rst_n_sync)
  );

  // LEVEL SYNCHRONIZERS
  level_sync_check #(.NAME("core")) core_level (
    .clk(testbench.dut.u_core_hold_sync.clk),
    .d  (testbench.dut.u_core_hold_sync.d),
    .q  (testbench.dut.u_core_hold_sync.q)
  );

  level_sync_check #(.NAME("conv")) conv_level (
    .clk(testbench.dut.u_conv_hold_sync.clk),
    .d  (testbench.dut.u_conv_hold_sync.d),
    .q  (testbench.dut.u_conv_hold_sync.q)
  );

  level_sync_check #(.NAME("axi")) axi_level (
    .clk(testbench.dut.u_axi_hold_sync.clk),
    .d  (testbench.dut.u_axi_hold_sync.d),
    .q  (testbench.dut.u_axi_hold_sync.q)
  );

endmodule

// The domain leaves reset only from the second flop, which takes the first
// flop's value of the edge before. A release that reaches the first flop
// within its recovery time can then unsettle the first flop alone.
module reset_release_check #(
  parameter string NAME = ""
) (
  input logic clk,
  input logic test_mode,
  input logic meta,
  input logic rst_n_sync
);

  logic meta_before = 1'bx;
  logic sync_before = 1'bx;
  int releases = 0;

  // Values before the edge, since the design's flops change after it
  always @(posedge clk) begin
    if (test_mode === 1'b0 && rst_n_sync === 1'b1 && sync_before === 1'b0) begin
      releases++;
      if (meta_before !== 1'b1) begin
        testbench.error_count++;
        $display("BENCH ERROR at %0.3f ns: %s reset released with the first synchronizer flop at %b the edge before",
                 $realtime, NAME, meta_before);
      end
    end
    meta_before = meta;
    sync_before = rst_n_sync;
  end

  final
    $display("RESET SYNC %s releases %0d", NAME, releases);

endmodule

// The level reaches the domain two edges after the pin shows it.
module level_sync_check #(
  parameter string NAME = ""
) (
  input logic clk,
  input logic d,
  input logic q
);

  logic [1:0] d_before = 2'bxx;
  int changes = 0;

  always @(posedge clk) begin
    if (d_before[1] === 1'b0 || d_before[1] === 1'b1) begin
      if (q !== d_before[1]) begin
        testbench.error_count++;
        $display("BENCH ERROR at %0.3f ns: %s level synchronizer shows %b, the pin was %b two edges before",
                 $realtime, NAME, q, d_before[1]);
      end else if (d_before[0] !== d_before[1]) begin
        changes++;
      end
    end
    d_before = {d_before[0], d};
  end

  final
    $display("RESET SYNC %s level changes %0d", NAME, changes);

endmodule
