// AXI clock made from the core clock by a gate open every other cycle.
module cem_clock_divider (
  input  logic core_clk,
  input  logic core_reset,  // synchronized core reset, active high
  input  logic axi_reset,   // synchronized AXI reset in the core domain, active high
  input  logic test_mode,
  output logic axi_clk
);

  logic phase;

  // The phase is set only while both domains are in reset, so the AXI clock
  // keeps running through either reset alone.
  always_ff @(posedge core_clk) begin
    if (core_reset && axi_reset)
      phase <= 1'b0;
    else
      phase <= !phase;
  end

  cem_clock_gate u_gate (
    .clk        (core_clk),
    .enable     (phase),
    .test_enable(test_mode),
    .gated_clk  (axi_clk)
  );

endmodule
