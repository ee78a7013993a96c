// Pixel input capture
module pix_rx (
  input         pix_in_clock,
  input         pix_in_reset_n,
  input  [15:0] pix_in_data,
  input         pix_in_valid,
  output        write_enable,
  output [15:0] write_data_rise,
  output [15:0] write_data_fall,
  output        write_valid_rise,
  output        write_valid_fall
);

reg capture_enable;

// The lanes of the input FIFO are the capture registers. Every valid word is
// stored at the edge that samples it, so no word waits for a later edge.
always @(posedge pix_in_clock or negedge pix_in_reset_n) begin
  if (!pix_in_reset_n) begin
    capture_enable <= 1'b0;
  end else begin
    capture_enable <= 1'b1;
  end
end

// pass each edge's word with its valid bit
assign write_enable = capture_enable;
assign write_data_rise = pix_in_data;
assign write_data_fall = pix_in_data;
assign write_valid_rise = pix_in_valid;
assign write_valid_fall = pix_in_valid;

endmodule
