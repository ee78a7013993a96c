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

reg        capture_enable;
reg        write_allowed;
reg [15:0] rise_data;
reg        rise_valid;
reg [15:0] fall_data;
reg        fall_valid;

// Enable the FIFO write one edge behind the capture
// A word counts only if the capture was enabled at its edge, and it reaches
// its lane one pixel clock later, so the enable follows it by one stage.
always @(posedge pix_in_clock or negedge pix_in_reset_n) begin
  if (!pix_in_reset_n) begin
    capture_enable <= 1'b0;
    write_allowed <= 1'b0;
  end else begin
    capture_enable <= 1'b1;
    write_allowed <= capture_enable;
  end
end

// The pads feed these flops with no logic in between, so the input budget
// covers only the pad, the clock branch and the flop. Each word enters its
// FIFO lane at the next edge of the same kind.
always @(posedge pix_in_clock or negedge pix_in_reset_n) begin
  if (!pix_in_reset_n) begin
    rise_data <= 16'd0;
    rise_valid <= 1'b0;
  end else begin
    rise_data <= pix_in_data;
    rise_valid <= pix_in_valid;
  end
end

always @(negedge pix_in_clock or negedge pix_in_reset_n) begin
  if (!pix_in_reset_n) begin
    fall_data <= 16'd0;
    fall_valid <= 1'b0;
  end else begin
    fall_data <= pix_in_data;
    fall_valid <= pix_in_valid;
  end
end

// pass each edge's word with its valid bit
assign write_enable = write_allowed;
assign write_data_rise = rise_data;
assign write_data_fall = fall_data;
assign write_valid_rise = rise_valid;
assign write_valid_fall = fall_valid;

endmodule
