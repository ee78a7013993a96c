# Procedures of the stages after placement

# Count congested global-route cells from the report
proc report_overflow {key report} {
  set overflow 0
  if {[file exists $report]} {
    set file [open $report]
    foreach line [split [read $file] \n] {
      if {[regexp {^violation} $line]} { incr overflow }
    }
    close $file
  }
  puts "$key: $overflow congested cells"
  record_metric ${key}_congested_cells $overflow
}

# Bar cells that new buffers and resizing must not use
# The latch gate without scan, the bus holder, the wide reset flop and the pads
# stay out, as in synthesis.
proc bar_cells {} {
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*}
}

# Keep repair off the forwarded-clock outputs
# With both corners loaded, the forwarded clock's latency mixes them, and
# repair_timing crashes where the clock is the data. These paths are matched by
# placement and judged one corner at a time in sign-off.
proc hold_back_forwarded_outputs {} {
  set_false_path -to [get_ports {pix_out_data[*] pix_out_valid pix_out_clk}]
}

proc release_forwarded_outputs {} {
  unset_path_exceptions -to [get_ports {pix_out_data[*] pix_out_valid pix_out_clk}]
}

# Repair antennas on the routed wires, at most three rounds
# The fill is taken out so that the diodes find room, and put back before
# the changed nets are routed again.
proc repair_routed_antennas {report_prefix route_args} {
  for {set round 1} {$round <= 3} {incr round} {
    if {![check_antennas -report_file ${report_prefix}_$round.rpt]} break
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
    filler_placement {sg13g2_fill_1 sg13g2_fill_2}
    detailed_route {*}$route_args
  }
}

# List an instance's output pins
proc output_iterms {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { lappend outputs $iterm }
  }
  return $outputs
}

# Replace gates with a constant output by tie cells
# Synthesis keeps the hierarchy, so a constant that one module drives out
# passes through gates of the next, and the resizer never repairs a constant
# net however long it is. The test controls are freed first, so that only
# the constants of tie cells count.
proc tie_constant_outputs {} {
  set block [ord::get_db_block]
  set ties [dict create 0 {sg13g2_tielo L_LO} 1 {sg13g2_tiehi L_HI}]
  unset_case_analysis [get_ports {test_mode scan_en}]
  set constant {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isCore] || [regexp {^sg13g2_(tie|slgcp|lgcp|dl|sdf|df|antenna|fill|decap)} $master]} continue
    set outputs [output_iterms $inst]
    if {[llength $outputs] != 1} continue
    set net [[lindex $outputs 0] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
    set pin [sta::find_pin [$inst getName]/[[[lindex $outputs 0] getMTerm] getName]]
    if {$pin eq "NULL"} {
      flow_error "no timing pin for [$inst getName]"
      continue
    }
    set value [sta::pin_sim_logic_value $pin]
    if {$value in {0 1}} { lappend constant $inst $net $value }
  }
  set_case_analysis 0 [get_ports {test_mode scan_en}]

  # Swap each gate for a tie cell in its place
  foreach {inst net value} $constant {
    lassign [dict get $ties $value] master pin
    set name [$inst getName]
    lassign [$inst getLocation] x y
    odb::dbInst_destroy $inst
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_tie]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    [$tie findITerm $pin] connect $net
  }

  # Remove tie cells left without loads
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set net [[lindex [output_iterms $inst] 0] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
  }

  # Rebuild the timer's view of the netlist
  # Once its constants have been found, the timer takes no tie cell added
  # later as a constant, and the endpoints that those drive then count as
  # unconstrained.
  sta::network_changed_non_sdc
  puts "tied off [expr {[llength $constant] / 3}] constant gates, removed $removed idle tie cells"
}

