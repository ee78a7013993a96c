// Memory BIST controller
module mbist (
  input             clock,
  input             reset_n,
  input             scan_en,
  input             bist_run,
  output reg        bist_running,
  output reg        bist_done,
  output            bist_fail,
  output reg [11:0] bist_fail_mask,
  output reg        bist_enable,
  output reg        bist_write,
  output reg        bist_read,
  output reg [8:0]  bist_address,
  output reg        bist_pattern,
  output reg        bist_clear,
  input      [11:0] memory_fail
);

  localparam [2:0] STATE_IDLE  = 3'd0;
  localparam [2:0] STATE_ENTER = 3'd1;
  localparam [2:0] STATE_MARCH = 3'd2;
  localparam [2:0] STATE_DRAIN = 3'd3;
  localparam [2:0] STATE_LEAVE = 3'd4;
  localparam [2:0] STATE_DONE  = 3'd5;

  localparam [3:0] ENABLE_DELAY = 4'd3;
  localparam [3:0] LAST_WAIT    = 4'd15;
  localparam [8:0] LAST_ADDRESS = 9'd511;

  reg  [2:0]  state;
  reg  [3:0]  wait_count;
  reg  [2:0]  element;
  reg         background;
  reg         step;
  reg  [8:0]  address;
  reg         run_seen;
  reg  [11:0] memory_fail_q;
  wire        gated_clock;
  wire        clock_enable;
  wire        start;
  wire        wait_over;
  wire        element_reads;
  wire        element_writes;
  wire        descending;
  wire        operation_write;
  wire        operation_value;
  wire        address_done;
  wire        element_done;
  wire        last_element;
  wire [2:0]  next_element;

  // Gate clock while idle
  assign clock_enable = (state != STATE_IDLE) | (bist_run ^ run_seen);

  clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clock (gated_clock)
  );

  assign start     = (state == STATE_IDLE) & bist_run & ~run_seen;
  assign wait_over = wait_count == LAST_WAIT;

  // Decode March C- element
  // Elements 0 to 5 are w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 down, with values inverted by the background.
  assign element_reads   = element != 3'd0;
  assign element_writes  = element != 3'd5;
  assign descending      = element >= 3'd3;
  assign operation_write = element_writes & (step | ~element_reads);
  assign operation_value = operation_write ? (element == 3'd1 || element == 3'd3) : (element == 3'd2 || element == 3'd4);
  assign address_done    = descending ? (address == 9'd0) : (address == LAST_ADDRESS);
  assign element_done    = address_done & (operation_write | ~element_writes);
  assign last_element    = element == 3'd5;
  assign next_element    = last_element ? 3'd0 : element + 3'd1;

  // Sequence the march
  always @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      state          <= STATE_IDLE;
      wait_count     <= 4'd0;
      element        <= 3'd0;
      background     <= 1'b0;
      step           <= 1'b0;
      address        <= 9'd0;
      run_seen       <= 1'b0;
      memory_fail_q  <= 12'd0;
      bist_running   <= 1'b0;
      bist_done      <= 1'b0;
      bist_fail_mask <= 12'd0;
      bist_enable    <= 1'b0;
      bist_write     <= 1'b0;
      bist_read      <= 1'b0;
      bist_address   <= 9'd0;
      bist_pattern   <= 1'b0;
      bist_clear     <= 1'b1;
    end else begin
      run_seen      <= bist_run;
      memory_fail_q <= memory_fail;
      bist_done     <= 1'b0;
      bist_write    <= 1'b0;
      bist_read     <= 1'b0;

      case (state)
        STATE_IDLE: begin
          if (start) begin
            state          <= STATE_ENTER;
            wait_count     <= 4'd0;
            bist_running   <= 1'b1;
            bist_fail_mask <= 12'd0;
          end
        end

        STATE_ENTER: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == ENABLE_DELAY) begin
            bist_enable <= 1'b1;
          end
          if (wait_over) begin
            state      <= STATE_MARCH;
            bist_clear <= 1'b0;
            element    <= 3'd0;
            background <= 1'b0;
            step       <= 1'b0;
            address    <= 9'd0;
          end
        end

        STATE_MARCH: begin
          bist_write   <= operation_write;
          bist_read    <= ~operation_write;
          bist_address <= address;
          bist_pattern <= operation_value ^ background;
          if (element_reads & element_writes & ~step) begin
            step <= 1'b1;
          end else begin
            step <= 1'b0;
            if (!element_done) begin
              address <= descending ? address - 9'd1 : address + 9'd1;
            end else begin
              element <= next_element;
              address <= (next_element >= 3'd3) ? LAST_ADDRESS : 9'd0;
              if (last_element) begin
                background <= ~background;
                if (background) begin
                  state      <= STATE_DRAIN;
                  wait_count <= 4'd0;
                end
              end
            end
          end
        end

        STATE_DRAIN: begin
          wait_count <= wait_count + 4'd1;
          if (wait_over) begin
            state          <= STATE_LEAVE;
            bist_clear     <= 1'b1;
            bist_fail_mask <= memory_fail_q;
            bist_enable    <= 1'b0;
          end
        end

        STATE_LEAVE: begin
          wait_count <= wait_count + 4'd1;
          if (wait_over) begin
            state        <= STATE_DONE;
            bist_running <= 1'b0;
            bist_done    <= 1'b1;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign bist_fail = |bist_fail_mask;

endmodule
