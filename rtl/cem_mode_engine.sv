// Mode engine pipeline from the SRAM capture (M1) to the port B write (M7).
module cem_mode_engine
  import cem_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // M0 sweep
  input  logic                              sweep_valid,
  input  logic                              sweep_clear,
  input  logic [7:0]                        sweep_address,

  // SRAM read data at the pins
  input  logic [STATE_WIDTH-1:0]            state_x_rdata,
  input  logic [STATE_WIDTH-1:0]            state_y_rdata,
  input  logic [63:0]                       coef_rdata,

  input  logic [15:0]                       noise_sample,     // sample for the update in M2
  input  logic [LOCAL_CAVITIES*(MULT_WIDTH-1)-1:0] power_snapshot,

  // M1 capture registers, shared with configuration reads
  output logic [STATE_WIDTH-1:0]            capture_x,
  output logic [STATE_WIDTH-1:0]            capture_y,
  output logic [63:0]                       capture_coef,
  output logic                              read_valid,
  output logic [7:0]                        read_address,

  // M7 write through port B
  output logic                              write_enable,
  output logic [7:0]                        write_address,
  output logic [STATE_WIDTH-1:0]            write_x,
  output logic [STATE_WIDTH-1:0]            write_y,

  output logic                              run_busy,
  output logic                              clear_busy
);

  localparam int W = MULT_WIDTH;
  localparam int PRODUCT_WIDTH = 2 * W;
  localparam int SUM_WIDTH = 2 * W + 4;            // every sum below stays under 2^(2W+3)
  localparam int SCALED_WIDTH = SUM_WIDTH - SHIFT;

  // CONTROL PIPELINE
  // Bit k of each stage vector is loaded at the end of Mk, so stage 6 is
  // the write cycle M7.
  logic [6:0] valid_stage;
  logic [6:0] clear_stage;
  logic [6:0] busy_stage;
  logic [7:0] address_stage [7];

  assign busy_stage = valid_stage | clear_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
      clear_stage <= '0;
      for (int stage = 0; stage < 7; stage++) begin
        address_stage[stage] <= '0;
      end
    end else begin
      valid_stage <= {valid_stage[5:0], sweep_valid};
      clear_stage <= {clear_stage[5:0], sweep_clear};
      if (sweep_valid || sweep_clear) begin
        address_stage[0] <= sweep_address;
      end
      for (int stage = 1; stage < 7; stage++) begin
        if (busy_stage[stage-1]) begin
          address_stage[stage] <= address_stage[stage-1];
        end
      end
    end
  end

  assign run_busy = |valid_stage;
  assign clear_busy = |clear_stage;

  // M1 CAPTURE
  // Loaded every cycle with no logic in front, because the SRAM data arrives
  // late in the cycle. Only valid stages read these registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_x <= '0;
      capture_y <= '0;
      capture_coef <= '0;
    end else begin
      capture_x <= state_x_rdata;
      capture_y <= state_y_rdata;
      capture_coef <= coef_rdata;
    end
  end

  assign read_valid = valid_stage[0];
  assign read_address = address_stage[0];

  // M2 TRANSPORT
  logic signed [W-1:0]             cos_m2;
  logic signed [W-1:0]             sin_m2;
  logic signed [W-1:0]             gain_m2;
  logic [3:0]                      noise_shift_m2;
  logic signed [15:0]              noise_m2;
  logic signed [STATE_WIDTH-1:0]   x_m2;
  logic signed [STATE_WIDTH-1:0]   y_m2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cos_m2 <= '0;
      sin_m2 <= '0;
      gain_m2 <= '0;
      noise_shift_m2 <= '0;
      noise_m2 <= '0;
      x_m2 <= '0;
      y_m2 <= '0;
    end else if (valid_stage[1]) begin
      cos_m2 <= capture_coef[W-1:0];
      sin_m2 <= capture_coef[2*W-1:W];
      gain_m2 <= capture_coef[3*W-1:2*W];
      noise_shift_m2 <= capture_coef[63:60];
      noise_m2 <= noise_sample;
      x_m2 <= capture_x;
      y_m2 <= capture_y;
    end
  end

  // M3 AND M4 PRODUCTS
  logic signed [W-1:0] x_high;
  logic signed [W-1:0] y_high;
  logic [3:0]          power_select_m2;    // local cavity, one-hot
  logic [W-2:0]        power;
  logic signed [W-1:0] power_operand;

  assign x_high = x_m2[STATE_WIDTH-1:STATE_WIDTH-W];
  assign y_high = y_m2[STATE_WIDTH-1:STATE_WIDTH-W];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_select_m2 <= '0;
    end else if (valid_stage[1]) begin
      power_select_m2 <= 4'b0001 << address_stage[1][7:6];
    end
  end

  // Power snapshot of the local cavity, read in M3 so that every update of a
  // frame falls between two snapshots.
  always_comb begin
    power = '0;
    for (int l = 0; l < LOCAL_CAVITIES; l++) begin
      power = power | ({(W-1){power_select_m2[l]}} & power_snapshot[l*(W-1) +: (W-1)]);
    end
  end

  assign power_operand = {1'b0, power};

  logic signed [PRODUCT_WIDTH-1:0] cos_x;
  logic signed [PRODUCT_WIDTH-1:0] sin_y;
  logic signed [PRODUCT_WIDTH-1:0] gain_power;
  logic signed [PRODUCT_WIDTH-1:0] sin_x;
  logic signed [PRODUCT_WIDTH-1:0] cos_y;

  cem_mult u_mult_cos_x (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (valid_stage[2]),
    .multiplicand (cos_m2),
    .multiplier   (x_high),
    .product      (cos_x)
  );

  cem_mult u_mult_sin_y (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (valid_stage[2]),
    .multiplicand (sin_m2),
    .multiplier   (y_high),
    .product      (sin_y)
  );

  cem_mult u_mult_gain_power (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (valid_stage[2]),
    .multiplicand (gain_m2),
    .multiplier   (power_operand),
    .product      (gain_power)
  );

  cem_mult u_mult_sin_x (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (valid_stage[2]),
    .multiplicand (sin_m2),
    .multiplier   (x_high),
    .product      (sin_x)
  );

  cem_mult u_mult_cos_y (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (valid_stage[2]),
    .multiplicand (cos_m2),
    .multiplier   (y_high),
    .product      (cos_y)
  );

  // M3 NOISE SHIFT
  logic signed [STATE_WIDTH-1:0] noise_extended;
  logic signed [STATE_WIDTH-1:0] noise_m3;
  logic signed [STATE_WIDTH-1:0] x_m3;
  logic signed [STATE_WIDTH-1:0] y_m3;

  assign noise_extended = {{(STATE_WIDTH-16){noise_m2[15]}}, noise_m2};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_m3 <= '0;
      x_m3 <= '0;
      y_m3 <= '0;
    end else if (valid_stage[2]) begin
      noise_m3 <= noise_extended << noise_shift_m2;
      x_m3 <= x_m2;
      y_m3 <= y_m2;
    end
  end

  // M4 NOISE ADD
  logic signed [STATE_WIDTH:0]   x_noise_m4;
  logic signed [STATE_WIDTH-1:0] y_m4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_noise_m4 <= '0;
      y_m4 <= '0;
    end else if (valid_stage[3]) begin
      x_noise_m4 <= {x_m3[STATE_WIDTH-1], x_m3} + {noise_m3[STATE_WIDTH-1], noise_m3};
      y_m4 <= y_m3;
    end
  end

  // M5 PARTIAL SUMS
  // The state is added above the shift: (u + x * 2^S) >>> S equals
  // x + (u >>> S) exactly, so one rounding point remains.
  logic signed [SUM_WIDTH-1:0]   rotation_x_m5;
  logic signed [SUM_WIDTH-1:0]   drive_x_m5;
  logic signed [SUM_WIDTH-1:0]   rotation_y_m5;
  logic signed [STATE_WIDTH-1:0] y_m5;

  logic signed [SUM_WIDTH-1:0] cos_x_extended;
  logic signed [SUM_WIDTH-1:0] sin_y_extended;
  logic signed [SUM_WIDTH-1:0] gain_power_extended;
  logic signed [SUM_WIDTH-1:0] sin_x_extended;
  logic signed [SUM_WIDTH-1:0] cos_y_extended;
  logic signed [SUM_WIDTH-1:0] x_noise_scaled;

  assign cos_x_extended = {{(SUM_WIDTH-PRODUCT_WIDTH){cos_x[PRODUCT_WIDTH-1]}}, cos_x};
  assign sin_y_extended = {{(SUM_WIDTH-PRODUCT_WIDTH){sin_y[PRODUCT_WIDTH-1]}}, sin_y};
  assign gain_power_extended = {{(SUM_WIDTH-PRODUCT_WIDTH){gain_power[PRODUCT_WIDTH-1]}}, gain_power};
  assign sin_x_extended = {{(SUM_WIDTH-PRODUCT_WIDTH){sin_x[PRODUCT_WIDTH-1]}}, sin_x};
  assign cos_y_extended = {{(SUM_WIDTH-PRODUCT_WIDTH){cos_y[PRODUCT_WIDTH-1]}}, cos_y};
  assign x_noise_scaled = {x_noise_m4[SUM_WIDTH-SHIFT-1:0], {SHIFT{1'b0}}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation_x_m5 <= '0;
      drive_x_m5 <= '0;
      rotation_y_m5 <= '0;
      y_m5 <= '0;
    end else if (valid_stage[4]) begin
      rotation_x_m5 <= cos_x_extended - sin_y_extended;
      drive_x_m5 <= gain_power_extended + x_noise_scaled;
      rotation_y_m5 <= sin_x_extended + cos_y_extended;
      y_m5 <= y_m4;
    end
  end

  // M6 STATE SUMS AND SATURATION
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits below the shift only carry into the kept part.
  logic signed [SUM_WIDTH-1:0]    x_sum;
  logic signed [SUM_WIDTH-1:0]    y_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [SUM_WIDTH-1:0]    y_scaled;
  logic signed [SCALED_WIDTH-1:0] x_next;
  logic signed [SCALED_WIDTH-1:0] y_next;
  logic [STATE_WIDTH-1:0]         x_saturated;
  logic [STATE_WIDTH-1:0]         y_saturated;

  assign y_scaled = {{(SUM_WIDTH-STATE_WIDTH-SHIFT){y_m5[STATE_WIDTH-1]}}, y_m5, {SHIFT{1'b0}}};
  assign x_sum = rotation_x_m5 + drive_x_m5;
  assign y_sum = rotation_y_m5 + y_scaled;
  assign x_next = x_sum[SUM_WIDTH-1:SHIFT];
  assign y_next = y_sum[SUM_WIDTH-1:SHIFT];

  always_comb begin
    if (x_next[SCALED_WIDTH-1:STATE_WIDTH-1] == '0 || x_next[SCALED_WIDTH-1:STATE_WIDTH-1] == '1) begin
      x_saturated = x_next[STATE_WIDTH-1:0];
    end else begin
      x_saturated = {x_next[SCALED_WIDTH-1], {(STATE_WIDTH-1){~x_next[SCALED_WIDTH-1]}}};
    end
    if (y_next[SCALED_WIDTH-1:STATE_WIDTH-1] == '0 || y_next[SCALED_WIDTH-1:STATE_WIDTH-1] == '1) begin
      y_saturated = y_next[STATE_WIDTH-1:0];
    end else begin
      y_saturated = {y_next[SCALED_WIDTH-1], {(STATE_WIDTH-1){~y_next[SCALED_WIDTH-1]}}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_x <= '0;
      write_y <= '0;
    end else if (clear_stage[5]) begin
      write_x <= '0;
      write_y <= '0;
    end else if (valid_stage[5]) begin
      write_x <= x_saturated;
      write_y <= y_saturated;
    end
  end

  assign write_enable = valid_stage[6] | clear_stage[6];
  assign write_address = address_stage[6];

endmodule
