// Output launch inputs across the datapath reset

module launch_inputs (
  input        clk,
  input        pix_in_clk,
  input        spi_sclk,
  input        rst_n,
  input        spi_cs_n,
  input        test_mode,
  input        scan_en,
  input        soft_reset,
  input        bist_run,
  input        bist_running,
  input        out_valid,
  input  [7:0] out_front,
  input  [7:0] out_back,
  input        out_line_start,
  input        out_line_end,
  input        out_frame_end
);

wire        pix_out_clock;
wire        datapath_reset_n;
wire        pix_out_reset_n;
wire        launch_reset_n;
wire        fifo_write_enable;
wire [33:0] fifo_write_data;
wire [5:0]  fifo_write_level;
wire        fifo_read_pop;
wire [33:0] fifo_read_data;
wire        fifo_read_empty;

// D pins of the launch registers, joined to pix_tx by the proof script
wire [16:0] launch_rise;
wire [16:0] launch_fall;
reg         started = 1'b0;
reg         reset_seen = 1'b0;

// wire the output path as the core does
clock_reset u_clock_reset (
  .clk                    (clk),
  .pix_in_clk             (pix_in_clk),
  .spi_sclk               (spi_sclk),
  .rst_n                  (rst_n),
  .spi_cs_n               (spi_cs_n),
  .test_mode              (test_mode),
  .scan_en                (scan_en),
  .soft_reset             (soft_reset),
  .bist_run               (bist_run),
  .bist_running           (bist_running),
  .pix_in_clock           (),
  .pix_out_clock          (pix_out_clock),
  .spi_clock              (),
  .core_reset_n           (),
  .datapath_reset_n       (datapath_reset_n),
  .pix_in_reset_n         (),
  .pix_out_reset_n        (pix_out_reset_n),
  .pix_out_launch_reset_n (launch_reset_n),
  .spi_frame_reset_n      (),
  .spi_reset_n            ()
);

pix_tx #(
  .QUEUE_BITS        (3),
  .LEVEL_BITS        (6),
  .ALMOST_FULL_LEVEL (8),
  .PAD_DELAY         (31)
) u_pix_tx (
  .clock             (clk),
  .reset_n           (datapath_reset_n),
  .out_valid         (out_valid),
  .out_front         (out_front),
  .out_back          (out_back),
  .out_line_start    (out_line_start),
  .out_line_end      (out_line_end),
  .out_frame_end     (out_frame_end),
  .out_almost_full   (),
  .queue_overflow    (),
  .fifo_write_enable (fifo_write_enable),
  .fifo_write_data   (fifo_write_data),
  .fifo_write_level  (fifo_write_level),
  .pix_out_clock     (pix_out_clock),
  .launch_reset_n    (launch_reset_n),
  .fifo_read_data    (fifo_read_data),
  .fifo_read_empty   (fifo_read_empty),
  .fifo_read_pop     (fifo_read_pop),
  .pix_out_data      (),
  .pix_out_valid     (),
  .pix_out_clk       ()
);

async_fifo #(
  .WIDTH        (34),
  .ADDRESS_BITS (5),
  .DOUBLE_RATE  (0)
) u_output_fifo (
  .scan_en          (scan_en),
  .write_clock      (clk),
  .write_reset_n    (datapath_reset_n),
  .write_enable     (fifo_write_enable),
  .write_data       (fifo_write_data),
  .write_data_fall  (34'd0),
  .write_valid_rise (1'b0),
  .write_valid_fall (1'b0),
  .write_full       (),
  .write_level      (fifo_write_level),
  .read_clock       (pix_out_clock),
  .read_reset_n     (pix_out_reset_n),
  .read_pop         (fifo_read_pop),
  .read_data        (fifo_read_data),
  .read_empty       (fifo_read_empty),
  .overflow         ()
);

// stay in the functional mode
always @(*) begin
  assume (!test_mode);
end

// check that the launch registers see no change between their clock edges
// rst_n clears the registers at the same time as the FIFO read side, so only
// steps with rst_n high are checked. The reset pin is checked as well, because
// a datapath reset routed to it would tear the word at the register outputs.
always @($global_clock) begin
  started <= 1'b1;
  if (started && rst_n && $past(rst_n) && pix_out_clock == $past(pix_out_clock)) begin
    assert (launch_rise == $past(launch_rise));
    assert (launch_fall == $past(launch_fall));
    assert (launch_reset_n == $past(launch_reset_n));
  end
end

// show that the pixel output reset still clears a word sent after rst_n
always @($global_clock) begin
  if (!rst_n) reset_seen <= 1'b1;
  if (reset_seen && rst_n && $past(pix_out_reset_n) && !pix_out_reset_n) begin
    cover ($past(launch_rise[16]) && !launch_rise[16]);
  end
end

endmodule
