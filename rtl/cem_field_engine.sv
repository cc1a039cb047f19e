// Field engine: one complex envelope update per slot on two shared multipliers.
module cem_field_engine
  import cem_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,

  // Slot, as held in the partition input register (slot cycle 4)
  input  logic                                       slot_valid,
  input  logic [1:0]                                 slot_cavity,
  input  logic                                       slot_drive_new,
  input  logic [31:0]                                slot_drive_iq,

  input  logic [LOCAL_CAVITIES*DETUNING_WIDTH-1:0]   detuning_snapshot,
  input  logic                                       snapshot_load,
  output logic [LOCAL_CAVITIES*(MULT_WIDTH-1)-1:0]   power_snapshot,

  // Configuration access to DECAY, COUPLING, FIELD_I and FIELD_Q
  input  logic                                       config_write,
  input  logic [1:0]                                 config_cavity,
  input  logic [1:0]                                 config_select,
  input  logic [31:0]                                config_wdata,
  input  logic [1:0]                                 read_cavity,
  input  logic [1:0]                                 read_select,
  output logic [31:0]                                read_data,

  // Field result, loaded in slot cycle 10
  output logic                                       field_valid,
  output logic [1:0]                                 field_cavity,
  output logic [31:0]                                field_iq,
  output logic [DETUNING_WIDTH-1:0]                  field_detuning
);

  localparam int W = MULT_WIDTH;
  localparam int PRODUCT_WIDTH = 2 * W;
  localparam int SUM_WIDTH = 2 * W + 4;            // every sum below stays under 2^(2W+3)
  localparam int SCALED_WIDTH = SUM_WIDTH - SHIFT;
  localparam int PROBE_WIDTH = SUM_WIDTH - SHIFT - 16;
  localparam logic [SUM_WIDTH-1:0] PROBE_ROUNDING = SUM_WIDTH'(1) << (SHIFT + 15);

  // PER-CAVITY REGISTERS
  logic [W-2:0]             decay [LOCAL_CAVITIES];
  logic signed [W-1:0]      coupling [LOCAL_CAVITIES];
  logic [STATE_WIDTH-1:0]   field_i [LOCAL_CAVITIES];
  logic [STATE_WIDTH-1:0]   field_q [LOCAL_CAVITIES];
  logic [31:0]              drive [LOCAL_CAVITIES];
  logic [W-2:0]             power [LOCAL_CAVITIES];

  // SLOT PHASE
  // Bit k is set in slot cycle k. Slots of one partition are 16 cycles apart,
  // so one slot is in flight at a time.
  logic [13:5] slot_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_phase <= '0;
    end else begin
      slot_phase <= {slot_phase[12:5], slot_valid};
    end
  end

  // SLOT CYCLE 4 SELECTION
  logic [W-1:0]  detuning_high;
  logic [15:0]   drive_i_selected;
  logic [1:0]    cavity;

  assign detuning_high = detuning_snapshot[slot_cavity*DETUNING_WIDTH + DETUNING_WIDTH - W +: W];
  assign drive_i_selected = slot_drive_new ? slot_drive_iq[31:16] : drive[slot_cavity][31:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cavity <= '0;
    end else if (slot_valid) begin
      cavity <= slot_cavity;
    end
  end

  // CAVITY REGISTERS OF THE SLOT
  // The slot's cavity selects these from slot cycle 5 on, and configuration
  // reads use the same multiplexers, since they are accepted only while no
  // slot is in flight.
  logic [1:0]             register_index;
  logic [W-2:0]           decay_current;
  logic [STATE_WIDTH-1:0] vi;
  logic [STATE_WIDTH-1:0] vq;
  logic [15:0]            drive_q_current;

  assign register_index = (|slot_phase) ? cavity : read_cavity;
  assign decay_current = decay[register_index];
  assign vi = field_i[register_index];
  assign vq = field_q[register_index];
  assign drive_q_current = drive[register_index][15:0];

  // MULTIPLIER OPERANDS
  // Products in issue order: multiplier 0 takes Dw*Dw, Dw*VhQ, Dw*VhI, A*VhI
  // and VhI'^2; multiplier 1 takes b*DI, b*DQ, A*VhQ and VhQ'^2.
  logic signed [W-1:0] operand0_a;
  logic signed [W-1:0] operand0_b;
  logic signed [W-1:0] operand1_a;
  logic signed [W-1:0] operand1_b;
  logic signed [W-1:0] decay_total;
  logic [W-1:0]        decay_sum;
  logic [W-1:0]        vi_next_high;
  logic [W-1:0]        vq_next_high;
  logic signed [PRODUCT_WIDTH-1:0] product0;
  logic signed [PRODUCT_WIDTH-1:0] product1;

  // A = min(a + (Dw*Dw >> (W+4)), 2^(W-1) - 1)
  assign decay_sum = {1'b0, decay_current} + {5'b0, product0[PRODUCT_WIDTH-2:W+4]};
  assign decay_total = decay_sum[W-1] ? {1'b0, {(W-1){1'b1}}} : decay_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand0_a <= '0;
      operand0_b <= '0;
      operand1_a <= '0;
      operand1_b <= '0;
    end else begin
      if (slot_valid) begin
        operand0_a <= detuning_high;
        operand0_b <= detuning_high;
        operand1_a <= coupling[slot_cavity];
        operand1_b <= W'($signed(drive_i_selected));
      end
      if (slot_phase[5]) begin
        operand0_b <= vq[STATE_WIDTH-1 -: W];
        operand1_b <= W'($signed(drive_q_current));
      end
      if (slot_phase[6]) begin
        operand0_b <= vi[STATE_WIDTH-1 -: W];
      end
      if (slot_phase[7]) begin
        operand0_a <= decay_total;
        operand1_a <= decay_total;
        operand1_b <= vq[STATE_WIDTH-1 -: W];
      end
      if (slot_phase[10]) begin
        operand0_a <= vi_next_high;
        operand0_b <= vi_next_high;
        operand1_a <= vq_next_high;
        operand1_b <= vq_next_high;
      end
    end
  end

  cem_mult u_mult_0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (slot_phase[5] | slot_phase[6] | slot_phase[7] | slot_phase[8] | slot_phase[11]),
    .multiplicand (operand0_a),
    .multiplier   (operand0_b),
    .product      (product0)
  );

  cem_mult u_mult_1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (slot_phase[5] | slot_phase[6] | slot_phase[8] | slot_phase[11]),
    .multiplicand (operand1_a),
    .multiplier   (operand1_b),
    .product      (product1)
  );

  // FIELD SUMS
  // V is added above the shift, as (t + V * 2^F) >>> F equals V + (t >>> F).
  logic signed [SUM_WIDTH-1:0] product0_extended;
  logic signed [SUM_WIDTH-1:0] product1_extended;
  logic signed [SUM_WIDTH-1:0] vi_scaled;
  logic signed [SUM_WIDTH-1:0] vq_scaled;
  logic signed [SUM_WIDTH-1:0] sum_i;
  logic signed [SUM_WIDTH-1:0] sum_q;

  assign product0_extended = {{(SUM_WIDTH-PRODUCT_WIDTH){product0[PRODUCT_WIDTH-1]}}, product0};
  assign product1_extended = {{(SUM_WIDTH-PRODUCT_WIDTH){product1[PRODUCT_WIDTH-1]}}, product1};
  assign vi_scaled = {{(SUM_WIDTH-STATE_WIDTH-SHIFT){vi[STATE_WIDTH-1]}}, vi, {SHIFT{1'b0}}};
  assign vq_scaled = {{(SUM_WIDTH-STATE_WIDTH-SHIFT){vq[STATE_WIDTH-1]}}, vq, {SHIFT{1'b0}}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      if (slot_phase[7]) begin
        sum_i <= product1_extended + vi_scaled;
      end
      if (slot_phase[8]) begin
        sum_i <= sum_i - product0_extended;
        sum_q <= product1_extended + vq_scaled;
      end
      if (slot_phase[9]) begin
        sum_q <= sum_q + product0_extended;
      end
    end
  end

  // SLOT CYCLE 10 RESULT
  // The probe word rounds the unsaturated sum, which gives the same word as
  // rounding the saturated field.
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits below the shift only carry into the kept part.
  logic signed [SUM_WIDTH-1:0]    total_i;
  logic signed [SUM_WIDTH-1:0]    total_q;
  logic signed [SUM_WIDTH-1:0]    rounded_i;
  logic signed [SUM_WIDTH-1:0]    rounded_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [SCALED_WIDTH-1:0] vi_next;
  logic signed [SCALED_WIDTH-1:0] vq_next;
  logic signed [PROBE_WIDTH-1:0]  probe_i;
  logic signed [PROBE_WIDTH-1:0]  probe_q;
  logic [STATE_WIDTH-1:0]         vi_saturated;
  logic [STATE_WIDTH-1:0]         vq_saturated;
  logic [15:0]                    probe_i_saturated;
  logic [15:0]                    probe_q_saturated;

  assign total_i = sum_i - product0_extended;
  assign total_q = sum_q - product1_extended;
  assign rounded_i = sum_i - product0_extended + PROBE_ROUNDING;
  assign rounded_q = sum_q - product1_extended + PROBE_ROUNDING;
  assign vi_next = total_i[SUM_WIDTH-1:SHIFT];
  assign vq_next = total_q[SUM_WIDTH-1:SHIFT];
  assign probe_i = rounded_i[SUM_WIDTH-1:SHIFT+16];
  assign probe_q = rounded_q[SUM_WIDTH-1:SHIFT+16];

  always_comb begin
    if (vi_next[SCALED_WIDTH-1:STATE_WIDTH-1] == '0 || vi_next[SCALED_WIDTH-1:STATE_WIDTH-1] == '1) begin
      vi_saturated = vi_next[STATE_WIDTH-1:0];
    end else begin
      vi_saturated = {vi_next[SCALED_WIDTH-1], {(STATE_WIDTH-1){~vi_next[SCALED_WIDTH-1]}}};
    end
    if (vq_next[SCALED_WIDTH-1:STATE_WIDTH-1] == '0 || vq_next[SCALED_WIDTH-1:STATE_WIDTH-1] == '1) begin
      vq_saturated = vq_next[STATE_WIDTH-1:0];
    end else begin
      vq_saturated = {vq_next[SCALED_WIDTH-1], {(STATE_WIDTH-1){~vq_next[SCALED_WIDTH-1]}}};
    end
    if (probe_i[PROBE_WIDTH-1:15] == '0 || probe_i[PROBE_WIDTH-1:15] == '1) begin
      probe_i_saturated = probe_i[15:0];
    end else begin
      probe_i_saturated = {probe_i[PROBE_WIDTH-1], {15{~probe_i[PROBE_WIDTH-1]}}};
    end
    if (probe_q[PROBE_WIDTH-1:15] == '0 || probe_q[PROBE_WIDTH-1:15] == '1) begin
      probe_q_saturated = probe_q[15:0];
    end else begin
      probe_q_saturated = {probe_q[PROBE_WIDTH-1], {15{~probe_q[PROBE_WIDTH-1]}}};
    end
  end

  assign vi_next_high = vi_saturated[STATE_WIDTH-1 -: W];
  assign vq_next_high = vq_saturated[STATE_WIDTH-1 -: W];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_valid <= 1'b0;
      field_cavity <= '0;
      field_iq <= '0;
      field_detuning <= '0;
    end else begin
      field_valid <= slot_phase[10];
      if (slot_phase[10]) begin
        field_cavity <= cavity;
        field_iq <= {probe_i_saturated, probe_q_saturated};
        field_detuning <= detuning_snapshot[cavity*DETUNING_WIDTH +: DETUNING_WIDTH];
      end
    end
  end

  // POWER, SLOT CYCLE 13
  logic [PRODUCT_WIDTH-1:0] power_sum;
  logic [W-2:0]             power_saturated;

  assign power_sum = product0 + product1;
  assign power_saturated = power_sum[PRODUCT_WIDTH-1] ? '1 : power_sum[PRODUCT_WIDTH-2:W];

  // CAVITY STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < LOCAL_CAVITIES; l++) begin
        decay[l] <= '0;
        coupling[l] <= '0;
        field_i[l] <= '0;
        field_q[l] <= '0;
        drive[l] <= '0;
        power[l] <= '0;
      end
    end else begin
      if (config_write) begin
        case (config_select)
          2'd0: decay[config_cavity] <= config_wdata[W-2:0];
          2'd1: coupling[config_cavity] <= config_wdata[W-1:0];
          2'd2: field_i[config_cavity] <= config_wdata;
          default: field_q[config_cavity] <= config_wdata;
        endcase
      end
      if (slot_valid && slot_drive_new) begin
        drive[slot_cavity] <= slot_drive_iq;
      end
      if (slot_phase[10]) begin
        field_i[cavity] <= vi_saturated;
        field_q[cavity] <= vq_saturated;
      end
      if (slot_phase[13]) begin
        power[cavity] <= power_saturated;
      end
    end
  end

  // POWER SNAPSHOT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_snapshot <= '0;
    end else if (snapshot_load) begin
      for (int l = 0; l < LOCAL_CAVITIES; l++) begin
        power_snapshot[l*(W-1) +: (W-1)] <= power[l];
      end
    end
  end

  // CONFIGURATION READ
  always_comb begin
    case (read_select)
      2'd0: read_data = 32'(decay_current);
      2'd1: read_data = 32'(coupling[read_cavity]);
      2'd2: read_data = vi;
      default: read_data = vq;
    endcase
  end

endmodule
