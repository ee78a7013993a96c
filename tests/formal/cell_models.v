// Kit cell behaviour for the proofs

module sg13g2_mux2_1 (
  output X,
  input  A0,
  input  A1,
  input  S
);

assign X = S ? A1 : A0;

endmodule

module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

reg enable;

always @(*) begin
  if (!CLK) enable = GATE | SCE;
end

assign GCLK = CLK & enable;

endmodule

module sg13g2_dlygate4sd3_1 (
  output X,
  input  A
);

assign X = A;

endmodule
