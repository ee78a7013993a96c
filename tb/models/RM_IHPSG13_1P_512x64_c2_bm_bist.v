// 512x64 single-port SRAM model
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  sram_single_port_model #(
    .ADDRESS_WIDTH (9),
    .DATA_WIDTH    (64),
    .FAULT_KEY     ("sram_fault_512x64")
  ) u_array (
    .clock         (A_CLK),
    .enable        (A_MEN),
    .write         (A_WEN),
    .read          (A_REN),
    .address       (A_ADDR),
    .data_in       (A_DIN),
    .bit_mask      (A_BM),
    .data_out      (A_DOUT),
    .bist_clock    (A_BIST_CLK),
    .bist_enable   (A_BIST_EN),
    .bist_select   (A_BIST_MEN),
    .bist_write    (A_BIST_WEN),
    .bist_read     (A_BIST_REN),
    .bist_address  (A_BIST_ADDR),
    .bist_data_in  (A_BIST_DIN),
    .bist_bit_mask (A_BIST_BM)
  );

endmodule
