// Drive table holding the newest word of each cavity with its new flag.
module cem_drive_table (
  input  logic        clk,
  input  logic        rst_n,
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

  logic [31:0] drive [16];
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

  always_ff @(posedge clk) begin
    if (word_valid)
      drive[word_cavity] <= word_iq;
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
