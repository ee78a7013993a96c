// Test multiplexers at the pads
module test_control (
  input         test_mode,
  input  [7:0]  scan_out,
  input  [15:0] functional_pix_out_data,
  input         functional_pix_out_valid,
  input         functional_pix_out_clk,
  input         functional_spi_miso,
  input         functional_irq,
  output [15:0] pix_out_data,
  output        pix_out_valid,
  output        pix_out_clk,
  output        spi_miso,
  output        irq
);

wire [15:0] test_data;

assign test_data = {8'h00, scan_out};

// Every pixel output passes one kit mux, the forwarded clock included, so
// data, valid and clock keep the same cell between launch and pad.
genvar bit_index;
generate
  for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : g_data
    sg13g2_mux2_1 u_mux (
      .X(pix_out_data[bit_index]),
      .A0(functional_pix_out_data[bit_index]),
      .A1(test_data[bit_index]),
      .S(test_mode)
    );
  end
endgenerate

// hold valid and clock low in test mode
sg13g2_mux2_1 u_valid_mux (
  .X(pix_out_valid),
  .A0(functional_pix_out_valid),
  .A1(1'b0),
  .S(test_mode)
);

sg13g2_mux2_1 u_clock_mux (
  .X(pix_out_clk),
  .A0(functional_pix_out_clk),
  .A1(1'b0),
  .S(test_mode)
);

// quiet the north outputs in test mode
assign spi_miso = functional_spi_miso & ~test_mode;
assign irq = functional_irq & ~test_mode;

endmodule
