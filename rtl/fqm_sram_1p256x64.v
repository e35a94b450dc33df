// Single-port 256x64 flow-table bank.
// The four banks share one data register, which changes in cycles without a
// write, so each bank's data pins are held low except at its own writes: the
// macro reads them only when MEN and WEN are both high.
module fqm_sram_1p256x64 (
  input  wire        clk,
  input  wire        men,
  input  wire        wen,
  input  wire        ren,
  input  wire [7:0]  addr,
  input  wire [63:0] din,
  input  wire [63:0] bm,
  output wire [63:0] dout,
  input  wire        bist_en,
  input  wire        bist_men,
  input  wire        bist_wen,
  input  wire        bist_ren,
  input  wire [7:0]  bist_addr,
  input  wire [63:0] bist_din,
  input  wire [63:0] bist_bm
);

  wire [63:0] write_din = din & {64{men & wen}};

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (write_din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

endmodule
