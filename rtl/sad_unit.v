// Sum of absolute differences
module sad_unit (
  input         clock,
  input         start,
  input  [7:0]  front,
  input  [7:0]  back,
  output [15:0] sum
);

  reg  [15:0] sum_q;

  // Take absolute difference as ones complement plus carry
  wire [8:0] front_minus_back = {1'b0, front} - {1'b0, back};
  wire       negative = front_minus_back[8];
  wire [7:0] magnitude = front_minus_back[7:0] ^ {8{negative}};

  // Accumulate over the segment
  wire [15:0] base = start ? 16'd0 : sum_q;

  always @(posedge clock) begin
    sum_q <= base + {8'd0, magnitude} + {15'd0, negative};
  end

  assign sum = sum_q;

endmodule
