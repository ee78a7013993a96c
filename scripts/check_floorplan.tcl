# Floorplan and scan target check

set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/langresse/3_place.odb"}]
set limits_file [expr {[info exists ::env(LIMITS)] ? $::env(LIMITS) : "signoff/langresse.limits.toml"}]
set passed 0
set failed 0

proc verdict {ok item detail} {
  if {$ok} { incr ::passed } else { incr ::failed }
  puts [format "%s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

puts "reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

# Collect macros and cells
set macros {}
set cell_area 0.0
set macro_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && ![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Check utilization
# The core is sized for 52% once the tree and repair have added their cells,
# so a placed design before them lies a few points lower.
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict [expr {$utilization >= 44.0 && $utilization <= 56.0}] utilization [format "%.1f%% (band 44 to 56)" $utilization]

# Check the core shape
set ratio [expr {double([$core dy]) / [$core dx]}]
verdict [expr {abs($ratio - 1.5) < 0.01}] core_aspect [format "%.0f x %.0f um, height over width %.3f" [um [$core dx]] [um [$core dy]] $ratio]

# Check the frozen outline
# The core and die were fixed at RTL freeze, to the database unit.
set die [$block getDieArea]
set frozen_core [expr {[$core dx] == round(1900.80 * $dbu) && [$core dy] == round(2850.12 * $dbu)}]
set frozen_die [expr {[$die dx] == round(2661.12 * $dbu) && [$die dy] == round(3613.68 * $dbu)}]
verdict [expr {$frozen_core && $frozen_die}] outline [format "core %.2f x %.2f um, die %.2f x %.2f um (frozen 1900.80 x 2850.12, 2661.12 x 3613.68)" \
  [um [$core dx]] [um [$core dy]] [um [$die dx]] [um [$die dy]]]

# Find the side that a macro's pins face
proc pin_side {inst} {
  set box [$inst getBBox]
  set sums {0 0 0 0}
  set count 0
  set x 0.0
  set y 0.0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set x [expr {$x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set y [expr {$y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  set distances [dict create west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
                   south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  set best west
  dict for {side distance} $distances {
    if {$distance < [dict get $distances $best]} { set best $side }
  }
  return $best
}

# Check the line buffer pairs
# Buffers sorted from the south alternate flipped and upright, so each pair's
# pins face the channel between them.
set buffers [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
  [lmap inst $macros { if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} continue; set inst }]]
set faults {}
set index 0
foreach inst $buffers {
  set expected [expr {$index % 2 ? "south" : "north"}]
  set side [pin_side $inst]
  if {$side ne $expected} { lappend faults "[$inst getName] [$inst getOrient] pins $side" }
  incr index
}
verdict [expr {[llength $buffers] == 8 && ![llength $faults]}] line_buffer_pairs \
  "[llength $buffers] buffers[expr {[llength $faults] ? ", [join $faults {; }]" : ", pins face their channels"}]"

# Check the flank macros
# Each is turned a quarter and faces the line buffer column.
set column_box [[lindex $buffers 0] getBBox]
set column_x [expr {([$column_box xMin] + [$column_box xMax]) / 2.0}]
set faults {}
set flank_count 0
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} continue
  incr flank_count
  set box [$inst getBBox]
  set expected [expr {[$box xMax] < $column_x ? "east" : "west"}]
  set side [pin_side $inst]
  if {[$inst getOrient] ni {R90 R270 MXR90 MYR90} || $side ne $expected} {
    lappend faults "[$inst getName] [$inst getOrient] pins $side"
  }
}
verdict [expr {$flank_count == 4 && ![llength $faults]}] flank_macros \
  "$flank_count macros[expr {[llength $faults] ? ", [join $faults {; }]" : ", turned and facing the column"}]"

# Check the keep-out around macros
set halo [expr {round(4.0 * $dbu)}]
set intruders 0
foreach inst $cells {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
      if {$intruders <= 3} { puts "  [$inst getName] within the keep-out of [$macro getName]" }
    }
  }
}
verdict [expr {!$intruders}] macro_keepout "$intruders cells within 4 um of a macro"

# Check pad sides and order
set pad_order [dict create \
  west {pix_in_data_0 pix_in_data_1 pix_in_data_2 pix_in_data_3 pix_in_data_4 pix_in_data_5 pix_in_data_6 pix_in_data_7 iovdd_w0 iovss_w0 vss_w pix_in_clk vdd_w pix_in_valid iovdd_w1 pix_in_data_8 pix_in_data_9 pix_in_data_10 pix_in_data_11 pix_in_data_12 pix_in_data_13 pix_in_data_14 pix_in_data_15} \
  east {pix_out_data_0 pix_out_data_1 pix_out_data_2 pix_out_data_3 pix_out_data_4 pix_out_data_5 pix_out_data_6 pix_out_data_7 iovdd_e0 iovss_e0 vss_e pix_out_clk vdd_e pix_out_valid iovdd_e1 pix_out_data_8 pix_out_data_9 pix_out_data_10 pix_out_data_11 pix_out_data_12 pix_out_data_13 pix_out_data_14 pix_out_data_15} \
  north {spi_sclk spi_cs_n iovdd_n0 vdd_n vss_n iovss_n0 spi_mosi spi_miso irq} \
  south {clk vdd_s0 vss_s0 rst_n iovdd_s0 test_mode vdd_s1 vss_s1 scan_en}]
set faults {}
dict for {side names} $pad_order {
  set previous -1
  foreach name $names {
    set inst [$block findInst u_pad_$name]
    if {$inst eq "NULL"} { lappend faults "$name missing"; continue }
    set box [$inst getBBox]
    set distances [dict create west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
                     south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    if {$nearest ne $side} { lappend faults "$name on the $nearest side" }
    set position [expr {$side in {west east} ? [$box yMin] : [$box xMin]}]
    if {$position <= $previous} { lappend faults "$name out of order" }
    set previous $position
  }
}
verdict [expr {![llength $faults]}] pad_sides "[llength [concat {*}[dict values $pad_order]]] pads[expr {[llength $faults] ? ", [join [lrange $faults 0 4] {; }]" : " in order"}]"

# Check the routing layers against the limits
set top_layer ""
set file [open $limits_file]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*top_layer\s*=\s*"(\S+)"} $line -> top_layer]} break
}
close $file
set property [odb::dbStringProperty_find $block routing_layers]
set layers [expr {$property eq "NULL" ? "unset" : [$property getValue]}]
verdict [expr {$layers eq "Metal2-$top_layer"}] routing_layers "signals on $layers, limit top layer $top_layer"