# Split fanout along the pin rows of macros
# The resizer finds these nets over the limit but adds no buffer, because the
# centre of each group of loads lies on the macro's edge. The macro pins are
# taken in runs of at most the limit along the edge, and each run gets a
# buffer 5 um out from its middle pin, past the halo.
proc split_macro_pin_fanout {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    set loads 0
    set macro_loads [dict create]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
      incr loads
      if {[[$inst getMaster] isBlock]} { dict lappend macro_loads [$inst getName] $iterm }
    }
    if {$loads > $limit && [dict size $macro_loads]} { lappend nets $net $macro_loads }
  }

  set added 0
  foreach {net macro_loads} $nets {
    dict for {name iterms} $macro_loads {
      if {[llength $iterms] <= 1} continue
      set box [[$block findInst $name] getBBox]
      set pins {}
      foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend pins [list $iterm [expr {int($x)}] [expr {int($y)}]]
      }
      set xs [lmap pin $pins { lindex $pin 1 }]
      set ys [lmap pin $pins { lindex $pin 2 }]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
      set pins [lsort -integer -index $axis $pins]
      set runs [expr {([llength $pins] + $limit - 1) / $limit}]
      set size [expr {([llength $pins] + $runs - 1) / $runs}]
      for {set first 0} {$first < [llength $pins]} {incr first $size} {
        set run [lrange $pins $first [expr {$first + $size - 1}]]
        lassign [lindex $run [expr {[llength $run] / 2}]] middle pin_x pin_y
        set gap [expr {round(5.0 * $dbu)}]
        set width [$buffer_master getWidth]
        set height [$buffer_master getHeight]
        set distances [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMax] - $pin_x}] [expr {$pin_y - [$box yMin]}] [expr {[$box yMax] - $pin_y}]]
        switch [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]] {
          0 { set x [expr {[$box xMin] - $gap - $width}]; set y [expr {$pin_y - $height / 2}] }
          1 { set x [expr {[$box xMax] + $gap}]; set y [expr {$pin_y - $height / 2}] }
          2 { set x [expr {$pin_x - $width / 2}]; set y [expr {[$box yMin] - $gap - $height}] }
          3 { set x [expr {$pin_x - $width / 2}]; set y [expr {[$box yMax] + $gap}] }
        }
        set index 0
        while {[$block findInst pin_row_buffer_$index] ne "NULL"} { incr index }
        set buffer [odb::dbInst_create $block $buffer_master pin_row_buffer_$index]
        set run_net [odb::dbNet_create $block pin_row_net_$index]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $run_net
        foreach pin $run {
          [lindex $pin 0] disconnect
          [lindex $pin 0] connect $run_net
        }
        incr added
      }
    }
  }
  puts "split [expr {[llength $nets] / 2}] nets along macro pin rows with $added buffers"
}

# Clock latency of a register's clock pin at the slow corner, in ns
# The arrival is taken modulo half of the pixel clock's 20 ns period, since a
# falling-edge register's pin rises from the clock's falling edge at 10 ns.
proc clock_pin_latency {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} { return "" }
  return [expr {fmod($arrival, 10.0)}]
}

