// Memory BIST collar
module mbist_collar #(
  parameter PORTS         = 1,
  parameter DATA_WIDTH    = 64,
  parameter ADDRESS_WIDTH = 9
) (
  input                             clock,
  input                             reset_n,
  input                             bist_enable,
  input                             bist_write,
  input                             bist_read,
  input  [8:0]                      bist_address,
  input                             bist_pattern,
  input                             bist_clear,
  output reg                        bist_fail,
  output                            functional_allow,
  output                            macro_bist_enable,
  output [PORTS-1:0]                macro_bist_select,
  output [PORTS-1:0]                macro_bist_write,
  output [PORTS-1:0]                macro_bist_read,
  output [ADDRESS_WIDTH-1:0]        macro_bist_address,
  output [DATA_WIDTH-1:0]           macro_bist_data,
  input  [PORTS*DATA_WIDTH-1:0]     captured_data
);

  localparam GROUPS = DATA_WIDTH / 4;
  localparam [9:0] WORDS = 10'd1 << ADDRESS_WIDTH;

  reg  [3:0]               enable_pipe;
  reg  [PORTS-1:0]         write_stage;
  reg  [PORTS-1:0]         read_stage;
  reg  [ADDRESS_WIDTH-1:0] address_stage;
  reg                      pattern_stage;
  reg                      clear_stage;
  reg  [PORTS-1:0]         read_pending;
  reg  [PORTS-1:0]         read_captured;
  reg                      expected_pending;
  reg                      expected;
  reg  [PORTS*GROUPS-1:0]  mismatch;
  reg  [PORTS*GROUPS-1:0]  mismatch_next;
  wire                     in_range;
  wire                     quiet;
  wire [PORTS-1:0]         port_write;
  wire [PORTS-1:0]         port_read;
  integer                  port;
  integer                  group;

  // Check address range
  assign in_range = {1'b0, bist_address} < WORDS;

  // Choose port by address parity
  // Even words are written on port B and read on port A, odd words the other way round, so both ports are tested for reads and writes.
  generate
    if (PORTS == 2) begin : g_two_port
      assign port_write = bist_address[0] ? 2'b01 : 2'b10;
      assign port_read  = bist_address[0] ? 2'b10 : 2'b01;
    end else begin : g_one_port
      assign port_write = 1'b1;
      assign port_read  = 1'b1;
    end
  endgenerate

  // Register controller bus
  // The collar is left without reset because its user's reset is the datapath reset, which BIST itself asserts.
  // It settles within four cycles from the controller's reset values, and bist_clear holds the fail flag low while idle.
  always @(posedge clock) begin
    enable_pipe   <= {enable_pipe[2:0], bist_enable};
    write_stage   <= port_write & {PORTS{bist_enable & bist_write & in_range}};
    read_stage    <= port_read & {PORTS{bist_enable & bist_read & in_range}};
    address_stage <= bist_address[ADDRESS_WIDTH-1:0];
    pattern_stage <= bist_pattern;
    clear_stage   <= bist_clear;
  end

  // Hold access around enable changes and in reset
  // enable_pipe[0] is the next value of the macro pin, so the window covers the edge before, at and after each change.
  assign quiet = (enable_pipe[0] ^ enable_pipe[1]) | (enable_pipe[1] ^ enable_pipe[2]) | (enable_pipe[2] ^ enable_pipe[3]);
  assign functional_allow = reset_n & ~quiet & ~enable_pipe[1];

  // Drive macro BIST pins
  assign macro_bist_enable  = enable_pipe[1];
  assign macro_bist_select  = (write_stage | read_stage) & {PORTS{enable_pipe[1] & ~quiet}};
  assign macro_bist_write   = write_stage;
  assign macro_bist_read    = read_stage;
  assign macro_bist_address = address_stage;
  assign macro_bist_data    = {DATA_WIDTH{pattern_stage}};

  // Compare groups of four bits
  // Take the data from the register at the macro pins, a cycle after the read, so that each macro output drives that register alone.
  always @(*) begin
    mismatch_next = {PORTS*GROUPS{1'b0}};
    for (port = 0; port < PORTS; port = port + 1) begin
      for (group = 0; group < GROUPS; group = group + 1) begin
        mismatch_next[port*GROUPS+group] = read_captured[port] & (|(captured_data[port*DATA_WIDTH+group*4 +: 4] ^ {4{expected}}));
      end
    end
  end

  // Hold fail flag
  always @(posedge clock) begin
    read_pending     <= macro_bist_select & read_stage;
    read_captured    <= read_pending;
    expected_pending <= pattern_stage;
    expected         <= expected_pending;
    mismatch         <= mismatch_next;
    if (clear_stage) begin
      bist_fail <= 1'b0;
    end else if (|mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
