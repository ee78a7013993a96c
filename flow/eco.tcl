# Langresse timing ECO on the routed database

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stages.tcl]

# Choose the round
# The electrical round repairs slew, capacitance and fanout on estimated
# wires. The functional round then aligns the pixel clock's port registers
# and repairs setup and hold on sign-off's extraction, and the shift and
# capture rounds repair hold in their own mode on the same extraction, since
# the clock muxes put the pixel and SPI registers on the core clock there.
# The touch-up round repairs slew and hold on sign-off's extraction of the
# rerouted design and routes it again on the same guides. The last round
# sizes the drivers of the slew misses left on sign-off's extraction of the
# touch-up, and routes only the nets that it touched. The clock round gives
# the register clock pins still over the clock slew bound on sign-off's
# extraction of the last round a buffer or a nearer leaf, and routes only the
# nets that it touched.
set mode $::env(MODE)
set source_stage $::env(SOURCE_STAGE)
set target_stage $::env(TARGET_STAGE)
set sdc_mode [expr {$mode in {electrical touchup last clock} ? "func" : $mode}]

step "load $source_stage for the $mode round"
set ::clock_tree_built 1
set ::env(SDC) $project_root/constraints/$sdc_mode.sdc
load_stage $build_dir/$source_stage.odb
set_routing
bar_cells

# Note every cell's master and place before any change
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

if {$mode eq "electrical"} {
  # Tie off constant gates
  # Synthesis carried constants across module boundaries through gates, and
  # repair_design passes over a constant net however long it is. Each such
  # gate becomes a tie cell, and each tied pin gets its own tie cell beside
  # it. The timer's netlist is then rebuilt for the new constants.
  step "tie off constant gates"
  tie_constant_outputs
  split_new_ties
  sta::network_changed_non_sdc
} else {
  # Read sign-off's extraction of the routed design
  # The placement estimate puts the pixel trees far from their extracted
  # arrivals. Nets that an earlier round changed keep the extracted wires of
  # the net they came from, and new nets count only their pins; the new
  # cells stand beside the pins they drive.
  set spef_dir $::env(SPEF_DIR)
  foreach corner {slow fast} {
    set spef($corner) [lindex [glob -nocomplain $spef_dir/${corner}_*.spef] 0]
    if {$spef($corner) eq "" || ![file readable $spef($corner)]} {
      flow_error "no $corner parasitics in $spef_dir"
    }
  }
  finish_checks eco
  read_spef -corner slow $spef(slow)
  read_spef -corner fast $spef(fast)
}
report_timing_summary

# Repair setup first and then hold without giving setup away
# Hold buffers from earlier stages sit on some setup paths, so the remaining
# hold misses are left where they would cost setup. The last round routes
# every net again, and hold at 0.05 ns of margin came back at -0.06 ns on
# the new wires (run s6e), so the margin is 0.08 ns. repair_design keeps 15%
# from the slew and capacitance limits for the same reason.
step "repair"
remove_fillers

# Keep the router's view for the resizer on extracted wires
# Its buffering moves read the global route.
if {$mode in {func touchup last clock}} {
  global_route -start_incremental
}

if {$mode eq "electrical"} {
  # Split what repair_design passes over, then repair
  # Macro pin rows get buffers, since the resizer adds none where the loads'
  # centre lies on the macro's edge, and tree nets with nine pins a twin
  # driver or a sibling for the extra load.
  step "repair slew and fanout"
  split_macro_pin_fanout 8
  split_clock_fanout 8

  # Estimate every wire at the extracted capacitance per micron
  # The resizer times the nets that it creates on its own estimate, and it
  # stops (EST-0104) when that estimate is mixed with a read extraction or
  # with nets made since the last estimate, so this round reads none and
  # estimates after the splits. With the extraction alone it had timed its
  # new nets on their pins, and fanout buffers of the smallest size drove 500
  # to 1,600 um once routed (run s6e). The estimate takes 0.22 fF/um: the
  # fit to a routed build's extraction gave 0.12 to 0.19 fF/um from Metal2 to
  # Metal5 and 0.17 fF a via, sign-off scales the slow corner by 1.12, and
  # routes run about a tenth longer than their Steiner trees
  # (runs/electrical.rst).
  set_wire_rc -signal -resistance 2.07e-3 -capacitance 2.2e-4
  estimate_parasitics -placement
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design -slew_margin 15 -cap_margin 15
  set_case_analysis 0 [get_ports {test_mode scan_en}]
} elseif {$mode eq "func"} {
  step "align the pixel capture branch and the slow clock edges"
  speed_up_pixel_input_mux sg13g2_mux2_2
  align_capture_branch 0.45 4
  move_far_clock_registers 0.2 8
  sharpen_clock_edges 0.2
  upsize_output_test_muxes sg13g2_mux2_2
  report_timing_summary

  step "repair setup and hold"
  hold_back_forwarded_outputs
  unset_case_analysis [get_ports scan_en]
  repair_timing -setup -setup_margin 0.0 -skip_last_gasp
  repair_timing -hold -hold_margin 0.08 -max_buffer_percent 10
  set_case_analysis 0 [get_ports scan_en]
  release_forwarded_outputs
} elseif {$mode eq "touchup"} {
  # Memory inputs beyond a macro (runs tu-5 and tu-7)
  # On unless MEMORY_INPUT_BUFFERS is 0, which gives the round of release
  # 1.0 (run signoff-8, tu-3's layout).
  set split {}
  if {![info exists ::env(MEMORY_INPUT_BUFFERS)] || $::env(MEMORY_INPUT_BUFFERS)} {
    step "buffer memory inputs beside their pins"
    set split [buffer_memory_inputs_across_macros sg13g2_buf_8 0.45]
  }

  step "repair slew and capacitance on the extracted wires"
  repair_extracted_slew $build_dir/reports/touchup_slew 4 0.64 $split

  step "repair hold on the extracted wires"
  hold_back_forwarded_outputs
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 0.03 -max_buffer_percent 1
  set_case_analysis 0 [get_ports scan_en]
  release_forwarded_outputs
  report_timing_summary
} elseif {$mode eq "last"} {
  # Size the drivers of the last slew misses (run tu-12)
  # Each touch-up routes every net again, and the wires that run round a
  # line-buffer pair come out up to 0.5 ns slower or faster at the far end
  # than on the extraction that the round read (runs tu-7 to tu-10), so a few
  # pins end over the limit whatever the round's bound. This round judges
  # the touch-up's own extraction against a bound 0.05 ns under the limit,
  # sizes each such driver one step or gives it a buffer as the touch-up
  # does, and routes only the nets of the changed cells, so that every other
  # wire keeps the extraction that was judged.
  step "repair the last slew misses"
  repair_extracted_slew $build_dir/reports/last_slew 1 0.70
  report_timing_summary
} elseif {$mode eq "clock"} {
  # Bring the last slow register clock edges closer to their drivers
  # The output side's reset synchronizers stand between the clk and
  # pix_out_clk logic, 580 to 750 um from the leaves that the tree gave them,
  # and their clock pins read up to 199 ps at typical against 150 ps (run
  # signoff-11). Slow edges run about 1.5 times typical, so the bound at
  # slow is 0.225 ns.
  step "bring the slow register clock edges closer"
  move_far_clock_registers 0.225 8 100
  report_timing_summary
} else {
  # Repair transitions with the test controls free
  # The resizer leaves nets under case analysis alone, and the output launch
  # moved the test muxes away from the test_mode buffers that placement built.
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

  # Keep the pixel inputs out of test-mode repair
  # Delay on them would take the functional input window.
  set_false_path -hold -from [get_ports {pix_in_data[*] pix_in_valid}]
  repair_timing -hold -hold_margin 0.08 -max_buffer_percent 10
}