# Delay early pixel capture registers toward their clock's mean
# Sign-off holds each register on a port path within 0.6 ns of the mean
# arrival of its clock's registers. The rising-edge capture flops take the
# pad's fast rising edge and run about 0.75 ns ahead of the mean on extracted
# wires, while the falling-edge ones sit at it. Each clock net that feeds early
# capture flops gets a buffer for those flops, and buffers ahead of that one
# until they lie within the margin of the mean. The new nets count only their
# pins, which reads a little early, so the chain errs long.
proc align_capture_branch {margin max_stages} {
  set patterns {u_core.u_pix_rx.write_data_* u_core.u_pix_rx.write_valid_*}
  set sum 0.0
  set count 0
  set early [dict create]
  foreach pin [all_registers -clock pix_in_clk -clock_pins] {
    set latency [clock_pin_latency $pin]
    if {$latency eq ""} continue
    set sum [expr {$sum + $latency}]
    incr count
  }
  if {!$count} { flow_error "no register of pix_in_clk has an arrival" ; return }
  set mean [expr {$sum / $count}]
  foreach pin [all_registers -clock pix_in_clk -clock_pins] {
    set name [get_full_name $pin]
    set port_register 0
    foreach pattern $patterns {
      if {[string match $pattern/CLK $name]} { set port_register 1 }
    }
    if {!$port_register} continue
    set latency [clock_pin_latency $pin]
    if {$latency eq "" || $latency >= $mean - $margin} continue
    dict lappend early [get_full_name [get_nets -of_objects $pin]] $name
  }
  puts [format "capture branch: mean %.3f ns over %d registers, %d nets with early capture flops" $mean $count [dict size $early]]
  set index 0
  dict for {net pins} $early {
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pins] \
      -buffer_name capture_align_$index -net_name capture_align_${index}_net
    set last [pin_driver [lindex $pins 0]]
    set stages 1
    while {$stages < $max_stages} {
      set latency [tcl::mathfunc::min {*}[lmap pin $pins { clock_pin_latency [get_pins $pin] }]]
      if {$latency >= $mean - $margin} break
      insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins $last/A] \
        -buffer_name capture_align_${index}_$stages -net_name capture_align_${index}_${stages}_net
      set last [pin_driver $last/A]
      incr stages
    }
    set latency [tcl::mathfunc::min {*}[lmap pin $pins { clock_pin_latency [get_pins $pin] }]]
    puts [format "capture branch: %d flops on %s, %d buffers, earliest now %.3f ns" [llength $pins] $net $stages $latency]
    incr index
  }
}

# Upsize the drivers of slow register clock edges
# The clock slew bound is 150 ps at typical; slow edges run about 1.5 times
# typical. Each driver of a register clock pin over the bound at slow takes the
# next drive strength of its kind, once.
proc sharpen_clock_edges {bound} {
  set drivers [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if {$slew eq "" || $slew <= $bound} continue
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction==output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] $slew
    }
  }
  set resized 0
  dict for {name slew} $drivers {
    set inst [[ord::get_db_block] findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(sg13g2_(?:buf|inv|mux2|slgcp|lgcp))_(\d+)$} $master -> kind size]} {
      puts "clock edge: $name ($master) drives a slew of $slew ns and has no larger size here"
      continue
    }
    set next ""
    foreach candidate {2 4 8 16} {
      if {$candidate > $size && [[ord::get_db] findMaster ${kind}_$candidate] ne "NULL"} { set next ${kind}_$candidate ; break }
    }
    if {$next eq ""} { puts "clock edge: $name ($master) is at its largest size" ; continue }
    replace_cell [get_cells $name] [lindex [get_lib_cells */$next] 0]
    puts "clock edge: $name $master -> $next (slew $slew ns)"
    incr resized
  }
  puts "clock edge: $resized drivers upsized"
}

