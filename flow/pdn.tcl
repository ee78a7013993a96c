# Power grid

step "build the power grid"

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Ring and core stripes
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 2.0 \
  -core_offsets 4.5 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
# Centre one TopMetal1 stripe pair over the east flank macros
# The tile-state RAMs are only 64 um wide once turned, so with a 75.6 um pitch
# a fixed offset can leave one of their rails with no stripe above it (PSM-0069).
set stripe_pitch 75.6
set tile_box [[dict get $flank_macros tile,front] getBBox]
set tile_centre [expr {([$tile_box xMin] + [$tile_box xMax]) / 2.0 / $dbu}]
set stripe_offset [expr {fmod($tile_centre - $stripe_pitch / 4.0 - 1.1 - $core_x0, $stripe_pitch)}]
puts [format "TopMetal1 stripes every %.1f um from %.2f um" $stripe_pitch $stripe_offset]
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $stripe_pitch -offset $stripe_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch $stripe_pitch -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Cross the line buffers' upright pins with Metal5
define_pdn_grid -macro -name line_buffers -cells RM_IHPSG13_1P_512x64_c2_bm_bist \
  -orient {R0 MX} -halo $macro_halo -grid_over_boundary
add_pdn_stripe -grid line_buffers -layer Metal5 -width 2.2 -spacing 2.0 -pitch 16.0 -offset 4.0
add_pdn_connect -grid line_buffers -layers {Metal4 Metal5}
add_pdn_connect -grid line_buffers -layers {Metal5 TopMetal1}

# Find the supply pin bands of a turned macro
# Returns {net low high} intervals in y for the Metal4 pins, which run
# east-west once the macro is turned a quarter.
proc supply_bands {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  set width [[$inst getMaster] getWidth]
  set bands {}
  foreach mterm [[$inst getMaster] getMTerms] {
    set type [$mterm getSigType]
    if {$type ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "Metal4"} continue
        if {[$inst getOrient] eq "R90"} {
          set low [expr {[$box yMin] + [$shape xMin]}]
          set high [expr {[$box yMin] + [$shape xMax]}]
        } else {
          set low [expr {[$box yMin] + $width - [$shape xMax]}]
          set high [expr {[$box yMin] + $width - [$shape xMin]}]
        }
        lappend bands [list $type [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
      }
    }
  }
  return [lsort -unique -real -index 1 $bands]
}

# Lay Metal5 straps along the turned macros' pin bands
# The bands repeat in power and ground pairs, so one stripe pattern matched
# to the first pair covers every band of the array. The few bands of the
# periphery that fall between stripes are joined to the array inside the macro.
foreach key [dict keys $flank_macros] {
  set inst [dict get $flank_macros $key]
  set bands [supply_bands $inst]
  lassign [lindex $bands 0] first_type first_low first_high
  set band_width [expr {$first_high - $first_low}]
  set other_low ""
  set repeat_low ""
  foreach band [lrange $bands 1 end] {
    lassign $band type low high
    if {abs(($high - $low) - $band_width) > 0.01} continue
    if {$type ne $first_type && $other_low eq ""} { set other_low $low }
    if {$type eq $first_type && $repeat_low eq "" && $low > $first_high} { set repeat_low $low }
  }
  set grid_name flank_[string map {, _} $key]
  set box [$inst getBBox]
  set origin [expr {[$box yMin] / double($dbu)}]
  define_pdn_grid -macro -name $grid_name -instances [$inst getName] -halo $macro_halo -grid_over_boundary
  add_pdn_stripe -grid $grid_name -layer Metal5 -width $band_width \
    -spacing [expr {$other_low - $first_high}] -pitch [expr {$repeat_low - $first_low}] \
    -offset [expr {$first_low - $origin}] -starts_with [expr {$first_type eq "POWER" ? "POWER" : "GROUND"}]
  add_pdn_connect -grid $grid_name -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid_name -layers {Metal5 TopMetal1}
  puts [format "%s: Metal5 straps %.2f um wide every %.2f um from %.2f" $grid_name $band_width \
    [expr {$repeat_low - $first_low}] [expr {$first_low - $origin}]]
}

pdngen