# Legalize only what changed
# Unchanged cells are locked, so the new buffers and resized cells find room
# around them and no routed cell moves.
step "place the changed cells"
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  } elseif {![[$inst getMaster] isBlock] && ![[$inst getMaster] isPad]} {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] isCore]} { $inst setPlacementStatus PLACED }
}
puts "eco: [llength $changed] new or resized cells"
if {$mode in {touchup last clock}} {
  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set touched [$net getName] $net
    }
  }
  if {$mode in {last clock}} {
    # The detailed router left 80 clock nets with a non-default rule open
    # when it met their routed wires again (runs tu-1 and tu-11), so those
    # are routed again on their guides with the touched nets.
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getNonDefaultRule] ne "NULL"} { dict set touched [$net getName] $net }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "eco: [dict size $touched] nets to route again"
}
if {$mode in {func touchup last clock}} {
  global_route -end_incremental
}

# Route every signal net again in the last round
# An incremental route of the touched nets stopped with DRT-1231 on SRAM pins
# that it had not touched, so the last round routes the whole design from new
# guides, as the route stage does.
if {[info exists ::env(ROUTE)] && $::env(ROUTE)} {
  step "route every signal net again"
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    odb::dbWire_destroy $wire
    incr rerouted
  }
  puts "eco: $rerouted nets rerouted"
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
  pin_access
  global_route -congestion_report_file $build_dir/reports/congestion_eco.rpt -verbose
  report_overflow eco $build_dir/reports/congestion_eco.rpt
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  filler_placement {sg13g2_fill_1 sg13g2_fill_2}
  global_connect

  set route_args [list -output_drc $build_dir/reports/eco_drc.rpt -drc_report_iter_step 10 -verbose 1]
  detailed_route {*}$route_args
  repair_routed_antennas $build_dir/reports/eco_antennas $route_args
} elseif {$mode in {touchup last clock}} {
  if {$mode eq "touchup"} {
    # Route every signal net again on its guide
    # An incremental detailed route left 81 clock nets with a non-default
    # rule open (run tu-1), so every wire is routed again on the guides that
    # the last round's global route and the incremental one made.
    step "route every signal net again on its guide"
    set rerouted 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
    puts "eco: $rerouted nets rerouted"
  } else {
    # Route only the nets of the changed cells and the wide-rule nets
    # Every other wire stays as sign-off extracted it.
    step "route the touched nets"
  }
  filler_placement {sg13g2_fill_1 sg13g2_fill_2}
  global_connect
  set route_args [list -output_drc $build_dir/reports/${mode}_drc.rpt -drc_report_iter_step 10 -verbose 1]
  detailed_route {*}$route_args
  repair_routed_antennas $build_dir/reports/${mode}_antennas $route_args
} else {
  step "fill the rows"
  filler_placement {sg13g2_fill_1 sg13g2_fill_2}
}
global_connect
check_placement -verbose

step "check the ECO"
check_supplies
if {[check_antennas -report_file $build_dir/reports/eco_antennas.rpt]} {
  puts "eco: antenna violations remain"
}
finish_checks eco

step "report"
estimate_parasitics -placement
report_utilization
write_metrics eco_$mode

write_db $build_dir/$target_stage.odb
