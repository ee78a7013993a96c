# Board and variation

# Drive every input from a mid-size buffer, clocks included
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Load every output with the board
set_load 10.0 [all_outputs]

# Apply on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Bound every transition at 0.75 ns
# Drive-1 cells left 1 to 2.3 ns edges on the long channel and flank nets, inside
# the Liberty limit of 2.5 ns, and each such edge cost about a nanosecond of
# setup. The tighter bound makes repair_design size and buffer them.
set_max_transition 0.75 [current_design]
