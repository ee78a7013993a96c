// Langresse-STC core
module langresse_core #(
  parameter SEARCH_RADIUS = 6
) (
  input         clk,
  input         rst_n,
  input         test_mode,
  input         scan_en,
  input         pix_in_clk,
  input         pix_in_valid,
  input  [15:0] pix_in_data,
  output        pix_out_clk,
  output        pix_out_valid,
  output [15:0] pix_out_data,
  input         spi_sclk,
  input         spi_cs_n,
  input         spi_mosi,
  output        spi_miso,
  output        irq,
  input  [7:0]  scan_in,
  output [7:0]  scan_out
);

// clocks and resets
wire pix_in_clock;
wire pix_out_clock;
wire spi_clock;
wire core_reset_n;
wire datapath_reset_n;
wire pix_in_reset_n;
wire pix_out_reset_n;
wire pix_out_launch_reset_n;
wire spi_frame_reset_n;
wire spi_reset_n;

// register fields
wire        correct_en;
wire        adapt_en;
wire        track_en;
wire        soft_reset;
wire [7:0]  blank_threshold;
wire [3:0]  lms_step;
wire [9:0]  tile_select;
wire        tile_select_write;
wire        bist_run;
wire        functional_irq;

// SPI hand-off
wire        reg_write;
wire [7:0]  reg_address;
wire [15:0] reg_write_data;
wire [15:0] reg_read_data;
wire        functional_spi_miso;

// memory BIST
wire        bist_running;
wire        bist_done;
wire        bist_fail;
wire [11:0] bist_fail_mask;
wire        bist_enable;
wire        bist_write;
wire        bist_read;
wire [8:0]  bist_address;
wire        bist_pattern;
wire        bist_clear;
wire [3:0]  line_front_fail;
wire [3:0]  line_back_fail;
wire        histogram_front_fail;
wire        histogram_back_fail;
wire        tile_front_fail;
wire        tile_back_fail;

// input crossing
wire        rx_write_enable;
wire [15:0] rx_data_rise;
wire [15:0] rx_data_fall;
wire        rx_valid_rise;
wire        rx_valid_fall;
wire        in_fifo_empty;
wire [16:0] in_fifo_data;
wire [15:0] in_fifo_word;
wire        in_fifo_pop;
wire        input_overflow;

// line buffer writes and stream control
wire        write_valid;
wire [1:0]  write_buffer;
wire [11:0] write_column;
wire        write_word_end;
wire [7:0]  write_front;
wire [7:0]  write_back;
wire        stream_line_start;
wire [1:0]  stream_own_buffer;
wire [1:0]  stream_previous_buffer;
wire [1:0]  stream_next_buffer;
wire [8:0]  stream_last_word;
wire        stream_step;
wire [2:0]  stream_byte;
wire [2:0]  stream_mirror_byte;
wire        stream_word_end;
wire        stream_mirror_word_end;
wire [3:0]  stream_ready_front;
wire [3:0]  stream_ready_back;

// stream steps
wire        st_valid;
wire        st_start;
wire        st_col;
wire [5:0]  st_col_copy;
wire [1:0]  st_valid_copy;
wire [1:0]  st_start_copy;
wire [11:0] st_x;
wire [12:0] st_width;
wire        st_parity;
wire        st_last_line;
wire        st_line_end;
wire [7:0]  st_fm_m1;
wire [7:0]  st_fm_0;
wire [7:0]  st_fm_p1;
wire [7:0]  st_bm_m1;
wire [7:0]  st_bm_0;
wire [7:0]  st_bm_p1;
wire [7:0]  st_f_own;
wire [7:0]  st_b_own;
wire [7:0]  st_f_lead;

// frame status
wire        frame_open;
wire        flushing;
wire [12:0] frame_width;
wire [12:0] frame_height;
wire [15:0] frame_count;
wire        frame_done;
wire        code_error;
wire        line_error;
wire        early_frame;
wire        init_done;

