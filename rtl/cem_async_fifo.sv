// Dual-clock FIFO in flops with Gray-coded pointers.
module cem_async_fifo #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 36,
  // Each word of the memory gets a clock gate that opens only for its write
  parameter bit GATED = 1'b0,
  // Cycles of its own flush before a side's late flag rises, more than three
  // cycles of the other side's clock
  parameter int WR_LATE_DELAY = 6,
  parameter int RD_LATE_DELAY = 6
) (
  input  logic             test_mode,   // opens the memory's clock gates
  // WRITE SIDE
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_hold,     // write-side reset, synchronous level
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  // READ SIDE
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_hold,     // read-side reset, synchronous level
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data
);

  localparam int ADDR_WIDTH = $clog2(DEPTH);
  localparam int POINTER_WIDTH = ADDR_WIDTH + 1;

  // Packed, so that each word is plain registers, also when words load on
  // clocks of their own
  logic [DEPTH-1:0][WIDTH-1:0] memory;

  logic wr_flush;
  logic wr_late;
  logic wr_block;
  logic wr_clear;
  logic wr_follow;
  logic wr_accept;
  logic wr_full;
  logic [POINTER_WIDTH-1:0] wr_binary;
  logic [POINTER_WIDTH-1:0] wr_binary_next;
  logic [POINTER_WIDTH-1:0] wr_gray;
  logic [POINTER_WIDTH-1:0] wr_gray_seen;   // in the read domain

  logic rd_flush;
  logic rd_late;
  logic rd_block;
  logic rd_clear;
  logic rd_follow;
  logic rd_take;
  logic rd_empty;
  logic [POINTER_WIDTH-1:0] rd_binary;
  logic [POINTER_WIDTH-1:0] rd_binary_next;
  logic [POINTER_WIDTH-1:0] rd_gray;
  logic [POINTER_WIDTH-1:0] rd_gray_seen;   // in the write domain
  logic [POINTER_WIDTH-1:0] rd_binary_seen;
  logic [POINTER_WIDTH-1:0] wr_binary_seen;
  logic [POINTER_WIDTH-1:0] rd_count;

  // FLUSH ON A RESET OF EITHER SIDE
  cem_fifo_flush #(.LATE_DELAY(WR_LATE_DELAY)) u_wr_flush (
    .clk       (wr_clk),
    .rst_n     (wr_rst_n),
    .hold      (wr_hold),
    .test_mode (test_mode),
    .peer_flush(rd_flush),
    .peer_late (rd_late),
    .flush     (wr_flush),
    .late      (wr_late),
    .block     (wr_block),
    .clear     (wr_clear),
    .follow    (wr_follow)
  );

  // The read side also stands still on the other side's late flag, so that
  // it reads nothing that a flush during a stop of its clock removed.
  cem_fifo_flush #(.LATE_DELAY(RD_LATE_DELAY), .READER(1'b1)) u_rd_flush (
    .clk       (rd_clk),
    .rst_n     (rd_rst_n),
    .hold      (rd_hold),
    .test_mode (test_mode),
    .peer_flush(wr_flush),
    .peer_late (wr_late),
    .flush     (rd_flush),
    .late      (rd_late),
    .block     (rd_block),
    .clear     (rd_clear),
    .follow    (rd_follow)
  );

  // POINTER SYNCHRONIZERS
  cem_sync #(.WIDTH(POINTER_WIDTH)) u_rd_gray_sync (
    .clk  (wr_clk),
    .rst_n(1'b1),
    .d    (rd_gray),
    .q    (rd_gray_seen)
  );

  cem_sync #(.WIDTH(POINTER_WIDTH)) u_wr_gray_sync (
    .clk  (rd_clk),
    .rst_n(1'b1),
    .d    (wr_gray),
    .q    (wr_gray_seen)
  );

  // Binary values of the other side's pointers
  always_comb begin
    for (int bit_index = 0; bit_index < POINTER_WIDTH; bit_index++) begin
      rd_binary_seen[bit_index] = ^(rd_gray_seen >> bit_index);
      wr_binary_seen[bit_index] = ^(wr_gray_seen >> bit_index);
    end
  end

  // WRITE
  assign wr_full = wr_gray == {~rd_gray_seen[POINTER_WIDTH-1 -: 2], rd_gray_seen[POINTER_WIDTH-3:0]};
  assign wr_accept = wr_valid & ~wr_full & ~wr_block;
  assign wr_binary_next = wr_binary + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (wr_follow) begin
      wr_binary <= rd_binary_seen;
      wr_gray <= rd_gray_seen;
    end else if (wr_accept) begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // A word loads only in the cycle that writes it. Gated, its clock runs
  // only then, so an idle FIFO's memory takes no clock; the gate opens on
  // the same condition as the enable that it replaces.
  if (GATED) begin : g_gated
    for (genvar word = 0; word < DEPTH; word++) begin : g_word
      logic word_clk;

      cem_clock_gate u_gate (
        .clk        (wr_clk),
        .enable     (wr_accept && wr_binary[ADDR_WIDTH-1:0] == ADDR_WIDTH'(word)),
        .test_enable(test_mode),
        .gated_clk  (word_clk)
      );

      always_ff @(posedge word_clk) begin
        memory[word] <= wr_data;
      end
    end
  end else begin : g_plain
    always_ff @(posedge wr_clk) begin
      if (wr_accept)
        memory[wr_binary[ADDR_WIDTH-1:0]] <= wr_data;
    end
  end

  // READ
  // A count above DEPTH can only follow a side that moved before it saw the
  // other's flush, and is read as empty rather than as a full lap of stale
  // words.
  assign rd_count = wr_binary_seen - rd_binary;
  assign rd_empty = rd_count == '0 || rd_count > POINTER_WIDTH'(DEPTH);
  assign rd_take = ~rd_empty & ~rd_block;
  assign rd_binary_next = rd_binary + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (rd_follow) begin
      rd_binary <= wr_binary_seen;
      rd_gray <= wr_gray_seen;
    end else if (rd_take) begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_valid <= 1'b0;
      rd_data <= '0;
    end else begin
      rd_valid <= rd_take;
      if (rd_take)
        rd_data <= memory[rd_binary[ADDR_WIDTH-1:0]];
    end
  end

endmodule
