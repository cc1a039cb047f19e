// Two-port 256x32 SRAM, read on port A and written on port B.
module cem_sram_2p_256x32 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [7:0]  read_addr,
  output logic [31:0] rdata,
  input  logic        write_enable,
  input  logic [7:0]  write_addr,
  input  logic [31:0] wdata
);

  logic [31:0] unused_port_b_data;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (read_enable),
    .A_WEN       (1'b0),
    .A_REN       (read_enable),
    .A_ADDR      (read_addr),
    .A_DIN       (32'h0),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'h0),
    .A_BIST_DIN  (32'h0),
    .A_BIST_BM   (32'h0),
    .B_CLK       (clk),
    .B_MEN       (write_enable),
    .B_WEN       (write_enable),
    .B_REN       (1'b0),
    .B_ADDR      (write_addr),
    .B_DIN       (wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (unused_port_b_data),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'h0),
    .B_BIST_DIN  (32'h0),
    .B_BIST_BM   (32'h0)
  );

endmodule
