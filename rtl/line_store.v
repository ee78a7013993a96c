// Line buffers of one face
module line_store #(
  parameter SEARCH_RADIUS = 10
) (
  input         clock,
  input         reset_n,
  input         scan_en,

  input         write_valid,
  input  [1:0]  write_buffer,
  input  [11:0] write_column,
  input         write_word_end,
  input  [7:0]  write_pixel,

  input         stream_line_start,
  input  [1:0]  stream_own_buffer,
  input  [1:0]  stream_previous_buffer,
  input  [1:0]  stream_next_buffer,
  input  [8:0]  stream_last_word,
  input         stream_step,
  input  [2:0]  stream_byte,
  input  [2:0]  stream_mirror_byte,
  input         stream_word_end,
  input         stream_mirror_word_end,
  output [3:0]  stream_ready,

  output [7:0]  st_mirror_m1,
  output [7:0]  st_mirror_0,
  output [7:0]  st_mirror_p1,
  output [7:0]  st_own,
  output [7:0]  st_own_lead,

  input         bist_enable,
  input         bist_write,
  input         bist_read,
  input  [8:0]  bist_address,
  input         bist_pattern,
  input         bist_clear,
  output [3:0]  bist_fail
);

  localparam RADIUS = SEARCH_RADIUS;

  reg  [1:0]  own_buffer_q;
  reg  [1:0]  previous_buffer_q;
  reg  [1:0]  next_buffer_q;
  reg  [8:0]  last_word_q;

  // Pack eight pixels per word
  reg  [63:0] pack_q;

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : pack_g
      wire lane_clock;

      clock_gate u_lane_gate (
        .clock       (clock),
        .enable      (write_valid & (write_column[2:0] == lane[2:0])),
        .test_enable (scan_en),
        .gated_clock (lane_clock)
      );

      always @(posedge lane_clock) begin
        pack_q[8*lane +: 8] <= write_pixel;
      end
    end
  endgenerate

  // Latch line roles
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      own_buffer_q <= 2'd0;
      previous_buffer_q <= 2'd0;
      next_buffer_q <= 2'd0;
      last_word_q <= 9'd0;
    end else if (stream_line_start) begin
      own_buffer_q <= stream_own_buffer;
      previous_buffer_q <= stream_previous_buffer;
      next_buffer_q <= stream_next_buffer;
      last_word_q <= stream_last_word;
    end
  end

  wire [3:0]  buffer_write;
  wire [3:0]  mirror_grant;
  wire [3:0]  normal_grant;
  wire [3:0]  normal_push_buffer;
  wire [3:0]  own_next_load;
  wire [3:0]  mirror_ready_hold;
  wire [3:0]  mirror_ready_pop;
  wire [63:0] captured [0:3];
  wire [7:0]  mirror_byte [0:3];
  reg  [3:0]  write_pending_q;
  reg  [8:0]  write_address_q [0:3];
  wire [3:0]  port_enable;
  wire [8:0]  port_address [0:3];
  wire [63:0] read_data [0:3];
  reg  [63:0] own_next_q;
  wire        own_next_clock;

  // Normal stream channel
  reg         normal_active_q;
  reg         normal_done_q;
  reg  [8:0]  normal_address_q;
  reg  [1:0]  normal_flight_q;
  reg         normal_current_valid_q;
  reg         normal_next_valid_q;
  reg  [63:0] normal_current_q;
  reg  [63:0] normal_next_q;
  wire        normal_current_clock;
  wire        normal_next_clock;

  wire        normal_pop = stream_step & stream_word_end;
  wire [1:0]  normal_held = {1'b0, normal_current_valid_q} + {1'b0, normal_next_valid_q} + normal_flight_q;
  wire        normal_request = stream_line_start | (normal_active_q & ~normal_done_q & (normal_held < 2'd2));
  wire        normal_empty = normal_active_q & ~normal_done_q & (normal_held == 2'd0) & ~stream_line_start;
  wire [1:0]  normal_buffer = stream_line_start ? stream_own_buffer : own_buffer_q;
  wire [8:0]  normal_address = stream_line_start ? 9'd0 : normal_address_q;
  wire        normal_granted = |normal_grant;
  wire        normal_push = |normal_push_buffer;
  wire        normal_ready_hold = normal_current_valid_q | normal_push;
  wire        normal_ready_pop = normal_next_valid_q | normal_push;
  wire [63:0] own_data = captured[own_buffer_q];
  wire        normal_push_current = normal_push & (~normal_current_valid_q | (normal_pop & ~normal_next_valid_q));
  wire        normal_push_next = normal_push & ~normal_push_current;
  wire        normal_load = normal_push_current | (normal_pop & normal_next_valid_q);

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      normal_active_q <= 1'b0;
      normal_done_q <= 1'b0;
      normal_address_q <= 9'd0;
      normal_flight_q <= 2'd0;
      normal_current_valid_q <= 1'b0;
      normal_next_valid_q <= 1'b0;
    end else if (stream_line_start) begin
      normal_active_q <= 1'b1;
      normal_done_q <= normal_granted & (stream_last_word == 9'd0);
      normal_address_q <= {8'd0, normal_granted};
      normal_flight_q <= {1'b0, normal_granted};
      normal_current_valid_q <= 1'b0;
      normal_next_valid_q <= 1'b0;
    end else begin
      if (normal_granted) begin
        normal_address_q <= normal_address_q + 9'd1;
        normal_done_q <= normal_address_q == last_word_q;
      end
      normal_flight_q <= normal_flight_q + {1'b0, normal_granted} - {1'b0, normal_push};
      if (normal_pop) begin
        normal_current_valid_q <= normal_next_valid_q | normal_push;
        normal_next_valid_q <= normal_next_valid_q & normal_push;
      end else if (normal_push) begin
        normal_current_valid_q <= 1'b1;
        normal_next_valid_q <= normal_current_valid_q;
      end
    end
  end

  clock_gate u_normal_current_gate (
    .clock       (clock),
    .enable      (normal_load),
    .test_enable (scan_en),
    .gated_clock (normal_current_clock)
  );

  clock_gate u_normal_next_gate (
    .clock       (clock),
    .enable      (normal_push_next),
    .test_enable (scan_en),
    .gated_clock (normal_next_clock)
  );

  always @(posedge normal_current_clock) begin
    normal_current_q <= normal_push_current ? own_data : normal_next_q;
  end

  always @(posedge normal_next_clock) begin
    normal_next_q <= own_data;
  end

  // Hold the next mirrored word of the own line
  clock_gate u_own_next_gate (
    .clock       (clock),
    .enable      (|own_next_load),
    .test_enable (scan_en),
    .gated_clock (own_next_clock)
  );

  always @(posedge own_next_clock) begin
    own_next_q <= own_data;
  end

  // Buffers with their mirrored channels
  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : buffer_g
      reg         return_q;
      reg         return_mirror_q;
      reg         captured_q;
      reg         captured_mirror_q;
      reg  [63:0] capture_q;
      wire        capture_clock;

      reg         active_q;
      reg         done_q;
      reg  [8:0]  address_q;
      reg  [1:0]  flight_q;
      reg         current_valid_q;
      reg         next_valid_q;
      reg  [63:0] current_q;
      wire        current_clock;

      wire       own = own_buffer_q == b[1:0];
      wire       role = (stream_previous_buffer == b[1:0]) | (stream_own_buffer == b[1:0]) | (stream_next_buffer == b[1:0]);
      wire       pop = stream_step & stream_mirror_word_end & active_q;
      wire       push = captured_q & captured_mirror_q;
      wire [1:0] held = {1'b0, current_valid_q} + {1'b0, next_valid_q} + flight_q;
      wire       request = stream_line_start ? role : (active_q & ~done_q & (held < 2'd2));
      wire [8:0] address = stream_line_start ? stream_last_word : address_q;
      wire       push_current = push & (~current_valid_q | (pop & ~next_valid_q));
      wire       push_next = push & ~push_current;
      wire       load = push_current | (pop & next_valid_q);

      // Arbitrate the single port, write first, then an empty normal channel
      wire normal_here = normal_request & (normal_buffer == b[1:0]);
      wire normal_first = normal_empty & (normal_buffer == b[1:0]);

      assign buffer_write[b] = write_word_end & (write_buffer == b[1:0]);
      assign mirror_grant[b] = ~write_pending_q[b] & request & ~normal_first;
      assign normal_grant[b] = ~write_pending_q[b] & normal_here & ~mirror_grant[b];
      assign port_enable[b] = write_pending_q[b] | mirror_grant[b] | normal_grant[b];
      assign port_address[b] = write_pending_q[b] ? write_address_q[b] : mirror_grant[b] ? address : normal_address;

      // Write a packed word one cycle after its last pixel, once the pack register holds it
      always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
          write_pending_q[b] <= 1'b0;
          write_address_q[b] <= 9'd0;
          return_q <= 1'b0;
          return_mirror_q <= 1'b0;
          captured_q <= 1'b0;
          captured_mirror_q <= 1'b0;
        end else begin
          write_pending_q[b] <= buffer_write[b];
          if (buffer_write[b]) begin
            write_address_q[b] <= write_column[11:3];
          end
          return_q <= mirror_grant[b] | normal_grant[b];
          return_mirror_q <= mirror_grant[b];
          captured_q <= return_q;
          captured_mirror_q <= return_mirror_q;
        end
      end

      // Register read data at the macro pins
      // Keep the gate open through BIST, since the collar compares this register while the datapath reset holds return_q low.
      clock_gate u_capture_gate (
        .clock       (clock),
        .enable      (return_q | bist_enable),
        .test_enable (scan_en),
        .gated_clock (capture_clock)
      );

      always @(posedge capture_clock) begin
        capture_q <= read_data[b];
      end

      assign captured[b] = capture_q;
      assign normal_push_buffer[b] = captured_q & ~captured_mirror_q;
      assign own_next_load[b] = push_next & own;

      // Fetch mirrored words from the top of the line down
      always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
          active_q <= 1'b0;
          done_q <= 1'b0;
          address_q <= 9'd0;
          flight_q <= 2'd0;
          current_valid_q <= 1'b0;
          next_valid_q <= 1'b0;
        end else if (stream_line_start) begin
          active_q <= role;
          done_q <= mirror_grant[b] & (stream_last_word == 9'd0);
          address_q <= stream_last_word - {8'd0, mirror_grant[b]};
          flight_q <= {1'b0, mirror_grant[b]};
          current_valid_q <= 1'b0;
          next_valid_q <= 1'b0;
        end else begin
          if (mirror_grant[b]) begin
            address_q <= address_q - 9'd1;
            done_q <= address_q == 9'd0;
          end
          flight_q <= flight_q + {1'b0, mirror_grant[b]} - {1'b0, push};
          if (pop) begin
            current_valid_q <= next_valid_q | push;
            next_valid_q <= next_valid_q & push;
          end else if (push) begin
            current_valid_q <= 1'b1;
            next_valid_q <= current_valid_q;
          end
        end
      end

      // Keep the next word in the capture register, or beside the normal channel for the own line
      clock_gate u_current_gate (
        .clock       (clock),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clock (current_clock)
      );

      always @(posedge current_clock) begin
        current_q <= (~push_current & own) ? own_next_q : capture_q;
      end

      assign mirror_ready_hold[b] = ~active_q | current_valid_q | push;
      assign mirror_ready_pop[b] = ~active_q | next_valid_q | push;
      assign mirror_byte[b] = current_q[8*stream_mirror_byte +: 8];
    end
  endgenerate

  // Line buffer memories
  sram_line u_buffer_0 (
    .clock        (clock),
    .reset_n      (reset_n),
    .enable       (port_enable[0]),
    .write        (write_pending_q[0]),
    .address      (port_address[0]),
    .write_data   (pack_q),
    .write_mask   ({64{1'b1}}),
    .read_data    (read_data[0]),
    .captured     (captured[0]),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[0])
  );

  sram_line u_buffer_1 (
    .clock        (clock),
    .reset_n      (reset_n),
    .enable       (port_enable[1]),
    .write        (write_pending_q[1]),
    .address      (port_address[1]),
    .write_data   (pack_q),
    .write_mask   ({64{1'b1}}),
    .read_data    (read_data[1]),
    .captured     (captured[1]),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[1])
  );

  sram_line u_buffer_2 (
    .clock        (clock),
    .reset_n      (reset_n),
    .enable       (port_enable[2]),
    .write        (write_pending_q[2]),
    .address      (port_address[2]),
    .write_data   (pack_q),
    .write_mask   ({64{1'b1}}),
    .read_data    (read_data[2]),
    .captured     (captured[2]),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[2])
  );

  sram_line u_buffer_3 (
    .clock        (clock),
    .reset_n      (reset_n),
    .enable       (port_enable[3]),
    .write        (write_pending_q[3]),
    .address      (port_address[3]),
    .write_data   (pack_q),
    .write_mask   ({64{1'b1}}),
    .read_data    (read_data[3]),
    .captured     (captured[3]),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[3])
  );

  // Offer the ready flag for each pair of word ends
  // Bit 1 assumes that the step under way ends the normal word and bit 2
  // that it ends the mirrored words. The parser selects the bit with its own
  // step registers, so the flag needs no round trip between the units. The
  // line start is left out, since the parser issues no step in that cycle.
  assign stream_ready[0] = normal_ready_hold & (&mirror_ready_hold);
  assign stream_ready[1] = normal_ready_pop & (&mirror_ready_hold);
  assign stream_ready[2] = normal_ready_hold & (&mirror_ready_pop);
  assign stream_ready[3] = normal_ready_pop & (&mirror_ready_pop);

  // Unpack the bytes of this step
  reg  [7:0] unpacked_q [0:3];
  reg  [7:0] normal_byte_q;
  reg        unpacked_valid_q;
  integer i;

  always @(posedge clock) begin
    for (i = 0; i < 4; i = i + 1) begin
      unpacked_q[i] <= mirror_byte[i];
    end
    normal_byte_q <= normal_current_q[8*stream_byte +: 8];
  end

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      unpacked_valid_q <= 1'b0;
    end else begin
      unpacked_valid_q <= stream_step;
    end
  end

  // Select the three mirrored lines
  reg  [7:0] mirror_m1_q;
  reg  [7:0] mirror_0_q;
  reg  [7:0] mirror_p1_q;
  reg  [1:0] select_previous_q;
  reg  [1:0] select_own_q;
  reg  [1:0] select_next_q;

  // Delay the roles, so the last step of a line still selects with its own roles
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      select_previous_q <= 2'd0;
      select_own_q <= 2'd0;
      select_next_q <= 2'd0;
    end else begin
      select_previous_q <= previous_buffer_q;
      select_own_q <= own_buffer_q;
      select_next_q <= next_buffer_q;
    end
  end

  always @(posedge clock) begin
    mirror_m1_q <= unpacked_q[select_previous_q];
    mirror_0_q <= unpacked_q[select_own_q];
    mirror_p1_q <= unpacked_q[select_next_q];
  end

  // Delay the normal stream to the processed column
  reg  [7:0] own_delay [0:RADIUS];
  wire       own_clock;

  clock_gate u_own_gate (
    .clock       (clock),
    .enable      (unpacked_valid_q),
    .test_enable (scan_en),
    .gated_clock (own_clock)
  );

  always @(posedge own_clock) begin
    own_delay[0] <= normal_byte_q;
    for (i = 1; i <= RADIUS; i = i + 1) begin
      own_delay[i] <= own_delay[i-1];
    end
  end

  assign st_mirror_m1 = mirror_m1_q;
  assign st_mirror_0 = mirror_0_q;
  assign st_mirror_p1 = mirror_p1_q;
  assign st_own = own_delay[RADIUS];
  assign st_own_lead = own_delay[0];

endmodule