# Find the next chain stage behind a net, through buffers and delay cells
proc next_stage {net chain} {
  set waiting [list $net]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    foreach iterm [$net getITerms] {
      set owner [$iterm getInst]
      set cell [[$owner getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" && ![string match *slgcp* $cell]} { return [list flop $owner] }
      if {$pin eq "A1" && [regexp [format {u_test_control[./]g_data\\?\[%d\\?\][./]u_mux$} $chain] [$owner getName]]} { return [list end $owner] }
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} $cell]} {
        foreach output [$owner getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend waiting [$output getNet] }
        }
      }
    }
  }
  return {none {}}
}

# Trace the scan chains from the pixel input pads
set scan_flops 0
foreach inst $cells {
  if {[[$inst getMaster] findMTerm SCE] ne "NULL" && ![string match *slgcp* [[$inst getMaster] getName]]} { incr scan_flops }
}
set chain_lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set pad [$block findInst u_pad_pix_in_data_$chain]
  set net [expr {$pad eq "NULL" ? "NULL" : [[$pad findITerm p2c] getNet]}]
  set length 0
  set kind none
  while {$net ne "NULL" && $length <= $scan_flops} {
    lassign [next_stage $net $chain] kind owner
    if {$kind ne "flop"} break
    incr length
    set net [[$owner findITerm Q] getNet]
  }
  lappend chain_lengths [expr {$kind eq "end" ? $length : 0}]
}
set stitched [llength [lsearch -all -not $chain_lengths 0]]
set spread [expr {[tcl::mathfunc::max {*}$chain_lengths] - [tcl::mathfunc::min {*}$chain_lengths]}]
verdict [expr {$stitched == 8 && [tcl::mathop::+ {*}$chain_lengths] == $scan_flops && $spread <= 1}] scan_chains \
  "$stitched chains of $chain_lengths flops, $scan_flops scan flops"

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
