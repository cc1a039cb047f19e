// Xorshift noise generator whose sample is the sum of four 16-bit variates.
module cem_noise_gen #(
  parameter logic [63:0] RESET_SEED = 64'h9E37_79B9_7F4A_7C15
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        step,
  input  logic        load,
  input  logic [63:0] seed,
  output logic [15:0] sample
);

  logic [63:0] state;
  logic [63:0] shifted_left;
  logic [63:0] shifted_right;
  logic [63:0] state_next;
  logic [16:0] low_pair;
  logic [16:0] high_pair;
  logic [17:0] sum;

  // XORSHIFT STEP
  assign shifted_left = state ^ (state << 13);
  assign shifted_right = shifted_left ^ (shifted_left >> 7);
  assign state_next = shifted_right ^ (shifted_right << 17);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      state <= RESET_SEED;
    else if (load)
      state <= seed;
    else if (step)
      state <= state_next;
  end

  // SAMPLE, TWO STAGES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_pair <= '0;
      high_pair <= '0;
      sample <= '0;
    end else begin
      low_pair <= 17'($signed(state[15:0])) + 17'($signed(state[31:16]));
      high_pair <= 17'($signed(state[47:32])) + 17'($signed(state[63:48]));
      sample <= sum[17:2];
    end
  end

  assign sum = 18'($signed(low_pair)) + 18'($signed(high_pair));

endmodule
