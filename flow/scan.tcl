# Scan chain stitching

# Connect a pin to a net, dropping its old connection
proc rewire {inst pin_name net} {
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin_name" }
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

# Find the net that an instance pin drives
proc pin_net {inst_name pin_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} { error "instance $inst_name is missing" }
  set net [[$inst findITerm $pin_name] getNet]
  if {$net eq "NULL"} { error "$inst_name/$pin_name is not connected" }
  return $net
}

# Remove a tie cell that no longer drives anything
proc remove_idle_tie {net} {
  if {$net eq "NULL"} return
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
  }
  if {$loads || [llength $drivers] != 1 || ![string match sg13g2_tie* [[[lindex $drivers 0] getMaster] getName]]} return
  odb::dbInst_destroy [lindex $drivers 0]
  odb::dbNet_destroy $net
}

# Tell a flop clocked through an inverter
proc falling_edge {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_inv* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

# Find the clock branch that feeds a flop
# The trace walks back through inverters, buffers and clock gates to a clock
# mux or to the clk pad. In shift every branch is fed from clk, but the pixel
# and SPI branches reach their registers through their own muxes and trees.
proc clock_branch {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return core }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { return core }
    set source [$driver getInst]
    set name [$source getName]
    if {[string match *u_pix_in_mux* $name]} { return pixel_in }
    if {[string match *u_pix_out_mux* $name]} { return pixel_out }
    if {[string match *u_spi_mux* $name]} { return spi }
    set master [[$source getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
      set iterm [$source findITerm CLK]
    } elseif {[string match sg13g2_inv* $master] || [string match sg13g2_buf* $master]} {
      set iterm [$source findITerm A]
    } else {
      return core
    }
  }
  return core
}

# Stitch eight chains by location
# Each chain starts at the falling-edge flop nearest its pad pix_in_data[i],
# so the pad's path to the first scan input stays inside the pixel clock and
# short. The rest are cut into horizontal bands of equal count from the south
# and run in strips of alternating direction, falling-edge flops first, so
# every chain shifts one bit per rising edge in test mode. Within each group
# the flops follow their clock branch (pixel input, core, SPI, pixel output),
# so a chain crosses between branches only a few times and only those links
# need hold margin in shift. Chain i leaves at pad pix_out_data[i], and no
# chain ends on a synchronizer's first stage.
proc stitch_scan_chains {{chain_count 8}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCE] eq "NULL" || [string match *slgcp* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set branch [lsearch -exact {pixel_in core spi pixel_out} [clock_branch $inst]]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [falling_edge $inst] $branch]
  }
  set total [llength $flops]
  if {$total < 2 * $chain_count} { error "only $total scan flops" }

  # Pick each chain's head beside its input pad
  set heads {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set pad [[$block findInst u_pad_pix_in_data_$chain] getBBox]
    set pad_x [expr {([$pad xMin] + [$pad xMax]) / 2}]
    set pad_y [expr {([$pad yMin] + [$pad yMax]) / 2}]
    set best -1
    set best_distance 0
    set index 0
    foreach flop $flops {
      lassign $flop inst x y falling
      set distance [expr {abs($x - $pad_x) + abs($y - $pad_y)}]
      if {$falling && ($best < 0 || $distance < $best_distance)} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    if {$best < 0} { error "no falling-edge flop is left to head chain $chain" }
    lappend heads [lindex $flops $best 0]
    set flops [lreplace $flops $best $best]
  }

  # Cut the rest into bands of equal count
  set flops [lsort -integer -index 2 $flops]
  set total [llength $flops]
  set scan_enable [pin_net u_pad_scan_en p2c]
  set tails {}
  foreach inst [$block getInsts] {
    if {[regexp {u_test_control[./]g_data\\?\[([0-7])\\?\][./]u_mux$} [$inst getName] -> bit]} {
      dict set tails $bit $inst
    }
  }
  if {[dict size $tails] != $chain_count} { error "found [dict size $tails] scan output muxes, expected $chain_count" }

  set lengths {}
  set branch_crossings {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set band [lrange $flops $first $last]

    # Order each band in strips of 60 um, alternating direction
    set strip_height [expr {60 * $dbu}]
    set keyed {}
    foreach flop $band {
      lassign $flop inst x y falling branch
      set strip [expr {$y / $strip_height}]
      set along [expr {$strip % 2 ? -$x : $x}]
      lappend keyed [list [expr {!$falling}] $branch $strip $along $inst]
    }
    set keyed [lsort -index 3 -integer $keyed]
    set keyed [lsort -index 2 -integer $keyed]
    set keyed [lsort -index 1 -integer $keyed]
    set keyed [lsort -index 0 -integer $keyed]
    set ordered [concat [list [lindex $heads $chain]] [lmap entry $keyed { lindex $entry 4 }]]

    # Count the links between clock branches
    set crossings 0
    set previous_branch [clock_branch [lindex $ordered 0]]
    foreach inst [lrange $ordered 1 end] {
      set branch [clock_branch $inst]
      if {$branch ne $previous_branch} { incr crossings }
      set previous_branch $branch
    }
    lappend branch_crossings $crossings

    # Keep a first stage off the chain end
    if {[string match *first_stage* [[lindex $ordered end] getName]]} {
      for {set index [expr {[llength $ordered] - 2}]} {$index > 0} {incr index -1} {
        if {![string match *first_stage* [[lindex $ordered $index] getName]]} break
      }
      set closer [lindex $ordered $index]
      set ordered [concat [lreplace $ordered $index $index] [list $closer]]
    }

    # Connect the chain
    set previous [pin_net u_pad_pix_in_data_$chain p2c]
    foreach inst $ordered {
      rewire $inst SCD $previous
      rewire $inst SCE $scan_enable
      set previous [[$inst findITerm Q] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$inst getName]_scan]
        [$inst findITerm Q] connect $previous
      }
    }
    set tail [dict get $tails $chain]
    set tie [[$tail findITerm A1] getNet]
    rewire $tail A1 $previous
    remove_idle_tie $tie
    lappend lengths [llength $ordered]
  }
  puts "stitched $chain_count chains of $lengths flops"
  puts "links between clock branches per chain: $branch_crossings"
  return $lengths
}
