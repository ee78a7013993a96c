// 512x32 two-port SRAM model
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [8:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [8:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  sram_two_port_model #(
    .ADDRESS_WIDTH (9),
    .DATA_WIDTH    (32),
    .FAULT_KEY     ("sram_fault_512x32")
  ) u_array (
    .clock         ({B_CLK, A_CLK}),
    .enable        ({B_MEN, A_MEN}),
    .write         ({B_WEN, A_WEN}),
    .read          ({B_REN, A_REN}),
    .address       ({B_ADDR, A_ADDR}),
    .data_in       ({B_DIN, A_DIN}),
    .bit_mask      ({B_BM, A_BM}),
    .data_out      ({B_DOUT, A_DOUT}),
    .bist_clock    ({B_BIST_CLK, A_BIST_CLK}),
    .bist_enable   ({B_BIST_EN, A_BIST_EN}),
    .bist_select   ({B_BIST_MEN, A_BIST_MEN}),
    .bist_write    ({B_BIST_WEN, A_BIST_WEN}),
    .bist_read     ({B_BIST_REN, A_BIST_REN}),
    .bist_address  ({B_BIST_ADDR, A_BIST_ADDR}),
    .bist_data_in  ({B_BIST_DIN, A_BIST_DIN}),
    .bist_bit_mask ({B_BIST_BM, A_BIST_BM})
  );

endmodule
