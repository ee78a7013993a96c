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
