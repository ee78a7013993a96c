// DDR output order

module ddr_out_order (
  input clock,
  input reset_n,
  input rise_data,
  input fall_data
);

wire q;
reg  started = 1'b0;
reg  rise_sample = 1'b0;
reg  fall_sample = 1'b0;
reg  have_rise = 1'b0;
reg  have_fall = 1'b0;

ddr_out dut (
  .clock(clock),
  .reset_n(reset_n),
  .rise_data(rise_data),
  .fall_data(fall_data),
  .q(q)
);

// check that each edge selects a value loaded half a period before
// A hold register loaded on the same edge that selects it would show its new
// value here, so the data inputs would reach the output through the mux.
always @($global_clock) begin
  started <= 1'b1;
  if (!reset_n || !$past(reset_n)) begin
    have_rise <= 1'b0;
    have_fall <= 1'b0;
  end else if (started) begin
    if (clock && !$past(clock)) begin
      if (have_rise) assert (q == rise_sample);
      fall_sample <= $past(fall_data);
      have_fall <= 1'b1;
    end
    if (!clock && $past(clock)) begin
      if (have_fall) assert (q == fall_sample);
      rise_sample <= $past(rise_data);
      have_rise <= 1'b1;
    end
  end
end

// check that the output moves only with the select
always @($global_clock) begin
  if (started && reset_n && $past(reset_n) && q != $past(q)) assert (clock != $past(clock));
end

endmodule
