# Langresse global routing

source [file join [file dirname [info script]] setup.tcl]

step "load the placement"
load_stage $build_dir/3_place.odb
set_routing

# Derate the lower layers
# Metal2 carries the cell pins and crowding it slows detailed routing, so
# it and Metal3 keep more spare capacity than the upper layers.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

step "global route"
global_route -congestion_report_file $build_dir/reports/congestion.rpt -allow_congestion -verbose

step "report"
estimate_parasitics -global_routing
report_utilization
report_channels
report_timing_summary
set overflow 0
if {[file exists $build_dir/reports/congestion.rpt]} {
  set file [open $build_dir/reports/congestion.rpt]
  foreach line [split [read $file] \n] {
    if {[regexp {^violation} $line]} { incr overflow }
  }
  close $file
}
puts "global route: $overflow congested cells"
record_metric groute_congested_cells $overflow
write_metrics groute

write_db $build_dir/4_groute.odb
