// Scan capture netlist testbench
`timescale 1ns/1ps

module capture_tb;

  localparam integer CHAINS = 8;
  localparam integer LENGTH_MAX = 2048;
  localparam integer BRANCHES = 4;
  localparam real SHIFT_PERIOD = 40.0;
  localparam real INPUT_TIME = 5.0;
  localparam real STROBE_TIME = 15.0;
  localparam real RISE_TIME = 20.0;
  localparam real CORE_PERIOD = 8.696;
  localparam real PIXEL_PERIOD = 20.0;
  localparam real SPI_PERIOD = 40.0;

  // Pins
  reg clk = 1'b0;
  reg rst_n = 1'b1;
  reg test_mode = 1'b1;
  reg scan_en = 1'b1;
  reg pix_in_clk = 1'b0;
  reg pix_in_valid = 1'b0;
  reg [15:0] pix_in_data = 16'h0000;
  reg spi_sclk = 1'b0;
  reg spi_cs_n = 1'b1;
  reg spi_mosi = 1'b0;
  `include "chip_pins.svh"

  integer lengths [0:CHAINS-1];
  reg [1:0] branch [0:CHAINS*LENGTH_MAX-1];
  reg known [0:CHAINS*LENGTH_MAX-1];
  reg falling [0:CHAINS*LENGTH_MAX-1];
  reg loaded [0:CHAINS*LENGTH_MAX-1];
  reg [15:0] lfsr [0:CHAINS-1];
  reg pulsed [0:BRANCHES-1];
  integer expected_edges [0:BRANCHES-1];
  integer branch_edges [0:BRANCHES-1];
  integer branch_flops [0:BRANCHES-1];
  integer changed [0:BRANCHES-1];
  integer unknown [0:BRANCHES-1];
  string branch_names [0:BRANCHES-1];
  string capture = "none";
  string branch_file;
  string name;
  real dead_time = 20.0;
  integer pulses = 2;
  integer seed = 1;
  integer longest = 0;
  integer traced = 0;
  integer held_errors = 0;
  integer held_falling_errors = 0;
  integer edge_errors = 0;
  integer errors = 0;
  integer file;
  integer found;
  integer chain;
  integer position;
  integer code;
  integer inverted;
  integer index;
  integer cycle;
  integer pulse;
  integer length;
  reg bad_scan_en = 1'b0;
  reg counting = 1'b0;
  reg bit_value;

  // Count edges on every clock branch
  always @(dut.u_pad_clk.p2c) if (counting) branch_edges[0] = branch_edges[0] + 1;
  always @(dut.\u_core.u_clock_reset.u_pix_in_mux.u_cell .X) if (counting) branch_edges[1] = branch_edges[1] + 1;
  always @(dut.\u_core.u_clock_reset.u_pix_out_mux.u_cell .X) if (counting) branch_edges[2] = branch_edges[2] + 1;
  always @(dut.\u_core.u_clock_reset.u_spi_mux.u_cell .X) if (counting) branch_edges[3] = branch_edges[3] + 1;

  // Give the next pattern bit of a chain
  function next_bit(input integer chain_index);
    reg feedback;
    begin
      next_bit = lfsr[chain_index][0];
      feedback = lfsr[chain_index][0] ^ lfsr[chain_index][2] ^ lfsr[chain_index][3] ^ lfsr[chain_index][5];
      lfsr[chain_index] = {feedback, lfsr[chain_index][15:1]};
    end
  endfunction

  // Move the pixel bus a quarter period after a capture edge
  task pixel_half(input value);
    begin
      pix_in_clk = value;
      #(PIXEL_PERIOD / 4.0);
      pix_in_data = {pix_in_data[14:0], ~pix_in_data[15]};
      pix_in_valid = ~pix_in_valid;
      #(PIXEL_PERIOD / 4.0);
    end
  endtask

  initial begin
    branch_names[0] = "core";
    branch_names[1] = "pixel_in";
    branch_names[2] = "pixel_out";
    branch_names[3] = "spi";

    // Read the procedure
    found = $value$plusargs("capture=%s", capture);
    found = $value$plusargs("pulses=%d", pulses);
    found = $value$plusargs("seed=%d", seed);
    found = $value$plusargs("dead_time=%f", dead_time);
    if ($test$plusargs("bad_scan_en")) bad_scan_en = 1'b1;
    for (index = 0; index < BRANCHES; index = index + 1) begin
      pulsed[index] = 1'b0;
      branch_edges[index] = 0;
      branch_flops[index] = 0;
      changed[index] = 0;
      unknown[index] = 0;
    end
    if (capture == "clk") begin
      pulsed[0] = 1'b1;
    end else if (capture == "pix_in_clk") begin
      pulsed[1] = 1'b1;
      pulsed[2] = 1'b1;
    end else if (capture == "spi_sclk") begin
      pulsed[3] = 1'b1;
    end else if (capture != "none") begin
      $display("CHECK FAIL capture: +capture=%0s is not none, clk, pix_in_clk or spi_sclk", capture);
      $finish;
    end
    for (index = 0; index < BRANCHES; index = index + 1)
      expected_edges[index] = pulsed[index] && capture != "none" ? 2 * pulses : 0;

    // Read the chain lengths
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $sformat(name, "length%0d=%%d", chain);
      if (!$value$plusargs(name, length) || length < 1 || length > LENGTH_MAX) begin
        $display("CHECK FAIL capture: no usable +length%0d", chain);
        $finish;
      end
      lengths[chain] = length;
      if (length > longest) longest = length;
      lfsr[chain] = 16'h1D0F ^ (16'h0F0F * (chain + 1)) ^ seed[15:0];
    end

    // Read the clock branch of every chain position
    for (index = 0; index < CHAINS * LENGTH_MAX; index = index + 1) known[index] = 1'b0;
    if (!$value$plusargs("branches=%s", branch_file)) begin
      $display("CHECK FAIL capture: no +branches file");
      $finish;
    end
    file = $fopen(branch_file, "r");
    if (file == 0) begin
      $display("CHECK FAIL capture: cannot open %0s", branch_file);
      $finish;
    end
    while ($fscanf(file, "%d %d %d %d", chain, position, code, inverted) == 4) begin
      if (chain < 0 || chain >= CHAINS || position < 0 || position >= lengths[chain] || code < 0 || code >= BRANCHES) begin
        $display("CHECK FAIL capture: branch entry %0d %0d %0d is out of range", chain, position, code);
        $finish;
      end
      branch[chain * LENGTH_MAX + position] = code;
      known[chain * LENGTH_MAX + position] = 1'b1;
      falling[chain * LENGTH_MAX + position] = inverted != 0;
      branch_flops[code] = branch_flops[code] + 1;
      traced = traced + 1;
    end
    $fclose(file);
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      for (position = 0; position < lengths[chain]; position = position + 1)
        if (!known[chain * LENGTH_MAX + position]) begin
          $display("CHECK FAIL capture: chain %0d position %0d has no clock branch", chain, position);
          $finish;
        end
    $display("capture: %0d flops, %0d core, %0d pixel_in, %0d pixel_out, %0d spi",
             traced, branch_flops[0], branch_flops[1], branch_flops[2], branch_flops[3]);
    if (capture == "none") $display("capture: no capture pulse, dead time %0.1f ns", dead_time);
    else $display("capture: %0d pulses of %0s, dead time %0.1f ns", pulses, capture, dead_time);
    if (bad_scan_en) $display("capture: scan_en falls 10 ns after the last shift edge, while clk is high");

    // Load every chain
    // A bit presented in load cycle c ends at position longest - 1 - c.
    for (cycle = 0; cycle < longest; cycle = cycle + 1) begin
      #(INPUT_TIME);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        bit_value = next_bit(chain);
        pix_in_data[chain] = bit_value;
        position = longest - 1 - cycle;
        if (position < lengths[chain]) loaded[chain * LENGTH_MAX + position] = bit_value;
      end
      #(RISE_TIME - INPUT_TIME);
      clk = 1'b1;
      if (bad_scan_en && cycle == longest - 1) begin
        #10.0;
        counting = 1'b1;
        scan_en = 1'b0;
        #(SHIFT_PERIOD - RISE_TIME - 10.0);
      end else begin
        #(SHIFT_PERIOD - RISE_TIME);
      end
      clk = 1'b0;
      if (cycle % 500 == 0) $display("capture: load cycle %0d of %0d", cycle, longest);
    end

    // Drop scan_en with every clock stopped low
    #(dead_time);
    counting = 1'b1;
    scan_en = 1'b0;
    #(dead_time);

    // Set the inputs of the pulsed domain
    if (capture == "pix_in_clk") begin
      pix_in_data = 16'h5AC3;
      pix_in_valid = 1'b1;
    end else if (capture == "spi_sclk") begin
      spi_cs_n = 1'b0;
      spi_mosi = 1'b1;
    end
    #(dead_time);

    // Pulse one domain at its own rate
    // Inputs move halfway between the capture edges of their own clock, which
    // for the pixel bus means a quarter period after each edge.
    $display("capture: scan_en low at %0.1f ns, capture starts at %0.1f ns", $realtime - 2.0 * dead_time, $realtime);
    for (pulse = 0; pulse < pulses; pulse = pulse + 1) begin
      if (capture == "clk") begin
        clk = 1'b1;
        #(CORE_PERIOD / 2.0);
        clk = 1'b0;
        #(CORE_PERIOD / 2.0);
      end else if (capture == "pix_in_clk") begin
        pixel_half(1'b1);
        pixel_half(1'b0);
      end else if (capture == "spi_sclk") begin
        spi_sclk = 1'b1;
        #(SPI_PERIOD / 2.0);
        spi_sclk = 1'b0;
        spi_mosi = ~spi_mosi;
        #(SPI_PERIOD / 2.0);
      end
    end

    // Raise scan_en with every clock stopped low
    #(dead_time);
    scan_en = 1'b1;
    #(dead_time);
    counting = 1'b0;
    $display("capture: scan_en high at %0.1f ns, branch edges core %0d, pixel_in %0d, pixel_out %0d, spi %0d",
             $realtime - dead_time, branch_edges[0], branch_edges[1], branch_edges[2], branch_edges[3]);

    // Unload and compare
    // Position p reaches the scan output in unload cycle length - 1 - p.
    for (cycle = 0; cycle < longest; cycle = cycle + 1) begin
      #(INPUT_TIME);
      pix_in_data = 16'h0000;
      pix_in_valid = 1'b0;
      spi_cs_n = 1'b1;
      spi_mosi = 1'b0;
      #(STROBE_TIME - INPUT_TIME);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle < lengths[chain]) begin
          position = lengths[chain] - 1 - cycle;
          index = chain * LENGTH_MAX + position;
          code = branch[index];
          if (pulsed[code]) begin
            if (pix_out_data[chain] !== loaded[index]) changed[code] = changed[code] + 1;
            if (pix_out_data[chain] === 1'bx || pix_out_data[chain] === 1'bz) unknown[code] = unknown[code] + 1;
          end else if (pix_out_data[chain] !== loaded[index]) begin
            held_errors = held_errors + 1;
            if (falling[index]) held_falling_errors = held_falling_errors + 1;
            if (held_errors <= 5)
              $display("ERROR chain %0d position %0d (%0s, %0s edge, not pulsed) unloads %b, loaded %b",
                       chain, position, branch_names[code], falling[index] ? "falling" : "rising",
                       pix_out_data[chain], loaded[index]);
          end
        end
      end
      #(RISE_TIME - STROBE_TIME);
      clk = 1'b1;
      #(SHIFT_PERIOD - RISE_TIME);
      clk = 1'b0;
      if (cycle % 500 == 0) $display("capture: unload cycle %0d of %0d", cycle, longest);
    end

    // Report each branch
    for (index = 0; index < BRANCHES; index = index + 1) begin
      if (branch_edges[index] != expected_edges[index]) begin
        edge_errors = edge_errors + 1;
        $display("ERROR branch %0s made %0d edges from the scan_en fall to its rise, expected %0d",
                 branch_names[index], branch_edges[index], expected_edges[index]);
      end
      if (pulsed[index])
        $display("branch %0s: pulsed, %0d of %0d flops captured a new value, %0d unknown",
                 branch_names[index], changed[index], branch_flops[index], unknown[index]);
      else
        $display("branch %0s: held, %0d flops", branch_names[index], branch_flops[index]);
    end
    $display("capture: %0d held flops unloaded a bit other than the one loaded, %0d of them on a falling edge",
             held_errors, held_falling_errors);
    errors = held_errors + edge_errors;
    if (capture != "none" && changed[0] + changed[1] + changed[2] + changed[3] == 0) begin
      $display("ERROR the %0s pulses changed no flop", capture);
      errors = errors + 1;
    end
    if (errors == 0) $display("CHECK PASS capture");
    else $display("CHECK FAIL capture: %0d held flops changed, %0d branches with wrong edges", held_errors, edge_errors);
    $finish;
  end

endmodule
