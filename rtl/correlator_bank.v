// Block-matching correlator bank
module correlator_bank #(
  parameter SEARCH_RADIUS = 10
) (
  input         clock,
  input         reset_n,
  input         scan_en,
  input         track_en,

  input         st_valid,
  input         st_start,
  input         st_col,
  input  [11:0] st_x,
  input  [12:0] st_width,
  input         st_parity,
  input         st_line_end,
  input  [7:0]  st_f_lead,
  input  [7:0]  st_bm_m1,
  input  [7:0]  st_bm_0,
  input  [7:0]  st_bm_p1,

  output        vote_valid,
  output [4:0]  vote_tile,
  output [4:0]  vote_dx,
  output [1:0]  vote_dy,
  output        vote_parity
);

  localparam RADIUS = SEARCH_RADIUS;
  localparam TAPS = 2 * RADIUS + 1;

  wire        window_clock;
  reg  [7:0]  front_window [0:2*RADIUS];
  reg  [7:0]  back_delay_m1 [0:RADIUS];
  reg  [7:0]  back_delay_0 [0:RADIUS];
  reg  [7:0]  back_delay_p1 [0:RADIUS];

  reg         column_q;
  reg         segment_end_q;
  reg         capture_q;
  reg  [4:0]  segment_tile_q;
  reg         segment_parity_q;
  reg  [15:0] centre_sum_q;

  // Find segment ends, a block end needs 16 more columns or the tail merges into it
  wire        correlate = st_width >= 13'd32;
  wire [12:0] tail_limit = {1'b0, st_x} + 13'd17;
  wire        block_end = (st_x[6:0] == 7'h7f) && (tail_limit <= st_width);
  wire        segment_end = st_line_end | block_end;
  wire        merged_tail = st_line_end && (st_x[6:0] <= 7'd14) && (st_x[11:7] != 5'd0);
  wire [4:0]  end_tile = st_x[11:7] - {4'd0, merged_tail};
  wire        column_step = st_valid & st_col & correlate;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      column_q <= 1'b0;
      segment_end_q <= 1'b0;
      capture_q <= 1'b0;
      segment_tile_q <= 5'd0;
      segment_parity_q <= 1'b0;
    end else begin
      column_q <= column_step;
      capture_q <= column_q & segment_end_q;
      if (column_step) begin
        segment_end_q <= segment_end;
      end
      if (column_step & segment_end) begin
        segment_tile_q <= end_tile;
        segment_parity_q <= st_parity;
      end
    end
  end

  // Shift front window and back delays on stream steps
  clock_gate u_window_gate (
    .clock       (clock),
    .enable      (st_valid),
    .test_enable (scan_en),
    .gated_clock (window_clock)
  );

  integer k;
  always @(posedge window_clock) begin
    for (k = 1; k < TAPS; k = k + 1) begin
      front_window[k] <= st_start ? st_f_lead : front_window[k-1];
    end
    front_window[0] <= st_f_lead;
    for (k = 1; k <= RADIUS; k = k + 1) begin
      back_delay_m1[k] <= back_delay_m1[k-1];
      back_delay_0[k] <= back_delay_0[k-1];
      back_delay_p1[k] <= back_delay_p1[k-1];
    end
    back_delay_m1[0] <= st_bm_m1;
    back_delay_0[0] <= st_bm_0;
    back_delay_p1[0] <= st_bm_p1;
  end

  // Accumulate one row of units per line offset
  wire [16*TAPS-1:0] row_sums [0:2];
  wire               row_valid [0:2];
  wire [15:0]        row_sum [0:2];
  wire [4:0]         row_index [0:2];

  genvar row;
  genvar tap;
  generate
    for (row = 0; row < 3; row = row + 1) begin : row_g
      wire       row_clock;
      wire [7:0] back = (row == 0) ? back_delay_m1[RADIUS] : (row == 1) ? back_delay_0[RADIUS] : back_delay_p1[RADIUS];

      reg        start_q;

      clock_gate u_row_gate (
        .clock       (clock),
        .enable      (column_q),
        .test_enable (scan_en),
        .gated_clock (row_clock)
      );

      // Start a segment after the column that ended the last one, one flop per row to split the fanout
      always @(posedge row_clock or negedge reset_n) begin
        if (!reset_n) begin
          start_q <= 1'b1;
        end else begin
          start_q <= segment_end_q;
        end
      end

      for (tap = 0; tap < TAPS; tap = tap + 1) begin : unit_g
        sad_unit u_sad (
          .clock (row_clock),
          .start (start_q),
          .front (front_window[2*RADIUS-tap]),
          .back  (back),
          .sum   (row_sums[row][16*tap +: 16])
        );
      end

      minimum_tree #(
        .COUNT       (TAPS),
        .INDEX_WIDTH (5)
      ) u_minimum (
        .clock     (clock),
        .reset_n   (reset_n),
        .scan_en   (scan_en),
        .in_valid  (capture_q),
        .in_sums   (row_sums[row]),
        .out_valid (row_valid[row]),
        .out_sum   (row_sum[row]),
        .out_index (row_index[row])
      );
    end
  endgenerate

  // Hold the zero-offset sum for the final compare
  always @(posedge clock) begin
    if (capture_q) begin
      centre_sum_q <= row_sums[1][16*RADIUS +: 16];
    end
  end

  // Compare rows, the lower row wins ties
  reg         first_valid_q;
  reg  [15:0] first_sum_q;
  reg  [4:0]  first_index_q;
  reg  [1:0]  first_dy_q;
  reg  [15:0] last_sum_q;
  reg  [4:0]  last_index_q;
  reg         second_valid_q;
  reg  [15:0] second_sum_q;
  reg  [4:0]  second_index_q;
  reg  [1:0]  second_dy_q;

  wire middle_wins = row_sum[1] < row_sum[0];
  wire last_wins = last_sum_q < first_sum_q;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      first_valid_q <= 1'b0;
      second_valid_q <= 1'b0;
    end else begin
      first_valid_q <= row_valid[0];
      second_valid_q <= first_valid_q;
    end
  end

  always @(posedge clock) begin
    first_sum_q <= middle_wins ? row_sum[1] : row_sum[0];
    first_index_q <= middle_wins ? row_index[1] : row_index[0];
    first_dy_q <= middle_wins ? 2'b00 : 2'b11;
    last_sum_q <= row_sum[2];
    last_index_q <= row_index[2];
    second_sum_q <= last_wins ? last_sum_q : first_sum_q;
    second_index_q <= last_wins ? last_index_q : first_index_q;
    second_dy_q <= last_wins ? 2'b01 : first_dy_q;
  end

  // Prefer the zero offset on a tie and cast the vote
  reg        vote_valid_q;
  reg  [4:0] vote_tile_q;
  reg  [4:0] vote_dx_q;
  reg  [1:0] vote_dy_q;
  reg        vote_parity_q;

  wire       centre_wins = centre_sum_q == second_sum_q;
  wire [4:0] second_dx = second_index_q - RADIUS[4:0];

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      vote_valid_q <= 1'b0;
      vote_tile_q <= 5'd0;
      vote_dx_q <= 5'd0;
      vote_dy_q <= 2'd0;
      vote_parity_q <= 1'b0;
    end else begin
      vote_valid_q <= second_valid_q & track_en;
      if (second_valid_q) begin
        vote_tile_q <= segment_tile_q;
        vote_parity_q <= segment_parity_q;
        vote_dx_q <= centre_wins ? 5'd0 : second_dx;
        vote_dy_q <= centre_wins ? 2'd0 : second_dy_q;
      end
    end
  end

  assign vote_valid = vote_valid_q;
  assign vote_tile = vote_tile_q;
  assign vote_dx = vote_dx_q;
  assign vote_dy = vote_dy_q;
  assign vote_parity = vote_parity_q;

endmodule
