// Register window
module register_window #(
  parameter SEARCH_RADIUS = 10,
  parameter BACK = 0
) (
  input        clock,
  input        reset_n,
  input        scan_en,
  input        st_valid,
  input        st_start,
  input  [7:0] st_other_m1,
  input  [7:0] st_other_0,
  input  [7:0] st_other_p1,
  input  [4:0] param_dx,
  input  [1:0] param_dy,
  output [7:0] registered_pixel
);

  localparam TAPS = 2 * SEARCH_RADIUS + 1;
  localparam [4:0] LAST_TAP = TAPS - 1;

  wire       window_clock;
  reg  [8*TAPS-1:0] taps_m1;
  reg  [8*TAPS-1:0] taps_0;
  reg  [8*TAPS-1:0] taps_p1;
  reg  [7:0] pixel_q;
  reg  [4:0] filled;

  // Gate window on stream steps
  clock_gate u_window_gate (
    .clock       (clock),
    .enable      (st_valid),
    .test_enable (scan_en),
    .gated_clock (window_clock)
  );

  // Shift mirrored streams, newest at tap 0
  always @(posedge window_clock) begin
    taps_m1 <= {taps_m1[8*TAPS-9:0], st_other_m1};
    taps_0 <= {taps_0[8*TAPS-9:0], st_other_0};
    taps_p1 <= {taps_p1[8*TAPS-9:0], st_other_p1};
  end

  // Count steps of the line up to the window length
  always @(posedge window_clock or negedge reset_n) begin
    if (!reset_n) begin
      filled <= 5'd0;
    end else if (st_start) begin
      filled <= 5'd0;
    end else if (filled != LAST_TAP) begin
      filled <= filled + 5'd1;
    end
  end

  // Map offset to tap and line
  wire [4:0] offset_tap = param_dx + SEARCH_RADIUS[4:0];

  // Taps older than the line start still hold the previous line. Select the
  // oldest tap of this line instead, which is the clamped first column.
  wire [4:0] tap = (offset_tap > filled) ? filled : offset_tap;
  wire [1:0] line = (BACK != 0) ? (2'd1 - param_dy) : (param_dy + 2'd1);

  // Select tap in each line
  wire [7:0] pixel_m1 = taps_m1[8*tap +: 8];
  wire [7:0] pixel_0 = taps_0[8*tap +: 8];
  wire [7:0] pixel_p1 = taps_p1[8*tap +: 8];

  // Select line and register
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pixel_q <= 8'd0;
    end else begin
      case (line)
        2'd0:    pixel_q <= pixel_m1;
        2'd2:    pixel_q <= pixel_p1;
        default: pixel_q <= pixel_0;
      endcase
    end
  end

  assign registered_pixel = pixel_q;

endmodule
