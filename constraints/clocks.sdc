# Functional clocks

# Create the core, pixel and SPI clocks
create_clock -name clk -period 8.696 [get_ports clk]
create_clock -name pix_in_clk -period 20.0 [get_ports pix_in_clk]
create_clock -name spi_sclk -period 40.0 [get_ports spi_sclk]

# Set uncertainty
set_clock_uncertainty -setup 0.261 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks pix_in_clk]
set_clock_uncertainty -setup 1.2 [get_clocks spi_sclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pix_in_clk spi_sclk}]
