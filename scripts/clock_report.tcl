# Clock tree report

source [file join [file dirname [info script]] .. flow setup.tcl]

# Core clock targets at the pad, in ns
set skew_limit 0.6
set insertion_limit 3.5

set failures {}
proc fail {text} {
  puts "FAIL $text"
  lappend ::failures $text
}

proc finish {} {
  if {[llength $::failures]} {
    puts "clock_report: [llength $::failures] failed"
    exit 1
  }
  puts "PASS clock_tree"
  exit 0
}

# Check the inputs
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : ""}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set spef_file [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$odb_file eq "" || ![file readable $odb_file]} {
  fail "clock_tree: no readable database (ODB=$odb_file)"
  finish
}
if {$spef_file ne "" && ![file readable $spef_file]} {
  fail "clock_tree: no readable parasitics (SPEF=$spef_file)"
  finish
}
set views {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {![dict exists $views $corner]} {
  fail "clock_tree: unknown corner $corner (slow or fast)"
  finish
}

# Read one corner only
# Generated clock latencies mix corners when several are loaded, so each
# corner gets its own session.
step "read the $corner corner and $odb_file"
lassign [dict get $views $corner] stdcell_view io_view sram_corner
read_liberty $platform_dir/lib/$stdcell_view.lib
read_liberty $platform_dir/lib/$io_view.lib
foreach name $macro_names {
  read_liberty $sram_dir/lib/${name}_$sram_corner.lib
}
read_db $odb_file

# Propagate the clocks
set ::clock_tree_built 1
read_checked_sdc $project_root/constraints/func.sdc
foreach error $::flow_errors {
  fail "clock_tree: $error"
}
source $platform_dir/setRC.tcl
set_clock_wires
if {$spef_file ne ""} {
  step "read parasitics from $spef_file"
  read_spef $spef_file
} else {
  step "estimate parasitics from placement"
  estimate_parasitics -placement
}
sta::find_timing_cmd 1

# Find the tree cells of each clock
step "find the clock networks"
set tree_masters {}
set tree_cells {}
foreach lib_cell [get_lib_cells */sg13g2_*] {
  if {[string match sg13g2_IOPad* [get_name $lib_cell]]} continue
  if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
    dict set tree_masters [get_name $lib_cell] 1
  }
}
foreach cell [get_cells -hierarchical *] {
  if {![dict exists $tree_masters [get_property $cell ref_name]]} continue
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    foreach clock [get_property $pin clocks] {
      dict incr tree_cells [get_name $clock]
    }
  }
}

# Tell whether a clock reaches a pin
proc has_clock {pin name} {
  expr {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] $name] >= 0}
}

# Measure the insertion delay at a sink's rising pin
# A falling-edge register is a rising-edge cell behind an inverter, so its
# rising pin comes from the source's falling edge, which is taken off.
# The delay counts from the pad's pin, so the board driver that the
# constraints put in front of the port is left out.
proc insertion {pin clock edge} {
  set name [get_name $clock]
  if {![has_clock $pin $name]} {
    fail "$name: sink [get_full_name $pin] has no arrival of $name"
    return ""
  }
  set edge_time [expr {[lindex [$clock waveform] [expr {$edge eq "fall"}]] * 1e9}]
  expr {[get_property $pin arrival_max_rise] - $edge_time - [port_arrival $clock $edge]}
}

# Find a clock's arrival at its pad
# The constraints' driving cell models the board and shows as the delay from
# the port to the pad cell's pin, so the tree is timed from that pin.
proc port_arrival {clock edge} {
  set port [lindex [get_property $clock sources] 0]
  set pad_pin [get_pins -quiet u_pad_[get_full_name $port]/pad]
  if {[llength $pad_pin] != 1} {
    fail "[get_name $clock]: no pad pin u_pad_[get_full_name $port]/pad"
    return 0.0
  }
  set transition [expr {$edge eq "fall" ? "fall" : "rise"}]
  set edge_time [expr {[lindex [$clock waveform] [expr {$edge eq "fall"}]] * 1e9}]
  expr {[get_property $pad_pin arrival_max_$transition] - $edge_time}
}

# Collect a clock's register sinks by edge
# The register search ignores case analysis, so a register that the clock
# does not reach in this mode is left out.
proc register_sinks {clock} {
  set sinks {}
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      if {[has_clock $pin [get_name $clock]]} {
        lappend sinks [list $pin $edge]
      }
    }
  }
  return $sinks
}

