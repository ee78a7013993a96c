// Double data rate output register
module ddr_out (
  input  clock,
  input  reset_n,
  input  rise_data,
  input  fall_data,
  output q
);

reg rise_hold;
reg fall_hold;

// The high-phase value is loaded at the falling edge and the low-phase value
// at the rising edge, so the mux only ever selects a settled flop and the
// output changes exactly with the clock at its select pin.
always @(negedge clock or negedge reset_n) begin
  if (!reset_n) begin
    rise_hold <= 1'b0;
  end else begin
    rise_hold <= rise_data;
  end
end

// load the low-phase value
always @(posedge clock or negedge reset_n) begin
  if (!reset_n) begin
    fall_hold <= 1'b0;
  end else begin
    fall_hold <= fall_data;
  end
end

// select by the clock level
sg13g2_mux2_1 u_mux (
  .X(q),
  .A0(fall_hold),
  .A1(rise_hold),
  .S(clock)
);

endmodule
