// Wrapper of the kit's single-port 512x64 SRAM with its BIST port.
module asyut_sram_512x64 (
  input  logic clk,
  input  logic enable,
  input  logic write,
  input  logic read,
  input  logic [8:0] addr,
  input  logic [63:0] wdata,
  input  logic [63:0] mask,
  output logic [63:0] rdata,
  input  logic bist_enable,
  input  logic bist_memory_enable,
  input  logic bist_write,
  input  logic bist_read,
  input  logic [8:0] bist_addr,
  input  logic [63:0] bist_wdata,
  input  logic [63:0] bist_mask
);

  // The BIST clock shares the functional clock net, and the read delay select is held high.
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(enable),
    .A_WEN(write),
    .A_REN(read),
    .A_ADDR(addr),
    .A_DIN(wdata),
    .A_DLY(1'b1),
    .A_DOUT(rdata),
    .A_BM(mask),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_enable),
    .A_BIST_MEN(bist_memory_enable),
    .A_BIST_WEN(bist_write),
    .A_BIST_REN(bist_read),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_wdata),
    .A_BIST_BM(bist_mask)
  );

endmodule
