// Histogram memory 512x32, two ports
module sram_hist (
  input         clock,
  input         reset_n,
  input         read_enable,
  input  [8:0]  read_address,
  output [31:0] read_data,
  input  [31:0] captured,
  input         write_enable,
  input  [8:0]  write_address,
  input  [31:0] write_data,
  input  [31:0] write_mask,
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
  wire [1:0]  macro_bist_select;
  wire [1:0]  macro_bist_write;
  wire [1:0]  macro_bist_read;
  wire [8:0]  macro_bist_address;
  wire [31:0] macro_bist_data;
  wire [31:0] port_b_data;
  reg  [31:0] port_b_captured;
  wire        port_a_enable;
  wire        port_b_enable;
  wire        functional_conflict;
  wire        bist_conflict;

  // Gate functional enables
  assign port_a_enable = read_enable & functional_allow;
  assign port_b_enable = write_enable & functional_allow;

  // Attach BIST collar with port A at index 0
  mbist_collar #(
    .PORTS         (2),
    .DATA_WIDTH    (32),
    .ADDRESS_WIDTH (9)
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
    .captured_data      ({port_b_captured, captured})
  );

  // Instantiate memory macro, reading on A and writing on B
  RM_IHPSG13_2P_512x32_c2_bm_bist u_sram (
    .A_CLK       (clock),
    .A_MEN       (port_a_enable),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (read_address),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (32'd0),
    .A_BIST_CLK  (clock),
    .A_BIST_EN   (macro_bist_enable),
    .A_BIST_MEN  (macro_bist_select[0]),
    .A_BIST_WEN  (macro_bist_write[0]),
    .A_BIST_REN  (macro_bist_read[0]),
    .A_BIST_ADDR (macro_bist_address),
    .A_BIST_DIN  (macro_bist_data),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clock),
    .B_MEN       (port_b_enable),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (write_address),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (port_b_data),
    .B_BM        (write_mask),
    .B_BIST_CLK  (clock),
    .B_BIST_EN   (macro_bist_enable),
    .B_BIST_MEN  (macro_bist_select[1]),
    .B_BIST_WEN  (macro_bist_write[1]),
    .B_BIST_REN  (macro_bist_read[1]),
    .B_BIST_ADDR (macro_bist_address),
    .B_BIST_DIN  (macro_bist_data),
    .B_BIST_BM   ({32{1'b1}})
  );

  // Register port B read data at the macro pins
  // Only BIST reads port B, so this register stands in for a user's capture register.
  always @(posedge clock) begin
    port_b_captured <= port_b_data;
  end

  // Check port address conflicts
  assign functional_conflict = port_a_enable & port_b_enable & ~macro_bist_enable & (read_address == write_address);
  assign bist_conflict       = macro_bist_select[0] & macro_bist_select[1] & macro_bist_enable;

  always @(posedge clock) begin
    assert (functional_conflict !== 1'b1)
      else $error("sram_hist: ports A and B access address %0d in one cycle", read_address);
    assert (bist_conflict !== 1'b1)
      else $error("sram_hist: BIST accesses both ports in one cycle");
  end

endmodule
