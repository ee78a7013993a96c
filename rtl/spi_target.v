// SPI register target
module spi_target (
  input             spi_clock,
  input             spi_reset_n,
  input             frame_reset_n,
  input             spi_mosi,
  output reg        spi_miso,
  input             clock,
  input             reset_n,
  output reg        reg_write,
  output reg        reg_read,
  output     [7:0]  reg_address,
  output     [15:0] reg_write_data,
  input      [15:0] reg_read_data
);

  localparam [7:0] COMMAND_WRITE = 8'h02;
  localparam [7:0] COMMAND_READ  = 8'h03;

  reg  [5:0]  edge_count;
  reg  [14:0] shift;
  reg         command_write;
  reg         command_read;
  reg  [14:0] miso_shift;
  reg  [7:0]  request_address;
  reg  [15:0] write_data;
  reg         write_toggle;
  reg         read_toggle;
  reg         write_toggle_seen;
  reg         read_toggle_seen;
  reg  [15:0] read_holding;
  wire [7:0]  incoming_byte;
  wire        write_toggle_sync;
  wire        read_toggle_sync;
  wire        command_edge;
  wire        address_edge;
  wire        load_edge;
  wire        data_edge;

  assign incoming_byte = {shift[6:0], spi_mosi};
  assign command_edge  = edge_count == 6'd7;
  assign address_edge  = edge_count == 6'd15;
  assign load_edge     = (edge_count == 6'd23) & command_read;
  assign data_edge     = (edge_count == 6'd31) & command_write;

  // Count edges and shift in
  always @(posedge spi_clock or negedge frame_reset_n) begin
    if (!frame_reset_n) begin
      edge_count    <= 6'd0;
      shift         <= 15'd0;
      command_write <= 1'b0;
      command_read  <= 1'b0;
    end else begin
      if (edge_count != 6'd63) begin
        edge_count <= edge_count + 6'd1;
      end
      shift <= {shift[13:0], spi_mosi};
      if (command_edge) begin
        command_write <= incoming_byte == COMMAND_WRITE;
        command_read  <= incoming_byte == COMMAND_READ;
      end
    end
  end

  // Shift out read data
  always @(posedge spi_clock or negedge frame_reset_n) begin
    if (!frame_reset_n) begin
      spi_miso   <= 1'b0;
      miso_shift <= 15'd0;
    end else if (load_edge) begin
      spi_miso   <= read_holding[15];
      miso_shift <= read_holding[14:0];
    end else begin
      spi_miso   <= miso_shift[14];
      miso_shift <= {miso_shift[13:0], 1'b0};
    end
  end

  // Hand requests to the core
  // These flops are reset by rst_n alone, so a write survives spi_cs_n rising right after its last edge.
  always @(posedge spi_clock or negedge spi_reset_n) begin
    if (!spi_reset_n) begin
      request_address <= 8'd0;
      write_data      <= 16'd0;
      write_toggle    <= 1'b0;
      read_toggle     <= 1'b0;
    end else begin
      if (address_edge & (command_write | command_read)) begin
        request_address <= incoming_byte;
      end
      if (address_edge & command_read) begin
        read_toggle <= ~read_toggle;
      end
      if (data_edge) begin
        write_data   <= {shift, spi_mosi};
        write_toggle <= ~write_toggle;
      end
    end
  end

  assign reg_address    = request_address;
  assign reg_write_data = write_data;

  // Synchronize request toggles
  sync_cell u_write_sync (
    .clock   (clock),
    .reset_n (reset_n),
    .d       (write_toggle),
    .q       (write_toggle_sync)
  );

  sync_cell u_read_sync (
    .clock   (clock),
    .reset_n (reset_n),
    .d       (read_toggle),
    .q       (read_toggle_sync)
  );

  // Detect requests and hold read data
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_toggle_seen <= 1'b0;
      read_toggle_seen  <= 1'b0;
      reg_write         <= 1'b0;
      reg_read          <= 1'b0;
      read_holding      <= 16'd0;
    end else begin
      write_toggle_seen <= write_toggle_sync;
      read_toggle_seen  <= read_toggle_sync;
      reg_write         <= write_toggle_sync ^ write_toggle_seen;
      reg_read          <= read_toggle_sync ^ read_toggle_seen;
      if (reg_read) begin
        read_holding <= reg_read_data;
      end
    end
  end

endmodule
