# Langresse detailed routing

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stages.tcl]

step "load the global route"
set ::clock_tree_built 1
load_stage $build_dir/5_groute.odb
set_routing
if {![grt::have_routes]} {
  flow_error "the database holds no global route"
  finish_checks route
}

step "detailed route"
set route_args [list \
  -output_drc $build_dir/reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args

# Repair antennas that the routed wires show
step "repair antennas"
repair_routed_antennas $build_dir/reports/route_antennas $route_args
global_connect

step "check the route"
if {[check_antennas -report_file $build_dir/reports/route_antennas.rpt]} {
  puts "route: antenna violations remain"
}
check_supplies
finish_checks route

step "report"
estimate_parasitics -placement
report_utilization
report_timing_summary
write_metrics route

write_db $build_dir/6_route.odb
