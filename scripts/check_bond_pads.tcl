# Bond-pad slew check
#
# The output pads drive the 10 pF board load, and the pads' own pins are held
# to their Liberty tables under [[timing.macro_pin]] in the sign-off
# configuration. The bond pad over each pad sits on the same node, but the
# sign-off command judges its pin against the design's slew bound and refuses
# it under [[timing.macro_pin]]. This check stands in for those pins: each
# bond pad on the net of a listed pad pin must see an edge no slower than that
# pin's own (within a picosecond) at the corner read, so that the limit that
# the command holds the pad pin to covers the bond pad too. A listed pad pin
# without exactly one bond pad on its net fails, and so does a listed pattern
# that matches no pad pin.

source [file join [file dirname [info script]] .. flow setup.tcl]

set tolerance 0.001
set failures {}
set passed 0
proc fail {text} {
  puts "FAIL $text"
  lappend ::failures $text
}
proc finish {} {
  set failed [llength $::failures]
  if {!$failed && $::passed} {
    puts "PASS bond_pads: $::passed bond pads no slower than their pad pins"
    exit 0
  }
  # Nothing checked is no pass
  puts "FAIL bond_pads: $failed failed, $::passed passed"
  exit 1
}

# Check the inputs
# ODB, SPEF and CORNER name the layout, its extraction and the corner;
# CONFIG the sign-off configuration.
foreach {name key default} [list odb_file ODB "" spef_file SPEF "" corner CORNER slow \
                              config_file CONFIG $project_root/signoff/langresse.toml] {
  set $name [expr {[info exists ::env($key)] ? $::env($key) : $default}]
}
foreach {name file} [list database $odb_file parasitics $spef_file configuration $config_file] {
  if {$file eq "" || ![file readable $file]} {
    fail "bond_pads: no readable $name ($file)"
    finish
  }
}
if {![dict exists $corner_views $corner]} {
  fail "bond_pads: unknown corner $corner (slow, typ or fast)"
  finish
}

# Read the listed pad pins
# Every name under [[timing.macro_pin]] is a pattern of INSTANCE/PIN.
set patterns {}
set table ""
set file [open $config_file]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*\[+\s*([^]\s]+)\s*\]+} $line -> table]} continue
  if {$table eq "timing.macro_pin" && [regexp {^\s*name\s*=\s*\[(.*)\]} $line -> list]} {
    foreach {-> pattern} [regexp -all -inline {"([^"]+)"} $list] { lappend patterns $pattern }
  }
}
close $file
if {![llength $patterns]} {
  fail "bond_pads: no \[\[timing.macro_pin\]\] names in $config_file"
  finish
}
puts "[llength $patterns] pad pin patterns under \[\[timing.macro_pin\]\]"

# Read one corner with sign-off's extraction
step "read the $corner corner, $odb_file and $spef_file"
read_corner_views $corner
read_db $odb_file
set ::clock_tree_built 1
read_checked_sdc $project_root/constraints/func.sdc
foreach error $::flow_errors {
  fail "bond_pads: $error"
}
read_spef $spef_file

# Compare each bond pad's edge with its pad pin's
proc worst_slew {pin} {
  tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]
}
foreach pattern $patterns {
  set pad_pins [get_pins -quiet $pattern]
  if {![llength $pad_pins]} {
    fail "bond_pads: $pattern matches no pin"
    continue
  }
  foreach pad_pin $pad_pins {
    set name [get_full_name $pad_pin]
    set net [get_nets -quiet -of_objects $pad_pin]
    if {![llength $net]} {
      fail "bond_pads: $name is on no net"
      continue
    }
    set bond_pins {}
    foreach pin [get_pins -quiet -of_objects $net] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell ref_name] eq "bondpad_70x70"} { lappend bond_pins $pin }
    }
    if {[llength $bond_pins] != 1} {
      fail "bond_pads: [llength $bond_pins] bond pads on the net of $name, one expected"
      continue
    }
    set bond_pin [lindex $bond_pins 0]
    set pad_slew [worst_slew $pad_pin]
    set bond_slew [worst_slew $bond_pin]
    set line [format "%s %.3f ns, %s %.3f ns" [get_full_name $bond_pin] $bond_slew $name $pad_slew]
    if {$bond_slew > $pad_slew + $tolerance} {
      fail "bond_pads: $line, the bond pad's edge slower"
    } else {
      incr passed
      puts "ok $line"
    }
  }
}
finish
