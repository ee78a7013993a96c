// Clocks and resets
module clock_reset (
  input  clk,
  input  pix_in_clk,
  input  spi_sclk,
  input  rst_n,
  input  spi_cs_n,
  input  test_mode,
  input  scan_en,
  input  soft_reset,
  input  bist_run,
  input  bist_running,
  output pix_in_clock,
  output pix_out_clock,
  output spi_clock,
  output core_reset_n,
  output datapath_reset_n,
  output pix_in_reset_n,
  output pix_out_reset_n,
  output pix_out_launch_reset_n,
  output spi_frame_reset_n,
  output spi_reset_n
);

wire core_reset_sync_n;
wire pix_in_reset_sync_n;
wire pix_out_reset_sync_n;
wire pix_out_launch_sync_n;
reg  datapath_hold;

// Run every register on clk only while scan shifts
// In capture each domain keeps its own clock, so it is captured at its own
// rate. The tester changes scan_en only with every clock stopped low, which
// keeps this select from cutting a clock pulse.
wire shift_clock_select;

assign shift_clock_select = test_mode & scan_en;

// split the pixel clock into its input and output branches
clock_mux u_pix_in_mux (
  .clock_0(pix_in_clk),
  .clock_1(clk),
  .select(shift_clock_select),
  .clock(pix_in_clock)
);

clock_mux u_pix_out_mux (
  .clock_0(pix_in_clk),
  .clock_1(clk),
  .select(shift_clock_select),
  .clock(pix_out_clock)
);

// select the SPI clock
clock_mux u_spi_mux (
  .clock_0(spi_sclk),
  .clock_1(clk),
  .select(shift_clock_select),
  .clock(spi_clock)
);

// release the core reset
sync_cell u_core_sync (
  .clock(clk),
  .reset_n(rst_n),
  .d(1'b1),
  .q(core_reset_sync_n)
);

assign core_reset_n = test_mode ? rst_n : core_reset_sync_n;

// hold the datapath in soft reset and during BIST
always @(posedge clk or negedge core_reset_n) begin
  if (!core_reset_n) begin
    datapath_hold <= 1'b1;
  end else begin
    datapath_hold <= soft_reset | bist_run | bist_running;
  end
end

assign datapath_reset_n = test_mode ? rst_n : ~datapath_hold;

// Clear the pixel input side at once, release it on its clock
// Every register that samples a value of the input side is in the datapath
// reset as well, so the asynchronous clear reaches no running sampler.
sync_cell u_pix_in_sync (
  .clock(pix_in_clock),
  .reset_n(datapath_reset_n),
  .d(1'b1),
  .q(pix_in_reset_sync_n)
);

assign pix_in_reset_n = test_mode ? rst_n : pix_in_reset_sync_n;

// Catch the datapath reset for the pixel output side
// The catch flop is cleared at once and holds the request while pix_in_clk is
// stopped. The synchronizer behind it is cleared only by rst_n, so the output
// side's reset asserts and releases just after a pix_out_clk edge, and the
// FIFO's empty flag never changes inside a launch register's setup window.
reg pix_out_reset_catch_n;

always @(posedge pix_out_clock or negedge datapath_reset_n) begin
  if (!datapath_reset_n) begin
    pix_out_reset_catch_n <= 1'b0;
  end else begin
    pix_out_reset_catch_n <= 1'b1;
  end
end

sync_cell u_pix_out_sync (
  .clock(pix_out_clock),
  .reset_n(rst_n),
  .d(pix_out_reset_catch_n),
  .q(pix_out_reset_sync_n)
);

assign pix_out_reset_n = test_mode ? rst_n : pix_out_reset_sync_n;

// release the output launch registers on rst_n alone
sync_cell u_pix_out_launch_sync (
  .clock(pix_out_clock),
  .reset_n(rst_n),
  .d(1'b1),
  .q(pix_out_launch_sync_n)
);

assign pix_out_launch_reset_n = test_mode ? rst_n : pix_out_launch_sync_n;

// The SPI clock stops between frames, so the frame logic is released by
// spi_cs_n falling instead of by a synchronizer.
assign spi_frame_reset_n = test_mode ? rst_n : (rst_n & ~spi_cs_n);

assign spi_reset_n = rst_n;

endmodule
