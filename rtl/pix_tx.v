// Pixel output: code regeneration and DDR launch
module pix_tx #(
  parameter QUEUE_BITS = 3,
  parameter LEVEL_BITS = 6,
  parameter ALMOST_FULL_LEVEL = 8,
  parameter PAD_DELAY = 31
) (
  input                 clock,
  input                 reset_n,
  input                 out_valid,
  input  [7:0]          out_front,
  input  [7:0]          out_back,
  input                 out_line_start,
  input                 out_line_end,
  input                 out_frame_end,
  output reg            out_almost_full,
  output reg            queue_overflow,
  output                fifo_write_enable,
  output [33:0]         fifo_write_data,
  input  [LEVEL_BITS-1:0] fifo_write_level,
  input                 pix_out_clock,
  input                 launch_reset_n,
  input  [33:0]         fifo_read_data,
  input                 fifo_read_empty,
  output                fifo_read_pop,
  output [15:0]         pix_out_data,
  output                pix_out_valid,
  output                pix_out_clk
);

localparam QUEUE_DEPTH = 1 << QUEUE_BITS;

// Each event expands into at most 17 words: 0-3 SAV, 4 pixel, 5-8 EAV,
// 9-12 the next SAV, 13-16 the frame-end EAV.
function [16:0] code_word;
  input [1:0] position;
  input [7:0] xy;
  begin
    case (position)
      2'd0: code_word = {1'b1, 16'hFFFF};
      2'd3: code_word = {1'b1, xy, xy};
      default: code_word = {1'b1, 16'h0000};
    endcase
  end
endfunction

