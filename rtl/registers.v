// Control and status registers
module registers (
  input             clock,
  input             reset_n,
  input             reg_write,
  input      [7:0]  reg_address,
  input      [15:0] reg_write_data,
  output reg [15:0] reg_read_data,
  output reg        correct_en,
  output reg        adapt_en,
  output reg        track_en,
  output reg        soft_reset,
  output reg [7:0]  blank_threshold,
  output reg [3:0]  lms_step,
  output     [9:0]  tile_select,
  output reg        tile_select_write,
  output reg        bist_run,
  input             ready,
  input             frame_open,
  input             flushing,
  input             bist_running,
  input      [12:0] frame_width,
  input      [12:0] frame_height,
  input      [15:0] frame_count,
  input             frame_done,
  input             code_error,
  input             line_error,
  input             input_overflow,
  input             output_overflow,
  input             early_frame,
  input             bist_done,
  input             tile_commit_late,
  input             bist_fail,
  input      [11:0] bist_fail_mask,
  input      [4:0]  tile_dx,
  input      [1:0]  tile_dy,
  input      [11:0] tile_k,
  input      [7:0]  tile_pw_own,
  input      [7:0]  tile_pw_oth,
  output reg        irq
);

  localparam [7:0] ADDRESS_ID              = 8'h00;
  localparam [7:0] ADDRESS_VERSION         = 8'h01;
  localparam [7:0] ADDRESS_CONTROL         = 8'h02;
  localparam [7:0] ADDRESS_SOFT_RESET      = 8'h03;
  localparam [7:0] ADDRESS_BLANK_THRESHOLD = 8'h04;
  localparam [7:0] ADDRESS_LMS_STEP        = 8'h05;
  localparam [7:0] ADDRESS_TILE_SELECT     = 8'h06;
  localparam [7:0] ADDRESS_TILE_OFFSET     = 8'h07;
  localparam [7:0] ADDRESS_TILE_COEFF      = 8'h08;
  localparam [7:0] ADDRESS_TILE_WHITE      = 8'h09;
  localparam [7:0] ADDRESS_IRQ_STATUS      = 8'h0A;
  localparam [7:0] ADDRESS_IRQ_MASK        = 8'h0B;
  localparam [7:0] ADDRESS_CODE_ERRORS     = 8'h0C;
  localparam [7:0] ADDRESS_FIFO_ERRORS     = 8'h0D;
  localparam [7:0] ADDRESS_BIST_CONTROL    = 8'h0E;
  localparam [7:0] ADDRESS_BIST_STATUS     = 8'h0F;
  localparam [7:0] ADDRESS_FRAME_WIDTH     = 8'h10;
  localparam [7:0] ADDRESS_FRAME_HEIGHT    = 8'h11;
  localparam [7:0] ADDRESS_FRAME_COUNT     = 8'h12;
  localparam [7:0] ADDRESS_STATUS          = 8'h13;

  reg  [4:0]  tile_index;
  reg         tile_parity;
  reg         tile_face;
  reg  [6:0]  irq_status;
  reg  [6:0]  irq_mask;
  reg  [15:0] code_errors;
  reg  [7:0]  input_overflows;
  reg  [7:0]  output_overflows;
  reg         bist_complete;
  wire [6:0]  irq_events;
  wire [6:0]  irq_clear;
  wire        clear_code_errors;
  wire        clear_fifo_errors;
  wire [15:0] code_errors_base;
  wire [7:0]  input_overflows_base;
  wire [7:0]  output_overflows_base;

  // Decode writes
  wire write_control         = reg_write & (reg_address == ADDRESS_CONTROL);
  wire write_soft_reset      = reg_write & (reg_address == ADDRESS_SOFT_RESET);
  wire write_blank_threshold = reg_write & (reg_address == ADDRESS_BLANK_THRESHOLD);
  wire write_lms_step        = reg_write & (reg_address == ADDRESS_LMS_STEP);
  wire write_tile_select     = reg_write & (reg_address == ADDRESS_TILE_SELECT);
  wire write_irq_status      = reg_write & (reg_address == ADDRESS_IRQ_STATUS);
  wire write_irq_mask        = reg_write & (reg_address == ADDRESS_IRQ_MASK);
  wire write_bist_control    = reg_write & (reg_address == ADDRESS_BIST_CONTROL);

  assign clear_code_errors = reg_write & (reg_address == ADDRESS_CODE_ERRORS);
  assign clear_fifo_errors = reg_write & (reg_address == ADDRESS_FIFO_ERRORS);

  // Write control fields
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      correct_en        <= 1'b1;
      adapt_en          <= 1'b1;
      track_en          <= 1'b1;
      soft_reset        <= 1'b0;
      blank_threshold   <= 8'h10;
      lms_step          <= 4'hA;
      tile_index        <= 5'd0;
      tile_parity       <= 1'b0;
      tile_face         <= 1'b0;
      tile_select_write <= 1'b0;
      irq_mask          <= 7'd0;
      bist_run          <= 1'b0;
    end else begin
      if (write_control) begin
        correct_en <= reg_write_data[0];
        adapt_en   <= reg_write_data[1];
        track_en   <= reg_write_data[2];
      end
      if (write_soft_reset) begin
        soft_reset <= reg_write_data[0];
      end
      if (write_blank_threshold) begin
        blank_threshold <= reg_write_data[7:0];
      end
      if (write_lms_step) begin
        lms_step <= reg_write_data[3:0];
      end
      if (write_tile_select) begin
        tile_index  <= reg_write_data[4:0];
        tile_parity <= reg_write_data[5];
        tile_face   <= reg_write_data[8];
      end
      tile_select_write <= write_tile_select;
      if (write_irq_mask) begin
        irq_mask <= reg_write_data[6:0];
      end
      if (write_bist_control) begin
        bist_run <= reg_write_data[0];
      end
    end
  end

  assign tile_select = {1'b0, tile_face, 2'b00, tile_parity, tile_index};

  // Update interrupt status
  assign irq_events = {tile_commit_late, bist_done, early_frame, input_overflow, line_error, code_error, frame_done};
  assign irq_clear  = write_irq_status ? reg_write_data[6:0] : 7'd0;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      irq_status <= 7'd0;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      irq        <= |(irq_status & irq_mask);
    end
  end

  // Count errors
  assign code_errors_base      = clear_code_errors ? 16'd0 : code_errors;
  assign input_overflows_base  = clear_fifo_errors ? 8'd0 : input_overflows;
  assign output_overflows_base = clear_fifo_errors ? 8'd0 : output_overflows;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      code_errors      <= 16'd0;
      input_overflows  <= 8'd0;
      output_overflows <= 8'd0;
    end else begin
      code_errors      <= code_errors_base + {15'd0, code_error & ~(&code_errors_base)};
      input_overflows  <= input_overflows_base + {7'd0, input_overflow & ~(&input_overflows_base)};
      output_overflows <= output_overflows_base + {7'd0, output_overflow & ~(&output_overflows_base)};
    end
  end

  // Flag BIST completion
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bist_complete <= 1'b0;
    end else if (bist_done) begin
      bist_complete <= 1'b1;
    end else if (bist_running) begin
      bist_complete <= 1'b0;
    end
  end

  // Select read data
  always @(*) begin
    case (reg_address)
      ADDRESS_ID:              reg_read_data = 16'h5C71;
      ADDRESS_VERSION:         reg_read_data = 16'h0100;
      ADDRESS_CONTROL:         reg_read_data = {13'd0, track_en, adapt_en, correct_en};
      ADDRESS_SOFT_RESET:      reg_read_data = {15'd0, soft_reset};
      ADDRESS_BLANK_THRESHOLD: reg_read_data = {8'd0, blank_threshold};
      ADDRESS_LMS_STEP:        reg_read_data = {12'd0, lms_step};
      ADDRESS_TILE_SELECT:     reg_read_data = {6'd0, tile_select};
      ADDRESS_TILE_OFFSET:     reg_read_data = {6'd0, tile_dy, 3'd0, tile_dx};
      ADDRESS_TILE_COEFF:      reg_read_data = {4'd0, tile_k};
      ADDRESS_TILE_WHITE:      reg_read_data = {tile_pw_oth, tile_pw_own};
      ADDRESS_IRQ_STATUS:      reg_read_data = {9'd0, irq_status};
      ADDRESS_IRQ_MASK:        reg_read_data = {9'd0, irq_mask};
      ADDRESS_CODE_ERRORS:     reg_read_data = code_errors;
      ADDRESS_FIFO_ERRORS:     reg_read_data = {output_overflows, input_overflows};
      ADDRESS_BIST_CONTROL:    reg_read_data = {15'd0, bist_run};
      ADDRESS_BIST_STATUS:     reg_read_data = {bist_fail_mask, 2'd0, bist_fail, bist_complete};
      ADDRESS_FRAME_WIDTH:     reg_read_data = {3'd0, frame_width};
      ADDRESS_FRAME_HEIGHT:    reg_read_data = {3'd0, frame_height};
      ADDRESS_FRAME_COUNT:     reg_read_data = frame_count;
      ADDRESS_STATUS:          reg_read_data = {12'd0, bist_running, flushing, frame_open, ready};
      default:                 reg_read_data = 16'd0;
    endcase
  end

endmodule