# Bring slow register clock edges closer to their drivers
# The launch branch groups the DDR muxes at the pads with the hold flops,
# which stand together far from most of the muxes, so a leaf along the pad row
# can carry one flop at its far end, and that pin's edge broke the clock slew
# bound (369 ps at typical). Each register clock pin over the bound at slow
# goes to the sibling leaf nearest to it that has room, where that leaf's
# driver stands at most half as far away as its own. The rest of a net's slow
# pins get a buffer of their own at their centroid, one level deeper.
proc move_far_clock_registers {bound limit {cluster_um 0}} {
  set moved 0
  set far [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if {$slew eq "" || $slew <= $bound} continue
    set iterm [sta::sta_to_db_pin $pin]
    set driver ""
    foreach net_iterm [[$iterm getNet] getITerms] {
      if {[$net_iterm isOutputSignal]} { set driver [$net_iterm getInst] }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    lassign [$driver getLocation] dx dy
    set own_distance [expr {abs($dx - $x) + abs($dy - $y)}]
    set best ""
    set best_distance [expr {$own_distance / 2}]
    foreach entry [sibling_leaves $driver $limit] {
      lassign $entry sibling sibling_net
      if {[llength [lsearch -all -glob [lmap load [$sibling_net getITerms] { [[$load getInst] getMaster] getName }] *lgcp*]]} continue
      lassign [$sibling getLocation] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$distance < $best_distance} {
        set best $sibling_net
        set best_distance $distance
        set best_name [$sibling getName]
      }
    }
    if {$best eq ""} {
      dict lappend far [$driver getName] [list [get_full_name $pin] $x $y]
      continue
    }
    $iterm disconnect
    $iterm connect $best
    puts [format "clock edge: %s (%.3f ns) moves from %s to %s, %.1f um away" [get_full_name $pin] $slew [$driver getName] $best_name [expr {$best_distance / 1000.0}]]
    incr moved
  }
  puts "clock edge: $moved register clock pins moved to nearer leaves"

  # Group what stayed by place
  # With cluster_um set, pins more than that apart get buffers of their own,
  # so that one buffer does not stand between two far groups.
  if {$cluster_um > 0} {
    set grouped [dict create]
    dict for {driver pins} $far {
      set groups {}
      foreach pin $pins {
        lassign $pin name x y
        set placed 0
        for {set g 0} {$g < [llength $groups]} {incr g} {
          lassign [lindex [lindex $groups $g] 0] first fx fy
          if {abs($fx - $x) + abs($fy - $y) <= $cluster_um * 1000} {
            lset groups $g [linsert [lindex $groups $g] end $pin]
            set placed 1
            break
          }
        }
        if {!$placed} { lappend groups [list $pin] }
      }
      set number 0
      foreach group $groups {
        dict set grouped "$driver $number" $group
        incr number
      }
    }
    set far $grouped
  }

  # Buffer what stayed, beside its pins
  set index 0
  dict for {driver pins} $far {
    set xs [lmap pin $pins { lindex $pin 1 }]
    set ys [lmap pin $pins { lindex $pin 2 }]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2000.0}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2000.0}]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [lmap pin $pins { lindex $pin 0 }]] \
      -location [list $x $y] -buffer_name clock_edge_$index -net_name clock_edge_${index}_net
    puts [format "clock edge: %d pins of %s get a buffer at (%.1f, %.1f)" [llength $pins] $driver $x $y]
    incr index
  }
}

# Share a clock net's loads between its buffer and a twin
# The tree counts a memory as one unit, though it has two clock pins, so a
# few tree nets drive nine pins. A twin of the driver, fed from the same net,
# takes the half of the loads on one side of their median; the parent net
# must have room for one more load.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set split 0
  set moved_to_siblings 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(clk_|pix_capture_|pix_launch_|capture_align_)} $name]} continue
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
    if {[llength $loads] <= $limit} continue
    set input_net [[$inst findITerm A] getNet]
    set parent_loads 0
    foreach iterm [$input_net getITerms] {
      if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} { incr parent_loads }
    }
    if {$parent_loads >= $limit} {
      if {[give_loads_to_siblings $inst $loads $limit]} { incr moved_to_siblings }
      continue
    }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set twin [odb::dbInst_create $block [$inst getMaster] ${name}_twin]
    set twin_net [odb::dbNet_create $block ${name}_twin_net]
    $twin_net setSigType [$net getSigType]
    if {[$net getNonDefaultRule] ne "NULL"} { $twin_net setNonDefaultRule [$net getNonDefaultRule] }
    lassign [$inst getLocation] x y
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    [$twin findITerm A] connect $input_net
    [$twin findITerm X] connect $twin_net
    foreach load [lrange $loads [expr {[llength $loads] / 2}] end] {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $twin_net
    }
    incr split
  }
  puts "clock fanout: $split tree nets split with a twin driver, $moved_to_siblings gave loads to siblings"
}

# List the buffers beside a tree buffer that have room for a load
# Each entry is the buffer, its output net and its count of loads.
proc sibling_leaves {inst limit} {
  set siblings {}
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set sibling [$iterm getInst]
    if {$sibling eq $inst || ![string match sg13g2_buf_* [[$sibling getMaster] getName]]} continue
    set sibling_net [[$sibling findITerm X] getNet]
    if {$sibling_net eq "NULL"} continue
    set count 0
    foreach load [$sibling_net getITerms] {
      if {![$load isOutputSignal] && [[[$load getInst] getMaster] getType] ne "CORE_ANTENNACELL"} { incr count }
    }
    if {$count < $limit} { lappend siblings [list $sibling $sibling_net $count] }
  }
  return $siblings
}