function [16:0] event_word;
  input [4:0]  index;
  input        has_sav;
  input        frame_end;
  input [15:0] pixel;
  reg   [4:0]  slot;
  begin
    slot = has_sav ? index : index + 5'd4;
    if (slot < 5'd4) begin
      event_word = code_word(slot[1:0], 8'h80);
    end else if (slot == 5'd4) begin
      event_word = {1'b1, pixel};
    end else if (slot < 5'd9) begin
      event_word = code_word(slot[1:0] - 2'd1, 8'h9D);
    end else if (slot < 5'd13) begin
      event_word = code_word(slot[1:0] - 2'd1, frame_end ? 8'hAB : 8'h80);
    end else begin
      event_word = code_word(slot[1:0] - 2'd1, 8'hB6);
    end
  end
endfunction

reg  [18:0]           queue [0:QUEUE_DEPTH-1];
reg  [QUEUE_BITS:0]   queue_write;
reg  [QUEUE_BITS:0]   queue_read;
wire [QUEUE_BITS:0]   queue_used;
wire                  queue_full;
wire                  queue_empty;
wire [18:0]           head;
wire                  head_sav;
wire                  head_eav;
reg                   sav_sent;
wire                  head_frame_end;
wire [4:0]            word_count;
wire [4:0]            remaining;
wire                  two_left;
wire [16:0]           word_a;
wire [16:0]           word_b;
reg  [4:0]            word_index;
reg                   held_valid;
reg  [16:0]           held_word;
reg  [4:0]            pad_timer;
wire                  pad_now;
wire [LEVEL_BITS-1:0] level_ahead;
wire                  blocked;
wire                  wants_write;
wire                  step;
wire                  finish;
reg                   write_enable;
reg  [33:0]           write_entry;
wire [16:0]           first_word;
wire [16:0]           second_word;
wire [16:0]           launch_data;
wire [16:0]           delayed_data;

// queue events from the lanes
assign queue_used = queue_write - queue_read;
assign queue_full = queue_used[QUEUE_BITS];
assign queue_empty = queue_used == {(QUEUE_BITS + 1){1'b0}};

always @(posedge clock) begin
  if (out_valid & ~queue_full) begin
    queue[queue_write[QUEUE_BITS-1:0]] <= {out_frame_end, out_line_end, out_line_start, out_front, out_back};
  end
end

always @(posedge clock or negedge reset_n) begin
  if (!reset_n) begin
    queue_write <= {(QUEUE_BITS + 1){1'b0}};
    queue_overflow <= 1'b0;
  end else begin
    if (out_valid & ~queue_full) begin
      queue_write <= queue_write + 1'b1;
    end
    queue_overflow <= out_valid & queue_full;
  end
end

// decode the head event
assign head = queue[queue_read[QUEUE_BITS-1:0]];
assign head_frame_end = head[18];
assign head_eav = head[17] | head[18];
assign head_sav = head[16] & ~sav_sent;
assign word_count = 5'd1 + (head_sav ? 5'd4 : 5'd0) + (head_eav ? 5'd8 : 5'd0) + (head_frame_end ? 5'd4 : 5'd0);
assign remaining = word_count - word_index;
assign two_left = remaining > 5'd1;
assign word_a = event_word(word_index, head_sav, head_frame_end, head[15:0]);
assign word_b = event_word(word_index + 5'd1, head_sav, head_frame_end, head[15:0]);

// count the entry still in the write register
assign level_ahead = fifo_write_level + {{(LEVEL_BITS - 1){1'b0}}, write_enable};
assign blocked = level_ahead[LEVEL_BITS-1];

// Two words are taken per cycle so that inserted codes drain while pixels
// arrive at one per cycle. A lone word waits for its partner and is padded
// with an idle word only once the events have stopped for PAD_DELAY cycles,
// because padding while traffic runs would cost output bandwidth.
assign pad_now = held_valid & queue_empty & (pad_timer == PAD_DELAY[4:0]);
assign wants_write = held_valid | two_left;
assign step = ~queue_empty & ~(wants_write & blocked);
assign finish = step & ~(remaining > 5'd2);

always @(posedge clock or negedge reset_n) begin
  if (!reset_n) begin
    queue_read <= {(QUEUE_BITS + 1){1'b0}};
    word_index <= 5'd0;
    held_valid <= 1'b0;
    held_word <= 17'd0;
    pad_timer <= 5'd0;
    write_enable <= 1'b0;
    write_entry <= 34'd0;
  end else begin
    write_enable <= 1'b0;

    // advance through the head event
    if (finish) begin
      queue_read <= queue_read + 1'b1;
      word_index <= 5'd0;
    end else if (step) begin
      word_index <= word_index + 5'd2;
    end

    // pair words into FIFO entries
    if (step) begin
      if (held_valid) begin
        write_enable <= 1'b1;
        write_entry <= {held_word, word_a};
        held_valid <= two_left;
        held_word <= word_b;
      end else if (two_left) begin
        write_enable <= 1'b1;
        write_entry <= {word_a, word_b};
      end else begin
        held_valid <= 1'b1;
        held_word <= word_a;
      end
    end else if (pad_now & ~blocked) begin
      write_enable <= 1'b1;
      write_entry <= {held_word, 17'd0};
      held_valid <= 1'b0;
    end

    // time a lone word
    if (held_valid & queue_empty & ~pad_now) begin
      pad_timer <= pad_timer + 5'd1;
    end else begin
      pad_timer <= 5'd0;
    end
  end
end

// The output has no spare slot inside a frame, so the SAV of the next line
// follows the EAV at once instead of waiting for that line's first pixel.
always @(posedge clock or negedge reset_n) begin
  if (!reset_n) begin
    sav_sent <= 1'b0;
  end else if (finish) begin
    sav_sent <= head_eav & ~head_frame_end;
  end
end

assign fifo_write_enable = write_enable;
assign fifo_write_data = write_entry;

// flag the FIFO before it can no longer hold the pipeline
always @(posedge clock or negedge reset_n) begin
  if (!reset_n) begin
    out_almost_full <= 1'b0;
  end else begin
    out_almost_full <= fifo_write_level >= ALMOST_FULL_LEVEL[LEVEL_BITS-1:0];
  end
end

// pop one entry on every pixel clock cycle

assign fifo_read_pop = ~fifo_read_empty;
assign first_word = fifo_read_empty ? 17'd0 : fifo_read_data[33:17];
assign second_word = fifo_read_empty ? 17'd0 : fifo_read_data[16:0];

// The launch registers see the datapath reset only through the FIFO's empty
// flag. That reset reaches the FIFO's read side just after a pix_out_clk
// edge, so the output stops between two entries.
genvar bit_index;
generate
  for (bit_index = 0; bit_index < 17; bit_index = bit_index + 1) begin : g_launch
    ddr_out u_ddr (
      .clock(pix_out_clock),
      .reset_n(launch_reset_n),
      .rise_data(first_word[bit_index]),
      .fall_data(second_word[bit_index]),
      .q(launch_data[bit_index])
    );

    output_delay u_delay (
      .signal_in(launch_data[bit_index]),
      .signal_out(delayed_data[bit_index])
    );
  end
endgenerate

assign pix_out_data = delayed_data[15:0];
assign pix_out_valid = delayed_data[16];

// The forwarded clock keeps running through every reset.
ddr_out u_clock_out (
  .clock(pix_out_clock),
  .reset_n(1'b1),
  .rise_data(1'b1),
  .fall_data(1'b0),
  .q(pix_out_clk)
);

endmodule
