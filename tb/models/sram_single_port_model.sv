// Single-port SRAM model with BIST port
module sram_single_port_model #(
  parameter int ADDRESS_WIDTH = 9,
  parameter int DATA_WIDTH = 64,
  parameter string FAULT_KEY = "sram_fault"
) (
  input                          clock,
  input                          enable,
  input                          write,
  input                          read,
  input      [ADDRESS_WIDTH-1:0] address,
  input      [DATA_WIDTH-1:0]    data_in,
  input      [DATA_WIDTH-1:0]    bit_mask,
  output     [DATA_WIDTH-1:0]    data_out,
  input                          bist_clock,
  input                          bist_enable,
  input                          bist_select,
  input                          bist_write,
  input                          bist_read,
  input      [ADDRESS_WIDTH-1:0] bist_address,
  input      [DATA_WIDTH-1:0]    bist_data_in,
  input      [DATA_WIDTH-1:0]    bist_bit_mask
);

  logic [DATA_WIDTH-1:0] memory [0:(1 << ADDRESS_WIDTH) - 1];
  logic [DATA_WIDTH-1:0] read_register;

  // Plant a stuck read data bit when the run asks for one
  // +KEY=BIT holds output bit BIT at +sram_fault_value (1 unless given). With
  // +sram_fault_step=STEP the bit moves up by STEP at the end of every BIST
  // run, so that each run fails in one compare group alone.
  int   fault_position = -1;
  int   fault_step = 0;
  int   fault_value = 1;
  logic [DATA_WIDTH-1:0] fault_mask;

  initial begin
    if ($value$plusargs({FAULT_KEY, "=%d"}, fault_position)) begin
      void'($value$plusargs("sram_fault_step=%d", fault_step));
      void'($value$plusargs("sram_fault_value=%d", fault_value));
      $display("sram model %m: read data bit %0d stuck at %0d, moving by %0d after each BIST run",
               fault_position % DATA_WIDTH, fault_value != 0, fault_step);
    end
  end

  always @(negedge bist_enable) begin
    if (fault_position >= 0) fault_position <= fault_position + fault_step;
  end

  always_comb begin
    fault_mask = '0;
    if (fault_position >= 0) fault_mask[fault_position % DATA_WIDTH] = 1'b1;
  end

  // Select the BIST port while its enable is high
  wire                     port_clock   = bist_enable ? bist_clock : clock;
  wire                     port_enable  = bist_enable ? bist_select : enable;
  wire                     port_write   = bist_enable ? bist_write : write;
  wire                     port_read    = bist_enable ? bist_read : read;
  wire [ADDRESS_WIDTH-1:0] port_address = bist_enable ? bist_address : address;
  wire [DATA_WIDTH-1:0]    port_data    = bist_enable ? bist_data_in : data_in;
  wire [DATA_WIDTH-1:0]    port_mask    = bist_enable ? bist_bit_mask : bit_mask;

  // Write under the bit mask, read the old word, or pass a written word through
  always @(posedge port_clock) begin
    logic [DATA_WIDTH-1:0] merged;
    merged = (memory[port_address] & ~port_mask) | (port_data & port_mask);
    if (port_enable && port_write) begin
      memory[port_address] <= merged;
      if (port_read) read_register <= merged;
    end else if (port_enable && port_read) begin
      read_register <= memory[port_address];
    end
  end

  assign data_out = (read_register & ~fault_mask) | ({DATA_WIDTH{fault_value != 0}} & fault_mask);

  // Check the access rule around BIST enable changes
  // The macro takes no access on the edge before or after its BIST enable
  // changes. The first edges are left out, because the collars settle only
  // after reset has run for a few cycles.
  int   edges = 0;
  logic enable_before = 1'b0;
  logic access_before = 1'b0;
  wire  access_now = enable || bist_select;

  always @(posedge clock) begin
    if (edges >= 8 && bist_enable !== enable_before && (access_now || access_before))
      $error("sram model %m: access on an edge next to a change of the BIST enable");
    if (edges < 8) edges++;
    enable_before <= bist_enable;
    access_before <= access_now;
  end

endmodule
