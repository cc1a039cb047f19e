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
  output logic clear,        // own pointer to zero
  output logic follow        // own pointer to the other side's
);

  logic [CLEAR_DELAY-1:0] delay;
  logic pending;
  logic own;
  logic flushing;            // the flag, one edge late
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
  // state. A reset shorter than CLEAR_DELAY cycles is stretched by pending,
  // which the flag also starts.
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
    flushing <= flush;
    delay <= peer_seen ? '1 : {delay[CLEAR_DELAY-2:0], own};
    pending <= (own | flush) & ~&delay & ~peer_seen;
  end

  // The other side only stops while it sees the flag, and a side whose
  // clock is stopped never sees it. Once the flush has lasted CLEAR_DELAY
  // cycles the other side's pointer therefore stands still, and this side
  // takes it over, which empties the FIFO whether or not that side saw the
  // flush. Both start again from zero when they flush together. The pointer
  // that the other side samples loads on these, so they take the flag from
  // a register without an asynchronous set.
  assign block = own | peer_seen;
  assign clear = (own | flushing) & peer_seen;
  assign follow = own & (&delay) & ~peer_seen;

endmodule
