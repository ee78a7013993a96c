// Tile state
module tile_state #(
  parameter BACK = 0
) (
  input         clock,
  input         reset_n,
  input         st_valid,
  input         st_start,
  input         st_col,
  input  [11:0] st_x,
  input  [12:0] st_width,
  input         st_parity,
  input         vote_valid,
  input  [4:0]  vote_tile,
  input  [4:0]  vote_dx,
  input  [1:0]  vote_dy,
  input         vote_parity,
  output        param_first,
  output        param_last,
  output [4:0]  param_tile,
  output [4:0]  param_dx,
  output [1:0]  param_dy,
  output [11:0] param_k,
  output [7:0]  param_pw_own,
  output [7:0]  param_pw_oth,
  input         writeback_valid,
  input  [4:0]  writeback_tile,
  input  [11:0] writeback_k,
  output [4:0]  white_tile,
  input  [5:0]  own_white_done,
  input  [7:0]  own_white_value,
  input  [5:0]  other_white_done,
  input  [7:0]  other_white_value,
  output        offset_out_valid,
  input         offset_out_ready,
  output [4:0]  offset_out_tile,
  output        offset_out_parity,
  output [4:0]  offset_out_dx,
  output [1:0]  offset_out_dy,
  input         offset_in_valid,
  output        offset_in_ready,
  input  [4:0]  offset_in_tile,
  input         offset_in_parity,
  input  [4:0]  offset_in_dx,
  input  [1:0]  offset_in_dy,
  input         readback_request,
  input  [5:0]  readback_address,
  output [4:0]  readback_dx,
  output [1:0]  readback_dy,
  output [11:0] readback_k,
  output [7:0]  readback_pw_own,
  output [7:0]  readback_pw_oth,
  output        init_done,
  output        commit_late,
  input         bist_enable,
  input         bist_write,
  input         bist_read,
  input  [8:0]  bist_address,
  input         bist_pattern,
  input         bist_clear,
  output        bist_fail
);

  // Word fields
  localparam [63:0] MASK_K = 64'h0000_0000_0007_ff80;
  localparam [63:0] MASK_SUMS = 64'h00ff_fff8_0000_0000;
  localparam [63:0] MASK_COMMIT = 64'h00ff_ffff_fff8_007f;
  localparam [63:0] WORD_DEFAULT = 64'h0000_0007_c7c0_0000;

  // Access kinds on the read pipeline
  localparam [2:0] ACCESS_NONE = 3'd0;
  localparam [2:0] ACCESS_FETCH = 3'd1;
  localparam [2:0] ACCESS_VOTE = 3'd2;
  localparam [2:0] ACCESS_COMMIT = 3'd3;
  localparam [2:0] ACCESS_READBACK = 3'd4;

  // Commit states
  localparam [2:0] COMMIT_IDLE = 3'd0;
  localparam [2:0] COMMIT_WAIT = 3'd1;
  localparam [2:0] COMMIT_FETCH = 3'd2;
  localparam [2:0] COMMIT_LAND = 3'd3;
  localparam [2:0] COMMIT_STORE = 3'd4;

  wire [63:0] read_data;
  reg  [63:0] read_data_q;

  // Init
  reg         init_active;
  reg   [6:0] init_index;

  // Row tracking
  reg         row_seen;
  reg         last_parity;
  reg  [12:0] row_width;

  // Parameter prefetch
  reg   [5:0] fetch_remaining;
  reg   [4:0] fetch_tile;
  reg         fetch_parity;
  reg         slot_head;
  reg         slot_tail;
  reg   [1:0] slot_valid;
  reg   [1:0] slot_patched;
  reg   [9:0] slot_tile;
  reg   [9:0] slot_dx;
  reg   [3:0] slot_dy;
  reg  [23:0] slot_k;
  reg  [15:0] slot_pw_own;
  reg  [15:0] slot_pw_oth;

  // Current run parameters
  reg         param_first_q;
  reg         param_last_q;
  reg   [4:0] param_tile_q;
  reg   [4:0] param_dx_q;
  reg   [1:0] param_dy_q;
  reg  [11:0] param_k_q;
  reg   [7:0] param_pw_own_q;
  reg   [7:0] param_pw_oth_q;

  // Coefficient write-back queue
  reg   [1:0] pending_valid;
  reg   [9:0] pending_tile;
  reg  [23:0] pending_k;
  reg   [1:0] pending_need0;

  // Votes
  reg   [1:0] vote_count;
  reg   [9:0] vote_tile_q;
  reg   [1:0] vote_parity_q;
  reg   [9:0] vote_dx_q;
  reg   [3:0] vote_dy_q;
  reg         vote_busy;
  reg         vote_loaded;
  reg  [11:0] vote_sum_dx;
  reg   [8:0] vote_sum_dy;

  // Commit
  reg   [2:0] commit_state;
  reg   [4:0] commit_delay;
  reg         commit_parity;
  reg   [5:0] commit_tiles;
  reg   [4:0] commit_tile;
  reg   [4:0] commit_dx;
  reg   [1:0] commit_dy;
  reg         offset_valid_q;
  reg   [4:0] offset_tile_q;
  reg         offset_parity_q;
  reg   [4:0] offset_dx_q;
  reg   [1:0] offset_dy_q;
  reg         commit_late_q;

  // Readback
  reg         readback_pending;
  reg   [5:0] readback_address_q;
  reg   [4:0] readback_dx_q;
  reg   [1:0] readback_dy_q;
  reg  [11:0] readback_k_q;
  reg   [7:0] readback_pw_own_q;
  reg   [7:0] readback_pw_oth_q;

  // Read pipeline
  reg   [2:0] access1_kind;
  reg         access1_slot;
  reg   [2:0] access2_kind;
  reg         access2_slot;

  // Locate column in its run
  wire [11:0] mirrored_x = st_width[11:0] - 12'd1 - st_x;
  wire  [4:0] column_tile = (BACK != 0) ? mirrored_x[11:7] : st_x[11:7];
  wire        column_first = (BACK != 0) ? ((st_x == 12'd0) | (mirrored_x[6:0] == 7'd127)) : (st_x[6:0] == 7'd0);
  wire        column_last = (BACK != 0) ? (mirrored_x[6:0] == 7'd0) : ((st_x[6:0] == 7'd127) | ({1'b0, st_x} == st_width - 13'd1));
  wire  [5:0] line_tiles = st_width[12:7] + {5'd0, |st_width[6:0]};
  wire  [5:0] row_tiles = row_width[12:7] + {5'd0, |row_width[6:0]};
  wire        line_start = st_valid & st_start;
  wire        row_change = st_col & row_seen & (st_parity != last_parity);

  // Fields of the registered read word
  wire  [4:0] word_dx = read_data_q[4:0];
  wire  [1:0] word_dy = read_data_q[6:5];
  wire [11:0] word_k = read_data_q[18:7];
  wire  [7:0] word_pw_own = read_data_q[26:19];
  wire  [7:0] word_pw_oth = read_data_q[34:27];
  wire [11:0] word_sum_dx = read_data_q[46:35];
  wire  [8:0] word_sum_dy = read_data_q[55:47];

  // Forward pending coefficients to a new prefetch. A run can start before
  // the previous run of its tile has reached the RAM, so every write-back
  // also patches the prefetched slots of that tile.
  wire        pending_hit0 = pending_valid[0] & (pending_tile[4:0] == fetch_tile);
  wire        pending_hit1 = pending_valid[1] & (pending_tile[9:5] == fetch_tile);
  wire        arriving_hit = writeback_valid & (writeback_tile == fetch_tile);
  wire        fetch_patched = arriving_hit | pending_hit0 | pending_hit1;
  reg  [11:0] fetch_patch_k;

  always @(*) begin
    if (arriving_hit) begin
      fetch_patch_k = writeback_k;
    end else if (pending_hit1) begin
      fetch_patch_k = pending_k[23:12];
    end else begin
      fetch_patch_k = pending_k[11:0];
    end
  end

  // Requests
  wire        slots_free = !slot_valid[slot_tail];
  wire        fetch_request = !init_active & (fetch_remaining != 6'd0) & slots_free & !line_start;
  wire        pending_request = pending_valid[0];
  wire        pending_parity = !pending_need0[0];
  wire        vote_read_request = (BACK == 0) & (vote_count != 2'd0) & !vote_busy;
  wire        vote_write_request = (BACK == 0) & vote_loaded;
  wire        commit_beyond = {1'b0, commit_tile} >= commit_tiles;
  wire        commit_read_request = (BACK == 0) & (commit_state == COMMIT_FETCH) & !commit_beyond & !((vote_count != 2'd0) & (vote_parity_q[0] == commit_parity));
  wire        own_scanned = commit_beyond | (own_white_done > {1'b0, commit_tile});
  wire        other_scanned = commit_beyond | (other_white_done > {1'b0, commit_tile});
  wire        offset_match = offset_in_valid & (offset_in_tile == commit_tile) & (offset_in_parity == commit_parity);
  wire        offsets_ready = (BACK != 0) ? offset_match : !offset_valid_q;
  wire        commit_write_request = (commit_state == COMMIT_STORE) & own_scanned & other_scanned & offsets_ready;

  // Arbitrate the single port, prefetch first
  wire        grant_init = init_active & !init_index[6];
  wire        grant_fetch = !init_active & fetch_request;
  wire        grant_readback = !init_active & !fetch_request & readback_pending;
  wire        grant_pending = !init_active & !fetch_request & !readback_pending & pending_request;
  wire        free_for_updates = !init_active & !fetch_request & !readback_pending & !pending_request;
  wire        grant_vote_write = free_for_updates & vote_write_request;
  wire        grant_commit_write = free_for_updates & !vote_write_request & commit_write_request;
  wire        free_after_writes = free_for_updates & !vote_write_request & !commit_write_request;
  wire        grant_vote_read = free_after_writes & vote_read_request;
  wire        grant_commit_read = free_after_writes & !vote_read_request & commit_read_request;

  // Take offsets from own sums or from the front face, paper white from the
  // scans or 248 beyond the line
  wire  [4:0] commit_write_dx = (BACK != 0) ? offset_in_dx : commit_dx;
  wire  [1:0] commit_write_dy = (BACK != 0) ? offset_in_dy : commit_dy;
  wire  [7:0] commit_pw_own = commit_beyond ? 8'd248 : own_white_value;
  wire  [7:0] commit_pw_oth = commit_beyond ? 8'd248 : other_white_value;

  reg         ram_enable;
  reg         ram_write;
  reg   [5:0] ram_address;
  reg  [63:0] ram_write_data;
  reg  [63:0] ram_write_mask;
  reg   [2:0] access_kind;

  always @(*) begin
    ram_enable = 1'b1;
    ram_write = 1'b0;
    ram_address = 6'd0;
    ram_write_data = 64'd0;
    ram_write_mask = 64'd0;
    access_kind = ACCESS_NONE;
    if (grant_init) begin
      ram_write = 1'b1;
      ram_address = init_index[5:0];
      ram_write_data = WORD_DEFAULT;
      ram_write_mask = {64{1'b1}};
    end else if (grant_fetch) begin
      ram_address = {fetch_parity, fetch_tile};
      access_kind = ACCESS_FETCH;
    end else if (grant_readback) begin
      ram_address = readback_address_q;
      access_kind = ACCESS_READBACK;
    end else if (grant_pending) begin
      ram_write = 1'b1;
      ram_address = {pending_parity, pending_tile[4:0]};
      ram_write_data = {45'd0, pending_k[11:0], 7'd0};
      ram_write_mask = MASK_K;
    end else if (grant_vote_write) begin
      ram_write = 1'b1;
      ram_address = {vote_parity_q[0], vote_tile_q[4:0]};
      ram_write_data = {8'd0, vote_sum_dy, vote_sum_dx, 35'd0};
      ram_write_mask = MASK_SUMS;
    end else if (grant_commit_write) begin
      ram_write = 1'b1;
      ram_address = {commit_parity, commit_tile};
      ram_write_data = {29'd0, commit_pw_oth, commit_pw_own, 12'd0, commit_write_dy, commit_write_dx};
      ram_write_mask = MASK_COMMIT;
    end else if (grant_vote_read) begin
      ram_address = {vote_parity_q[0], vote_tile_q[4:0]};
      access_kind = ACCESS_VOTE;
    end else if (grant_commit_read) begin
      ram_address = {commit_parity, commit_tile};
      access_kind = ACCESS_COMMIT;
    end else begin
      ram_enable = 1'b0;
    end
  end

  // Capture read data at the macro pins
  always @(posedge clock) begin
    read_data_q <= read_data;
  end

  // Follow reads to their data
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      access1_kind <= ACCESS_NONE;
      access1_slot <= 1'b0;
      access2_kind <= ACCESS_NONE;
      access2_slot <= 1'b0;
    end else begin
      access1_kind <= access_kind;
      access1_slot <= slot_tail;
      access2_kind <= access1_kind;
      access2_slot <= access1_slot;
    end
  end

  wire        fetch_landing = access2_kind == ACCESS_FETCH;
  wire        vote_landing = access2_kind == ACCESS_VOTE;
  wire        commit_landing = access2_kind == ACCESS_COMMIT;
  wire        readback_landing = access2_kind == ACCESS_READBACK;

  // Clear the RAM after reset
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      init_active <= 1'b1;
      init_index <= 7'd0;
    end else if (init_active) begin
      if (init_index[6]) begin
        init_active <= 1'b0;
      end else begin
        init_index <= init_index + 7'd1;
      end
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

  // Plan the runs of each line
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fetch_remaining <= 6'd0;
      fetch_tile <= 5'd0;
      fetch_parity <= 1'b0;
    end else if (line_start) begin
      fetch_remaining <= line_tiles;
      fetch_tile <= (BACK != 0) ? (line_tiles[4:0] - 5'd1) : 5'd0;
      fetch_parity <= st_parity;
    end else if (grant_fetch) begin
      fetch_remaining <= fetch_remaining - 6'd1;
      fetch_tile <= (BACK != 0) ? (fetch_tile - 5'd1) : (fetch_tile + 5'd1);
    end
  end

  // Keep two prefetched runs
  wire        slot_pop = st_col & column_first;
  wire        head_hit = writeback_valid & (writeback_tile == slot_tile[5*slot_head +: 5]);
  wire [11:0] head_k = head_hit ? writeback_k : slot_k[12*slot_head +: 12];

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      slot_head <= 1'b0;
      slot_tail <= 1'b0;
    end else if (line_start) begin
      slot_head <= 1'b0;
      slot_tail <= 1'b0;
    end else begin
      if (grant_fetch) begin
        slot_tail <= !slot_tail;
      end
      if (slot_pop) begin
        slot_head <= !slot_head;
      end
    end
  end

  genvar slot;
  generate
    for (slot = 0; slot < 2; slot = slot + 1) begin : g_slot
      wire allocate = grant_fetch & (slot_tail == slot);
      wire land = fetch_landing & (access2_slot == slot);
      wire release_slot = slot_pop & (slot_head == slot);
      wire patch = writeback_valid & (writeback_tile == slot_tile[5*slot +: 5]) & slot_valid[slot];

      always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
          slot_valid[slot] <= 1'b0;
          slot_patched[slot] <= 1'b0;
          slot_tile[5*slot +: 5] <= 5'd0;
          slot_dx[5*slot +: 5] <= 5'd0;
          slot_dy[2*slot +: 2] <= 2'd0;
          slot_k[12*slot +: 12] <= 12'd0;
          slot_pw_own[8*slot +: 8] <= 8'd0;
          slot_pw_oth[8*slot +: 8] <= 8'd0;
        end else if (line_start) begin
          slot_valid[slot] <= 1'b0;
        end else if (allocate) begin
          slot_valid[slot] <= 1'b1;
          slot_patched[slot] <= fetch_patched;
          slot_tile[5*slot +: 5] <= fetch_tile;
          slot_k[12*slot +: 12] <= fetch_patch_k;
        end else begin
          if (patch) begin
            slot_patched[slot] <= 1'b1;
            slot_k[12*slot +: 12] <= writeback_k;
          end
          if (land) begin
            slot_dx[5*slot +: 5] <= word_dx;
            slot_dy[2*slot +: 2] <= word_dy;
            slot_pw_own[8*slot +: 8] <= word_pw_own;
            slot_pw_oth[8*slot +: 8] <= word_pw_oth;
          end
          if (land & !patch & !slot_patched[slot]) begin
            slot_k[12*slot +: 12] <= word_k;
          end
          if (release_slot) begin
            slot_valid[slot] <= 1'b0;
          end
        end
      end
    end
  endgenerate

  // Present parameters with each column
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      param_first_q <= 1'b0;
      param_last_q <= 1'b0;
      param_tile_q <= 5'd0;
      param_dx_q <= 5'd0;
      param_dy_q <= 2'd0;
      param_k_q <= 12'd0;
      param_pw_own_q <= 8'd0;
      param_pw_oth_q <= 8'd0;
    end else if (st_col) begin
      param_first_q <= column_first;
      param_last_q <= column_last;
      if (column_first) begin
        param_tile_q <= column_tile;
        param_dx_q <= slot_dx[5*slot_head +: 5];
        param_dy_q <= slot_dy[2*slot_head +: 2];
        param_k_q <= head_k;
        param_pw_own_q <= slot_pw_own[8*slot_head +: 8];
        param_pw_oth_q <= slot_pw_oth[8*slot_head +: 8];
      end
    end
  end

  // Queue coefficient write-backs. The coefficient lives in both parity words
  // of a tile because it carries across tile rows, while the prefetch reads
  // only the word of the current parity.
  wire        pending_done = grant_pending & !pending_need0[0];

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pending_valid <= 2'd0;
      pending_tile <= 10'd0;
      pending_k <= 24'd0;
      pending_need0 <= 2'd0;
    end else begin
      if (pending_done) begin
        pending_valid <= {1'b0, pending_valid[1]};
        pending_tile <= {5'd0, pending_tile[9:5]};
        pending_k <= {12'd0, pending_k[23:12]};
        pending_need0 <= {1'b0, pending_need0[1]};
      end else if (grant_pending) begin
        pending_need0[0] <= 1'b0;
      end
      if (writeback_valid) begin
        if (pending_done ? !pending_valid[1] : !pending_valid[0]) begin
          pending_valid[0] <= 1'b1;
          pending_tile[4:0] <= writeback_tile;
          pending_k[11:0] <= writeback_k;
          pending_need0[0] <= 1'b1;
        end else begin
          pending_valid[1] <= 1'b1;
          pending_tile[9:5] <= writeback_tile;
          pending_k[23:12] <= writeback_k;
          pending_need0[1] <= 1'b1;
        end
      end
    end
  end

  // Accumulate votes by read-modify-write
  wire [11:0] vote_dx_wide = {{7{vote_dx_q[4]}}, vote_dx_q[4:0]};
  wire  [8:0] vote_dy_wide = {{7{vote_dy_q[1]}}, vote_dy_q[1:0]};
  wire        vote_pop = grant_vote_write;
  wire        vote_push = (BACK == 0) & vote_valid;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      vote_count <= 2'd0;
      vote_tile_q <= 10'd0;
      vote_parity_q <= 2'd0;
      vote_dx_q <= 10'd0;
      vote_dy_q <= 4'd0;
      vote_busy <= 1'b0;
      vote_loaded <= 1'b0;
      vote_sum_dx <= 12'd0;
      vote_sum_dy <= 9'd0;
    end else begin
      if (vote_pop) begin
        vote_tile_q[4:0] <= vote_tile_q[9:5];
        vote_parity_q[0] <= vote_parity_q[1];
        vote_dx_q[4:0] <= vote_dx_q[9:5];
        vote_dy_q[1:0] <= vote_dy_q[3:2];
      end
      if (vote_push) begin
        if ((vote_count == 2'd0) | ((vote_count == 2'd1) & vote_pop)) begin
          vote_tile_q[4:0] <= vote_tile;
          vote_parity_q[0] <= vote_parity;
          vote_dx_q[4:0] <= vote_dx;
          vote_dy_q[1:0] <= vote_dy;
        end else begin
          vote_tile_q[9:5] <= vote_tile;
          vote_parity_q[1] <= vote_parity;
          vote_dx_q[9:5] <= vote_dx;
          vote_dy_q[3:2] <= vote_dy;
        end
      end
      if (vote_push & !vote_pop & (vote_count != 2'd2)) begin
        vote_count <= vote_count + 2'd1;
      end else if (vote_pop & !vote_push) begin
        vote_count <= vote_count - 2'd1;
      end
      if (grant_vote_read) begin
        vote_busy <= 1'b1;
      end else if (vote_pop) begin
        vote_busy <= 1'b0;
      end
      if (vote_landing) begin
        vote_loaded <= 1'b1;
        vote_sum_dx <= word_sum_dx + vote_dx_wide;
        vote_sum_dy <= word_sum_dy + vote_dy_wide;
      end else if (vote_pop) begin
        vote_loaded <= 1'b0;
      end
    end
  end

  // Round vote sums to tile offsets
  wire [11:0] rounded_dx = word_sum_dx + 12'd64;
  wire  [8:0] rounded_dy = word_sum_dy + 9'd64;

  // Commit the finished tile row, starting with the tiles beyond the line.
  // These need no scan, so they are done while the scan waits for cycles
  // without pixels.
  wire        commit_advance = grant_commit_write;
  wire  [4:0] commit_first = row_tiles[4:0];

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      commit_state <= COMMIT_IDLE;
      commit_delay <= 5'd0;
      commit_parity <= 1'b0;
      commit_tiles <= 6'd0;
      commit_tile <= 5'd0;
      commit_dx <= 5'd0;
      commit_dy <= 2'd0;
    end else if (row_change) begin
      commit_state <= COMMIT_WAIT;
      commit_delay <= 5'd31;
      commit_parity <= last_parity;
      commit_tiles <= row_tiles;
      commit_tile <= commit_first;
    end else begin
      case (commit_state)
        COMMIT_WAIT: begin
          commit_delay <= commit_delay - 5'd1;
          if (commit_delay == 5'd0) begin
            commit_state <= (BACK != 0) ? COMMIT_STORE : COMMIT_FETCH;
          end
        end
        COMMIT_FETCH: begin
          if (grant_commit_read) begin
            commit_state <= COMMIT_LAND;
          end else if (commit_beyond) begin
            commit_dx <= 5'd0;
            commit_dy <= 2'd0;
            commit_state <= COMMIT_STORE;
          end
        end
        COMMIT_LAND: begin
          if (commit_landing) begin
            commit_dx <= rounded_dx[11:7];
            commit_dy <= rounded_dy[8:7];
            commit_state <= COMMIT_STORE;
          end
        end
        COMMIT_STORE: begin
          if (commit_advance) begin
            commit_tile <= commit_tile + 5'd1;
            if (commit_tile + 5'd1 == commit_tiles[4:0]) begin
              commit_state <= COMMIT_IDLE;
            end else begin
              commit_state <= (BACK != 0) ? COMMIT_STORE : COMMIT_FETCH;
            end
          end
        end
        default: begin
          commit_state <= COMMIT_IDLE;
        end
      endcase
    end
  end

  // Flag a tile row that starts before the commit ends. The new commit
  // still starts, so the tiles not yet reached keep their old words.
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      commit_late_q <= 1'b0;
    end else begin
      commit_late_q <= row_change & (commit_state != COMMIT_IDLE);
    end
  end

  // Offer offsets to the other face
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      offset_valid_q <= 1'b0;
      offset_tile_q <= 5'd0;
      offset_parity_q <= 1'b0;
      offset_dx_q <= 5'd0;
      offset_dy_q <= 2'd0;
    end else if ((BACK == 0) & commit_advance) begin
      offset_valid_q <= 1'b1;
      offset_tile_q <= commit_tile;
      offset_parity_q <= commit_parity;
      offset_dx_q <= commit_dx;
      offset_dy_q <= commit_dy;
    end else if (offset_out_ready) begin
      offset_valid_q <= 1'b0;
    end
  end

  // Take offsets when committed, drop stale ones
  wire commit_open = (commit_state != COMMIT_IDLE);
  wire offset_stale = offset_in_valid & !(offset_match & commit_open);

  assign offset_in_ready = (BACK != 0) & (commit_advance | offset_stale);
  assign white_tile = commit_tile;

  // Read back one word for the registers
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      readback_pending <= 1'b0;
      readback_address_q <= 6'd0;
      readback_dx_q <= 5'd0;
      readback_dy_q <= 2'd0;
      readback_k_q <= 12'd0;
      readback_pw_own_q <= 8'd0;
      readback_pw_oth_q <= 8'd0;
    end else begin
      if (readback_request) begin
        readback_pending <= 1'b1;
        readback_address_q <= readback_address;
      end else if (grant_readback) begin
        readback_pending <= 1'b0;
      end
      if (readback_landing) begin
        readback_dx_q <= word_dx;
        readback_dy_q <= word_dy;
        readback_k_q <= word_k;
        readback_pw_own_q <= word_pw_own;
        readback_pw_oth_q <= word_pw_oth;
      end
    end
  end

  assign param_first = param_first_q;
  assign param_last = param_last_q;
  assign param_tile = param_tile_q;
  assign param_dx = param_dx_q;
  assign param_dy = param_dy_q;
  assign param_k = param_k_q;
  assign param_pw_own = param_pw_own_q;
  assign param_pw_oth = param_pw_oth_q;
  assign offset_out_valid = offset_valid_q;
  assign offset_out_tile = offset_tile_q;
  assign offset_out_parity = offset_parity_q;
  assign offset_out_dx = offset_dx_q;
  assign offset_out_dy = offset_dy_q;
  assign readback_dx = readback_dx_q;
  assign readback_dy = readback_dy_q;
  assign readback_k = readback_k_q;
  assign readback_pw_own = readback_pw_own_q;
  assign readback_pw_oth = readback_pw_oth_q;
  assign init_done = !init_active;
  assign commit_late = commit_late_q;

  sram_tile u_sram (
    .clock        (clock),
    .reset_n      (reset_n),
    .enable       (ram_enable),
    .write        (ram_write),
    .address      (ram_address),
    .write_data   (ram_write_data),
    .write_mask   (ram_write_mask),
    .read_data    (read_data),
    .captured     (read_data_q),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail)
  );

endmodule
