// Reset synchronizer with asynchronous assertion and two-flop release.
module cem_reset_sync (
  input  logic clk,
  input  logic rst_n,       // reset port
  input  logic test_mode,
  output logic rst_n_sync
);

  logic meta;
  logic released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      released <= 1'b0;
    end else begin
      meta <= 1'b1;
      released <= meta;
    end
  end

  // The port drives the reset directly in test mode, so that scan controls it.
  // The choice is kept apart, so that synthesis merges no other logic into it
  // and the port reaches the domain's clears only through the test mode's
  // side of it.
  (* keep *) logic selected_n;

  assign selected_n = test_mode ? rst_n : released;
  assign rst_n_sync = selected_n;

endmodule