// votes and tile parameters
wire        vote_valid;
wire [4:0]  vote_tile;
wire [4:0]  vote_dx;
wire [1:0]  vote_dy;
wire        vote_parity;
wire        front_param_first;
wire        front_param_last;
wire [4:0]  front_param_tile;
wire [4:0]  front_param_dx;
wire [1:0]  front_param_dy;
wire [11:0] front_param_k;
wire [7:0]  front_param_pw_own;
wire [7:0]  front_param_pw_oth;
wire        back_param_first;
wire        back_param_last;
wire [4:0]  back_param_tile;
wire [4:0]  back_param_dx;
wire [1:0]  back_param_dy;
wire [11:0] back_param_k;
wire [7:0]  back_param_pw_own;
wire [7:0]  back_param_pw_oth;
wire        offset_valid;
wire        offset_ready;
wire [4:0]  offset_tile;
wire        offset_parity;
wire [4:0]  offset_dx;
wire [1:0]  offset_dy;

// paper white
wire [5:0]  front_white_done;
wire [7:0]  front_white_own_value;
wire [7:0]  front_white_other_value;
wire        front_histogram_ready;
wire [5:0]  back_white_done;
wire [7:0]  back_white_own_value;
wire [7:0]  back_white_other_value;
wire [4:0]  front_commit_tile;
wire [4:0]  back_commit_tile;
wire        back_histogram_ready;
wire        front_tile_ready;
wire        back_tile_ready;

// late tile commits
wire        front_scan_late;
wire        back_scan_late;
wire        front_commit_late;
wire        back_commit_late;
wire        tile_commit_late;

// lanes
wire [7:0]  front_registered;
wire [7:0]  back_registered;
wire        front_writeback_valid;
wire [4:0]  front_writeback_tile;
wire [11:0] front_writeback_k;
wire        back_writeback_valid;
wire [4:0]  back_writeback_tile;
wire [11:0] back_writeback_k;
wire        out_valid;
wire [7:0]  out_front;
wire [7:0]  out_back;
wire        out_line_start;
wire        out_line_end;
wire        out_frame_end;

// tile readback
wire [4:0]  front_readback_dx;
wire [1:0]  front_readback_dy;
wire [11:0] front_readback_k;
wire [7:0]  front_readback_pw_own;
wire [7:0]  front_readback_pw_oth;
wire [4:0]  back_readback_dx;
wire [1:0]  back_readback_dy;
wire [11:0] back_readback_k;
wire [7:0]  back_readback_pw_own;
wire [7:0]  back_readback_pw_oth;
wire [4:0]  tile_dx;
wire [1:0]  tile_dy;
wire [11:0] tile_k;
wire [7:0]  tile_pw_own;
wire [7:0]  tile_pw_oth;

// output crossing
wire        out_almost_full;
wire        queue_overflow;
wire        fifo_overflow;
wire        output_overflow;
wire        out_fifo_write_enable;
wire [33:0] out_fifo_write_data;
wire [5:0]  out_fifo_write_level;
wire [33:0] out_fifo_read_data;
wire        out_fifo_read_empty;
wire        out_fifo_read_pop;
wire [15:0] functional_pix_out_data;
wire        functional_pix_out_valid;
wire        functional_pix_out_clk;

// Scan chains are stitched after synthesis, which connects scan_in and
// drives scan_out.
assign scan_out = 8'h00;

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
  .pix_in_clock           (pix_in_clock),
  .pix_out_clock          (pix_out_clock),
  .spi_clock              (spi_clock),
  .core_reset_n           (core_reset_n),
  .datapath_reset_n       (datapath_reset_n),
  .pix_in_reset_n         (pix_in_reset_n),
  .pix_out_reset_n        (pix_out_reset_n),
  .pix_out_launch_reset_n (pix_out_launch_reset_n),
  .spi_frame_reset_n      (spi_frame_reset_n),
  .spi_reset_n            (spi_reset_n)
);

