# Signal routing layer check

set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/langresse/final/6_final.odb"}]
set limits_file [expr {[info exists ::env(LIMITS)] ? $::env(LIMITS) : "signoff/langresse.limits.toml"}]
set passed 0
set failed 0

proc verdict {ok item detail} {
  if {$ok} { incr ::passed } else { incr ::failed }
  puts [format "%s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

proc give_up {reason} {
  puts "FAIL routing layers not checked: $reason"
  exit 1
}

# Read the top signal layer from the limits
if {![file readable $limits_file]} { give_up "no limits file $limits_file" }
set top_name ""
set table ""
set file [open $limits_file]
foreach line [split [read $file] \n] {
  regexp {^\s*\[+\s*([^]\s]+)\s*\]+} $line -> table
  if {$table eq "routing"} { regexp {^\s*top_layer\s*=\s*"(\S+)"} $line -> top_name }
}
close $file
if {$top_name eq ""} { give_up "no routing.top_layer in $limits_file" }

if {![file readable $odb_file]} { give_up "no database $odb_file" }
puts "reading $odb_file"
if {[catch {read_db $odb_file} message]} { give_up "cannot read $odb_file, $message" }
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set top_layer [$tech findLayer $top_name]
if {$top_layer eq "NULL" || [$top_layer getRoutingLevel] == 0} { give_up "$top_name is no routing layer of the kit" }
set top_level [$top_layer getRoutingLevel]
puts "signals allowed on Metal1 to $top_name, routing levels 1 to $top_level"

# Collect the pad cells and bond pads
set pad_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_IOPad* $master] || $master eq "bondpad_70x70"} {
    set pad($inst) 1
    incr pad_count
  }
}
puts "$pad_count pad cells and bond pads"

# Count one shape on its layer
# A shape above the top layer is a pad connection only where all its points
# lie inside a pad cell or bond pad on the same net.
proc count_shape {kind layer level points} {
  global shapes pad_shapes stray_shapes top_level pad_boxes net_name strays
  dict incr shapes "[$layer getName] $kind"
  if {$level <= $top_level} return
  foreach box [expr {[llength $points] ? $pad_boxes : {}}] {
    lassign $box x0 y0 x1 y1
    set inside 1
    foreach {x y} $points {
      if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} { set inside 0; break }
    }
    if {$inside} {
      dict incr pad_shapes "[$layer getName] $kind"
      return
    }
  }
  dict incr stray_shapes "[$layer getName] $kind"
  if {[incr strays] <= 10} { puts "  [$layer getName] $kind at [lmap value $points {format %.2f [expr {$value / $::dbu}]}] um on $net_name" }
}

# Walk the signal and clock wires
set shapes [dict create]
set pad_shapes [dict create]
set stray_shapes [dict create]
set strays 0
set signal_nets 0
set routed_nets 0
set pad_nets 0
set unrouted {}
set decoder [odb::dbWireDecoder]
set walked 0
set nets [$block getNets]
foreach net $nets {
  if {[incr walked] % 20000 == 0} { puts "walked $walked of [llength $nets] nets" }
  if {[$net getSigType] in {POWER GROUND}} continue
  incr signal_nets
  set net_name [$net getName]

  # Find the pads on this net
  set pad_boxes {}
  set terminals [llength [$net getBTerms]]
  set pad_only 1
  foreach iterm [$net getITerms] {
    incr terminals
    set inst [$iterm getInst]
    if {[info exists pad($inst)]} {
      set box [$inst getBBox]
      lappend pad_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      set pad_only 0
    }
  }
  if {$pad_only} { incr pad_nets }

  # Decode the routed wire
  set wire [$net getWire]
  if {$wire ne "NULL" && ![$wire isGlobalWire]} {
    incr routed_nets
    $decoder begin $wire
    set last {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      switch -- $op \
        $odb::dbWireDecoder_POINT - \
        $odb::dbWireDecoder_POINT_EXT {
          set point [lrange [$decoder getPoint] 0 1]
          set layer [$decoder getLayer]
          if {[llength $last] && $point ne $last} { count_shape segments $layer [$layer getRoutingLevel] [concat $last $point] }
          set last $point
        } \
        $odb::dbWireDecoder_VIA - \
        $odb::dbWireDecoder_TECH_VIA {
          set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
          set bottom [$via getBottomLayer]
          set level [expr {max([$bottom getRoutingLevel], [[$via getTopLayer] getRoutingLevel])}]
          if {[$bottom getRoutingLevel] < 1} { set level [expr {$top_level + 1}] }
          count_shape vias [$bottom getUpperLayer] $level $last
        } \
        $odb::dbWireDecoder_RECT {
          set layer [$decoder getLayer]
          count_shape patches $layer [$layer getRoutingLevel] $last
        } \
        $odb::dbWireDecoder_PATH - \
        $odb::dbWireDecoder_JUNCTION - \
        $odb::dbWireDecoder_SHORT - \
        $odb::dbWireDecoder_VWIRE {
          set last {}
        }
    }
  } elseif {!$pad_only && $terminals > 1 && ![llength [$net getSWires]]} {
    lappend unrouted $net_name
  }

  # Count special wires of signal nets
  foreach swire [$net getSWires] {
    incr routed_nets
    foreach sbox [$swire getWires] {
      set points [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        set level [expr {max([[$via getBottomLayer] getRoutingLevel], [[$via getTopLayer] getRoutingLevel])}]
        count_shape vias [[$via getBottomLayer] getUpperLayer] $level $points
      } else {
        set layer [$sbox getTechLayer]
        count_shape segments $layer [$layer getRoutingLevel] $points
      }
    }
  }
}

