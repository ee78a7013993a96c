# Langresse placement

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

step "load the floorplan"
load_stage $build_dir/2_floorplan.odb
set_routing

# Spread the cells
# Timing-driven placement stays off because scan stitching follows it and
# the chains change the netlist that it would have weighted.
step "global placement"
global_placement -density 0.62 -routability_driven -pad_left 1 -pad_right 1

step "stitch the scan chains"
stitch_scan_chains

# Buffer the long nets
# Scan enable, reset and the window bits fan out across the die. The resizer
# leaves nets under case analysis alone, so the test controls are freed for it.
step "repair the design"
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

step "detailed placement"
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

step "check the placement"
check_macros
check_supplies
check_constraints
finish_checks place

step "report"
estimate_parasitics -placement
report_utilization
report_channels
report_units
report_timing_summary
write_metrics place

write_db $build_dir/3_place.odb
