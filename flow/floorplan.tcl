# Langresse floorplan

source [file join [file dirname [info script]] setup.tcl]

step "read the netlist"
read_physical_views
read_timing_views
read_verilog $build_dir/synth/1_synth.v
link_design langresse
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Replace flops by scan flops
# This must run before the power grid exists, since scan_replace crashes on IHP afterwards.
step "replace flops by scan flops"
set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace

# Read the constraints once the scan pins that they name exist
read_checked_sdc

step "size the core"
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core for the placed design
# The clock tree, buffering and repair add about 15% of cell area after this
# point, and the 52% target is measured on the repaired design.
set utilization 0.52
set repair_growth 0.15
set site_width 0.48
set row_height 3.78
set core_area [expr {($macro_area + $cell_area * (1.0 + $repair_growth)) / $utilization}]
set core_width [expr {ceil(sqrt($core_area * 2.0 / 3.0) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width * 1.5 / $row_height) * $row_height}]
puts [format "cells %.0f um2, macros %.0f um2, core from the estimate %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]

# Build the outline frozen at RTL freeze
# The estimate above follows the netlist and is only reported. The frozen core
# is 3,960 sites by 754 rows (1900.80 x 2850.12 um), the 3:2 rectangle that the
# first full pass routed at 52%, and the die around it is 2661.12 x 3613.68 um.
set core_sites 3960
set core_rows 754
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
puts [format "frozen core %.2f x %.2f um" $core_width $core_height]

# Leave the pad ring, bond pads and seal ring offset around the core
# A pad is 180 um deep behind 140 um of bond pad and seal ring, and 60 um
# more carry the core ring and the pad connections.
set pad_offset 140.0
set pad_depth 180.0
set core_x0 [expr {ceil(($pad_offset + $pad_depth + 60.0) / $site_width) * $site_width}]
set core_y0 [expr {ceil(($pad_offset + $pad_depth + 60.0) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_x0}]
set die_height [expr {$core_height + 2 * $core_y0}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

step "initialize the floorplan"
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site CoreSite

# Align tracks with the cell grid
# The platform's tracks miss the cells' pin grid, so Metal1 to Metal5 take
# the site width and a ninth of the row height in both directions.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing

source [file join [file dirname [info script]] pads.tcl]
source [file join [file dirname [info script]] macros.tcl]

# Replace the stock rows under macros and their halos
step "cut rows"
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

source [file join [file dirname [info script]] pdn.tcl]

step "check the floorplan"
check_macros
check_supplies
report_channels
finish_checks floorplan

write_db $build_dir/2_floorplan.odb