# Report a set of sinks and return its figures
proc report_sinks {title clock sinks} {
  set figures {}
  foreach edge {rise fall} index {0 1} {
    set edge_time($edge) [expr {[lindex [$clock waveform] $index] * 1e9}]
  }
  foreach sink $sinks {
    lassign $sink pin edge
    set delay [insertion $pin $clock $edge]
    if {$delay ne ""} { lappend figures [list $delay [get_full_name $pin] $pin $edge_time($edge)] }
  }
  if {![llength $figures]} {
    fail "$title: no sinks with an arrival"
    return {}
  }
  set delays [lmap figure $figures {lindex $figure 0}]
  set low [tcl::mathfunc::min {*}$delays]
  set high [tcl::mathfunc::max {*}$delays]
  set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  puts [format "%-34s %6d sinks  min %6.3f  max %6.3f  mean %6.3f  skew %6.3f ns" \
    $title [llength $delays] $low $high $mean [expr {$high - $low}]]
  return [list $low $high [lsort -real -decreasing -index 0 $figures]]
}

# Print the worst sinks and the path to the worst one
# The path is walked back from the sink's rising pin, and each inverter on it
# flips the transition whose arrival is shown.
proc report_worst {figures} {
  puts "  worst sinks:"
  foreach figure [lrange $figures 0 4] {
    puts [format "    %6.3f  %s" {*}[lrange $figure 0 1]]
  }
  lassign [lindex $figures 0] delay name pin edge_time
  set iterator [[lindex [$pin vertices] 0] path_iterator rise max]
  set path ""
  while {[$iterator has_next]} {
    set candidate [$iterator next]
    if {$path eq "" || [$candidate arrival] > [$path arrival]} { set path $candidate }
  }
  $iterator finish
  puts "  path to the worst sink (insertion, pin, cell):"
  set clock [lindex [get_property $pin clocks] 0]
  set offset [expr {$edge_time + [port_arrival $clock [expr {$edge_time > 0 ? "fall" : "rise"}]]}]
  set transition rise
  set steps {}
  set previous ""
  foreach step_pin [$path pins] {
    if {[get_property $step_pin is_port]} {
      set cell port
      set instance ""
    } else {
      set instance [get_cells -of_objects $step_pin]
      set cell [get_property $instance ref_name]
      if {$previous eq $instance && [get_property [get_lib_cells */$cell] is_inverter]} {
        set transition [expr {$transition eq "rise" ? "fall" : "rise"}]
      }
      set previous $instance
    }
    lappend steps [list [expr {[get_property $step_pin arrival_max_$transition] - $offset}] \
      [get_full_name $step_pin] $cell [expr {$instance eq "" ? "" : [get_full_name $instance]}]]
  }
  set steps [lreverse $steps]
  foreach step $steps {
    puts [format "    %6.3f  %-64s %s" {*}[lrange $step 0 2]]
  }

  # Share the worst insertion out by tree level
  # A cell's level takes its own delay and the wire to the next cell.
  set budget [dict create]
  set order {}
  for {set index 1} {$index < [llength $steps]} {incr index} {
    lassign [lindex $steps $index-1] from_time from_pin from_cell from_instance
    lassign [lindex $steps $index] to_time to_pin to_cell to_instance
    set owner [expr {$from_instance eq $to_instance ? $to_instance : $from_instance}]
    set level [tree_level $owner]
    if {$level ni $order} { lappend order $level }
    if {![dict exists $budget $level]} { dict set budget $level 0.0 }
    dict set budget $level [expr {[dict get $budget $level] + $to_time - $from_time}]
  }
  puts "  worst insertion by level:"
  foreach level $order {
    puts [format "    %-14s %6.3f ns" $level [dict get $budget $level]]
  }
}

# Name the tree level of a clock cell
proc tree_level {instance} {
  switch -glob -- $instance {
    "" { return board }
    u_pad_* { return pad }
    clk_trunk* { return trunk }
    clk_root - clk_feed* { return "root and feeds" }
    clk_level* { return "upper levels" }
    clk_branch* - *_gate* - *slgcp* { return "branch or gate" }
    clk_leaf* - *_driver* { return leaf }
    *u_pix_*_mux* - *u_spi_mux* { return "clock mux" }
    default { return other }
  }
}

