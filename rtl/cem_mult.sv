// Two-stage signed multiplier, split into two partial products that the second stage sums.
module cem_mult
  import cem_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           enable,
  input  logic signed [MULT_WIDTH-1:0]   multiplicand,
  input  logic signed [MULT_WIDTH-1:0]   multiplier,
  output logic signed [2*MULT_WIDTH-1:0] product
);

  localparam int LOW_WIDTH = (MULT_WIDTH + 1) / 2;
  localparam int HIGH_WIDTH = MULT_WIDTH - LOW_WIDTH;

  // OPERAND HALVES
  logic signed [LOW_WIDTH:0]              multiplier_low;   // unsigned low half with a zero sign bit
  logic signed [HIGH_WIDTH-1:0]           multiplier_high;
  logic signed [MULT_WIDTH+LOW_WIDTH-1:0] low_product;
  logic signed [MULT_WIDTH+HIGH_WIDTH-1:0] high_product;

  assign multiplier_low = {1'b0, multiplier[LOW_WIDTH-1:0]};
  assign multiplier_high = multiplier[MULT_WIDTH-1:LOW_WIDTH];
  assign low_product = multiplicand * multiplier_low;
  assign high_product = multiplicand * multiplier_high;

  // STAGE 1
  logic signed [MULT_WIDTH+LOW_WIDTH-1:0]  partial_low;
  logic signed [MULT_WIDTH+HIGH_WIDTH-1:0] partial_high;
  logic                                    partial_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_low <= '0;
      partial_high <= '0;
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= enable;
      if (enable) begin
        partial_low <= low_product;
        partial_high <= high_product;
      end
    end
  end

  // STAGE 2
  logic signed [2*MULT_WIDTH-1:0] low_extended;
  logic signed [2*MULT_WIDTH-1:0] high_shifted;

  assign low_extended = {{HIGH_WIDTH{partial_low[MULT_WIDTH+LOW_WIDTH-1]}}, partial_low};
  assign high_shifted = {partial_high, {LOW_WIDTH{1'b0}}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else if (partial_valid) begin
      product <= high_shifted + low_extended;
    end
  end

endmodule
