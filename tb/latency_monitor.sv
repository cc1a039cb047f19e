`timescale 1ns / 1ps
// Drive-to-probe latency of every slot, seen inside the design under the top-level testbench.
module latency_monitor;

  tektite_cem_tb testbench ();

  int cycle = 0;
  int read_cycles [16][$];
  int slots = 0;
  int longest = -1;

  // Both strobes are sampled mid-cycle, on the falling core clock edge.
  always @(negedge testbench.core_clk) begin
    int latency;
    cycle++;
    if (testbench.dut.drive_read === 1'b1)
      read_cycles[testbench.dut.drive_read_cavity].push_back(cycle);
    if (testbench.dut.probe_write === 1'b1 && testbench.dut.probe_write_cavity < 5'd16) begin
      if (read_cycles[testbench.dut.probe_write_cavity[3:0]].size() == 0) begin
        $display("LATENCY unmatched probe write of cavity %0d at core cycle %0d",
                 testbench.dut.probe_write_cavity, cycle);
      end else begin
        latency = cycle - read_cycles[testbench.dut.probe_write_cavity[3:0]].pop_front();
        $display("LATENCY cavity %0d cycles %0d", testbench.dut.probe_write_cavity, latency);
        slots++;
        if (latency > longest)
          longest = latency;
      end
    end
  end

  final
    $display("LATENCY slots %0d longest %0d", slots, longest);

endmodule
