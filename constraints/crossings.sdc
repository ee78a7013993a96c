# Clock-domain crossings

# Bound the pixel and core crossings
# The FIFOs pass Gray pointers through synchronizers and hold their data words
# until the pointer has crossed, so each path needs only a bound below the core period.
# The same bound covers the datapath reset's clear of the input side's reset
# synchronizer and of the output side's catch flop. Past the catch flop the
# output side's reset is an ordinary pix_out_clk path.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pix_in_clk] -to [get_clocks clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pix_in_clk]
set_false_path -hold -from [get_clocks pix_in_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pix_in_clk]

# Bound the SPI and core crossings
# Register requests cross by a toggle and a synchronizer with address and data
# held stable, and read data is held for a dummy byte before spi_sclk samples it.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]