# Move a full tree net's extra loads to its siblings
# Where the parent net has no room for a twin, each load over the limit goes
# to the nearest buffer on the same parent net that has room; it stands at the
# same level of the tree, so the load's arrival moves little.
proc give_loads_to_siblings {inst loads limit} {
  set net [[$inst findITerm X] getNet]
  set siblings [sibling_leaves $inst $limit]
  set extra [expr {[llength $loads] - $limit}]
  set moved 0
  while {$moved < $extra && [llength $siblings]} {
    # Take the load and sibling that lie closest together
    set best ""
    foreach load $loads {
      lassign $load iterm x y
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      set index 0
      foreach entry $siblings {
        lassign [[lindex $entry 0] getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $load $index] }
        incr index
      }
    }
    if {$best eq ""} break
    lassign $best distance load index
    lassign [lindex $siblings $index] sibling sibling_net count
    [lindex $load 0] disconnect
    [lindex $load 0] connect $sibling_net
    puts [format "clock fanout: %s gives [[[lindex $load 0] getInst] getName] to %s, %.1f um away" [$inst getName] [$sibling getName] [expr {$distance / 1000.0}]]
    set loads [lsearch -all -inline -not -exact $loads $load]
    incr count
    if {$count >= $limit} {
      set siblings [lreplace $siblings $index $index]
    } else {
      lset siblings $index 2 $count
    }
    incr moved
  }
  if {$moved < $extra} {
    puts "clock fanout: [$inst getName] drives [llength $loads] pins and no sibling has room"
    return 0
  }
  return 1
}

# Give the output test muxes a stronger drive, all alike
# Each pixel output leaves through a test mux beside its pad, and the mux's
# smallest size gave the pad input 0.4 to 0.97 ns edges at slow on the routed
# wires. The clock, valid and data muxes take one cell, so that data stays
# matched to the forwarded clock at the pads.
proc upsize_output_test_muxes {master} {
  set changed 0
  foreach cell [get_cells {u_core.u_test_control.u_clock_mux u_core.u_test_control.g_data*u_mux u_core.u_test_control.u_valid_mux}] {
    if {[get_property $cell ref_name] ne $master} {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      incr changed
    }
  }
  puts "output test muxes: $changed resized to $master"
}

# Name the instance that drives a pin's net
proc pin_driver {pin_name} {
  set drivers [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction==output"]
  if {[llength $drivers] != 1} { flow_error "$pin_name has [llength $drivers] drivers" ; return "" }
  return [get_full_name [get_cells -of_objects [lindex $drivers 0]]]
}

# Give each pin of a new tie cell a tie cell of its own
# The tie cells that replace constant gates stand where the gate stood and
# drive its loads across the die; each load gets its own tie cell at its cell,
# as the tie split before the clock tree gives every other tied pin.
proc split_new_ties {} {
  set block [ord::get_db_block]
  set added 0
  foreach inst [$block getInsts] {
    if {![string match *_tie [$inst getName]]} continue
    set master [$inst getMaster]
    set output [lindex [output_iterms $inst] 0]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] <= 1} continue
    foreach iterm [lrange $loads 1 end] {
      set tie [odb::dbInst_create $block $master [$inst getName]_$added]
      set tie_net [odb::dbNet_create $block [$inst getName]_${added}_net]
      lassign [[$iterm getInst] getLocation] x y
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
      $iterm disconnect
      $iterm connect $tie_net
      incr added
    }
  }
  puts "split new tie nets with $added tie cells"
}