# Check the port pins
set port_pins [dict create]
set pad_pins 0
set stray_pins {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set pad_boxes {}
  foreach iterm [$net getITerms] {
    if {[info exists pad([$iterm getInst])]} { lappend pad_boxes [$iterm getInst] }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      dict incr port_pins [$layer getName]
      if {[$layer getRoutingLevel] <= $top_level} continue
      set owned 0
      foreach inst $pad_boxes {
        set pad_box [$inst getBBox]
        if {[$box xMin] >= [$pad_box xMin] && [$box xMax] <= [$pad_box xMax] &&
            [$box yMin] >= [$pad_box yMin] && [$box yMax] <= [$pad_box yMax]} { set owned 1 }
      }
      if {$owned} { incr pad_pins } else { lappend stray_pins "[$bterm getName] on [$layer getName]" }
    }
  }
}

# Report the shapes per layer
proc tally {counts key} { expr {[dict exists $counts $key] ? [dict get $counts $key] : 0} }
puts [format "%-10s %-9s %10s %10s %10s" layer shape count "at pads" elsewhere]
foreach layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT} || [$layer getNumber] < [[$tech findLayer Metal1] getNumber]} continue
  foreach kind [expr {[$layer getType] eq "CUT" ? "vias" : "segments patches"}] {
    set key "[$layer getName] $kind"
    puts [format "%-10s %-9s %10d %10d %10d" {*}$key [tally $shapes $key] [tally $pad_shapes $key] [tally $stray_shapes $key]]
  }
}
puts "port pins: [join [lmap {name count} $port_pins {expr {"$count on $name"}}] {, }]"

# Judge the routing
set unrouted_count [llength $unrouted]
verdict [expr {$routed_nets > 0 && !$unrouted_count}] routed \
  "$routed_nets of $signal_nets signal nets routed, $pad_nets pad connections, $unrouted_count unrouted[expr {$unrouted_count ? " ([join [lrange $unrouted 0 4] {, }])" : ""}]"
set stray_total [tcl::mathop::+ 0 {*}[dict values $stray_shapes]]
set pad_total [tcl::mathop::+ 0 {*}[dict values $pad_shapes]]
verdict [expr {!$stray_total}] signal_layers "$stray_total wires and vias above $top_name outside the pads, $pad_total inside them"
verdict [expr {![llength $stray_pins]}] port_pins \
  "$pad_pins pins above $top_name on bond pads, [llength $stray_pins] elsewhere[expr {[llength $stray_pins] ? " ([join [lrange $stray_pins 0 4] {, }])" : ""}]"

puts "$passed passed, $failed failed"
puts [expr {$failed ? "FAIL routing layers" : "PASS routing layers"}]
exit [expr {$failed ? 1 : 0}]
