# Functional clocks and interfaces

source [file join $constraints_dir clocks.sdc]

# Forward the pixel clock through the output DDR mux
create_generated_clock -name pix_out_clk -combinational \
  -source [get_ports pix_in_clk] -master_clock pix_in_clk [get_ports pix_out_clk]

set_clock_uncertainty -setup 0.6 [get_clocks pix_out_clk]
set_clock_uncertainty -hold 0.05 [get_clocks pix_out_clk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold the test controls in functional mode
# Both pins are static outside test, so functional timing sees the clock
# muxes on their functional inputs and the clock gates on their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir environment.sdc]

# Pixel input bus on both edges at the pins
set pixel_inputs [get_ports {pix_in_data[*] pix_in_valid}]
set_input_delay -clock pix_in_clk -max 6.5 $pixel_inputs
set_input_delay -clock pix_in_clk -min 1.0 $pixel_inputs
set_input_delay -clock pix_in_clk -clock_fall -max 6.5 -add_delay $pixel_inputs
set_input_delay -clock pix_in_clk -clock_fall -min 1.0 -add_delay $pixel_inputs

# Pixel output bus before each edge of the forwarded clock
set pixel_outputs [get_ports {pix_out_data[*] pix_out_valid}]
set_output_delay -clock pix_out_clk -max 4.0 $pixel_outputs
set_output_delay -clock pix_out_clk -min 0.0 $pixel_outputs
set_output_delay -clock pix_out_clk -clock_fall -max 4.0 -add_delay $pixel_outputs
set_output_delay -clock pix_out_clk -clock_fall -min 0.0 -add_delay $pixel_outputs

# Time each output DDR mux from its select only
# A DDR hold register is loaded on the clock edge that turns the mux select to
# the other input, so a change on a data input never reaches the pad. The
# output moves only with the select, whose path from the pixel clock is timed
# against the forwarded clock. The loaded value has half a pixel period to
# settle before it is selected. tests/formal/ddr_out.sby proves the order.
set_false_path -through [get_pins -of_objects [get_cells u_core.u_pix_tx/g_launch*u_ddr.u_mux] -filter "name=~A*"]

# Bound the forwarded clock within half a pixel period
# The port is the forwarded clock's own source, so it is timed as data from
# the pixel clock pin, which keeps it an endpoint with a checked arrival.
set_output_delay -clock pix_in_clk -max 0.0 [get_ports pix_out_clk]
set_output_delay -clock pix_in_clk -min 0.0 [get_ports pix_out_clk]

# SPI against the rising edge of spi_sclk
set_input_delay -clock spi_sclk -max 18.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_sclk -max 18.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# Bound the asynchronous reset
# rst_n asserts asynchronously and is released through synchronizers, so only
# its delay to the reset pins and synchronizers is bounded and hold is not checked.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Bound the interrupt output
# irq is a level that the SoC samples asynchronously, so only its delay is bounded.
set_output_delay -clock clk 0.0 [get_ports irq]
set_max_delay 8.0 -ignore_clock_latency -to [get_ports irq]
set_false_path -hold -to [get_ports irq]

source [file join $constraints_dir crossings.sdc]