# Give the pixel input clock mux a stronger drive
# In shift the pixel registers hang below this mux, and the chain heads that
# take scan-in from the pixel data pins landed 1.19 to 1.32 ns after the
# mean of clk's registers, against 1.2 ns. The smallest mux drove the pixel
# trunk with 0.36 ns edges at slow. Every pixel input register moves alike,
# so the pixel clock's own spread stays as it was.
proc speed_up_pixel_input_mux {master} {
  set cell [get_cells $::shift_tap_mux_name]
  set before [get_property $cell ref_name]
  if {$before ne $master} {
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
  }
  puts "pixel input mux: $before -> $master"
}
set ::shift_tap_mux_name u_core.u_clock_reset.u_pix_in_mux.u_cell

# List the cell pins over their slew or capacitance limit at slow
# The pads and their bond pads drive the board and are judged on their own
# tables, so they are left out.
proc electrical_misses {report} {
  report_check_types -max_slew -max_capacitance -violators -corner slow > $report
  set pins {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      if {[string first / $pin] < 0 || [regexp {^(u_pad_|IO_BOND_)} $pin]} continue
      lappend pins $pin
    } elseif {[regexp {VIOLATED} $line]} {
      flow_error "unparsed line in $report: $line"
    }
  }
  close $file
  return [lsort -unique $pins]
}

# Find the centre of a pin
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Name the next drive strength of a buffer or inverter
proc stronger_master {master} {
  if {![regexp {^(sg13g2_(buf|inv))_(\d+)$} [$master getName] -> base kind size]} { return "" }
  foreach next {2 4 8 16} {
    if {$next > $size} { return ${base}_$next }
  }
  return ""
}

# Buffer memory inputs whose driver lies beyond a macro
# A memory input whose net comes from the far side of a macro, or of the
# memory itself, is reached by a wire that runs round the macro, much longer
# than the placement estimate, and the reroute of the last round moves its
# edge by more than a bound can hold (runs tu-3 and tu-4). Each such pin gets
# a buffer of its own 5 um out from it, past the halo, so that its edge comes
# from a short wire, and the long wire ends on a core cell's input, whose
# limit is wider. The straight line from the driver to the pin decides
# "beyond": it crosses a macro's outline 2 um inside its edge. The long
# wire keeps its driver, and no later pass can judge it, since the cut net
# has no extraction (run tu-5): where the pin's edge on the extraction is
# over the given bound, the driver becomes the strongest buffer first.
# Returns the nets that it split.
proc buffer_memory_inputs_across_macros {master bound} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer_master [[ord::get_db] findMaster $master]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set inset [expr {2 * $dbu}]
    lappend boxes [list [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
      [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]]
  }
  set split [dict create]
  set index 0
  set sized 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [string match *CLK* [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
      set drivers {}
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { lappend drivers $other }
      }
      if {[llength $drivers] != 1} continue
      set driver [lindex $drivers 0]
      lassign [pin_centre $driver] driver_x driver_y
      lassign [pin_centre $iterm] pin_x pin_y
      set across 0
      foreach outline $boxes {
        if {[segment_crosses_box $driver_x $driver_y $pin_x $pin_y $outline]} { set across 1; break }
      }
      if {!$across} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {![dict exists $split [$net getName]] && [get_property $pin slew_max] > $bound} {
        set driver_master [[$driver getInst] getMaster]
        if {[regexp {^(sg13g2_(buf|inv))_(\d+)$} [$driver_master getName] -> base kind size] && $size < 16} {
          replace_cell [get_cells [[$driver getInst] getName]] ${base}_16
          incr sized
        }
      }
      set gap [expr {5.0 * $dbu + [$buffer_master getHeight]}]
      set distances [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMax] - $pin_x}] [expr {$pin_y - [$box yMin]}] [expr {[$box yMax] - $pin_y}]]
      switch [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]] {
        0 { set x [expr {[$box xMin] - $gap}]; set y $pin_y }
        1 { set x [expr {[$box xMax] + $gap}]; set y $pin_y }
        2 { set x $pin_x; set y [expr {[$box yMin] - $gap}] }
        3 { set x $pin_x; set y [expr {[$box yMax] + $gap}] }
      }
      insert_buffer -buffer_cell $master -load_pins $pin \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name memory_input_$index -net_name memory_input_${index}_net
      dict set split [$net getName] 1
      dict set split memory_input_${index}_net 1
      incr index
    }
  }
  puts "memory inputs across a macro: $index buffered, $sized drivers made the strongest buffer"
  return $split
}