test_control u_test_control (
  .test_mode                (test_mode),
  .scan_out                 (scan_out),
  .functional_pix_out_data  (functional_pix_out_data),
  .functional_pix_out_valid (functional_pix_out_valid),
  .functional_pix_out_clk   (functional_pix_out_clk),
  .functional_spi_miso      (functional_spi_miso),
  .functional_irq           (functional_irq),
  .pix_out_data             (pix_out_data),
  .pix_out_valid            (pix_out_valid),
  .pix_out_clk              (pix_out_clk),
  .spi_miso                 (spi_miso),
  .irq                      (irq)
);

// capture the input bus
pix_rx u_pix_rx (
  .pix_in_clock     (pix_in_clock),
  .pix_in_reset_n   (pix_in_reset_n),
  .pix_in_data      (pix_in_data),
  .pix_in_valid     (pix_in_valid),
  .write_enable     (rx_write_enable),
  .write_data_rise  (rx_data_rise),
  .write_data_fall  (rx_data_fall),
  .write_valid_rise (rx_valid_rise),
  .write_valid_fall (rx_valid_fall)
);

async_fifo #(
  .WIDTH        (16),
  .ADDRESS_BITS (4),
  .DOUBLE_RATE  (1)
) u_input_fifo (
  .scan_en          (scan_en),
  .write_clock      (pix_in_clock),
  .write_reset_n    (pix_in_reset_n),
  .write_enable     (rx_write_enable),
  .write_data       (rx_data_rise),
  .write_data_fall  (rx_data_fall),
  .write_valid_rise (rx_valid_rise),
  .write_valid_fall (rx_valid_fall),
  .write_full       (),
  .write_level      (),
  .read_clock       (clk),
  .read_reset_n     (datapath_reset_n),
  .read_pop         (in_fifo_pop),
  .read_data        (in_fifo_word),
  .read_empty       (in_fifo_empty),
  .overflow         (input_overflow)
);

// The input FIFO keeps valid words only.
assign in_fifo_data = {1'b1, in_fifo_word};

// parse codes and schedule the streams
code_parser #(
  .SEARCH_RADIUS (SEARCH_RADIUS)
) u_code_parser (
  .clock                  (clk),
  .reset_n                (datapath_reset_n),
  .init_done              (init_done),
  .out_almost_full        (out_almost_full),
  .in_fifo_empty          (in_fifo_empty),
  .in_fifo_data           (in_fifo_data),
  .in_fifo_pop            (in_fifo_pop),
  .write_valid            (write_valid),
  .write_buffer           (write_buffer),
  .write_column           (write_column),
  .write_word_end         (write_word_end),
  .write_front            (write_front),
  .write_back             (write_back),
  .stream_line_start      (stream_line_start),
  .stream_own_buffer      (stream_own_buffer),
  .stream_previous_buffer (stream_previous_buffer),
  .stream_next_buffer     (stream_next_buffer),
  .stream_last_word       (stream_last_word),
  .stream_step            (stream_step),
  .stream_byte            (stream_byte),
  .stream_mirror_byte     (stream_mirror_byte),
  .stream_word_end        (stream_word_end),
  .stream_mirror_word_end (stream_mirror_word_end),
  .stream_ready_front     (stream_ready_front),
  .stream_ready_back      (stream_ready_back),
  .st_valid               (st_valid),
  .st_start               (st_start),
  .st_col                 (st_col),
  .st_col_copy            (st_col_copy),
  .st_valid_copy          (st_valid_copy),
  .st_start_copy          (st_start_copy),
  .st_x                   (st_x),
  .st_width               (st_width),
  .st_parity              (st_parity),
  .st_row_first           (),
  .st_first_line          (),
  .st_last_line           (st_last_line),
  .st_line_end            (st_line_end),
  .frame_open             (frame_open),
  .flushing               (flushing),
  .frame_width            (frame_width),
  .frame_height           (frame_height),
  .frame_count            (frame_count),
  .frame_done             (frame_done),
  .code_error             (code_error),
  .line_error             (line_error),
  .early_frame            (early_frame)
);

