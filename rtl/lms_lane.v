// LMS correction lane
module lms_lane (
  input         clock,
  input         reset_n,
  input         st_col,
  input  [11:0] st_x,
  input         st_line_end,
  input         st_last_line,
  input  [7:0]  own_pixel,
  input         correct_en,
  input         adapt_en,
  input  [7:0]  blank_threshold,
  input  [3:0]  lms_step,
  input         param_first,
  input         param_last,
  input  [4:0]  param_tile,
  input  [11:0] param_k,
  input  [7:0]  param_pw_own,
  input  [7:0]  param_pw_oth,
  input  [7:0]  registered_pixel,
  output        writeback_valid,
  output [4:0]  writeback_tile,
  output [11:0] writeback_k,
  output        out_valid,
  output [7:0]  out_pixel,
  output        out_line_start,
  output        out_line_end,
  output        out_frame_end
);

  // Register the settings beside the lane
  // They change only by a register write, so a cycle of delay is harmless,
  // and the wire from the register file stays out of the lane's paths.
  reg        correct_setting;
  reg        adapt_setting;
  reg  [7:0] threshold_setting;
  reg  [3:0] step_setting;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      correct_setting <= 1'b0;
      adapt_setting <= 1'b0;
      threshold_setting <= 8'd0;
      step_setting <= 4'd0;
    end else begin
      correct_setting <= correct_en;
      adapt_setting <= adapt_en;
      threshold_setting <= blank_threshold;
      step_setting <= lms_step;
    end
  end

  // Stage 1, own pixel and flags
  reg        s1_valid;
  reg  [7:0] s1_pixel;
  reg  [2:0] s1_flags;

  // Stage 2, tile parameters
  reg        s2_valid;
  reg  [7:0] s2_pixel;
  reg  [2:0] s2_flags;
  reg        s2_first;
  reg        s2_last;
  reg  [4:0] s2_tile;
  reg [11:0] s2_k;
  reg  [7:0] s2_pw_own;
  reg  [7:0] s2_pw_oth;

  // Stage 3, darkness and blank test
  reg        s3_valid;
  reg  [7:0] s3_pixel;
  reg  [2:0] s3_flags;
  reg        s3_first;
  reg        s3_last;
  reg  [4:0] s3_tile;
  reg [11:0] s3_k;
  reg  [7:0] s3_dark;
  reg [15:0] s3_dark_square;
  reg signed [8:0] s3_white_error;
  reg        s3_adapt;
  reg  [3:0] s3_select;

  // Stage 4, prediction
  reg        s4_valid;
  reg  [7:0] s4_pixel;
  reg  [2:0] s4_flags;
  reg        s4_first;
  reg        s4_last;
  reg  [4:0] s4_tile;
  reg [11:0] s4_k;
  reg [19:0] s4_prediction;
  reg [27:0] s4_bleed;
  reg signed [16:0] s4_white_dark;
  reg        s4_adapt;
  reg        s4_run;

  // Stage 5, gradient
  reg        s5_valid;
  reg        s5_first;
  reg        s5_last;
  reg  [4:0] s5_tile;
  reg [11:0] s5_k;
  reg signed [29:0] s5_gradient;
  reg        s5_adapt;
  reg        s5_run;

  // Coefficient loop
  reg        run_tag;
  reg [11:0] history0;
  reg [11:0] history1;
  reg [11:0] history2;
  reg [11:0] k_latest;

  // Output and write-back registers
  reg        out_valid_q;
  reg  [7:0] out_pixel_q;
  reg  [2:0] out_flags_q;
  reg        writeback_valid_q;
  reg  [4:0] writeback_tile_q;
  reg [11:0] writeback_k_q;

  // Take own pixel and flags
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      s1_valid <= 1'b0;
      s1_pixel <= 8'd0;
      s1_flags <= 3'd0;
    end else begin
      s1_valid <= st_col;
      s1_pixel <= own_pixel;
      s1_flags <= {st_line_end & st_last_line, st_line_end, st_x == 12'd0};
    end
  end

  // Take tile parameters
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      s2_valid <= 1'b0;
      s2_pixel <= 8'd0;
      s2_flags <= 3'd0;
      s2_first <= 1'b0;
      s2_last <= 1'b0;
      s2_tile <= 5'd0;
      s2_k <= 12'd0;
      s2_pw_own <= 8'd0;
      s2_pw_oth <= 8'd0;
    end else begin
      s2_valid <= s1_valid;
      s2_pixel <= s1_pixel;
      s2_flags <= s1_flags;
      s2_first <= param_first;
      s2_last <= param_last;
      s2_tile <= param_tile;
      s2_k <= param_k;
      s2_pw_own <= param_pw_own;
      s2_pw_oth <= param_pw_oth;
    end
  end

  // Compute darkness and blank test
  wire [8:0] dark_difference = {1'b0, s2_pw_oth} - {1'b0, registered_pixel};
  wire [7:0] dark = dark_difference[8] ? 8'd0 : dark_difference[7:0];
  wire signed [8:0] white_error = $signed({1'b0, s2_pw_own}) - $signed({1'b0, s2_pixel});
  wire [8:0] white_distance = white_error[8] ? (9'd0 - white_error) : white_error;
  wire blank = white_distance <= {1'b0, threshold_setting};
  wire [15:0] dark_square = dark * dark;

  // Pick the loop coefficient one stage early. A column of the previous run
  // in stage 4 is harmless here, because the history then still holds only
  // the reloaded coefficient.
  wire       stage2_start = s2_valid & s2_first;
  wire [3:0] select = stage2_start ? 4'b0001 : (s3_valid & s4_valid) ? 4'b0010 : (s3_valid | s4_valid) ? 4'b0100 : 4'b1000;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      s3_valid <= 1'b0;
      s3_pixel <= 8'd0;
      s3_flags <= 3'd0;
      s3_first <= 1'b0;
      s3_last <= 1'b0;
      s3_tile <= 5'd0;
      s3_k <= 12'd0;
      s3_dark <= 8'd0;
      s3_dark_square <= 16'd0;
      s3_white_error <= 9'sd0;
      s3_adapt <= 1'b0;
      s3_select <= 4'd0;
    end else begin
      s3_valid <= s2_valid;
      s3_pixel <= s2_pixel;
      s3_flags <= s2_flags;
      s3_first <= s2_first;
      s3_last <= s2_last;
      s3_tile <= s2_tile;
      s3_k <= s2_k;
      s3_dark <= dark;
      s3_dark_square <= dark_square;
      s3_white_error <= white_error;
      s3_adapt <= blank & adapt_setting;
      s3_select <= select;
    end
  end

  // Use the coefficient from three columns back
  wire       stage3_start = s3_valid & s3_first;
  wire       stage3_run = stage3_start ? !run_tag : run_tag;
  wire [11:0] k_used = ({12{s3_select[0]}} & s3_k) | ({12{s3_select[1]}} & history0) | ({12{s3_select[2]}} & history1) | ({12{s3_select[3]}} & history2);

  wire [19:0] prediction = k_used * s3_dark;
  wire [27:0] bleed = k_used * s3_dark_square;
  wire signed [16:0] white_dark = s3_white_error * $signed({1'b0, s3_dark});

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      s4_valid <= 1'b0;
      s4_pixel <= 8'd0;
      s4_flags <= 3'd0;
      s4_first <= 1'b0;
      s4_last <= 1'b0;
      s4_tile <= 5'd0;
      s4_k <= 12'd0;
      s4_prediction <= 20'd0;
      s4_bleed <= 28'd0;
      s4_white_dark <= 17'sd0;
      s4_adapt <= 1'b0;
      s4_run <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_pixel <= s3_pixel;
      s4_flags <= s3_flags;
      s4_first <= stage3_start;
      s4_last <= s3_last;
      s4_tile <= s3_tile;
      s4_k <= s3_k;
      s4_prediction <= prediction;
      s4_bleed <= bleed;
      s4_white_dark <= white_dark;
      s4_adapt <= s3_adapt;
      s4_run <= stage3_run;
    end
  end

  // Correct with rounding and clamp
  wire [19:0] rounded = s4_prediction + 20'd2048;
  wire [8:0] corrected_sum = {1'b0, s4_pixel} + (correct_setting ? {1'b0, rounded[19:12]} : 9'd0);
  reg  [7:0] corrected;

  always @(*) begin
    if (corrected_sum > 9'd254) begin
      corrected = 8'd254;
    end else if (corrected_sum == 9'd0) begin
      corrected = 8'd1;
    end else begin
      corrected = corrected_sum[7:0];
    end
  end

  // Form error times darkness as (pw_own - P) x D x 4096 - k x D x D, with
  // k x D x D taken in stage 3, so stage 4 needs no multiply.
  wire signed [29:0] white_term = $signed({s4_white_dark[16], s4_white_dark, 12'd0});
  wire signed [29:0] bleed_term = $signed({2'b00, s4_bleed});
  wire signed [29:0] gradient = white_term - bleed_term;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      s5_valid <= 1'b0;
      s5_first <= 1'b0;
      s5_last <= 1'b0;
      s5_tile <= 5'd0;
      s5_k <= 12'd0;
      s5_gradient <= 30'sd0;
      s5_adapt <= 1'b0;
      s5_run <= 1'b0;
      out_valid_q <= 1'b0;
      out_pixel_q <= 8'd0;
      out_flags_q <= 3'd0;
    end else begin
      s5_valid <= s4_valid;
      s5_first <= s4_first;
      s5_last <= s4_last;
      s5_tile <= s4_tile;
      s5_k <= s4_k;
      s5_gradient <= gradient;
      s5_adapt <= s4_adapt;
      s5_run <= s4_run;
      out_valid_q <= s4_valid;
      out_pixel_q <= corrected;
      out_flags_q <= s4_flags;
    end
  end

  // Scale step and update coefficient
  wire signed [29:0] step = s5_gradient >>> ({1'b0, step_setting} + 5'd8);
  wire [11:0] k_base = s5_first ? s5_k : k_latest;
  wire signed [30:0] k_sum = $signed({19'd0, k_base}) + step;
  reg  [11:0] k_next;

  always @(*) begin
    if (!s5_adapt) begin
      k_next = k_base;
    end else if (k_sum < 0) begin
      k_next = 12'd0;
    end else if (k_sum > 31'sd4095) begin
      k_next = 12'd4095;
    end else begin
      k_next = k_sum[11:0];
    end
  end

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      run_tag <= 1'b0;
      history0 <= 12'd0;
      history1 <= 12'd0;
      history2 <= 12'd0;
      k_latest <= 12'd0;
    end else begin
      if (stage3_start) begin
        run_tag <= !run_tag;
        history0 <= s3_k;
        history1 <= s3_k;
        history2 <= s3_k;
      end else if (s5_valid & (s5_run == run_tag)) begin
        history0 <= k_next;
        history1 <= history0;
        history2 <= history1;
      end
      if (s5_valid) begin
        k_latest <= k_next;
      end
    end
  end

  // Return final coefficient of each run
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      writeback_valid_q <= 1'b0;
      writeback_tile_q <= 5'd0;
      writeback_k_q <= 12'd0;
    end else begin
      writeback_valid_q <= s5_valid & s5_last;
      writeback_tile_q <= s5_tile;
      writeback_k_q <= k_next;
    end
  end

  assign writeback_valid = writeback_valid_q;
  assign writeback_tile = writeback_tile_q;
  assign writeback_k = writeback_k_q;
  assign out_valid = out_valid_q;
  assign out_pixel = out_pixel_q;
  assign out_line_start = out_flags_q[0];
  assign out_line_end = out_flags_q[1];
  assign out_frame_end = out_flags_q[2];

endmodule
