// Clock multiplexer
module clock_mux (
  input  clock_0,
  input  clock_1,
  input  select,
  output clock
);

// pick clock_1 while select is high
sg13g2_mux2_1 u_cell (
  .X(clock),
  .A0(clock_0),
  .A1(clock_1),
  .S(select)
);

endmodule
