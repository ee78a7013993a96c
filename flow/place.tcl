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

# Pull each read-data register to its macro pin
# The macros' read data leaves about 6.5 ns into the 8.7 ns cycle and their
# output pins are rated for 64 fF, so each register that a DOUT pin feeds is
# moved in front of that pin, 5 um out (past the 4 um halo), before legalization.
step "place the read-data registers"
set moved 0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach macro [[ord::get_db_block] getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![string match {[AB]_DOUT*} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach load [$net getITerms] {
      if {$load ne $iterm} { lappend loads $load }
    }
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} continue
    set register [[lindex $loads 0] getInst]
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} continue
    set width [[$register getMaster] getWidth]
    set height [[$register getMaster] getHeight]
    set gap [expr {round(5.0 * $dbu)}]
    set distances [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMax] - $pin_x}] [expr {$pin_y - [$box yMin]}] [expr {[$box yMax] - $pin_y}]]
    switch [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]] {
      0 { set x [expr {[$box xMin] - $gap - $width}]; set y [expr {$pin_y - $height / 2}] }
      1 { set x [expr {[$box xMax] + $gap}]; set y [expr {$pin_y - $height / 2}] }
      2 { set x [expr {$pin_x - $width / 2}]; set y [expr {[$box yMin] - $gap - $height}] }
      3 { set x [expr {$pin_x - $width / 2}]; set y [expr {[$box yMax] + $gap}] }
    }
    $register setLocation $x $y
    incr moved
  }
}
puts "moved $moved read-data registers to their macro pins"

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
