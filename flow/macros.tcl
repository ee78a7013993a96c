# Macro placement

step "place the macros"

# Find the macros by cell and name
set line_buffers [dict create]
set flank_macros [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "RM_IHPSG13_1P_512x64_c2_bm_bist" &&
      [regexp {u_line_store_(front|back)[./][^./]*?([0-3])} $name -> face index]} {
    dict set line_buffers $face,$index $inst
  } elseif {$master eq "RM_IHPSG13_2P_512x32_c2_bm_bist" && [regexp {u_histogram_(front|back)[./]} $name -> face]} {
    dict set flank_macros histogram,$face $inst
  } elseif {$master eq "RM_IHPSG13_1P_64x64_c2_bm_bist" && [regexp {u_tile_(front|back)[./]} $name -> face]} {
    dict set flank_macros tile,$face $inst
  } elseif {[[$inst getMaster] isBlock]} {
    flow_error "macro $name has no place in the floorplan"
  }
}
if {[dict size $line_buffers] != 8 || [dict size $flank_macros] != 4} {
  flow_error "found [dict size $line_buffers] line buffers and [dict size $flank_macros] flank macros, expected 8 and 4"
}
finish_checks "macro lookup"

proc snap {value origin pitch} {
  expr {$origin + round(($value - $origin) / $pitch) * $pitch}
}

proc snap_down {value origin pitch} {
  expr {$origin + floor(($value - $origin) / $pitch + 1e-9) * $pitch}
}

# Place a macro's lower-left corner, whatever its orientation
proc place_on_grid {inst x y orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  set box [$inst getBBox]
  set origin [$inst getLocation]
  $inst setLocation [expr {[lindex $origin 0] + round($x * $dbu) - [$box xMin]}] \
    [expr {[lindex $origin 1] + round($y * $dbu) - [$box yMin]}]
  $inst setPlacementStatus FIRM
  puts [format "%s %s at (%.2f, %.2f)" [$inst getName] $orientation $x $y]
}

# Stack the line buffers in face-to-face pairs
# Each pair shares one channel: the front buffer below is flipped so that its
# pins face up, the back buffer above stands upright with its pins facing down.
# Pairs stand back to back with a gap that the halos cover.
set macro_halo 4.0
set pair_gap [expr {2 * $macro_halo}]
set buffer_width [expr {[[[dict get $line_buffers front,0] getMaster] getWidth] / double($dbu)}]
set buffer_height [expr {[[[dict get $line_buffers front,0] getMaster] getHeight] / double($dbu)}]
set channel_height [expr {($core_height - 8 * $buffer_height - 3 * $pair_gap) / 4.0}]
set column_x0 [snap [expr {$core_x0 + ($core_width - $buffer_width) / 2.0}] $core_x0 $site_width]
for {set pair 0} {$pair < 4} {incr pair} {
  set base [expr {$core_y0 + $pair * (2 * $buffer_height + $channel_height + $pair_gap)}]
  place_on_grid [dict get $line_buffers front,$pair] $column_x0 [snap $base $core_y0 0.42] MX
  set upper [expr {$base + $buffer_height + $channel_height}]
  place_on_grid [dict get $line_buffers back,$pair] $column_x0 [snap $upper $core_y0 0.42] R0
}
puts [format "line buffer column at x %.2f, channels %.1f um high" $column_x0 $channel_height]

# Turn the flank macros towards the column
# The flanks are narrower than these macros, so each is turned a quarter:
# R90 in the west and R270 in the east put the pin edge towards the column.
# They stand flush with the core edge, since a narrower strip there would
# hold rows that no TopMetal1 stripe reaches.
set edge_strip 0.0
foreach {key side fraction} {histogram,front west 0.25 histogram,back west 0.75 tile,front east 0.25 tile,back east 0.75} {
  set inst [dict get $flank_macros $key]
  set turned_width [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set turned_height [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set y [snap [expr {$core_y0 + $fraction * $core_height - $turned_height / 2.0}] $core_y0 0.42]
  if {$side eq "west"} {
    place_on_grid $inst [snap [expr {$core_x0 + $edge_strip}] $core_x0 $site_width] $y R90
  } else {
    place_on_grid $inst [snap_down [expr {$core_x1 - $edge_strip - $turned_width}] $core_x0 $site_width] $y R270
  }
}

# Thin out the channel mouths
# About a hundred registered nets leave each channel sideways for the flanks,
# so the ends of each channel are kept at half density for their pins and wires.
set mouth_width 20.0
foreach channel [find_channels] {
  lassign $channel name x0 y0 x1 y1
  create_blockage -region [list $x0 $y0 [expr {$x0 + $mouth_width}] $y1] -max_density 50
  create_blockage -region [list [expr {$x1 - $mouth_width}] $y0 $x1 $y1] -max_density 50
}
