// Flush control of one side of a dual-clock FIFO.
module cem_fifo_flush #(
  parameter int CLEAR_DELAY = 12
) (
  input  logic clk,
  input  logic rst_n,        // this side's reset, asynchronous assertion
  input  logic hold,         // this side's reset, synchronous level
  input  logic peer_flush,   // flush flag of the other side, not synchronized
  output logic flush,        // flush flag of this side
  output logic block,
  output logic clear
);

  logic [CLEAR_DELAY-1:0] delay;
  logic pending;
  logic own;
  logic peer_seen;

  // OTHER SIDE
  // The synchronizer has no reset: holding it through this side's reset
  // would hide the other side's flag for two cycles after the release.
  cem_sync u_peer_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (peer_flush),
    .q    (peer_seen)
  );

  // OWN RESET
  // The flag rises as the reset asserts, so the other side sees it from any
  // state. The own pointer is cleared only after the flush has lasted
  // CLEAR_DELAY cycles, by which time the other side has seen the flag and
  // stopped sampling the pointer. A reset shorter than that is stretched by
  // pending, which the flag also starts.
  assign own = hold | pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      flush <= 1'b1;
    else
      flush <= own;
  end

  // While the other side's flag is seen, that side is blocked and its own
  // delay covers the wait, so the delay line counts as full and nothing is
  // pending. This also gives both a known state early in a first reset,
  // since every side's flag is set by its reset.
  always_ff @(posedge clk) begin
    delay <= peer_seen ? '1 : {delay[CLEAR_DELAY-2:0], own};
    pending <= (own | flush) & ~&delay & ~peer_seen;
  end

  assign block = own | peer_seen;
  assign clear = (own & (&delay)) | peer_seen;

endmodule
