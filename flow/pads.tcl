# Pad ring

step "place the pad ring"

# List the pads of each side
# West and east run south to north, north and south run west to east.
proc bus_pads {port first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names ${port}_$bit
  }
  return $names
}
set pad_order [dict create \
  west [concat [bus_pads pix_in_data 0 7] iovdd_w0 iovss_w0 vss_w pix_in_clk vdd_w pix_in_valid iovdd_w1 [bus_pads pix_in_data 8 15]] \
  east [concat [bus_pads pix_out_data 0 7] iovdd_e0 iovss_e0 vss_e pix_out_clk vdd_e pix_out_valid iovdd_e1 [bus_pads pix_out_data 8 15]] \
  north {spi_sclk spi_cs_n iovdd_n0 vdd_n vss_n iovss_n0 spi_mosi spi_miso irq} \
  south {clk vdd_s0 vss_s0 rst_n iovdd_s0 test_mode vdd_s1 vss_s1 scan_en}]

# Find every pad instance by name
set pad_count 0
dict for {side names} $pad_order {
  foreach name $names {
    if {[$block findInst u_pad_$name] eq "NULL"} {
      flow_error "pad instance u_pad_$name is missing"
    }
    incr pad_count
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] && [string range [$inst getName] 6 end] ni [concat {*}[dict values $pad_order]]} {
    flow_error "pad [$inst getName] is not in the pad order"
  }
}
finish_checks "pad lookup"

# Make the I/O rows
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $pad_offset

# Place pads in order
foreach {side row} {north IO_NORTH east IO_EAST south IO_SOUTH west IO_WEST} {
  place_pads -row $row [lmap name [dict get $pad_order $side] { string cat u_pad_ $name }]
}

# Fill the ring
# Fillers also keep supply pads apart, since some of them break the kit's
# rules where they abut another pad.
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 u_pad_* -offset {5.0 -70.0}
remove_io_rows
puts "placed $pad_count pads"
