// Input code parser
module code_parser #(
  parameter SEARCH_RADIUS = 10
) (
  input         clock,
  input         reset_n,
  input         init_done,
  input         out_almost_full,

  input         in_fifo_empty,
  input  [16:0] in_fifo_data,
  output        in_fifo_pop,

  output        write_valid,
  output [1:0]  write_buffer,
  output [11:0] write_column,
  output        write_word_end,
  output [7:0]  write_front,
  output [7:0]  write_back,

  output        stream_line_start,
  output [1:0]  stream_own_buffer,
  output [1:0]  stream_previous_buffer,
  output [1:0]  stream_next_buffer,
  output [8:0]  stream_last_word,
  output        stream_step,
  output [2:0]  stream_byte,
  output [2:0]  stream_mirror_byte,
  output        stream_word_end,
  output        stream_mirror_word_end,
  input  [3:0]  stream_ready_front,
  input  [3:0]  stream_ready_back,

  output        st_valid,
  output        st_start,
  output        st_col,
  output [5:0]  st_col_copy,
  output [1:0]  st_valid_copy,
  output [1:0]  st_start_copy,
  output [11:0] st_x,
  output [12:0] st_width,
  output        st_parity,
  output        st_row_first,
  output        st_first_line,
  output        st_last_line,
  output        st_line_end,

  output        frame_open,
  output        flushing,
  output [12:0] frame_width,
  output [12:0] frame_height,
  output [15:0] frame_count,
  output        frame_done,
  output        code_error,
  output        line_error,
  output        early_frame
);

  localparam RADIUS = SEARCH_RADIUS;

  // Input side state
  reg  [1:0]  code_state_q;
  reg         frame_open_q;
  reg         line_active_q;
  reg         first_line_q;
  reg         dropping_q;
  reg         padding_q;
  reg         pending_end_q;
  reg         long_line_q;
  reg  [12:0] count_q;
  reg  [12:0] input_line_q;
  reg  [1:0]  input_buffer_q;
  reg  [12:0] width_q;
  reg  [11:0] width_last_q;
  reg  [12:0] height_q;
  reg  [15:0] frame_count_q;
  reg         flushing_q;

  // Processing side state
  reg  [2:0]  lines_ahead_q;
  reg         process_active_q;
  reg  [12:0] process_line_q;
  reg  [1:0]  process_buffer_q;
  reg  [12:0] x_q;
  reg  [11:0] column_q;
  reg  [11:0] mirror_q;
  reg         row_started_q;
  reg         parity_q;
  reg         row_first_q;
  reg         first_q;
  reg         last_q;
  reg         stream_line_start_q;
  reg  [1:0]  previous_buffer_q;
  reg  [1:0]  next_buffer_q;
  reg  [8:0]  last_word_q;
  reg         stream_step_q;
  reg  [2:0]  byte_q;
  reg  [2:0]  mirror_byte_q;
  reg         word_end_q;
  reg         mirror_word_end_q;

  // Register the memories' init flag
  // It comes from the far tile and histogram units, and it only rises once
  // after the datapath reset, so a cycle of delay drops no word that counts.
  reg init_ready_q;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      init_ready_q <= 1'b0;
    end else begin
      init_ready_q <= init_done;
    end
  end

  // Hold the input while padding or while the line's buffer is still read
  wire write_blocked = line_active_q & (lines_ahead_q == 3'd3);
  wire hold_input = init_ready_q & (padding_q | write_blocked);

  assign in_fifo_pop = ~in_fifo_empty & ~hold_input;

  // Mark the backlog that a hold leaves in the input FIFO
  // It lasts until the reader finds the FIFO empty, which shows that it has
  // caught up with the pixel clock.
  reg backlog_q;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      backlog_q <= 1'b0;
    end else if (hold_input) begin
      backlog_q <= 1'b1;
    end else if (in_fifo_empty) begin
      backlog_q <= 1'b0;
    end
  end

  // Classify the word
  wire [15:0] word = in_fifo_data[15:0];
  wire        take = in_fifo_pop & in_fifo_data[16] & init_ready_q;
  wire        all_ones = word == 16'hffff;
  wire        all_zero = word == 16'h0000;
  wire        flag_f = word[6];
  wire        flag_v = word[5];
  wire        flag_h = word[4];
  wire [3:0]  protection = {flag_v ^ flag_h, flag_f ^ flag_h, flag_f ^ flag_v, flag_f ^ flag_v ^ flag_h};
  wire        code_ok = (word[15:8] == word[7:0]) & word[7] & (word[3:0] == protection);

  wire code_word = take & (code_state_q == 2'd3) & code_ok;
  wire code_fail = take & (((code_state_q == 2'd1) & ~all_zero) | ((code_state_q == 2'd2) & ~all_zero) | ((code_state_q == 2'd3) & ~code_ok));
  wire pixel = take & (code_state_q == 2'd0) & ~all_ones;
  wire line_code = code_word & ~flag_v & ~dropping_q;
  wire start_code = line_code & ~flag_h;
  wire end_code = line_code & flag_h;
  wire frame_code = code_word & flag_v;

  // Detect codes, a failing word 0xFFFF opens the next one
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      code_state_q <= 2'd0;
    end else if (!init_ready_q) begin
      code_state_q <= 2'd0;
    end else if (take) begin
      case (code_state_q)
        2'd0:    code_state_q <= all_ones ? 2'd1 : 2'd0;
        2'd1:    code_state_q <= all_zero ? 2'd2 : {1'b0, all_ones};
        2'd2:    code_state_q <= all_zero ? 2'd3 : {1'b0, all_ones};
        default: code_state_q <= (code_ok | ~all_ones) ? 2'd0 : 2'd1;
      endcase
    end
  end

  // Decide line and frame events
  wire [12:0] line_limit = first_line_q ? 13'd4096 : width_q;
  wire        pixel_in_line = pixel & line_active_q;
  wire        pixel_write = pixel_in_line & (count_q < line_limit);
  wire        pixel_extra = pixel_in_line & ~(count_q < line_limit);
  wire        pad_write = padding_q & ~write_blocked;
  wire        pad_last = count_q[11:0] == width_last_q;
  wire        frame_end_code = frame_code & frame_open_q;
  wire        ending = (end_code | frame_end_code) & line_active_q;
  wire        empty_first = ending & first_line_q & (count_q == 13'd0);
  wire        short_end = ending & ~first_line_q & (count_q < width_q);
  wire        complete_word = ending & ~empty_first & ~short_end;
  wire        complete_pad = pad_write & pad_last;
  wire        complete = complete_word | complete_pad;
  wire        frame_end = (frame_end_code & ~short_end) | (complete_pad & pending_end_q);
  wire [12:0] lines_done = input_line_q + {12'd0, complete};
  wire        frame_start = start_code & ~frame_open_q & ~flushing_q;
  wire        early = start_code & ~frame_open_q & flushing_q;
  wire        line_start = (start_code & frame_open_q & ~line_active_q) | frame_start;

  // Processing events
  wire        process_start;
  wire        step_go;
  wire        line_end_step = x_q == {1'b0, width_last_q};
  wire        flush_last = flushing_q & (lines_ahead_q == 3'd1);
  wire        process_done = step_go & line_end_step;
  wire        flush_done = process_done & flush_last;

  // Track lines and frames
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_open_q <= 1'b0;
      line_active_q <= 1'b0;
      first_line_q <= 1'b0;
      dropping_q <= 1'b0;
      padding_q <= 1'b0;
      pending_end_q <= 1'b0;
      long_line_q <= 1'b0;
      count_q <= 13'd0;
      input_line_q <= 13'd0;
      input_buffer_q <= 2'd0;
      width_q <= 13'd0;
      width_last_q <= 12'd0;
      height_q <= 13'd0;
      frame_count_q <= 16'd0;
      flushing_q <= 1'b0;
    end else begin
      if (pixel_write | pad_write) begin
        count_q <= count_q + 13'd1;
      end
      if (pixel_extra) begin
        long_line_q <= 1'b1;
      end

      if (line_start) begin
        line_active_q <= 1'b1;
        long_line_q <= 1'b0;
        count_q <= 13'd0;
      end

      if (frame_start) begin
        frame_open_q <= 1'b1;
        first_line_q <= 1'b1;
        input_line_q <= 13'd0;
      end

      if (early) begin
        dropping_q <= 1'b1;
      end

      if (frame_code & dropping_q) begin
        dropping_q <= 1'b0;
      end

      if (empty_first) begin
        line_active_q <= 1'b0;
      end

      if (short_end) begin
        padding_q <= 1'b1;
        pending_end_q <= frame_end_code;
      end

      if (complete_word & first_line_q) begin
        width_q <= count_q;
        width_last_q <= count_q[11:0] - 12'd1;
        first_line_q <= 1'b0;
      end

      if (complete) begin
        line_active_q <= 1'b0;
        padding_q <= 1'b0;
        pending_end_q <= 1'b0;
        count_q <= 13'd0;
        input_line_q <= lines_done;
        input_buffer_q <= input_buffer_q + 2'd1;
      end

      if (frame_end) begin
        frame_open_q <= 1'b0;
        first_line_q <= 1'b0;
        flushing_q <= lines_done != 13'd0;
      end

      // Count the frame once its flush completes
      if (flush_done) begin
        flushing_q <= 1'b0;
        height_q <= input_line_q;
        frame_count_q <= frame_count_q + 16'd1;
      end
    end
  end

  // Drive the line buffer write bus
  reg         write_valid_q;
  reg  [1:0]  write_buffer_q;
  reg  [11:0] write_column_q;
  reg         write_word_end_q;
  reg  [7:0]  write_front_q;
  reg  [7:0]  write_back_q;

  wire flush_partial = complete_word & first_line_q & (count_q[2:0] != 3'd0);
  wire last_column = ~first_line_q & (count_q[11:0] == width_last_q);

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_valid_q <= 1'b0;
      write_buffer_q <= 2'd0;
      write_column_q <= 12'd0;
      write_word_end_q <= 1'b0;
      write_front_q <= 8'd0;
      write_back_q <= 8'd0;
    end else begin
      write_valid_q <= pixel_write | pad_write;
      write_word_end_q <= ((pixel_write | pad_write) & ((count_q[2:0] == 3'd7) | last_column)) | flush_partial;
      write_buffer_q <= input_buffer_q;
      write_column_q <= flush_partial ? (count_q[11:0] - 12'd1) : count_q[11:0];
      write_front_q <= padding_q ? 8'h80 : word[15:8];
      write_back_q <= padding_q ? 8'h80 : word[7:0];
    end
  end

  // Report events
  reg frame_done_q;
  reg code_error_q;
  reg line_error_q;
  reg early_frame_q;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_done_q <= 1'b0;
      code_error_q <= 1'b0;
      line_error_q <= 1'b0;
      early_frame_q <= 1'b0;
    end else begin
      frame_done_q <= flush_done;
      code_error_q <= code_fail;
      line_error_q <= empty_first | short_end | (complete_word & long_line_q);
      early_frame_q <= early;
    end
  end

  // Look at the state after a finishing line, so the next line can start at once
  // A line counts as complete once its last pixel is written, ahead of its EAV.
  // Both outcomes of this cycle's step are prepared from registers, so that
  // the late step decision only selects between them.
  wire        line_full = line_active_q & ~first_line_q & (count_q == width_q);
  wire [2:0]  ahead_done = lines_ahead_q - 3'd1;
  wire        flushing_done = flushing_q & ~flush_last;
  wire [12:0] line_done = flush_last ? 13'd0 : process_line_q + 13'd1;
  wire [1:0]  buffer_done = process_buffer_q + 2'd1;
  wire        ready_done = (ahead_done >= 3'd2) | ((ahead_done == 3'd1) & line_full) | (flushing_done & (ahead_done != 3'd0));
  wire        ready_held = (lines_ahead_q >= 3'd2) | ((lines_ahead_q == 3'd1) & line_full) | (flushing_q & (lines_ahead_q != 3'd0));
  wire        first_done = line_done == 13'd0;
  wire        first_held = process_line_q == 13'd0;
  wire        last_done = flushing_done & (ahead_done == 3'd1);
  wire        row_first_done = line_done[6:0] == 7'd0;
  wire        row_first_held = process_line_q[6:0] == 7'd0;
  wire [1:0]  previous_done = first_done ? buffer_done : process_buffer_q;
  wire [1:0]  previous_held = first_held ? process_buffer_q : process_buffer_q - 2'd1;
  wire [1:0]  next_done = last_done ? buffer_done : buffer_done + 2'd1;
  wire [1:0]  next_held = flush_last ? process_buffer_q : buffer_done;

  // select the outcome of this step
  wire        first_line = process_done ? first_done : first_held;
  wire        last_line = process_done ? last_done : flush_last;
  wire        row_first = process_done ? row_first_done : row_first_held;
  wire [1:0]  previous_buffer = process_done ? previous_done : previous_held;
  wire [1:0]  next_buffer = process_done ? next_done : next_held;

  assign process_start = process_done ? ready_done : (~process_active_q & ready_held);

  // Release columns as the line two below arrives, x counts from -R over the lead steps
  wire        all_released = flushing_q | (lines_ahead_q >= 3'd3);
  wire [12:0] released = all_released ? width_q : (lines_ahead_q == 3'd2) ? count_q : 13'd0;
  wire        column_last = column_q == width_last_q;

  // Pace every release that runs ahead of the input
  // Padding, the flush, a line released whole and the backlog of the input
  // FIFO release up to one column per core cycle, faster than the output
  // drains. Columns released by live input leave at the input rate and are
  // not paced, because a stall there would let the line lead fall behind the
  // input by a few cycles a line.
  wire        release_paced = all_released | padding_q | backlog_q;
  wire        step_allowed = process_active_q & ~stream_line_start_q & ~(out_almost_full & release_paced) & (x_q[12] | ({1'b0, x_q[11:0]} < released));

  // select the line buffers' ready flags by the word ends of the step under way
  wire [1:0]  word_ends = {stream_step_q & mirror_word_end_q, stream_step_q & word_end_q};
  wire        ready_front = stream_ready_front[word_ends];
  wire        ready_back = stream_ready_back[word_ends];

  assign step_go = step_allowed & ready_front & ready_back;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      lines_ahead_q <= 3'd0;
      process_active_q <= 1'b0;
      process_line_q <= 13'd0;
      process_buffer_q <= 2'd0;
      x_q <= 13'd0;
      column_q <= 12'd0;
      mirror_q <= 12'd0;
      row_started_q <= 1'b0;
      parity_q <= 1'b0;
      row_first_q <= 1'b0;
      first_q <= 1'b0;
      last_q <= 1'b0;
      stream_line_start_q <= 1'b0;
      previous_buffer_q <= 2'd0;
      next_buffer_q <= 2'd0;
      last_word_q <= 9'd0;
      stream_step_q <= 1'b0;
      byte_q <= 3'd0;
      mirror_byte_q <= 3'd0;
      word_end_q <= 1'b0;
      mirror_word_end_q <= 1'b0;
    end else begin
      lines_ahead_q <= lines_ahead_q + {2'd0, complete} - {2'd0, process_done};
      stream_line_start_q <= process_start;
      stream_step_q <= step_go;

      // Issue one stream step
      if (step_go) begin
        x_q <= x_q + 13'd1;
        byte_q <= column_q[2:0];
        mirror_byte_q <= mirror_q[2:0];
        word_end_q <= (column_q[2:0] == 3'd7) & ~column_last;
        mirror_word_end_q <= (mirror_q[2:0] == 3'd0) & (mirror_q != 12'd0);
        if (!column_last) begin
          column_q <= column_q + 12'd1;
          mirror_q <= mirror_q - 12'd1;
        end
      end

      // Advance to the following line
      if (process_done) begin
        process_active_q <= 1'b0;
        process_line_q <= line_done;
        process_buffer_q <= buffer_done;
      end

      // Start a line with its buffer roles
      if (process_start) begin
        process_active_q <= 1'b1;
        x_q <= -RADIUS[12:0];
        column_q <= 12'd0;
        mirror_q <= width_last_q;
        previous_buffer_q <= previous_buffer;
        next_buffer_q <= next_buffer;
        last_word_q <= width_last_q[11:3];
        first_q <= first_line;
        last_q <= last_line;
        row_first_q <= row_first;
        if (row_first) begin
          row_started_q <= 1'b1;
          parity_q <= parity_q ^ row_started_q;
        end
      end

    end
  end

  // Align stream flags with the line buffer data
  reg        stage_valid_q [0:2];
  reg        stage_start_q [0:2];
  reg        stage_col_q [0:2];
  reg [11:0] stage_x_q [0:2];
  reg        stage_line_end_q [0:2];
  reg        stage_parity_q [0:2];
  reg        stage_row_first_q [0:2];
  reg        stage_first_q [0:2];
  reg        stage_last_q [0:2];
  integer    stage;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (stage = 0; stage < 3; stage = stage + 1) begin
        stage_valid_q[stage] <= 1'b0;
        stage_start_q[stage] <= 1'b0;
        stage_col_q[stage] <= 1'b0;
        stage_x_q[stage] <= 12'd0;
        stage_line_end_q[stage] <= 1'b0;
        stage_parity_q[stage] <= 1'b0;
        stage_row_first_q[stage] <= 1'b0;
        stage_first_q[stage] <= 1'b0;
        stage_last_q[stage] <= 1'b0;
      end
    end else begin
      stage_valid_q[0] <= step_go;
      stage_start_q[0] <= x_q == -RADIUS[12:0];
      stage_col_q[0] <= ~x_q[12] & step_go;
      stage_x_q[0] <= x_q[11:0];
      stage_line_end_q[0] <= process_done;
      stage_parity_q[0] <= parity_q;
      stage_row_first_q[0] <= row_first_q;
      stage_first_q[0] <= first_q;
      stage_last_q[0] <= last_q;
      for (stage = 1; stage < 3; stage = stage + 1) begin
        stage_valid_q[stage] <= stage_valid_q[stage-1];
        stage_start_q[stage] <= stage_start_q[stage-1];
        stage_col_q[stage] <= stage_col_q[stage-1];
        stage_x_q[stage] <= stage_x_q[stage-1];
        stage_line_end_q[stage] <= stage_line_end_q[stage-1];
        stage_parity_q[stage] <= stage_parity_q[stage-1];
        stage_row_first_q[stage] <= stage_row_first_q[stage-1];
        stage_first_q[stage] <= stage_first_q[stage-1];
        stage_last_q[stage] <= stage_last_q[stage-1];
      end
    end
  end

  // Copy the step flags for each lane unit
  // Each unit gets registers of its own that the placer can put beside it,
  // and the keep attribute stops synthesis from merging the copies. The
  // st_col order is histogram front and back, tile front and back, lane
  // front and back, and st_valid and st_start go to the tiles, front first.
  genvar copy;
  generate
    for (copy = 0; copy < 2; copy = copy + 1) begin : g_start_copy
      reg valid_q;
      reg start_q;

      (* keep *)
      always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
          valid_q <= 1'b0;
          start_q <= 1'b0;
        end else begin
          valid_q <= stage_valid_q[1];
          start_q <= stage_start_q[1];
        end
      end

      assign st_valid_copy[copy] = valid_q;
      assign st_start_copy[copy] = start_q;
    end

    for (copy = 0; copy < 6; copy = copy + 1) begin : g_col_copy
      reg copy_q;

      (* keep *)
      always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
          copy_q <= 1'b0;
        end else begin
          copy_q <= stage_col_q[1];
        end
      end

      assign st_col_copy[copy] = copy_q;
    end
  endgenerate

  // Outputs
  assign write_valid = write_valid_q;
  assign write_buffer = write_buffer_q;
  assign write_column = write_column_q;
  assign write_word_end = write_word_end_q;
  assign write_front = write_front_q;
  assign write_back = write_back_q;

  assign stream_line_start = stream_line_start_q;
  assign stream_own_buffer = process_buffer_q;
  assign stream_previous_buffer = previous_buffer_q;
  assign stream_next_buffer = next_buffer_q;
  assign stream_last_word = last_word_q;
  assign stream_step = stream_step_q;
  assign stream_byte = byte_q;
  assign stream_mirror_byte = mirror_byte_q;
  assign stream_word_end = word_end_q;
  assign stream_mirror_word_end = mirror_word_end_q;

  assign st_valid = stage_valid_q[2];
  assign st_start = stage_start_q[2];
  assign st_col = stage_col_q[2];
  assign st_x = stage_x_q[2];
  assign st_width = width_q;
  assign st_parity = stage_parity_q[2];
  assign st_row_first = stage_row_first_q[2];
  assign st_first_line = stage_first_q[2];
  assign st_last_line = stage_last_q[2];
  assign st_line_end = stage_line_end_q[2];

  assign frame_open = frame_open_q;
  assign flushing = flushing_q;
  assign frame_width = width_q;
  assign frame_height = height_q;
  assign frame_count = frame_count_q;
  assign frame_done = frame_done_q;
  assign code_error = code_error_q;
  assign line_error = line_error_q;
  assign early_frame = early_frame_q;

endmodule
