# Langresse scan shift hold

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stages.tcl]

# Load the tree in shift mode
# In shift the clock muxes put the pixel and SPI registers on clk, so a scan
# link between two clock branches is timed only here. The chains follow the
# branches, so only a few links cross.
step "load the clock tree in shift mode"
set ::clock_tree_built 1
set ::env(SDC) $project_root/constraints/shift.sdc
load_stage $build_dir/4_cts.odb
set_routing
bar_cells
finish_checks shift_hold
estimate_parasitics -placement
report_timing_summary

# Note every cell before the repair
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set before([$inst getName]) [[$inst getMaster] getName]
}

# Repair hold on the scan links
# Delay on the pixel inputs would take their functional window, so the
# chain heads' input paths are left out.
step "repair shift hold"
set_false_path -hold -from [get_ports {pix_in_data[*] pix_in_valid}]
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 2

# Legalize only the new cells
step "place the new cells"
set added 0
foreach inst [$block getInsts] {
  if {[info exists before([$inst getName])] && $before([$inst getName]) eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  } else {
    incr added
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] isCore]} { $inst setPlacementStatus PLACED }
}
puts "shift hold: $added new or resized cells"
global_connect
check_placement -verbose

step "report"
estimate_parasitics -placement
report_timing_summary
write_metrics shift_hold

write_db $build_dir/4_shift_hold.odb