// buffer four lines of each face
line_store #(
  .SEARCH_RADIUS (SEARCH_RADIUS)
) u_line_store_front (
  .clock                  (clk),
  .reset_n                (datapath_reset_n),
  .scan_en                (scan_en),
  .write_valid            (write_valid),
  .write_buffer           (write_buffer),
  .write_column           (write_column),
  .write_word_end         (write_word_end),
  .write_pixel            (write_front),
  .stream_line_start      (stream_line_start),
  .stream_own_buffer      (stream_own_buffer),
  .stream_previous_buffer (stream_previous_buffer),
  .stream_next_buffer     (stream_next_buffer),
  .stream_last_word       (stream_last_word),
  .stream_step            (stream_step),
  .stream_byte            (stream_byte),
  .stream_mirror_byte     (stream_mirror_byte),
  .stream_word_end        (stream_word_end),
  .stream_mirror_word_end (stream_mirror_word_end),
  .stream_ready           (stream_ready_front),
  .st_mirror_m1           (st_fm_m1),
  .st_mirror_0            (st_fm_0),
  .st_mirror_p1           (st_fm_p1),
  .st_own                 (st_f_own),
  .st_own_lead            (st_f_lead),
  .bist_enable            (bist_enable),
  .bist_write             (bist_write),
  .bist_read              (bist_read),
  .bist_address           (bist_address),
  .bist_pattern           (bist_pattern),
  .bist_clear             (bist_clear),
  .bist_fail              (line_front_fail)
);

line_store #(
  .SEARCH_RADIUS (SEARCH_RADIUS)
) u_line_store_back (
  .clock                  (clk),
  .reset_n                (datapath_reset_n),
  .scan_en                (scan_en),
  .write_valid            (write_valid),
  .write_buffer           (write_buffer),
  .write_column           (write_column),
  .write_word_end         (write_word_end),
  .write_pixel            (write_back),
  .stream_line_start      (stream_line_start),
  .stream_own_buffer      (stream_own_buffer),
  .stream_previous_buffer (stream_previous_buffer),
  .stream_next_buffer     (stream_next_buffer),
  .stream_last_word       (stream_last_word),
  .stream_step            (stream_step),
  .stream_byte            (stream_byte),
  .stream_mirror_byte     (stream_mirror_byte),
  .stream_word_end        (stream_word_end),
  .stream_mirror_word_end (stream_mirror_word_end),
  .stream_ready           (stream_ready_back),
  .st_mirror_m1           (st_bm_m1),
  .st_mirror_0            (st_bm_0),
  .st_mirror_p1           (st_bm_p1),
  .st_own                 (st_b_own),
  .st_own_lead            (),
  .bist_enable            (bist_enable),
  .bist_write             (bist_write),
  .bist_read              (bist_read),
  .bist_address           (bist_address),
  .bist_pattern           (bist_pattern),
  .bist_clear             (bist_clear),
  .bist_fail              (line_back_fail)
);

// register the back image to the front
correlator_bank #(
  .SEARCH_RADIUS (SEARCH_RADIUS)
) u_correlator (
  .clock       (clk),
  .reset_n     (datapath_reset_n),
  .scan_en     (scan_en),
  .track_en    (track_en),
  .st_valid    (st_valid),
  .st_start    (st_start),
  .st_col      (st_col),
  .st_x        (st_x),
  .st_width    (st_width),
  .st_parity   (st_parity),
  .st_line_end (st_line_end),
  .st_f_lead   (st_f_lead),
  .st_bm_m1    (st_bm_m1),
  .st_bm_0     (st_bm_0),
  .st_bm_p1    (st_bm_p1),
  .vote_valid  (vote_valid),
  .vote_tile   (vote_tile),
  .vote_dx     (vote_dx),
  .vote_dy     (vote_dy),
  .vote_parity (vote_parity)
);

