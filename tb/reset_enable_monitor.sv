`timescale 1ns / 1ps
// Load conditions of the registers that another clock or reset domain samples, checked at every change under the top-level testbench.
module reset_enable_monitor;

  tektite_cem_tb testbench ();

  // AXI SLAVE AND REGISTERS
  enable_edge_check #(.NAME("axi_slave.load_write")) slave_load_write (
    .clk  (testbench.axi_clk_out),
    .value(testbench.dut.u_axi_slave.load_write)
  );

  enable_edge_check #(.NAME("axi_slave.load_read")) slave_load_read (
    .clk  (testbench.axi_clk_out),
    .value(testbench.dut.u_axi_slave.load_read)
  );

  enable_edge_check #(.NAME("regs.complete")) regs_complete (
    .clk  (testbench.core_clk),
    .value(testbench.dut.u_regs.complete)
  );

  enable_edge_check #(.NAME("regs.resp_valid")) regs_resp_valid (
    .clk  (testbench.core_clk),
    .value(testbench.dut.u_regs.resp_valid)
  );

  // FIFO WRITES
  enable_edge_check #(.NAME("drive_fifo.wr_accept")) drive_accept (
    .clk  (testbench.conv_clk),
    .value(testbench.dut.u_drive_fifo.wr_accept)
  );

  enable_edge_check #(.NAME("probe_fifo.wr_accept")) probe_accept (
    .clk  (testbench.core_clk),
    .value(testbench.dut.u_probe_fifo.wr_accept)
  );

  // PARTITION LAUNCH
  enable_edge_check #(.NAME("sequencer.part_frame_start"), .WIDTH(4)) frame_start (
    .clk  (testbench.core_clk),
    .value(testbench.dut.u_sequencer.part_frame_start)
  );

  enable_edge_check #(.NAME("sequencer.part_ctrl_run"), .WIDTH(4)) ctrl_run (
    .clk  (testbench.core_clk),
    .value(testbench.dut.u_sequencer.part_ctrl_run)
  );

  enable_edge_check #(.NAME("sequencer.part_ctrl_clear"), .WIDTH(4)) ctrl_clear (
    .clk  (testbench.core_clk),
    .value(testbench.dut.u_sequencer.part_ctrl_clear)
  );

  enable_edge_check #(.NAME("sequencer.part_slot_valid"), .WIDTH(4)) slot_valid (
    .clk  (testbench.core_clk),
    .value(testbench.dut.u_sequencer.part_slot_valid)
  );

  enable_edge_check #(.NAME("sequencer.part_cfg_valid"), .WIDTH(4)) cfg_valid (
    .clk  (testbench.core_clk),
    .value(testbench.dut.u_sequencer.part_cfg_valid)
  );

endmodule

// A register's output changes in the time step of its clock's rising edge,
// after the edge's processes have run, so any change at another time is a
// load condition moved by something other than that clock. The check is
// armed with the bench's own checks, after the first reset.
module enable_edge_check #(
  parameter string NAME = "",
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic [WIDTH-1:0] value
);

  realtime rise_time = -1.0;
  int changes = 0;
  int faults = 0;

  always @(posedge clk)
    rise_time = $realtime;

  always @(value) begin
    if (testbench.axi_checks_on) begin
      changes++;
      if ($realtime != rise_time) begin
        faults++;
        testbench.error_count++;
        if (faults <= 5)
          $display("BENCH ERROR at %0.3f ns: %s changed to %h with no rising edge of its clock, the last at %0.3f ns",
                   $realtime, NAME, value, rise_time);
      end
    end
  end

  final
    $display("RESET ENABLE %s changes %0d, off the edge %0d", NAME, changes, faults);

endmodule
