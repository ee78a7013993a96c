// Two-port SRAM model with BIST ports
module sram_two_port_model #(
  parameter int ADDRESS_WIDTH = 9,
  parameter int DATA_WIDTH = 32,
  parameter string FAULT_KEY = "sram_fault"
) (
  input      [1:0]                 clock,
  input      [1:0]                 enable,
  input      [1:0]                 write,
  input      [1:0]                 read,
  input      [2*ADDRESS_WIDTH-1:0] address,
  input      [2*DATA_WIDTH-1:0]    data_in,
  input      [2*DATA_WIDTH-1:0]    bit_mask,
  output     [2*DATA_WIDTH-1:0]    data_out,
  input      [1:0]                 bist_clock,
  input      [1:0]                 bist_enable,
  input      [1:0]                 bist_select,
  input      [1:0]                 bist_write,
  input      [1:0]                 bist_read,
  input      [2*ADDRESS_WIDTH-1:0] bist_address,
  input      [2*DATA_WIDTH-1:0]    bist_data_in,
  input      [2*DATA_WIDTH-1:0]    bist_bit_mask
);

  logic [DATA_WIDTH-1:0] memory [0:(1 << ADDRESS_WIDTH) - 1];

  // Plant a stuck read data bit when the run asks for one
  // +KEY=BIT holds bit BIT of port A's read data at +sram_fault_value (1
  // unless given), and BIT - DATA_WIDTH of port B's. With +sram_fault_step=STEP
  // the bit moves up by STEP at the end of every BIST run, from the top of
  // port A to port B and back, so that each run fails in one compare group
  // of one port alone.
  int   fault_position = -1;
  int   fault_step = 0;
  int   fault_value = 1;
  logic [2*DATA_WIDTH-1:0] fault_mask;

  initial begin
    if ($value$plusargs({FAULT_KEY, "=%d"}, fault_position)) begin
      void'($value$plusargs("sram_fault_step=%d", fault_step));
      void'($value$plusargs("sram_fault_value=%d", fault_value));
      $display("sram model %m: read data bit %0d of port %s stuck at %0d, moving by %0d after each BIST run",
               fault_position % DATA_WIDTH, fault_position % (2 * DATA_WIDTH) < DATA_WIDTH ? "A" : "B",
               fault_value != 0, fault_step);
    end
  end

  always @(negedge bist_enable[0]) begin
    if (fault_position >= 0) fault_position <= fault_position + fault_step;
  end

  always_comb begin
    fault_mask = '0;
    if (fault_position >= 0) fault_mask[fault_position % (2 * DATA_WIDTH)] = 1'b1;
  end

  // Port 0 is A and port 1 is B. The macro resolves no access of both
  // ports to one word on the same edge, so the model takes them in either order.
  genvar port;
  generate
    for (port = 0; port < 2; port = port + 1) begin : g_port
      logic [DATA_WIDTH-1:0] read_register;

      // Select the BIST port while its enable is high
      wire                     port_clock   = bist_enable[port] ? bist_clock[port] : clock[port];
      wire                     port_enable  = bist_enable[port] ? bist_select[port] : enable[port];
      wire                     port_write   = bist_enable[port] ? bist_write[port] : write[port];
      wire                     port_read    = bist_enable[port] ? bist_read[port] : read[port];
      wire [ADDRESS_WIDTH-1:0] port_address = bist_enable[port] ? bist_address[port*ADDRESS_WIDTH +: ADDRESS_WIDTH]
                                                                : address[port*ADDRESS_WIDTH +: ADDRESS_WIDTH];
      wire [DATA_WIDTH-1:0]    port_data    = bist_enable[port] ? bist_data_in[port*DATA_WIDTH +: DATA_WIDTH]
                                                                : data_in[port*DATA_WIDTH +: DATA_WIDTH];
      wire [DATA_WIDTH-1:0]    port_mask    = bist_enable[port] ? bist_bit_mask[port*DATA_WIDTH +: DATA_WIDTH]
                                                                : bit_mask[port*DATA_WIDTH +: DATA_WIDTH];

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

      assign data_out[port*DATA_WIDTH +: DATA_WIDTH] = (read_register & ~fault_mask[port*DATA_WIDTH +: DATA_WIDTH])
                                                     | ({DATA_WIDTH{fault_value != 0}} & fault_mask[port*DATA_WIDTH +: DATA_WIDTH]);

      // Check the access rule around BIST enable changes
      // The port takes no access on the edge before or after its BIST enable
      // changes. The first edges are left out, because the collars settle
      // only after reset has run for a few cycles.
      int   edges = 0;
      logic enable_before = 1'b0;
      logic access_before = 1'b0;
      wire  access_now = enable[port] || bist_select[port];

      always @(posedge clock[port]) begin
        if (edges >= 8 && bist_enable[port] !== enable_before && (access_now || access_before))
          $error("sram model %m: access on an edge next to a change of the BIST enable");
        if (edges < 8) edges++;
        enable_before <= bist_enable[port];
        access_before <= access_now;
      end
    end
  endgenerate

endmodule