# Whether a segment crosses a box, by clipping it to the box
proc segment_crosses_box {x1 y1 x2 y2 box} {
  lassign $box left bottom right top
  set enter 0.0
  set leave 1.0
  set dx [expr {double($x2 - $x1)}]
  set dy [expr {double($y2 - $y1)}]
  foreach {p q} [list [expr {-$dx}] [expr {$x1 - $left}] $dx [expr {$right - $x1}] \
                      [expr {-$dy}] [expr {$y1 - $bottom}] $dy [expr {$top - $y1}]] {
    if {$p == 0} {
      if {$q < 0} { return 0 }
      continue
    }
    set r [expr {$q / $p}]
    if {$p < 0} {
      if {$r > $leave} { return 0 }
      if {$r > $enter} { set enter $r }
    } else {
      if {$r < $enter} { return 0 }
      if {$r < $leave} { set leave $r }
    }
  }
  return 1
}

# Repair slew and capacitance on the extracted wires
# The electrical round's estimate passed long nets that the final route made
# longer, so their drivers are judged here on sign-off's extraction, against
# a bound 15% under the limit because every wire is routed again afterwards.
# A buffer or inverter is sized up, which keeps the net and its extracted
# wire. A flop, gate or memory output gets a strong buffer beside it for all
# its loads, and a driver that is already the strongest buffer gets one
# halfway to its loads, which halves the wire that each drives. A net that a
# new buffer split has no extraction, so later passes skip it. The tighter
# bound stays for the rest of the round.
proc repair_extracted_slew {report_prefix passes bound {split {}}} {
  set_max_transition $bound [current_design]
  set index 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set pins [electrical_misses ${report_prefix}_$pass.rpt]
    set drivers [dict create]
    foreach pin $pins {
      set net [get_nets -of_objects [get_pins $pin]]
      if {[dict exists $split [get_full_name $net]]} continue
      foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        dict set drivers [get_full_name $driver] $net
      }
    }
    set sized 0
    set added 0
    dict for {driver net} $drivers {
      set iterm [sta::sta_to_db_pin [get_pins $driver]]
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set stronger [stronger_master $master]
      if {$stronger ne ""} {
        replace_cell [get_cells -of_objects [get_pins $driver]] $stronger
        incr sized
        continue
      }
      if {[$master isPad]} continue
      set loads [get_pins -of_objects $net -filter "direction==input"]
      lassign [pin_centre $iterm] x y
      if {[regexp {^sg13g2_(buf|inv)_16$} [$master getName]]} {
        set xs {}
        set ys {}
        foreach load $loads {
          lassign [pin_centre [sta::sta_to_db_pin $load]] load_x load_y
          lappend xs $load_x
          lappend ys $load_y
        }
        set x [expr {($x + [tcl::mathfunc::max {*}$xs] / 2 + [tcl::mathfunc::min {*}$xs] / 2) / 2}]
        set y [expr {($y + [tcl::mathfunc::max {*}$ys] / 2 + [tcl::mathfunc::min {*}$ys] / 2) / 2}]
      }
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name slew_touchup_$index -net_name slew_touchup_${index}_net
      dict set split [get_full_name $net] 1
      dict set split [get_full_name [get_nets -of_objects [lindex $loads 0]]] 1
      incr index
      incr added
    }
    puts "slew touch-up pass $pass: [llength $pins] pins, [dict size $drivers] drivers, $sized sized, $added buffered"
    if {!$sized && !$added} break
  }
  set left [electrical_misses ${report_prefix}_left.rpt]
  puts "slew touch-up: [llength $left] pins over $bound ns left, [dict size $split] nets split"
}
