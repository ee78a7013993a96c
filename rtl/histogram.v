// Paper white histogram
module histogram #(
  parameter BACK = 0
) (
  input         clock,
  input         reset_n,
  input         scan_en,
  input         st_col,
  input  [11:0] st_x,
  input  [12:0] st_width,
  input         st_parity,
  input  [7:0]  own_pixel,
  output [5:0]  white_done,
  input  [4:0]  white_own_tile,
  output [7:0]  white_own_value,
  input  [4:0]  white_other_tile,
  output [7:0]  white_other_value,
  output        init_done,
  output        scan_late,
  input         bist_enable,
  input         bist_write,
  input         bist_read,
  input  [8:0]  bist_address,
  input         bist_pattern,
  input         bist_clear,
  output        bist_fail
);

  localparam [31:0] MASK_LOW = 32'h0000ffff;
  localparam [31:0] MASK_HIGH = 32'hffff0000;

  // Pixel pipeline
  reg        request_valid;
  reg  [8:0] request_address;
  reg        request_parity;
  reg        read_valid;
  reg        read_scan;
  reg  [8:0] read_address;
  reg        read_parity;
  reg        read_issued;
  reg        update_valid;
  reg        update_scan;
  reg  [8:0] update_address;
  reg        update_parity;
  reg        update_issued;
  reg [31:0] read_data_q;

  // Recent pixel writes, newest first
  reg        recent1_valid;
  reg  [8:0] recent1_address;
  reg        recent1_parity;
  reg [15:0] recent1_count;
  reg        recent2_valid;
  reg  [8:0] recent2_address;
  reg        recent2_parity;
  reg [15:0] recent2_count;

  // Row tracking
  reg        row_seen;
  reg        last_parity;
  reg [12:0] row_width;

  // Scan and clear
  reg        init_active;
  reg        init_done_q;
  reg        scan_active;
  reg        scan_parity;
  reg  [5:0] scan_tiles;
  reg  [9:0] scan_index;
  reg  [9:0] clear_index;
  reg [15:0] best_count;
  reg  [3:0] best_bin;
  reg  [5:0] white_done_q;
  reg  [3:0] white_bins [0:31];
  reg        scan_late_q;

  wire [31:0] read_data;
  wire        argmax_clock;
  wire        clear_conflict;

  // Locate tile and bin
  wire [11:0] mirrored_x = st_width[11:0] - 12'd1 - st_x;
  wire  [4:0] pixel_tile = (BACK != 0) ? mirrored_x[11:7] : st_x[11:7];
  wire        row_change = st_col & row_seen & (st_parity != last_parity);
  wire  [5:0] row_tiles = row_width[12:7] + {5'd0, |row_width[6:0]};

  // Forward from writes in flight. A read skipped for an address match with
  // a write of the other half only happens at a tile-row change, where the
  // new half was cleared by the scan, so it counts from zero.
  wire        hit1 = recent1_valid & (recent1_address == update_address) & (recent1_parity == update_parity);
  wire        hit2 = recent2_valid & (recent2_address == update_address) & (recent2_parity == update_parity);
  wire [15:0] ram_count = update_parity ? read_data_q[31:16] : read_data_q[15:0];
  wire [15:0] scan_count = scan_parity ? read_data_q[31:16] : read_data_q[15:0];
  reg  [15:0] base_count;
  wire [15:0] new_count = base_count + 16'd1;

  always @(*) begin
    if (hit1) begin
      base_count = recent1_count;
    end else if (hit2) begin
      base_count = recent2_count;
    end else if (update_issued) begin
      base_count = ram_count;
    end else begin
      base_count = 16'd0;
    end
  end

  // Choose write port user. A clear waits while a pixel read wants the same
  // word, because the read would otherwise give way to the write and its
  // count would restart from zero.
  wire        clear_limit_reached = (clear_index >= scan_index) | (clear_index >= {scan_tiles, 4'd0});
  wire        clear_wanted = init_active ? !clear_index[9] : (scan_active & !clear_limit_reached);
  wire        clear_blocked = request_valid & (request_address == clear_index[8:0]);
  wire        clear_write = clear_wanted & !update_valid & !clear_blocked;
  wire        write_enable = update_valid | clear_write;
  wire  [8:0] write_address = update_valid ? update_address : clear_index[8:0];
  wire [31:0] write_data = update_valid ? {new_count, new_count} : 32'd0;
  reg  [31:0] write_mask;

  always @(*) begin
    if (update_valid) begin
      write_mask = update_parity ? MASK_HIGH : MASK_LOW;
    end else if (init_active) begin
      write_mask = 32'hffffffff;
    end else begin
      write_mask = scan_parity ? MASK_HIGH : MASK_LOW;
    end
  end

  // Choose read port user. The scan reads only after the last pixel write of
  // the finished row, and skips an edge whose write hits the same word.
  wire        pixel_read = request_valid & !(write_enable & (write_address == request_address));
  wire        scan_finished = scan_index[9] | ({1'b0, scan_index[8:4]} >= scan_tiles);
  wire        scan_in_flight = read_scan | update_scan;
  wire        old_row_in_flight = (read_valid & !read_scan & (read_parity == scan_parity)) | (update_valid & !update_scan & (update_parity == scan_parity));
  wire        scan_ready = scan_active & !scan_finished & !init_active;
  wire        scan_read = scan_ready & !request_valid & !old_row_in_flight & !(write_enable & (write_address == scan_index[8:0]));
  wire        read_enable = pixel_read | scan_read;
  wire  [8:0] read_address_port = request_valid ? request_address : scan_index[8:0];

  // Accept pixel request
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
      request_address <= 9'd0;
      request_parity <= 1'b0;
    end else begin
      request_valid <= st_col;
      request_address <= {pixel_tile, own_pixel[7:4]};
      request_parity <= st_parity;
    end
  end

  // Track reads and updates. A tile-row change drops the scan reads in
  // flight, so a cut scan leaves no result in the new one.
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      read_scan <= 1'b0;
      read_address <= 9'd0;
      read_parity <= 1'b0;
      read_issued <= 1'b0;
      update_valid <= 1'b0;
      update_scan <= 1'b0;
      update_address <= 9'd0;
      update_parity <= 1'b0;
      update_issued <= 1'b0;
    end else begin
      read_valid <= request_valid;
      read_scan <= scan_read & !row_change;
      read_address <= read_address_port;
      read_parity <= request_parity;
      read_issued <= pixel_read;
      update_valid <= read_valid;
      update_scan <= read_scan & !row_change;
      update_address <= read_address;
      update_parity <= read_parity;
      update_issued <= read_issued;
    end
  end

  // Capture read data at the macro pins
  always @(posedge clock) begin
    read_data_q <= read_data;
  end

  // Keep last two pixel writes
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      recent1_valid <= 1'b0;
      recent1_address <= 9'd0;
      recent1_parity <= 1'b0;
      recent1_count <= 16'd0;
      recent2_valid <= 1'b0;
      recent2_address <= 9'd0;
      recent2_parity <= 1'b0;
      recent2_count <= 16'd0;
    end else begin
      recent1_valid <= update_valid;
      recent1_address <= update_address;
      recent1_parity <= update_parity;
      recent1_count <= new_count;
      recent2_valid <= recent1_valid;
      recent2_address <= recent1_address;
      recent2_parity <= recent1_parity;
      recent2_count <= recent1_count;
    end
  end

  // Follow tile rows
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      row_seen <= 1'b0;
      last_parity <= 1'b0;
      row_width <= 13'd0;
    end else if (st_col) begin
      row_seen <= 1'b1;
      last_parity <= st_parity;
      row_width <= st_width;
    end
  end

  // Sequence init, scan and clear
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      init_active <= 1'b1;
      init_done_q <= 1'b0;
      scan_active <= 1'b0;
      scan_parity <= 1'b0;
      scan_tiles <= 6'd0;
      scan_index <= 10'd0;
      clear_index <= 10'd0;
    end else if (init_active) begin
      if (clear_write) begin
        clear_index <= clear_index + 10'd1;
      end
      if (clear_index[9]) begin
        init_active <= 1'b0;
        init_done_q <= 1'b1;
        clear_index <= 10'd0;
      end
    end else if (row_change) begin
      scan_active <= 1'b1;
      scan_parity <= last_parity;
      scan_tiles <= row_tiles;
      scan_index <= 10'd0;
      clear_index <= 10'd0;
    end else begin
      if (scan_read) begin
        scan_index <= scan_index + 10'd1;
      end
      if (clear_write) begin
        clear_index <= clear_index + 10'd1;
      end
      if (scan_finished & clear_limit_reached & !scan_in_flight) begin
        scan_active <= 1'b0;
      end
    end
  end

  // Flag a tile row that starts before the scan and clear end. The new scan
  // still starts, so the counts not yet cleared add to the next row of this
  // parity.
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      scan_late_q <= 1'b0;
    end else begin
      scan_late_q <= row_change & scan_active;
    end
  end

  // Gate argmax on scan data
  clock_gate u_argmax_gate (
    .clock       (clock),
    .enable      (update_scan),
    .test_enable (scan_en),
    .gated_clock (argmax_clock)
  );

  // Keep largest bin, ties to the higher bin
  wire       take_bin = (update_address[3:0] == 4'd0) | (scan_count >= best_count);
  wire [3:0] winner_bin = take_bin ? update_address[3:0] : best_bin;

  always @(posedge argmax_clock or negedge reset_n) begin
    if (!reset_n) begin
      best_count <= 16'd0;
      best_bin <= 4'd0;
    end else if (take_bin) begin
      best_count <= scan_count;
      best_bin <= update_address[3:0];
    end
  end

  // Keep each tile column's paper white bin for the commits
  wire       column_scanned = update_scan & (update_address[3:0] == 4'd15);

  always @(posedge clock) begin
    if (column_scanned) begin
      white_bins[update_address[8:4]] <= winner_bin;
    end
  end

  // Count the scanned tile columns of the current scan
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      white_done_q <= 6'd0;
    end else if (row_change) begin
      white_done_q <= 6'd0;
    end else if (column_scanned) begin
      white_done_q <= {1'b0, update_address[8:4]} + 6'd1;
    end
  end

  assign white_done = white_done_q;
  assign white_own_value = {white_bins[white_own_tile], 4'd8};
  assign white_other_value = {white_bins[white_other_tile], 4'd8};
  assign init_done = init_done_q;
  assign scan_late = scan_late_q;

  sram_hist u_sram (
    .clock         (clock),
    .reset_n       (reset_n),
    .read_enable   (read_enable),
    .read_address  (read_address_port),
    .read_data     (read_data),
    .captured      (read_data_q),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask),
    .bist_enable   (bist_enable),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_address  (bist_address),
    .bist_pattern  (bist_pattern),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail)
  );

  // Check that a clear never displaces a pixel read
  assign clear_conflict = request_valid & clear_write & (write_address == request_address);

  always @(posedge clock) begin
    assert (clear_conflict !== 1'b1)
      else $error("histogram: clear write takes the pixel read of address %0d", request_address);
  end

endmodule
