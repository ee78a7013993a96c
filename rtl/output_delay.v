// Output delay line
module output_delay #(
  parameter STAGES = 4
) (
  input  signal_in,
  output signal_out
);

wire [STAGES:0] chain;

assign chain[0] = signal_in;

// Four cells give about 2.3 ns at the slow corner and 1.0 ns at the fast
// corner, which covers the output hold of the forwarded clock.
genvar stage;
generate
  for (stage = 0; stage < STAGES; stage = stage + 1) begin : g_stage
    sg13g2_dlygate4sd3_1 u_cell (
      .X(chain[stage + 1]),
      .A(chain[stage])
    );
  end
endgenerate

assign signal_out = chain[STAGES];

endmodule
