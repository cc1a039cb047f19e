// Drive table holding the newest word of each cavity with its new flag.
module cem_drive_table #(
  // Each cavity's word gets a clock gate that opens only for its write
  parameter bit GATED = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,     // opens the table's clock gates
  // WORDS FROM THE DRIVE FIFO
  input  logic        word_valid,
  input  logic [3:0]  word_cavity,
  input  logic [31:0] word_iq,
  output logic        overrun,
  // SLOT READ
  input  logic        read,
  input  logic [3:0]  read_cavity,
  output logic        slot_valid,
  output logic [3:0]  slot_cavity,
  output logic        slot_new,
  output logic [31:0] slot_iq
);

  // Packed, so that each word is plain registers, also when words load on
  // clocks of their own
  logic [15:0][31:0] drive;
  logic [15:0] fresh;

  // TABLE
  // A word that arrives in its cavity's slot cycle is kept for the next slot,
  // so the write sets the flag after the read has cleared it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= '0;
    end else begin
      for (int cavity = 0; cavity < 16; cavity++) begin
        if (word_valid && word_cavity == 4'(cavity))
          fresh[cavity] <= 1'b1;
        else if (read && read_cavity == 4'(cavity))
          fresh[cavity] <= 1'b0;
      end
    end
  end

  // A word loads only in the cycle that writes it. Gated, its clock runs
  // only then; the gate opens on the same condition as the enable that it
  // replaces.
  if (GATED) begin : g_gated
    for (genvar cavity = 0; cavity < 16; cavity++) begin : g_cavity
      logic cavity_clk;

      cem_clock_gate u_gate (
        .clk        (clk),
        .enable     (word_valid && word_cavity == 4'(cavity)),
        .test_enable(test_mode),
        .gated_clk  (cavity_clk)
      );

      always_ff @(posedge cavity_clk) begin
        drive[cavity] <= word_iq;
      end
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      if (word_valid)
        drive[word_cavity] <= word_iq;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      overrun <= 1'b0;
    else
      overrun <= word_valid && fresh[word_cavity] && !(read && read_cavity == word_cavity);
  end

  // SLOT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      slot_valid <= 1'b0;
    else
      slot_valid <= read;
  end

  always_ff @(posedge clk) begin
    slot_cavity <= read_cavity;
    slot_new <= fresh[read_cavity];
    slot_iq <= drive[read_cavity];
  end

endmodule
