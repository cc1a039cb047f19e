// Partition capture registers, cryomodule vector sums and the probe FIFO write.
module cem_probe_collector (
  input  logic              clk,
  input  logic              rst_n,
  // PARTITION OUTPUTS
  input  logic [3:0]        field_valid,
  input  logic [3:0][1:0]   field_cavity,
  input  logic [3:0][31:0]  field_iq,
  input  logic [3:0][23:0]  field_detuning,
  input  logic [3:0]        cfg_rvalid,
  input  logic [3:0][31:0]  cfg_rdata,
  input  logic [3:0]        cfg_error,
  // CONFIGURATION RESPONSES
  output logic [3:0]        response_valid,
  output logic [3:0][31:0]  response_rdata,
  output logic [3:0]        response_error,
  // CAVITY WORD, FOR THE CAPTURE UNIT
  output logic              word_valid,
  output logic [3:0]        word_cavity,
  output logic [31:0]       word_iq,
  output logic [23:0]       word_detuning,
  // PROBE FIFO WRITE
  output logic              probe_write,
  output logic [4:0]        probe_write_cavity,
  output logic [31:0]       probe_write_iq
);

  logic [3:0]       captured_valid;
  logic [3:0][1:0]  captured_cavity;
  logic [3:0][31:0] captured_iq;
  logic [3:0][23:0] captured_detuning;
  logic             selected_valid;
  logic [3:0]       selected_cavity;
  logic [31:0]      selected_iq;
  logic [23:0]      selected_detuning;
  logic             module_last;
  logic [18:0]      sum_i;
  logic [18:0]      sum_q;
  logic [18:0]      next_sum_i;
  logic [18:0]      next_sum_q;
  logic             total_valid;
  logic             total_module;
  logic [15:0]      total_i;
  logic [15:0]      total_q;

  // CAPTURE REGISTERS
  // Every register here feeds the probe FIFO's write or the register
  // responses, which other domains sample, so the core reset clears them on
  // an edge rather than at the instant it asserts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captured_valid <= '0;
      response_valid <= '0;
    end else begin
      captured_valid <= field_valid;
      response_valid <= cfg_rvalid;
    end
  end

  // Data registers load every cycle and are read only with their valid.
  always_ff @(posedge clk) begin
    captured_cavity <= field_cavity;
    captured_iq <= field_iq;
    captured_detuning <= field_detuning;
    response_rdata <= cfg_rdata;
    response_error <= cfg_error;
  end

  // PARTITION SELECT
  // Slots are 16 cycles apart, so at most one partition has a result.
  always_comb begin
    selected_valid = |captured_valid;
    selected_cavity = '0;
    selected_iq = '0;
    selected_detuning = '0;
    for (int part = 0; part < 4; part++) begin
      if (captured_valid[part]) begin
        selected_cavity = {2'(part), captured_cavity[part]};
        selected_iq = captured_iq[part];
        selected_detuning = captured_detuning[part];
      end
    end
  end

  // CAVITY WORD
  always_ff @(posedge clk) begin
    if (!rst_n)
      word_valid <= 1'b0;
    else
      word_valid <= selected_valid;
  end

  always_ff @(posedge clk) begin
    word_cavity <= selected_cavity;
    word_iq <= selected_iq;
    word_detuning <= selected_detuning;
    module_last <= selected_cavity[2:0] == 3'd7;
  end

  // VECTOR SUMS
  // The sum of cryomodule m is formed while its last cavity's word is
  // written, and follows it into the FIFO one cycle later. The accumulator
  // restarts after the last cavity, so no select sits in front of the adder.
  assign next_sum_i = sum_i + 19'($signed(word_iq[31:16]));
  assign next_sum_q = sum_q + 19'($signed(word_iq[15:0]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
      total_valid <= 1'b0;
    end else begin
      if (word_valid && module_last) begin
        sum_i <= '0;
        sum_q <= '0;
      end else if (word_valid) begin
        sum_i <= next_sum_i;
        sum_q <= next_sum_q;
      end
      total_valid <= word_valid && module_last;
    end
  end

  always_ff @(posedge clk) begin
    total_module <= word_cavity[3];
    total_i <= next_sum_i[18:3];
    total_q <= next_sum_q[18:3];
  end

  // PROBE FIFO WRITE
  assign probe_write = word_valid | total_valid;
  assign probe_write_cavity = word_valid ? {1'b0, word_cavity} : {4'b1000, total_module};
  assign probe_write_iq = word_valid ? word_iq : {total_i, total_q};

endmodule
