// First step and one-step delay of a formal run, on the solver's own time step.
// They are read by Yosys's Verilog frontend, since the SystemVerilog reader
// has no $initstate and no global clock.
module first_step (
  output first
);
  assign first = $initstate;
endmodule

module past_step (
  input      d,
  output reg q
);
  always @($global_clock)
    q <= d;
endmodule