puts [format "\ncorner %s, %s, late arrivals with the constraints' derates" $corner \
  [expr {$spef_file eq "" ? "placement parasitics" : "parasitics from $spef_file"}]]

# Sort the core clock's sinks
set clock [get_clocks clk]
set sram_masters {}
foreach name $macro_names { dict set sram_masters $name 1 }
set flops {}
set srams {}
set gates {}
foreach sink [register_sinks $clock] {
  set master [get_property [get_cells -of_objects [lindex $sink 0]] ref_name]
  if {![dict exists $sram_masters $master]} { lappend flops $sink }
}
set sram_cells [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $sram_cells] != 12} {
  fail "clk: [llength $sram_cells] SRAMs found, 12 expected"
}
foreach cell $sram_cells {
  foreach pin_name {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
    set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $pin_name"]
    if {[llength $pin]} {
      lappend srams [list $pin rise]
    } elseif {[string match A_* $pin_name]} {
      fail "clk: [get_full_name $cell] has no pin $pin_name"
    }
  }
}
foreach cell [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  if {[has_clock $pin clk]} {
    lappend gates [list $pin rise]
  }
}

# Report the core clock
step "report clk"
set buffers [expr {[dict exists $tree_cells clk] ? [dict get $tree_cells clk] : 0}]
puts "clk: [llength $flops] flop pins, [llength $gates] clock-gate pins, [llength $srams] SRAM pins, $buffers buffers and inverters in the tree"
if {$buffers == 0} {
  fail "clk: no clock buffers, the tree is not built"
}
report_sinks "clk flops" $clock $flops

# Split the flops by whether a clock gate feeds them
set gated_flops {}
set free_flops {}
foreach sink $flops {
  set path [sta::vertex_worst_arrival_path [lindex [[lindex $sink 0] vertices] 0] max]
  set gated 0
  foreach path_pin [$path pins] {
    if {[get_property $path_pin is_port]} continue
    if {[get_property [get_cells -of_objects $path_pin] ref_name] eq "sg13g2_slgcp_1"} { set gated 1 }
  }
  if {$gated} { lappend gated_flops $sink } else { lappend free_flops $sink }
}
report_sinks "clk flops behind a gate" $clock $gated_flops
report_sinks "clk flops without a gate" $clock $free_flops
report_sinks "clk clock gates" $clock $gates
report_sinks "clk SRAMs" $clock $srams
# Judge the registers and memories
# The gate copies are fed one level ahead of the register leaves by design,
# so their clock pins are reported above and left out of the skew.
lassign [report_sinks "clk registers and SRAMs" $clock [concat $flops $srams]] low high figures

# Check the targets
if {[llength $figures]} {
  report_worst $figures
  if {$high - $low > $skew_limit} {
    fail [format "clk skew %.3f ns exceeds %.1f ns" [expr {$high - $low}] $skew_limit]
  }
  if {$high > $insertion_limit} {
    fail [format "clk insertion %.3f ns exceeds %.1f ns" $high $insertion_limit]
  }
}

# Split the pixel clock at its two muxes
step "report pix_in_clk and spi_sclk"
set clock [get_clocks pix_in_clk]
set input_branch {}
set output_branch {}
foreach sink [register_sinks $clock] {
  set path [sta::vertex_worst_arrival_path [lindex [[lindex $sink 0] vertices] 0] max]
  set branch ""
  foreach path_pin [$path pins] {
    if {[get_property $path_pin is_port]} continue
    set name [get_full_name [get_cells -of_objects $path_pin]]
    if {[string match *u_pix_in_mux* $name]} { set branch input }
    if {[string match *u_pix_out_mux* $name]} { set branch output }
  }
  switch $branch {
    input { lappend input_branch $sink }
    output { lappend output_branch $sink }
    default { fail "pix_in_clk: sink [get_full_name [lindex $sink 0]] is on neither branch" }
  }
}
foreach {title sinks} [list "pix_in_clk input branch" $input_branch "pix_in_clk output branch" $output_branch] {
  lassign [report_sinks $title $clock $sinks] low high figures
  if {[llength $figures]} { report_worst $figures }
}

# Report the SPI clock
set clock [get_clocks spi_sclk]
lassign [report_sinks "spi_sclk" $clock [register_sinks $clock]] low high figures
if {[llength $figures]} { report_worst $figures }

finish
