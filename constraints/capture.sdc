# Scan capture mode

# Find the shared pieces
# The flow reads a copy of this file from its own results folder, so fall back
# to the project's constraints folder, relative to the project's root.
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints_dir environment.sdc]]} {
  set constraints_dir [file normalize constraints]
}

# Capture every domain on its own clock
# With scan_en low the clock muxes pass the functional clocks, so the tester
# pulses clk, pix_in_clk or spi_sclk at its functional rate. The forwarded
# clock is held low by the test multiplexer and has no clock here.
source [file join $constraints_dir clocks.sdc]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold the test controls in capture
# test_mode bypasses the reset synchronizers, and scan_en low selects the
# functional inputs of the scan flops and the functional clocks.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir environment.sdc]

# Hold the reset inactive
# The tester keeps rst_n high through the capture cycle, so the reset's
# recovery and removal are timed in the functional mode.
set_case_analysis 1 [get_ports rst_n]

# Pixel inputs change a quarter period after each edge
# The pixel bus is captured on both edges, so the tester moves it halfway
# between a rising and the next falling edge, and holds it through both.
set pixel_inputs [get_ports {pix_in_data[*] pix_in_valid}]
set_input_delay -clock pix_in_clk -max 5.0 $pixel_inputs
set_input_delay -clock pix_in_clk -min 5.0 $pixel_inputs
set_input_delay -clock pix_in_clk -clock_fall -max 5.0 -add_delay $pixel_inputs
set_input_delay -clock pix_in_clk -clock_fall -min 5.0 -add_delay $pixel_inputs

# SPI inputs change halfway between rising edges of spi_sclk
set_input_delay -clock spi_sclk -max 20.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -min 20.0 [get_ports {spi_mosi spi_cs_n}]

# Release the outputs
# The tester strobes no output during capture and unloads the captured state
# through the chains in shift mode, so outputs carry no check here.
set_output_delay -clock clk -max 0.0 [all_outputs]
set_output_delay -clock clk -min 0.0 [all_outputs]
set_false_path -to [all_outputs]

# Bound the crossings as in functional mode
# The tester pulses one domain per capture, so no crossing is launched and
# captured in the same capture window.
source [file join $constraints_dir crossings.sdc]
