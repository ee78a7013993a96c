// Gray-pointer clock-crossing FIFO
module async_fifo #(
  parameter WIDTH = 17,
  parameter ADDRESS_BITS = 3,
  parameter DOUBLE_RATE = 0
) (
  input                     scan_en,
  input                     write_clock,
  input                     write_reset_n,
  input                     write_enable,
  input  [WIDTH-1:0]        write_data,
  input  [WIDTH-1:0]        write_data_fall,
  input                     write_valid_rise,
  input                     write_valid_fall,
  output                    write_full,
  output [ADDRESS_BITS:0]   write_level,
  input                     read_clock,
  input                     read_reset_n,
  input                     read_pop,
  output [WIDTH-1:0]        read_data,
  output                    read_empty,
  output                    overflow
);

localparam DEPTH = 1 << ADDRESS_BITS;
localparam COUNT_BITS = ADDRESS_BITS + 1;
localparam TAG_BITS = ADDRESS_BITS + 2;

function [COUNT_BITS-1:0] to_gray;
  input [COUNT_BITS-1:0] binary;
  begin
    to_gray = binary ^ (binary >> 1);
  end
endfunction

function [COUNT_BITS-1:0] to_binary;
  input [COUNT_BITS-1:0] gray;
  integer position;
  begin
    to_binary[COUNT_BITS-1] = gray[COUNT_BITS-1];
    for (position = COUNT_BITS - 2; position >= 0; position = position - 1) begin
      to_binary[position] = to_binary[position + 1] ^ gray[position];
    end
  end
endfunction

wire             load;
wire [WIDTH-1:0] head;
reg              output_valid;
reg  [WIDTH-1:0] output_data;

