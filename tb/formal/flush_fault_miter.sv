// The FIFO flush control against a copy with a fault, under the top's resets.

// RESETS AND CLOCKS
// The top's reset and level synchronizers of both sides. Each reset port,
// once low, stays low for MIN_RESET_EDGES rising edges of its own clock, and
// neither clock rises more than twice between two rising edges of the other,
// so a clock that pauses while the other runs is not covered. Otherwise the
// ports and clocks may change at any step. The run starts with both ports
// high and their synchronizers released.
module flush_fault_environment #(
  parameter int MIN_RESET_EDGES = 16,
  parameter bit RD_NOT_SLOWER = 1'b0,   // rd_clk rises between every two edges of wr_clk
  parameter bit WR_NOT_SLOWER = 1'b0
) (
  input  logic wr_clk,
  input  logic rd_clk,
  input  logic wr_port_rst_n,
  input  logic rd_port_rst_n,
  output logic wr_rst_n,
  output logic rd_rst_n,
  output logic wr_hold,
  output logic rd_hold,
  output logic first
);

  logic wr_seen;
  logic rd_seen;

  cem_reset_sync u_wr_reset_sync (.clk(wr_clk), .rst_n(wr_port_rst_n), .test_mode(1'b0), .rst_n_sync(wr_rst_n));
  cem_reset_sync u_rd_reset_sync (.clk(rd_clk), .rst_n(rd_port_rst_n), .test_mode(1'b0), .rst_n_sync(rd_rst_n));
  cem_sync #(.RESET_VALUE(1'b0)) u_wr_hold_sync (.clk(wr_clk), .rst_n(1'b1), .d(wr_port_rst_n), .q(wr_seen));
  cem_sync #(.RESET_VALUE(1'b0)) u_rd_hold_sync (.clk(rd_clk), .rst_n(1'b1), .d(rd_port_rst_n), .q(rd_seen));

  assign wr_hold = !wr_seen;
  assign rd_hold = !rd_seen;

  first_step u_first (.first(first));

  // RESET LENGTHS
  logic [4:0] wr_low_edges;
  logic [4:0] rd_low_edges;
  logic wr_port_past;
  logic rd_port_past;
  logic wr_long_past;
  logic rd_long_past;

  always_ff @(posedge wr_clk or posedge wr_port_rst_n) begin
    if (wr_port_rst_n)
      wr_low_edges <= '0;
    else if (wr_low_edges != 5'(MIN_RESET_EDGES))
      wr_low_edges <= wr_low_edges + 5'd1;
  end

  always_ff @(posedge rd_clk or posedge rd_port_rst_n) begin
    if (rd_port_rst_n)
      rd_low_edges <= '0;
    else if (rd_low_edges != 5'(MIN_RESET_EDGES))
      rd_low_edges <= rd_low_edges + 5'd1;
  end

  past_step u_wr_port_past (.d(wr_port_rst_n), .q(wr_port_past));
  past_step u_rd_port_past (.d(rd_port_rst_n), .q(rd_port_past));
  past_step u_wr_long_past (.d(wr_low_edges == 5'(MIN_RESET_EDGES)), .q(wr_long_past));
  past_step u_rd_long_past (.d(rd_low_edges == 5'(MIN_RESET_EDGES)), .q(rd_long_past));

  // CLOCK RATIO
  logic wr_clk_past;
  logic rd_clk_past;
  logic wr_rise;
  logic rd_rise;
  logic [1:0] wr_rises;       // since the last rise of rd_clk
  logic [1:0] rd_rises;       // since the last rise of wr_clk
  logic [1:0] wr_rises_past;
  logic [1:0] rd_rises_past;

  past_step u_wr_clk_past (.d(wr_clk), .q(wr_clk_past));
  past_step u_rd_clk_past (.d(rd_clk), .q(rd_clk_past));
  assign wr_rise = wr_clk && !wr_clk_past;
  assign rd_rise = rd_clk && !rd_clk_past;

  past_step u_wr_rises_0 (.d(wr_rises[0]), .q(wr_rises_past[0]));
  past_step u_wr_rises_1 (.d(wr_rises[1]), .q(wr_rises_past[1]));
  past_step u_rd_rises_0 (.d(rd_rises[0]), .q(rd_rises_past[0]));
  past_step u_rd_rises_1 (.d(rd_rises[1]), .q(rd_rises_past[1]));
  assign wr_rises = first || rd_rise ? 2'd0 : wr_rises_past + 2'(wr_rise);
  assign rd_rises = first || wr_rise ? 2'd0 : rd_rises_past + 2'(rd_rise);

  // RULES
  always_comb begin
    if (first) begin
      assume (wr_port_rst_n && rd_port_rst_n && !wr_clk && !rd_clk);
      assume (u_wr_reset_sync.meta && u_wr_reset_sync.released && u_rd_reset_sync.meta && u_rd_reset_sync.released);
      assume (u_wr_hold_sync.meta && u_wr_hold_sync.q && u_rd_hold_sync.meta && u_rd_hold_sync.q);
    end else begin
      if (wr_port_rst_n && !wr_port_past)
        assume (wr_long_past);
      if (rd_port_rst_n && !rd_port_past)
        assume (rd_long_past);
      assume (wr_rises <= 2'd2 && rd_rises <= 2'd2);
      if (RD_NOT_SLOWER)
        assume (wr_rises <= 2'd1);
      if (WR_NOT_SLOWER)
        assume (rd_rises <= 2'd1);
    end
  end

endmodule

// FLUSH CONTROLS
// Both sides' flush controls, as designed and with the fault, start idle
// with their flags low, their delay lines clear and the other side's flags
// not seen. Their flag, block, clear and follow must agree at every step.
module flush_fault_control #(
  parameter int MIN_RESET_EDGES = 16,
  parameter int WR_LATE_DELAY = 6,
  parameter int RD_LATE_DELAY = 6,
  parameter bit RD_NOT_SLOWER = 1'b0,
  parameter bit WR_NOT_SLOWER = 1'b0
) (
  input logic wr_clk,
  input logic rd_clk,
  input logic wr_port_rst_n,
  input logic rd_port_rst_n
);

  logic wr_rst_n;
  logic rd_rst_n;
  logic wr_hold;
  logic rd_hold;
  logic first;

  logic patched_wr_flush;
  logic patched_wr_late;
  logic patched_rd_late;
  logic fault_wr_late;
  logic fault_rd_late;
  logic patched_wr_block;
  logic patched_wr_clear;
  logic patched_wr_follow;
  logic patched_rd_flush;
  logic patched_rd_block;
  logic patched_rd_clear;
  logic patched_rd_follow;
  logic fault_wr_flush;
  logic fault_wr_block;
  logic fault_wr_clear;
  logic fault_wr_follow;
  logic fault_rd_flush;
  logic fault_rd_block;
  logic fault_rd_clear;
  logic fault_rd_follow;

  flush_fault_environment #(
    .MIN_RESET_EDGES(MIN_RESET_EDGES),
    .RD_NOT_SLOWER  (RD_NOT_SLOWER),
    .WR_NOT_SLOWER  (WR_NOT_SLOWER)
  ) u_environment (
    .wr_clk       (wr_clk),
    .rd_clk       (rd_clk),
    .wr_port_rst_n(wr_port_rst_n),
    .rd_port_rst_n(rd_port_rst_n),
    .wr_rst_n     (wr_rst_n),
    .rd_rst_n     (rd_rst_n),
    .wr_hold      (wr_hold),
    .rd_hold      (rd_hold),
    .first        (first)
  );

  cem_fifo_flush #(.LATE_DELAY(WR_LATE_DELAY)) patched_wr (
    .clk(wr_clk), .rst_n(wr_rst_n), .hold(wr_hold), .test_mode(1'b0),
    .peer_flush(patched_rd_flush), .peer_late(patched_rd_late),
    .flush(patched_wr_flush), .late(patched_wr_late), .block(patched_wr_block),
    .clear(patched_wr_clear), .follow(patched_wr_follow)
  );

  cem_fifo_flush #(.LATE_DELAY(RD_LATE_DELAY), .READER(1'b1)) patched_rd (
    .clk(rd_clk), .rst_n(rd_rst_n), .hold(rd_hold), .test_mode(1'b0),
    .peer_flush(patched_wr_flush), .peer_late(patched_wr_late),
    .flush(patched_rd_flush), .late(patched_rd_late), .block(patched_rd_block),
    .clear(patched_rd_clear), .follow(patched_rd_follow)
  );

  cem_fifo_flush_fault #(.LATE_DELAY(WR_LATE_DELAY)) fault_wr (
    .clk(wr_clk), .rst_n(wr_rst_n), .hold(wr_hold), .test_mode(1'b0),
    .peer_flush(fault_rd_flush), .peer_late(fault_rd_late),
    .flush(fault_wr_flush), .late(fault_wr_late), .block(fault_wr_block),
    .clear(fault_wr_clear), .follow(fault_wr_follow)
  );

  cem_fifo_flush_fault #(.LATE_DELAY(RD_LATE_DELAY), .READER(1'b1)) fault_rd (
    .clk(rd_clk), .rst_n(rd_rst_n), .hold(rd_hold), .test_mode(1'b0),
    .peer_flush(fault_wr_flush), .peer_late(fault_wr_late),
    .flush(fault_rd_flush), .late(fault_rd_late), .block(fault_rd_block),
    .clear(fault_rd_clear), .follow(fault_rd_follow)
  );

  always_comb begin
    if (first) begin
      assume (patched_wr.delay == '0 && !patched_wr.pending && !patched_wr.flush);
      assume (patched_wr.flush_history == '0 && !patched_wr.late && !patched_wr.late_meta && !patched_wr.late_seen);
      assume (patched_rd.delay == '0 && !patched_rd.pending && !patched_rd.flush);
      assume (patched_rd.flush_history == '0 && !patched_rd.late && !patched_rd.late_meta && !patched_rd.late_seen);
      assume (fault_wr.delay == '0 && !fault_wr.pending && !fault_wr.flush);
      assume (fault_wr.flush_history == '0 && !fault_wr.late && !fault_wr.late_meta && !fault_wr.late_seen);
      assume (fault_rd.delay == '0 && !fault_rd.pending && !fault_rd.flush);
      assume (fault_rd.flush_history == '0 && !fault_rd.late && !fault_rd.late_meta && !fault_rd.late_seen);
      assume (!patched_wr.u_peer_sync.meta && !patched_wr.u_peer_sync.q);
      assume (!patched_rd.u_peer_sync.meta && !patched_rd.u_peer_sync.q);
      assume (!fault_wr.u_peer_sync.meta && !fault_wr.u_peer_sync.q);
      assume (!fault_rd.u_peer_sync.meta && !fault_rd.u_peer_sync.q);
    end
    assert ({patched_wr_flush, patched_wr_block, patched_wr_clear, patched_wr_follow}
            == {fault_wr_flush, fault_wr_block, fault_wr_clear, fault_wr_follow});
    assert ({patched_rd_flush, patched_rd_block, patched_rd_clear, patched_rd_follow}
            == {fault_rd_flush, fault_rd_block, fault_rd_clear, fault_rd_follow});
  end

endmodule

// FIFOS
// The patched FIFO and the faulty one, idle and empty at the start with the
// same memory contents. The write valid is cleared by the write side's reset,
// as drive_valid_in and probe_write are in the top, and the data are free.
// The read outputs must agree at every step. Every data bit takes the same
// path, so one bit stands for the 36 or 37 of the top.
// With CONTROL_EQUAL set, the flush controls are taken to agree, which the
// flush_fault_control run proves under the same rules. The two FIFOs then
// differ nowhere, so their pointers and memories are asserted equal too.
module flush_fault_fifo #(
  parameter int WIDTH = 1,
  parameter int MIN_RESET_EDGES = 16,
  parameter bit CONTROL_EQUAL = 1'b1
) (
  input logic             wr_clk,
  input logic             rd_clk,
  input logic             wr_port_rst_n,
  input logic             rd_port_rst_n,
  input logic             wr_port_valid,
  input logic [WIDTH-1:0] wr_data
);

  logic wr_rst_n;
  logic rd_rst_n;
  logic wr_hold;
  logic rd_hold;
  logic first;
  logic wr_valid;
  logic patched_valid;
  logic fault_valid;
  logic [WIDTH-1:0] patched_data;
  logic [WIDTH-1:0] fault_data;

  flush_fault_environment #(.MIN_RESET_EDGES(MIN_RESET_EDGES)) u_environment (
    .wr_clk       (wr_clk),
    .rd_clk       (rd_clk),
    .wr_port_rst_n(wr_port_rst_n),
    .rd_port_rst_n(rd_port_rst_n),
    .wr_rst_n     (wr_rst_n),
    .rd_rst_n     (rd_rst_n),
    .wr_hold      (wr_hold),
    .rd_hold      (rd_hold),
    .first        (first)
  );

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n)
      wr_valid <= 1'b0;
    else
      wr_valid <= wr_port_valid;
  end

  // A word read after a full-length reset of each side shows that the rules
  // leave room for the case at hand.
  logic wr_reset_seen = 1'b0;
  logic rd_reset_seen = 1'b0;

  always_ff @(posedge wr_clk) begin
    if (u_environment.wr_low_edges == 5'(MIN_RESET_EDGES))
      wr_reset_seen <= 1'b1;
  end

  always_ff @(posedge rd_clk) begin
    if (u_environment.rd_low_edges == 5'(MIN_RESET_EDGES))
      rd_reset_seen <= 1'b1;
  end

  cem_async_fifo #(.DEPTH(16), .WIDTH(WIDTH)) patched (
    .test_mode(1'b0), .wr_clk(wr_clk), .wr_rst_n(wr_rst_n), .wr_hold(wr_hold), .wr_valid(wr_valid), .wr_data(wr_data),
    .rd_clk(rd_clk), .rd_rst_n(rd_rst_n), .rd_hold(rd_hold), .rd_valid(patched_valid), .rd_data(patched_data)
  );

  cem_async_fifo_fault #(.DEPTH(16), .WIDTH(WIDTH)) fault (
    .test_mode(1'b0), .wr_clk(wr_clk), .wr_rst_n(wr_rst_n), .wr_hold(wr_hold), .wr_valid(wr_valid), .wr_data(wr_data),
    .rd_clk(rd_clk), .rd_rst_n(rd_rst_n), .rd_hold(rd_hold), .rd_valid(fault_valid), .rd_data(fault_data)
  );

  always_comb begin
    if (first) begin
      assume (!wr_valid && !patched.rd_valid && !fault.rd_valid);
      assume (patched.u_wr_flush.delay == '0 && !patched.u_wr_flush.pending && !patched.u_wr_flush.flush);
      assume (patched.u_wr_flush.flush_history == '0 && !patched.u_wr_flush.late && !patched.u_wr_flush.late_meta && !patched.u_wr_flush.late_seen);
      assume (patched.u_rd_flush.delay == '0 && !patched.u_rd_flush.pending && !patched.u_rd_flush.flush);
      assume (patched.u_rd_flush.flush_history == '0 && !patched.u_rd_flush.late && !patched.u_rd_flush.late_meta && !patched.u_rd_flush.late_seen);
      assume (fault.u_wr_flush.delay == '0 && !fault.u_wr_flush.pending && !fault.u_wr_flush.flush);
      assume (fault.u_wr_flush.flush_history == '0 && !fault.u_wr_flush.late && !fault.u_wr_flush.late_meta && !fault.u_wr_flush.late_seen);
      assume (fault.u_rd_flush.delay == '0 && !fault.u_rd_flush.pending && !fault.u_rd_flush.flush);
      assume (fault.u_rd_flush.flush_history == '0 && !fault.u_rd_flush.late && !fault.u_rd_flush.late_meta && !fault.u_rd_flush.late_seen);
      assume (!patched.u_wr_flush.u_peer_sync.meta && !patched.u_wr_flush.u_peer_sync.q);
      assume (!patched.u_rd_flush.u_peer_sync.meta && !patched.u_rd_flush.u_peer_sync.q);
      assume (!fault.u_wr_flush.u_peer_sync.meta && !fault.u_wr_flush.u_peer_sync.q);
      assume (!fault.u_rd_flush.u_peer_sync.meta && !fault.u_rd_flush.u_peer_sync.q);
      assume (patched.wr_binary == '0 && patched.wr_gray == '0 && patched.rd_binary == '0 && patched.rd_gray == '0);
      assume (fault.wr_binary == '0 && fault.wr_gray == '0 && fault.rd_binary == '0 && fault.rd_gray == '0);
      assume (patched.u_wr_gray_sync.meta == '0 && patched.u_wr_gray_sync.q == '0);
      assume (patched.u_rd_gray_sync.meta == '0 && patched.u_rd_gray_sync.q == '0);
      assume (fault.u_wr_gray_sync.meta == '0 && fault.u_wr_gray_sync.q == '0);
      assume (fault.u_rd_gray_sync.meta == '0 && fault.u_rd_gray_sync.q == '0);
      assume (patched.rd_data == fault.rd_data);
      for (int i = 0; i < 16; i++)
        assume (patched.memory[i] == fault.memory[i]);
    end

    assert (patched_valid == fault_valid && patched_data == fault_data);
    cover (wr_reset_seen && rd_reset_seen && patched_valid);

    if (CONTROL_EQUAL) begin
      assume ({patched.wr_flush, patched.wr_block, patched.wr_clear, patched.wr_follow}
              == {fault.wr_flush, fault.wr_block, fault.wr_clear, fault.wr_follow});
      assume ({patched.rd_flush, patched.rd_block, patched.rd_clear, patched.rd_follow}
              == {fault.rd_flush, fault.rd_block, fault.rd_clear, fault.rd_follow});
      assert (patched.wr_binary == fault.wr_binary && patched.wr_gray == fault.wr_gray);
      assert (patched.rd_binary == fault.rd_binary && patched.rd_gray == fault.rd_gray);
      assert (patched.u_wr_gray_sync.meta == fault.u_wr_gray_sync.meta && patched.u_wr_gray_sync.q == fault.u_wr_gray_sync.q);
      assert (patched.u_rd_gray_sync.meta == fault.u_rd_gray_sync.meta && patched.u_rd_gray_sync.q == fault.u_rd_gray_sync.q);
      for (int i = 0; i < 16; i++)
        assert (patched.memory[i] == fault.memory[i]);
    end
  end

endmodule
