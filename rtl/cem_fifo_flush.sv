// Flush control of one side of a dual-clock FIFO.
module cem_fifo_flush #(
  parameter int CLEAR_DELAY = 12,
  parameter int LATE_DELAY = 6,
  parameter bit READER = 1'b0
) (
  input  logic clk,
  input  logic rst_n,        // this side's reset, asynchronous assertion
  input  logic hold,         // this side's reset, synchronous level
  input  logic test_mode,
  input  logic peer_flush,   // flush flag of the other side, not synchronized
  input  logic peer_late,    // late flag of the other side, not synchronized
  output logic flush,        // flush flag of this side
  output logic late,         // the flag, once it has lasted LATE_DELAY cycles
  output logic block,
  output logic clear,        // own pointer to zero
  output logic follow        // own pointer to the other side's
);

  logic [CLEAR_DELAY-1:0] delay;
  logic [LATE_DELAY-1:0] flush_history;
  logic pending;
  logic own;
  logic peer_seen;
  logic late_meta;
  logic late_seen;
  logic late_set_n;
  logic peer;

  // OTHER SIDE
  // The synchronizer has no reset: holding it through this side's reset
  // would hide the other side's flag for two cycles after the release.
  cem_sync u_peer_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (peer_flush),
    .q    (peer_seen)
  );

  // The other side's late flag sets this pair without a clock, so a side
  // whose clock was stopped sees a flush that happened meanwhile from its
  // first edge. While both clocks run the synchronizer above has shown the
  // flag before the late flag rises, and both fall together. Test mode
  // keeps the set off, so that scan shifts through the pair.
  assign late_set_n = !peer_late || test_mode;

  always_ff @(posedge clk or negedge late_set_n) begin
    if (!late_set_n) begin
      late_meta <= 1'b1;
      late_seen <= 1'b1;
    end else begin
      late_meta <= 1'b0;
      late_seen <= late_meta;
    end
  end

  assign peer = peer_seen | late_seen;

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

  always_ff @(posedge clk) begin
    flush_history <= {flush_history[LATE_DELAY-2:0], own};
    late <= own & flush & (&flush_history);
  end

  // The stretch is never cut short. A side that sees the other side's flag
  // while its own reset is asserted starts its delay again, which gives both
  // a known state early in a first reset.
  always_ff @(posedge clk) begin
    delay <= hold && peer ? '0 : {delay[CLEAR_DELAY-2:0], own};
    pending <= (own | flush) & (~&delay | (hold & peer));
  end

  // POINTERS
  // The last cycle of a flush decides the pointer. A side that sees the
  // other side's flag goes to zero, also in the cycle in which its own flag
  // falls. The other side then goes to zero as well or takes this pointer
  // after the flag has fallen, because every flush outlasts the other
  // side's view of a flag. A side that sees no flag takes the other side's
  // pointer, which stands still while that side sees this flag or has its
  // clock stopped. The zero in the flag's last cycle covers a clock that
  // stops before the flag falls.
  assign block = own | peer_seen | (READER & late_seen);
  assign clear = (own | flush) & peer;
  assign follow = own & ~peer & (&delay);

endmodule
