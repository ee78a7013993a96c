# Shared session setup

set project_root [file normalize [file join [file dirname [info script]] ..]]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$project_root/build/langresse"}]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_names {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
file mkdir $build_dir/reports

# Pin the thread count
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

# Read the physical views
proc read_physical_views {} {
  global platform_dir sram_dir macro_names
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  read_lef $platform_dir/lef/sg13g2_io.lef
  read_lef $platform_dir/lef/bondpad_70x70.lef
  foreach name $macro_names {
    read_lef $sram_dir/lef/$name.lef
  }
}

# Read the slow and fast timing views
proc read_timing_views {} {
  global platform_dir sram_dir macro_names
  define_corners slow fast
  read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner slow $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
  read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty -corner fast $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
  foreach name $macro_names {
    read_liberty -corner slow $sram_dir/lib/${name}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${name}_fast_1p32V_m55C.lib
  }
}

# Load a saved stage
proc load_stage {odb} {
  read_timing_views
  read_db $odb
  read_checked_sdc
  source $::platform_dir/setRC.tcl
}

# Set the routing layers and the estimate
# Signals stay below the grid's layers, and the choice is kept in the
# database for the floorplan check.
proc set_routing {} {
  set layers Metal2-Metal5
  set_routing_layers -signal $layers -clock Metal4-Metal5
  source $::platform_dir/setRC.tcl
  set_clock_wires
  set block [ord::get_db_block]
  set property [odb::dbStringProperty_find $block routing_layers]
  if {$property eq "NULL"} {
    odb::dbStringProperty_create $block routing_layers $layers
  } else {
    $property setValue $layers
  }
}

# Estimate clock wires on their own layers
# Clock nets are routed on Metal4 and Metal5 only, so the estimate takes
# those layers' resistance and capacitance in place of the platform's
# clock figure, which assumes the lower layers.
proc set_clock_wires {} {
  set_wire_rc -clock -layers {Metal4 Metal5}
}

# Read the Liberty views of one corner
# A timing session holds one corner: with several loaded, generated clocks
# and the fast views take the slow corner's delays.
set corner_views [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C} \
  typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}]
proc read_corner_views {corner} {
  global platform_dir sram_dir macro_names corner_views
  lassign [dict get $corner_views $corner] cell_view pad_view sram_corner
  read_liberty $platform_dir/lib/$cell_view.lib
  read_liberty $platform_dir/lib/$pad_view.lib
  foreach name $macro_names {
    read_liberty $sram_dir/lib/${name}_$sram_corner.lib
  }
}

# Report progress
proc step {text} {
  puts "\n== [clock format [clock seconds] -format %H:%M:%S] $text"
}

source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] reports.tcl]
