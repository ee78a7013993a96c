# Flow checks

set ::flow_errors {}

proc flow_error {text} {
  puts "FLOW ERROR: $text"
  lappend ::flow_errors $text
}

# Stop the stage on any recorded error
proc finish_checks {stage} {
  if {[llength $::flow_errors]} {
    puts "$stage: [llength $::flow_errors] flow errors"
    exit 1
  }
  puts "$stage: flow checks passed"
}

# Read the constraints, failing on a name that matches nothing
# Each query command is wrapped while the file is read, so a pattern that
# finds nothing is recorded instead of passing as a warning.
proc read_checked_sdc {{file ""}} {
  if {$file eq ""} {
    set file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$::project_root/constraints/func.sdc"}]
  }
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::checked_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::checked_QUERY {*}$args]
      if {"-quiet" in $args} { return $found }
      set patterns [lindex $args end]
      if {[llength $args] == 1 || ![string match -* [lindex $args end-1]]} {
        foreach pattern $patterns {
          if {![llength [::checked_QUERY -quiet $pattern]]} {
            flow_error "SDC query matches nothing: QUERY $pattern"
          }
        }
      } elseif {![llength $found]} {
        flow_error "SDC query matches nothing: QUERY $args"
      }
      return $found
    }]
  }
  set code [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::checked_$query ::$query
  }
  if {$code} {
    flow_error "SDC $file: $message"
  }
}

# Fail on unconstrained ports and endpoints and on unclocked registers
# The test controls are constants in every mode, so their missing delays are expected.
proc check_constraints {} {
  set problems [sta::check_timing_cmd 1 1 0 1 1 0 1]
  foreach problem $problems {
    set objects [lmap object [lrange $problem 1 end] {
      if {$object in {test_mode scan_en}} continue
      set object
    }]
    if {![llength $objects]} continue
    flow_error "[lindex $problem 0] [lrange $objects 0 9]"
  }
}

# Fail on a macro outside the core, off the grid, overlapping or unplaced
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      flow_error "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      flow_error "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      flow_error "macro $name is off the manufacturing grid"
    }
    foreach {other x0 y0 x1 y1} $boxes {
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        flow_error "macro $name overlaps $other"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Fail on a supply pin off its net or a grid that does not reach it
proc check_supplies {} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        flow_error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      flow_error "power grid $net: $message"
    }
  }
}
