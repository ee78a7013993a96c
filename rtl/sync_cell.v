// Two-flop synchronizer
module sync_cell (
  input  clock,
  input  reset_n,
  input  d,
  output q
);

reg first_stage;
reg second_stage;

// sample twice so that the first stage can settle
always @(posedge clock or negedge reset_n) begin
  if (!reset_n) begin
    first_stage <= 1'b0;
    second_stage <= 1'b0;
  end else begin
    first_stage <= d;
    second_stage <= first_stage;
  end
end

assign q = second_stage;

endmodule
