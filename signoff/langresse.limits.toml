# Langresse-STC sign-off limits, from the specification

kind = "block"
kit = "ihp-sg13g2"

# About 31,000 cells are planned; the ceiling is twice that
cells = 62000

# IR drop: 2% per rail at 1.25 times the power-virus power.
# Static drop is linear in current, so the bar at the workload's own power is 2% / 1.25.
[limits]
ir_drop_pct = 1.6

# Signals on Metal1 to Metal5, grid on Metal5, TopMetal1 and TopMetal2
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Filled chip with seal ring
[decks]
density = true

# Crossings and asynchronous inputs and outputs
[timing]
max_delay_ns = 8.0

# Core clock: 115 MHz, 25 MHz in scan shift; setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "bist"]
period_ns = 8.696
uncertainty_ns = [0.05, 0.261]

# Pixel clock, 50 MHz DDR, and its forwarded copy
[[timing.clock]]
name = ["pix_in_clk", "pix_out_clk"]
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# SPI clock, 25 MHz
[[timing.clock]]
name = ["spi_sclk"]
modes = ["func", "bist"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Scan capture of the pixel and SPI domains at their own rates, where the
# design captures each domain on its own clock
[[timing.clock]]
name = ["pix_in_clk", "pix_out_clk"]
modes = ["capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]
optional = true

[[timing.clock]]
name = ["spi_sclk"]
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]
optional = true

# Any other clock: at least 3% of the mode's fastest period
[[timing.clock]]
name = ["*"]
modes = ["shift"]
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["*"]
modes = ["func", "capture", "bist"]
uncertainty_ns = [0.05, 0.261]

# Pixel input: 6.5 ns max and 1.0 ns min after each edge, at the pins
[[timing.port]]
name = ["pix_in_data*", "pix_in_valid"]
modes = ["func", "bist"]
input_ns = [1.0, 6.5]
both_edges = true
against = "pin"

# Pixel output: 4.0 ns before each edge of the forwarded clock
[[timing.port]]
name = ["pix_out_data*", "pix_out_valid"]
modes = ["func", "bist"]
output_ns = [0.0, 4.0]
both_edges = true
against = "pin"

# SPI: 18 ns input and output delays
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "bist"]
input_ns = [0.0, 18.0]
against = "pin"

[[timing.port]]
name = ["spi_miso"]
modes = ["func", "bist"]
output_ns = [0.0, 18.0]
against = "pin"

# Scan shift at the tester: a quarter of the 40 ns period each way
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "pin"

# Scan capture: the tester holds the inputs through each capture edge and
# changes them halfway between the capture edges of the port's own clock,
# which for the pixel bus are both edges
[[timing.port]]
name = ["pix_in_data*", "pix_in_valid"]
modes = ["capture"]
input_pct = [25.0, 25.0]
both_edges = true
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["capture"]
input_pct = [50.0, 50.0]
against = "pin"

# Board: mid-size driver, 10 pF on every output
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000.0

# Throughput: one pixel pair per core cycle, from the bench's sustained-rate run
[[goal]]
figure = "bench_throughput_pct"
min = 100

# Outline fixed at RTL freeze: a 3:2 core of 1900.80 um by 2850.12 um at 52%
# utilization, in a die of 2661.12 um by 3613.68 um (9,616,436 um2)
[[goal]]
figure = "die_area_um2"
min = 9600000
max = 9617000