genvar bit_index;
genvar entry;
generate
  if (DOUBLE_RATE != 0) begin : g_double
    reg  [WIDTH+TAG_BITS-1:0] lane_rise [0:DEPTH-1];
    reg  [WIDTH+TAG_BITS-1:0] lane_fall [0:DEPTH-1];
    reg  [TAG_BITS-1:0]       rise_count;
    reg  [COUNT_BITS-1:0]     rise_gray;
    wire [COUNT_BITS-1:0]     rise_gray_next;
    reg  [TAG_BITS-1:0]       fall_count;
    reg  [COUNT_BITS-1:0]     fall_gray;
    wire [COUNT_BITS-1:0]     fall_gray_next;
    reg                       fall_lost;
    reg                       overflow_toggle;
    wire [TAG_BITS-1:0]       rise_tag;
    wire [TAG_BITS-1:0]       fall_tag;
    wire [COUNT_BITS-1:0]     rise_used;
    wire [COUNT_BITS-1:0]     fall_used;
    wire                      rise_full;
    wire                      fall_full;
    wire                      rise_accept;
    wire                      fall_accept;
    wire                      rise_lost;
    wire [COUNT_BITS-1:0]     read_rise_gray_sync;
    wire [COUNT_BITS-1:0]     read_fall_gray_sync;
    reg  [COUNT_BITS-1:0]     read_rise;
    reg  [COUNT_BITS-1:0]     read_fall;
    reg  [COUNT_BITS-1:0]     read_rise_gray;
    reg  [COUNT_BITS-1:0]     read_fall_gray;
    wire [COUNT_BITS-1:0]     read_rise_gray_next;
    wire [COUNT_BITS-1:0]     read_fall_gray_next;
    reg  [TAG_BITS-1:0]       expected_tag;
    wire [COUNT_BITS-1:0]     rise_gray_sync;
    wire [COUNT_BITS-1:0]     fall_gray_sync;
    reg  [WIDTH+TAG_BITS-1:0] rise_head;
    reg  [WIDTH+TAG_BITS-1:0] fall_head;
    reg  [DEPTH-1:0]          rise_select;
    reg  [DEPTH-1:0]          fall_select;
    integer                   slot;
    wire                      take_rise;
    wire                      take_fall;
    wire                      toggle_sync;
    reg                       toggle_seen;
    reg                       overflow_pulse;

    // Only valid words are stored, each in the lane of its edge, so idle
    // input lets the reader catch up. Every word carries its place in the
    // input order, and the reader takes the lane head that holds the next
    // place. The place counts two bits wider than a lane address, so a tag
    // cannot repeat among the words that both lanes hold.
    assign rise_tag = rise_count + fall_count;
    assign fall_tag = rise_count + fall_count;

    // bring the read pointers into the write domain
    for (bit_index = 0; bit_index < COUNT_BITS; bit_index = bit_index + 1) begin : g_read_sync
      sync_cell u_rise_sync (
        .clock(write_clock),
        .reset_n(write_reset_n),
        .d(read_rise_gray[bit_index]),
        .q(read_rise_gray_sync[bit_index])
      );

      sync_cell u_fall_sync (
        .clock(write_clock),
        .reset_n(write_reset_n),
        .d(read_fall_gray[bit_index]),
        .q(read_fall_gray_sync[bit_index])
      );
    end

    // A lane never holds more than DEPTH words, so the top bit of its fill
    // level alone flags full.
    assign rise_used = rise_count[COUNT_BITS-1:0] - to_binary(read_rise_gray_sync);
    assign fall_used = fall_count[COUNT_BITS-1:0] - to_binary(read_fall_gray_sync);
    assign rise_full = rise_used[COUNT_BITS-1];
    assign fall_full = fall_used[COUNT_BITS-1];
    assign rise_accept = write_enable & write_valid_rise & ~rise_full;
    assign fall_accept = write_enable & write_valid_fall & ~fall_full;
    assign write_full = rise_full | fall_full;
    assign write_level = rise_used;

    // store a rising-edge word
    assign rise_gray_next = to_gray(rise_count[COUNT_BITS-1:0] + 1'b1);

    always @(posedge write_clock) begin
      if (rise_accept) begin
        lane_rise[rise_count[ADDRESS_BITS-1:0]] <= {rise_tag, write_data};
      end
    end

    always @(posedge write_clock or negedge write_reset_n) begin
      if (!write_reset_n) begin
        rise_count <= {TAG_BITS{1'b0}};
        rise_gray <= {COUNT_BITS{1'b0}};
      end else if (rise_accept) begin
        rise_count <= rise_count + 1'b1;
        rise_gray <= rise_gray_next;
      end
    end

    // store a falling-edge word
    assign fall_gray_next = to_gray(fall_count[COUNT_BITS-1:0] + 1'b1);

    always @(negedge write_clock) begin
      if (fall_accept) begin
        lane_fall[fall_count[ADDRESS_BITS-1:0]] <= {fall_tag, write_data_fall};
      end
    end

    always @(negedge write_clock or negedge write_reset_n) begin
      if (!write_reset_n) begin
        fall_count <= {TAG_BITS{1'b0}};
        fall_gray <= {COUNT_BITS{1'b0}};
        fall_lost <= 1'b0;
      end else begin
        if (fall_accept) begin
          fall_count <= fall_count + 1'b1;
          fall_gray <= fall_gray_next;
        end
        fall_lost <= write_enable & write_valid_fall & fall_full;
      end
    end

    // toggle once for every cycle that lost a valid word
    assign rise_lost = write_enable & write_valid_rise & rise_full;

    always @(posedge write_clock or negedge write_reset_n) begin
      if (!write_reset_n) begin
        overflow_toggle <= 1'b0;
      end else if (rise_lost | fall_lost) begin
        overflow_toggle <= ~overflow_toggle;
      end
    end

    // bring the write pointers into the read domain
    for (bit_index = 0; bit_index < COUNT_BITS; bit_index = bit_index + 1) begin : g_write_sync
      sync_cell u_rise_sync (
        .clock(read_clock),
        .reset_n(read_reset_n),
        .d(rise_gray[bit_index]),
        .q(rise_gray_sync[bit_index])
      );

      sync_cell u_fall_sync (
        .clock(read_clock),
        .reset_n(read_reset_n),
        .d(fall_gray[bit_index]),
        .q(fall_gray_sync[bit_index])
      );
    end

    // Pick the lane heads by one-hot copies of the read addresses
    // A binary address fans out to every stored bit of its lane through a
    // long buffer chain, while each select bit here drives one entry.
    always @(*) begin
      rise_head = {(WIDTH + TAG_BITS){1'b0}};
      fall_head = {(WIDTH + TAG_BITS){1'b0}};
      for (slot = 0; slot < DEPTH; slot = slot + 1) begin
        rise_head = rise_head | ({(WIDTH + TAG_BITS){rise_select[slot]}} & lane_rise[slot]);
        fall_head = fall_head | ({(WIDTH + TAG_BITS){fall_select[slot]}} & lane_fall[slot]);
      end
    end

    // take the lane head that holds the next place
    assign take_rise = (to_binary(rise_gray_sync) != read_rise) & (rise_head[WIDTH+TAG_BITS-1:WIDTH] == expected_tag);
    assign take_fall = (to_binary(fall_gray_sync) != read_fall) & (fall_head[WIDTH+TAG_BITS-1:WIDTH] == expected_tag);
    assign load = (take_rise | take_fall) & (~output_valid | read_pop);
    assign head = take_rise ? rise_head[WIDTH-1:0] : fall_head[WIDTH-1:0];

    // advance the read pointers
    assign read_rise_gray_next = to_gray(read_rise + 1'b1);
    assign read_fall_gray_next = to_gray(read_fall + 1'b1);

    always @(posedge read_clock or negedge read_reset_n) begin
      if (!read_reset_n) begin
        read_rise <= {COUNT_BITS{1'b0}};
        read_fall <= {COUNT_BITS{1'b0}};
        read_rise_gray <= {COUNT_BITS{1'b0}};
        read_fall_gray <= {COUNT_BITS{1'b0}};
        rise_select <= {{(DEPTH - 1){1'b0}}, 1'b1};
        fall_select <= {{(DEPTH - 1){1'b0}}, 1'b1};
        expected_tag <= {TAG_BITS{1'b0}};
      end else if (load) begin
        expected_tag <= expected_tag + 1'b1;
        if (take_rise) begin
          read_rise <= read_rise + 1'b1;
          read_rise_gray <= read_rise_gray_next;
          rise_select <= {rise_select[DEPTH-2:0], rise_select[DEPTH-1]};
        end else begin
          read_fall <= read_fall + 1'b1;
          read_fall_gray <= read_fall_gray_next;
          fall_select <= {fall_select[DEPTH-2:0], fall_select[DEPTH-1]};
        end
      end
    end

    // turn the overflow toggle into a read-domain pulse
    sync_cell u_overflow_sync (
      .clock(read_clock),
      .reset_n(read_reset_n),
      .d(overflow_toggle),
      .q(toggle_sync)
    );

    always @(posedge read_clock or negedge read_reset_n) begin
      if (!read_reset_n) begin
        toggle_seen <= 1'b0;
        overflow_pulse <= 1'b0;
      end else begin
        toggle_seen <= toggle_sync;
        overflow_pulse <= toggle_sync ^ toggle_seen;
      end
    end

    assign overflow = overflow_pulse;
  end else begin : g_single
    wire [WIDTH-1:0]      lane [0:DEPTH-1];
    reg  [COUNT_BITS-1:0] write_count;
    reg  [COUNT_BITS-1:0] write_gray;
    wire [COUNT_BITS-1:0] write_gray_next;
    wire [COUNT_BITS-1:0] read_gray_sync;
    wire [COUNT_BITS-1:0] used;
    wire                  full;
    wire                  accept;
    reg  [COUNT_BITS-1:0] read_count;
    reg  [COUNT_BITS-1:0] read_gray;
    wire [COUNT_BITS-1:0] read_gray_next;
    wire [COUNT_BITS-1:0] write_gray_sync;
    wire                  available;
    reg                   overflow_pulse;

    // bring the read pointer into the write domain
    for (bit_index = 0; bit_index < COUNT_BITS; bit_index = bit_index + 1) begin : g_read_sync
      sync_cell u_sync (
        .clock(write_clock),
        .reset_n(write_reset_n),
        .d(read_gray[bit_index]),
        .q(read_gray_sync[bit_index])
      );
    end

    // flag full from the top bit of the fill level
    assign used = write_count - to_binary(read_gray_sync);
    assign full = used[COUNT_BITS-1];
    assign accept = write_enable & ~full;
    assign write_full = full;
    assign write_level = used;

    // Store a word behind a clock gate for each entry
    // The gates replace an enable multiplexer on every stored bit.
    assign write_gray_next = to_gray(write_count + 1'b1);

    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
      wire            entry_clock;
      reg [WIDTH-1:0] stored;

      clock_gate u_gate (
        .clock       (write_clock),
        .enable      (accept & (write_count[ADDRESS_BITS-1:0] == entry)),
        .test_enable (scan_en),
        .gated_clock (entry_clock)
      );

      always @(posedge entry_clock) begin
        stored <= write_data;
      end

      assign lane[entry] = stored;
    end

    always @(posedge write_clock or negedge write_reset_n) begin
      if (!write_reset_n) begin
        write_count <= {COUNT_BITS{1'b0}};
        write_gray <= {COUNT_BITS{1'b0}};
        overflow_pulse <= 1'b0;
      end else begin
        if (accept) begin
          write_count <= write_count + 1'b1;
          write_gray <= write_gray_next;
        end
        overflow_pulse <= write_enable & full;
      end
    end

    assign overflow = overflow_pulse;

    // bring the write pointer into the read domain
    for (bit_index = 0; bit_index < COUNT_BITS; bit_index = bit_index + 1) begin : g_write_sync
      sync_cell u_sync (
        .clock(read_clock),
        .reset_n(read_reset_n),
        .d(write_gray[bit_index]),
        .q(write_gray_sync[bit_index])
      );
    end

    // read in order
    assign available = to_binary(write_gray_sync) != read_count;
    assign load = available & (~output_valid | read_pop);
    assign head = lane[read_count[ADDRESS_BITS-1:0]];
    assign read_gray_next = to_gray(read_count + 1'b1);

    always @(posedge read_clock or negedge read_reset_n) begin
      if (!read_reset_n) begin
        read_count <= {COUNT_BITS{1'b0}};
        read_gray <= {COUNT_BITS{1'b0}};
      end else if (load) begin
        read_count <= read_count + 1'b1;
        read_gray <= read_gray_next;
      end
    end
  end
endgenerate

// prefetch the head into the output register
always @(posedge read_clock or negedge read_reset_n) begin
  if (!read_reset_n) begin
    output_valid <= 1'b0;
    output_data <= {WIDTH{1'b0}};
  end else begin
    if (load) begin
      output_valid <= 1'b1;
      output_data <= head;
    end else if (read_pop) begin
      output_valid <= 1'b0;
    end
  end
end

assign read_data = output_data;
assign read_empty = ~output_valid;

endmodule
