`timescale 1ns / 1ps
// Drive table writes of the drive_slot_read run against the testbench's plan, seen inside the design.
module drive_slot_monitor;

  tektite_cem_tb testbench ();

  int checked = 0;
  int cycle_before = 0;
  int read_cycle = 0;
  int cycle_after = 0;
  int last_read [16] = '{default: -10};
  int last_word_edge = -10;
  int last_word_cavity = 0;
  bit reported = 1'b0;

  // Sampled mid-cycle, on the falling core clock edge
  always @(negedge testbench.core_clk) begin
    int edge_index;
    int last_planned;
    logic [35:0] planned;
    logic [35:0] seen;
    edge_index = testbench.core_edges;
    seen = {testbench.dut.u_drive_table.word_cavity, testbench.dut.u_drive_table.word_iq};

    if (testbench.dut.u_drive_table.read === 1'b1) begin
      last_read[testbench.dut.u_drive_table.read_cavity] = edge_index;
      if (last_word_edge == edge_index - 1 && testbench.dut.u_drive_table.read_cavity == 4'(last_word_cavity))
        cycle_before++;
    end

    if (testbench.table_words.exists(edge_index)) begin
      planned = testbench.table_words[edge_index];
      if (testbench.dut.u_drive_table.word_valid !== 1'b1 || seen !== planned) begin
        testbench.error_count++;
        $display("BENCH ERROR at %0.3f ns: drive table at core edge %0d: valid %b word %h, planned %h",
                 $realtime, edge_index, testbench.dut.u_drive_table.word_valid, seen, planned);
      end else begin
        checked++;
        if (testbench.dut.u_drive_table.read === 1'b1 && testbench.dut.u_drive_table.read_cavity == planned[35:32])
          read_cycle++;
        if (last_read[planned[35:32]] == edge_index - 1)
          cycle_after++;
        last_word_edge = edge_index;
        last_word_cavity = planned[35:32];
      end
    end

    // The counts once the last planned word and the read after it have passed
    if (!reported && testbench.table_words.size() > 0) begin
      void'(testbench.table_words.last(last_planned));
      if (edge_index == last_planned + 1) begin
        reported = 1'b1;
        $display("DRIVE SLOT %0d planned words seen in the drive table: %0d in the cycle before their cavity's read, %0d in the read cycle, %0d in the cycle after",
                 checked, cycle_before, read_cycle, cycle_after);
        if (checked != testbench.table_words.size() || cycle_before == 0 || read_cycle == 0 || cycle_after == 0) begin
          testbench.error_count++;
          $display("BENCH ERROR at %0.3f ns: %0d of %0d planned words seen, or a cycle beside the read never hit",
                   $realtime, checked, testbench.table_words.size());
        end
      end
    end
  end

endmodule