// select the registered pixel of the other face
register_window #(
  .SEARCH_RADIUS (SEARCH_RADIUS),
  .BACK          (0)
) u_window_front (
  .clock            (clk),
  .reset_n          (datapath_reset_n),
  .scan_en          (scan_en),
  .st_valid         (st_valid),
  .st_start         (st_start),
  .st_other_m1      (st_bm_m1),
  .st_other_0       (st_bm_0),
  .st_other_p1      (st_bm_p1),
  .param_dx         (front_param_dx),
  .param_dy         (front_param_dy),
  .registered_pixel (front_registered)
);

register_window #(
  .SEARCH_RADIUS (SEARCH_RADIUS),
  .BACK          (1)
) u_window_back (
  .clock            (clk),
  .reset_n          (datapath_reset_n),
  .scan_en          (scan_en),
  .st_valid         (st_valid),
  .st_start         (st_start),
  .st_other_m1      (st_fm_m1),
  .st_other_0       (st_fm_0),
  .st_other_p1      (st_fm_p1),
  .param_dx         (back_param_dx),
  .param_dy         (back_param_dy),
  .registered_pixel (back_registered)
);

// track paper white per tile
histogram #(
  .BACK (0)
) u_histogram_front (
  .clock             (clk),
  .reset_n           (datapath_reset_n),
  .scan_en           (scan_en),
  .st_col            (st_col_copy[0]),
  .st_x              (st_x),
  .st_width          (st_width),
  .st_parity         (st_parity),
  .own_pixel         (st_f_own),
  .white_done        (front_white_done),
  .white_own_tile    (front_commit_tile),
  .white_own_value   (front_white_own_value),
  .white_other_tile  (back_commit_tile),
  .white_other_value (front_white_other_value),
  .init_done         (front_histogram_ready),
  .scan_late         (front_scan_late),
  .bist_enable       (bist_enable),
  .bist_write        (bist_write),
  .bist_read         (bist_read),
  .bist_address      (bist_address),
  .bist_pattern      (bist_pattern),
  .bist_clear        (bist_clear),
  .bist_fail         (histogram_front_fail)
);

histogram #(
  .BACK (1)
) u_histogram_back (
  .clock             (clk),
  .reset_n           (datapath_reset_n),
  .scan_en           (scan_en),
  .st_col            (st_col_copy[1]),
  .st_x              (st_x),
  .st_width          (st_width),
  .st_parity         (st_parity),
  .own_pixel         (st_b_own),
  .white_done        (back_white_done),
  .white_own_tile    (back_commit_tile),
  .white_own_value   (back_white_own_value),
  .white_other_tile  (front_commit_tile),
  .white_other_value (back_white_other_value),
  .init_done         (back_histogram_ready),
  .scan_late         (back_scan_late),
  .bist_enable       (bist_enable),
  .bist_write        (bist_write),
  .bist_read         (bist_read),
  .bist_address      (bist_address),
  .bist_pattern      (bist_pattern),
  .bist_clear        (bist_clear),
  .bist_fail         (histogram_back_fail)
);

