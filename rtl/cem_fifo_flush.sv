// Flush control of one side of a dual-clock FIFO.
module cem_fifo_flush #(
  parameter int CLEAR_DELAY = 12
) (
  input  logic clk,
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
  cem_sync u_peer_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (peer_flush),
    .q    (peer_seen)
  );

  // OWN RESET
  // The own pointer is cleared only after the reset has lasted CLEAR_DELAY
  // cycles, by which time the other side has seen the flag and stopped
  // sampling the pointer. A reset shorter than that is stretched by pending.
  assign own = hold | pending;

  always_ff @(posedge clk) begin
    delay <= {delay[CLEAR_DELAY-2:0], own};
    pending <= own & ~&delay;
    flush <= own;
  end

  assign block = own | peer_seen;
  assign clear = (own & (&delay)) | peer_seen;

endmodule
