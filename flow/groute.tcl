# Langresse global routing

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stages.tcl]

step "load the clock tree"
set ::clock_tree_built 1
load_stage $build_dir/4_shift_hold.odb
set_routing
bar_cells

# Derate the lower layers
# Metal2 carries the cell pins and crowding it slows detailed routing, so
# it and Metal3 keep more spare capacity than the upper layers.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

step "pin access"
pin_access

step "global route"
file delete -force $build_dir/reports/congestion.rpt $build_dir/reports/congestion_repair.rpt
global_route -congestion_report_file $build_dir/reports/congestion.rpt -allow_congestion -verbose
report_overflow groute_first $build_dir/reports/congestion.rpt

# Repair from the routed wires
# The same free test controls as after the tree, so shift hold stays repaired
# and the test nets keep their buffer trees. Hold repair never takes setup
# from a path that has none to give: delay cells placed on a setup-critical
# path here cost 2.2 ns of setup in an earlier pass.
step "repair timing from the routed wires"
estimate_parasitics -global_routing
report_timing_summary
hold_back_forwarded_outputs
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin 0.05 -setup_margin 0.1 -max_buffer_percent 30
set_case_analysis 0 [get_ports scan_en]
release_forwarded_outputs

step "route the repaired nets"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt

# Protect long nets from antenna charge
step "repair antennas"
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_antennas -report_file $build_dir/reports/groute_antennas.rpt

# Fill the rows before detailed routing
# Plain fill only, since the decap cells break Metal1 spacing on this kit.
step "fill the rows"
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement -verbose

step "check the global route"
check_supplies
check_constraints
finish_checks groute

step "report"
estimate_parasitics -global_routing
report_utilization
report_channels
report_timing_summary
report_overflow groute $build_dir/reports/congestion_repair.rpt
write_metrics groute

write_db $build_dir/5_groute.odb
