`timescale 1ns / 1ps
// Scan shift through every chain of one level's netlist.
module scan_shift_tb;

  // CHAINS
  // The check script writes the chain count, lengths and pattern length of
  // the level, then its netlist's instance and the taps on each chain's flops.
  `include "scan_shift_sizes.svh"

  localparam realtime PERIOD = 40.0;      // 25 MHz shift clock

  // PORTS
  logic core_clk = 1'b0;
  logic conv_clk = 1'b0;
  logic reset_n = 1'b1;                  // every reset port, held inactive
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire [CELLS-1:0] taps;

  `include "scan_shift_dut.svh"

  // SHIFT
  // Each cycle presents the next pattern bit of every chain, gives one
  // rising edge on both clocks, then samples the scan outputs. After as many
  // edges as a chain is long, its flops are read through the taps.
  logic [CHAINS-1:0] patterns [CYCLES];
  string pattern_file;
  string result_file;
  int results;

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("results=%s", result_file))
      $fatal(1, "SCAN needs +patterns= and +results=");
    $readmemb(pattern_file, patterns);
    results = $fopen(result_file, "w");
    if (results == 0)
      $fatal(1, "SCAN cannot write %s", result_file);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = patterns[cycle];
      #(PERIOD / 4);
      core_clk = 1'b1;
      conv_clk = 1'b1;
      #(PERIOD / 2);
      core_clk = 1'b0;
      conv_clk = 1'b0;
      #(PERIOD / 8);
      $fdisplay(results, "OUT %0d %b", cycle, scan_out);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle == LENGTH[chain] - 1)
          write_taps(chain);
      end
      #(PERIOD / 8);
    end
    $fclose(results);
    $display("SCAN done %0d cycles", CYCLES);
    $finish;
  end

  task automatic write_taps(int chain);
    string bits = "";
    for (int position = 0; position < LENGTH[chain]; position++)
      bits = {bits, $sformatf("%b", taps[FIRST[chain] + position])};
    $fdisplay(results, "TAP %0d %s", chain, bits);
  endtask

endmodule
