// Detuning accumulator over the 64 modes of each local cavity, with hold and snapshot registers.
module cem_detuning_acc
  import cem_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       read_valid,   // run update in M1
  input  logic [7:0]                                 read_address,
  input  logic [17:0]                                y_top,        // y[31:14] as captured, in M2
  input  logic                                       snapshot_load,
  output logic [LOCAL_CAVITIES*DETUNING_WIDTH-1:0]   detuning_snapshot
);

  logic                            valid;
  logic                            first_mode;
  logic                            last_mode;
  logic [1:0]                      cavity;
  logic                            sweep_complete;   // every read of the sweep so far was valid
  logic [DETUNING_WIDTH-1:0]       sum;
  logic [DETUNING_WIDTH-1:0]       sum_next;
  logic [DETUNING_WIDTH-1:0]       term;
  logic [DETUNING_WIDTH-1:0]       hold [LOCAL_CAVITIES];

  // MODE DECODE
  // Decoded in M1 so that M2 holds only the clear and the add.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
      first_mode <= 1'b0;
      last_mode <= 1'b0;
      cavity <= '0;
    end else begin
      valid <= read_valid;
      first_mode <= read_address[5:0] == '0;
      last_mode <= read_address[5:0] == 6'(MODES - 1);
      cavity <= read_address[7:6];
    end
  end

  assign term = {{(DETUNING_WIDTH-18){y_top[17]}}, y_top};
  assign sum_next = (first_mode ? '0 : sum) + term;

  // SUM AND HOLD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
      sweep_complete <= 1'b0;
      for (int l = 0; l < LOCAL_CAVITIES; l++) begin
        hold[l] <= '0;
      end
    end else begin
      if (!valid) begin
        sweep_complete <= 1'b0;
      end else if (first_mode) begin
        sweep_complete <= 1'b1;
      end
      if (valid) begin
        sum <= sum_next;
        if (last_mode && sweep_complete) begin
          hold[cavity] <= sum_next;
        end
      end
    end
  end

  // SNAPSHOT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detuning_snapshot <= '0;
    end else if (snapshot_load) begin
      for (int l = 0; l < LOCAL_CAVITIES; l++) begin
        detuning_snapshot[l*DETUNING_WIDTH +: DETUNING_WIDTH] <= hold[l];
      end
    end
  end

endmodule
