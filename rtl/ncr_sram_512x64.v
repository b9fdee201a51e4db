// Single-port 512x64 SRAM with a per-bit write mask.
module ncr_sram_512x64 (
  input  wire        clk,
  input  wire        test_mode,
  input  wire        enable,
  input  wire        write,
  input  wire [8:0]  address,
  input  wire [63:0] write_data,
  input  wire [63:0] write_mask,
  output wire [63:0] read_data
);

  // The macro is disabled in test mode, so that scan shift never reads or writes it
  wire macro_enable = enable & ~test_mode;

  // BIST port unused; A_DLY tied high as the datasheet recommends
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
