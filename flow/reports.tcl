# Stage reports

# Find the channels between the faces of each line buffer pair
proc find_channels {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set boxes [lsort -integer -index 1 $boxes]
  set channels {}
  for {set pair 0} {$pair < [llength $boxes] / 2} {incr pair} {
    set lower [lindex $boxes [expr {2 * $pair}]]
    set upper [lindex $boxes [expr {2 * $pair + 1}]]
    lappend channels [list channel_$pair [expr {[lindex $lower 0] / double($dbu)}] [expr {[lindex $lower 3] / double($dbu)}] \
                        [expr {[lindex $lower 2] / double($dbu)}] [expr {[lindex $upper 1] / double($dbu)}]]
  }
  return $channels
}

# Tell physical-only cells from logic
proc is_logic_cell {master} {
  expr {[$master isCore] && ![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]}
}

# Report each channel's cell density
proc report_channels {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set channels [find_channels]
  foreach channel $channels { set used([lindex $channel 0]) 0.0 }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_logic_cell $master] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    foreach channel $channels {
      lassign $channel name x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set used($name) [expr {$used($name) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      }
    }
  }
  foreach channel $channels {
    lassign $channel name x0 y0 x1 y1
    set density [expr {100.0 * $used($name) / (($x1 - $x0) * ($y1 - $y0))}]
    puts [format "%s: %.1f x %.1f um at (%.1f, %.1f), cell density %.1f%%" $name [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0 $density]
    record_metric ${name}_density_pct [format %.1f $density]
  }
}

# Report utilization over the core
proc report_utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cells 0.0
  set macros 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[is_logic_cell $master]} {
      set cells [expr {$cells + $area}]
      incr count
    }
  }
  set utilization [expr {100.0 * ($cells + $macros) / $core_area}]
  puts [format "utilization %.1f%%: %d cells of %.0f um2 and macros of %.0f um2 in a core of %.0f um2" \
    $utilization $count $cells $macros $core_area]
  record_metric utilization_pct [format %.1f $utilization]
  record_metric cell_count $count
  record_metric cell_area_um2 [format %.0f $cells]
}

# Count cells per unit by instance path
proc report_units {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_logic_cell $master]} continue
    if {![regexp {^u_core[./]([^./]+)[./]} [$inst getName] -> unit]} {
      set unit [expr {[string match u_pad_* [$inst getName]] ? "pads" : "(core glue and buffers)"}]
    }
    incr count($unit)
    set area($unit) [expr {[info exists area($unit)] ? $area($unit) : 0.0}]
    set area($unit) [expr {$area($unit) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts [format "%-24s %8s %10s" unit cells "area um2"]
  foreach unit [lsort [array names count]] {
    puts [format "%-24s %8d %10.0f" $unit $count($unit) $area($unit)]
  }
}

# Report slack
# Setup binds at the slow corner and hold at the fast one, so the worst of
# both corners gives each.
proc report_timing_summary {} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns" $setup $tns $hold]
  record_metric setup_wns_ns [format %.3f $setup]
  record_metric setup_tns_ns [format %.3f $tns]
  record_metric hold_wns_ns [format %.3f $hold]
  report_checks -path_delay max -group_path_count 3 -digits 3
  report_clock_gates
}

# Count the clock gates that the timing sees
proc report_clock_gates {} {
  set gates 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { incr gates }
  }
  puts "clock gates: $gates sg13g2_slgcp_1"
  record_metric clock_gates $gates
}

# Keep figures for the run summary
proc record_metric {key value} {
  set ::metrics($key) $value
}

proc write_metrics {stage} {
  set file [open $::build_dir/reports/$stage.metrics w]
  foreach key [lsort [array names ::metrics]] {
    puts $file "$key $::metrics($key)"
  }
  close $file
}
