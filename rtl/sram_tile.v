// Tile state memory 64x64
module sram_tile (
  input         clock,
  input         reset_n,
  input         enable,
  input         write,
  input  [5:0]  address,
  input  [63:0] write_data,
  input  [63:0] write_mask,
  output [63:0] read_data,
  input  [63:0] captured,
  input         bist_enable,
  input         bist_write,
  input         bist_read,
  input  [8:0]  bist_address,
  input         bist_pattern,
  input         bist_clear,
  output        bist_fail
);

  wire        functional_allow;
  wire        macro_bist_enable;
  wire        macro_bist_select;
  wire        macro_bist_write;
  wire        macro_bist_read;
  wire [5:0]  macro_bist_address;
  wire [63:0] macro_bist_data;

  // Attach BIST collar
  mbist_collar #(
    .PORTS         (1),
    .DATA_WIDTH    (64),
    .ADDRESS_WIDTH (6)
  ) u_collar (
    .clock              (clock),
    .reset_n            (reset_n),
    .bist_enable        (bist_enable),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_pattern       (bist_pattern),
    .bist_clear         (bist_clear),
    .bist_fail          (bist_fail),
    .functional_allow   (functional_allow),
    .macro_bist_enable  (macro_bist_enable),
    .macro_bist_select  (macro_bist_select),
    .macro_bist_write   (macro_bist_write),
    .macro_bist_read    (macro_bist_read),
    .macro_bist_address (macro_bist_address),
    .macro_bist_data    (macro_bist_data),
    .captured_data      (captured)
  );

  // Instantiate memory macro
  RM_IHPSG13_1P_64x64_c2_bm_bist u_sram (
    .A_CLK       (clock),
    .A_MEN       (enable & functional_allow),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (clock),
    .A_BIST_EN   (macro_bist_enable),
    .A_BIST_MEN  (macro_bist_select),
    .A_BIST_WEN  (macro_bist_write),
    .A_BIST_REN  (macro_bist_read),
    .A_BIST_ADDR (macro_bist_address),
    .A_BIST_DIN  (macro_bist_data),
    .A_BIST_BM   ({64{1'b1}})
  );

endmodule