// hold offsets, coefficients and paper white per tile
tile_state #(
  .BACK (0)
) u_tile_front (
  .clock              (clk),
  .reset_n            (datapath_reset_n),
  .st_valid           (st_valid_copy[0]),
  .st_start           (st_start_copy[0]),
  .st_col             (st_col_copy[2]),
  .st_x               (st_x),
  .st_width           (st_width),
  .st_parity          (st_parity),
  .vote_valid         (vote_valid),
  .vote_tile          (vote_tile),
  .vote_dx            (vote_dx),
  .vote_dy            (vote_dy),
  .vote_parity        (vote_parity),
  .param_first        (front_param_first),
  .param_last         (front_param_last),
  .param_tile         (front_param_tile),
  .param_dx           (front_param_dx),
  .param_dy           (front_param_dy),
  .param_k            (front_param_k),
  .param_pw_own       (front_param_pw_own),
  .param_pw_oth       (front_param_pw_oth),
  .writeback_valid    (front_writeback_valid),
  .writeback_tile     (front_writeback_tile),
  .writeback_k        (front_writeback_k),
  .white_tile         (front_commit_tile),
  .own_white_done     (front_white_done),
  .own_white_value    (front_white_own_value),
  .other_white_done   (back_white_done),
  .other_white_value  (back_white_other_value),
  .offset_out_valid   (offset_valid),
  .offset_out_ready   (offset_ready),
  .offset_out_tile    (offset_tile),
  .offset_out_parity  (offset_parity),
  .offset_out_dx      (offset_dx),
  .offset_out_dy      (offset_dy),
  .offset_in_valid    (1'b0),
  .offset_in_ready    (),
  .offset_in_tile     (5'd0),
  .offset_in_parity   (1'b0),
  .offset_in_dx       (5'd0),
  .offset_in_dy       (2'd0),
  .readback_request   (tile_select_write),
  .readback_address   (tile_select[5:0]),
  .readback_dx        (front_readback_dx),
  .readback_dy        (front_readback_dy),
  .readback_k         (front_readback_k),
  .readback_pw_own    (front_readback_pw_own),
  .readback_pw_oth    (front_readback_pw_oth),
  .init_done          (front_tile_ready),
  .commit_late        (front_commit_late),
  .bist_enable        (bist_enable),
  .bist_write         (bist_write),
  .bist_read          (bist_read),
  .bist_address       (bist_address),
  .bist_pattern       (bist_pattern),
  .bist_clear         (bist_clear),
  .bist_fail          (tile_front_fail)
);

// The back lane takes the front tile's committed offsets, since the
// correlator registers the back image to the front.
tile_state #(
  .BACK (1)
) u_tile_back (
  .clock              (clk),
  .reset_n            (datapath_reset_n),
  .st_valid           (st_valid_copy[1]),
  .st_start           (st_start_copy[1]),
  .st_col             (st_col_copy[3]),
  .st_x               (st_x),
  .st_width           (st_width),
  .st_parity          (st_parity),
  .vote_valid         (1'b0),
  .vote_tile          (5'd0),
  .vote_dx            (5'd0),
  .vote_dy            (2'd0),
  .vote_parity        (1'b0),
  .param_first        (back_param_first),
  .param_last         (back_param_last),
  .param_tile         (back_param_tile),
  .param_dx           (back_param_dx),
  .param_dy           (back_param_dy),
  .param_k            (back_param_k),
  .param_pw_own       (back_param_pw_own),
  .param_pw_oth       (back_param_pw_oth),
  .writeback_valid    (back_writeback_valid),
  .writeback_tile     (back_writeback_tile),
  .writeback_k        (back_writeback_k),
  .white_tile         (back_commit_tile),
  .own_white_done     (back_white_done),
  .own_white_value    (back_white_own_value),
  .other_white_done   (front_white_done),
  .other_white_value  (front_white_other_value),
  .offset_out_valid   (),
  .offset_out_ready   (1'b1),
  .offset_out_tile    (),
  .offset_out_parity  (),
  .offset_out_dx      (),
  .offset_out_dy      (),
  .offset_in_valid    (offset_valid),
  .offset_in_ready    (offset_ready),
  .offset_in_tile     (offset_tile),
  .offset_in_parity   (offset_parity),
  .offset_in_dx       (offset_dx),
  .offset_in_dy       (offset_dy),
  .readback_request   (tile_select_write),
  .readback_address   (tile_select[5:0]),
  .readback_dx        (back_readback_dx),
  .readback_dy        (back_readback_dy),
  .readback_k         (back_readback_k),
  .readback_pw_own    (back_readback_pw_own),
  .readback_pw_oth    (back_readback_pw_oth),
  .init_done          (back_tile_ready),
  .commit_late        (back_commit_late),
  .bist_enable        (bist_enable),
  .bist_write         (bist_write),
  .bist_read          (bist_read),
  .bist_address       (bist_address),
  .bist_pattern       (bist_pattern),
  .bist_clear         (bist_clear),
  .bist_fail          (tile_back_fail)
);

// start parsing once every tile and histogram RAM is cleared
assign init_done = front_histogram_ready & back_histogram_ready & front_tile_ready & back_tile_ready;

// report a tile row that starts before the previous commit ends
assign tile_commit_late = front_scan_late | back_scan_late | front_commit_late | back_commit_late;

// correct each face
lms_lane u_lane_front (
  .clock            (clk),
  .reset_n          (datapath_reset_n),
  .st_col           (st_col_copy[4]),
  .st_x             (st_x),
  .st_line_end      (st_line_end),
  .st_last_line     (st_last_line),
  .own_pixel        (st_f_own),
  .correct_en       (correct_en),
  .adapt_en         (adapt_en),
  .blank_threshold  (blank_threshold),
  .lms_step         (lms_step),
  .param_first      (front_param_first),
  .param_last       (front_param_last),
  .param_tile       (front_param_tile),
  .param_k          (front_param_k),
  .param_pw_own     (front_param_pw_own),
  .param_pw_oth     (front_param_pw_oth),
  .registered_pixel (front_registered),
  .writeback_valid  (front_writeback_valid),
  .writeback_tile   (front_writeback_tile),
  .writeback_k      (front_writeback_k),
  .out_valid        (out_valid),
  .out_pixel        (out_front),
  .out_line_start   (out_line_start),
  .out_line_end     (out_line_end),
  .out_frame_end    (out_frame_end)
);

// The back lane runs in step with the front lane, so only its pixel is used.
lms_lane u_lane_back (
  .clock            (clk),
  .reset_n          (datapath_reset_n),
  .st_col           (st_col_copy[5]),
  .st_x             (st_x),
  .st_line_end      (st_line_end),
  .st_last_line     (st_last_line),
  .own_pixel        (st_b_own),
  .correct_en       (correct_en),
  .adapt_en         (adapt_en),
  .blank_threshold  (blank_threshold),
  .lms_step         (lms_step),
  .param_first      (back_param_first),
  .param_last       (back_param_last),
  .param_tile       (back_param_tile),
  .param_k          (back_param_k),
  .param_pw_own     (back_param_pw_own),
  .param_pw_oth     (back_param_pw_oth),
  .registered_pixel (back_registered),
  .writeback_valid  (back_writeback_valid),
  .writeback_tile   (back_writeback_tile),
  .writeback_k      (back_writeback_k),
  .out_valid        (),
  .out_pixel        (out_back),
  .out_line_start   (),
  .out_line_end     (),
  .out_frame_end    ()
);

// regenerate codes and launch the output bus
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
  .out_almost_full   (out_almost_full),
  .queue_overflow    (queue_overflow),
  .fifo_write_enable (out_fifo_write_enable),
  .fifo_write_data   (out_fifo_write_data),
  .fifo_write_level  (out_fifo_write_level),
  .pix_out_clock     (pix_out_clock),
  .launch_reset_n    (pix_out_launch_reset_n),
  .fifo_read_data    (out_fifo_read_data),
  .fifo_read_empty   (out_fifo_read_empty),
  .fifo_read_pop     (out_fifo_read_pop),
  .pix_out_data      (functional_pix_out_data),
  .pix_out_valid     (functional_pix_out_valid),
  .pix_out_clk       (functional_pix_out_clk)
);

async_fifo #(
  .WIDTH        (34),
  .ADDRESS_BITS (5),
  .DOUBLE_RATE  (0)
) u_output_fifo (
  .scan_en          (scan_en),
  .write_clock      (clk),
  .write_reset_n    (datapath_reset_n),
  .write_enable     (out_fifo_write_enable),
  .write_data       (out_fifo_write_data),
  .write_data_fall  (34'd0),
  .write_valid_rise (1'b0),
  .write_valid_fall (1'b0),
  .write_full       (),
  .write_level      (out_fifo_write_level),
  .read_clock       (pix_out_clock),
  .read_reset_n     (pix_out_reset_n),
  .read_pop         (out_fifo_read_pop),
  .read_data        (out_fifo_read_data),
  .read_empty       (out_fifo_read_empty),
  .overflow         (fifo_overflow)
);

assign output_overflow = queue_overflow | fifo_overflow;

// serve the SPI frames
spi_target u_spi_target (
  .spi_clock      (spi_clock),
  .spi_reset_n    (spi_reset_n),
  .frame_reset_n  (spi_frame_reset_n),
  .spi_mosi       (spi_mosi),
  .spi_miso       (functional_spi_miso),
  .clock          (clk),
  .reset_n        (core_reset_n),
  .reg_write      (reg_write),
  .reg_read       (),
  .reg_address    (reg_address),
  .reg_write_data (reg_write_data),
  .reg_read_data  (reg_read_data)
);

// read back the face that TILE_SELECT names
assign tile_dx = tile_select[8] ? back_readback_dx : front_readback_dx;
assign tile_dy = tile_select[8] ? back_readback_dy : front_readback_dy;
assign tile_k = tile_select[8] ? back_readback_k : front_readback_k;
assign tile_pw_own = tile_select[8] ? back_readback_pw_own : front_readback_pw_own;
assign tile_pw_oth = tile_select[8] ? back_readback_pw_oth : front_readback_pw_oth;

registers u_registers (
  .clock             (clk),
  .reset_n           (core_reset_n),
  .reg_write         (reg_write),
  .reg_address       (reg_address),
  .reg_write_data    (reg_write_data),
  .reg_read_data     (reg_read_data),
  .correct_en        (correct_en),
  .adapt_en          (adapt_en),
  .track_en          (track_en),
  .soft_reset        (soft_reset),
  .blank_threshold   (blank_threshold),
  .lms_step          (lms_step),
  .tile_select       (tile_select),
  .tile_select_write (tile_select_write),
  .bist_run          (bist_run),
  .ready             (init_done),
  .frame_open        (frame_open),
  .flushing          (flushing),
  .bist_running      (bist_running),
  .frame_width       (frame_width),
  .frame_height      (frame_height),
  .frame_count       (frame_count),
  .frame_done        (frame_done),
  .code_error        (code_error),
  .line_error        (line_error),
  .input_overflow    (input_overflow),
  .output_overflow   (output_overflow),
  .early_frame       (early_frame),
  .bist_done         (bist_done),
  .tile_commit_late  (tile_commit_late),
  .bist_fail         (bist_fail),
  .bist_fail_mask    (bist_fail_mask),
  .tile_dx           (tile_dx),
  .tile_dy           (tile_dy),
  .tile_k            (tile_k),
  .tile_pw_own       (tile_pw_own),
  .tile_pw_oth       (tile_pw_oth),
  .irq               (functional_irq)
);

// test every memory at speed
mbist u_mbist (
  .clock          (clk),
  .reset_n        (core_reset_n),
  .scan_en        (scan_en),
  .bist_run       (bist_run),
  .bist_running   (bist_running),
  .bist_done      (bist_done),
  .bist_fail      (bist_fail),
  .bist_fail_mask (bist_fail_mask),
  .bist_enable    (bist_enable),
  .bist_write     (bist_write),
  .bist_read      (bist_read),
  .bist_address   (bist_address),
  .bist_pattern   (bist_pattern),
  .bist_clear     (bist_clear),
  .memory_fail    ({tile_back_fail, tile_front_fail, histogram_back_fail, histogram_front_fail, line_back_fail, line_front_fail})
);

endmodule
