# Detailed route on the global routes, fill, and the routed database with its DEF and parasitics.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

read_clocked_stage 8_route_global

set report_dir $build_dir/reports
set bottom_layer [lindex [split $route_layers -] 0]
set top_layer    [lindex [split $route_layers -] 1]
file delete $report_dir/route_drc.rpt
set route_options {}
if {[info exists route_time_limit_s]} {
  lappend route_options -droute_time_limit $route_time_limit_s
}
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $report_dir/route_drc.rpt -verbose 1 {*}$route_options

# A route that stops with violations, because their count no longer falls, goes on from its
# wires in a second call, which may close it.
proc violations_in {report} {
  if {![file exists $report]} {
    fail "the router wrote no report of its violations"
  }
  set channel [open $report]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}
if {[violations_in $report_dir/route_drc.rpt] > 0} {
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report_dir/route_drc.rpt -verbose 1 {*}$route_options
}

# The router's markers left at its end, one entry each in its report
set router_violations [violations_in $report_dir/route_drc.rpt]

# Antenna rules come from the technology LEF. ASAP7's gives none, and its library has no diode,
# so nothing is repaired; the check still runs and stops the stage on any violation.
set antenna_violations [check_antennas -report_file $report_dir/antenna.rpt]
if {$antenna_violations > 0} {
  fail "$antenna_violations nets break the antenna rules, listed in $report_dir/antenna.rpt"
}

# Fill in every gap of every row, so that every n-well runs on to a tap; the taps stay. Each
# threshold has its own fill, whose implant matches its neighbours. A level's settings may name
# other fill cells.
if {![info exists fill_cells]} {
  set fill_cells {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# The database and its DEF go out before extraction, which drops the router's patches.
write_stage 9_route

# Timing on extracted wires; the SPEF goes to the level above with the views.
# A route that the router left with violations still gets its parasitics, so that a first pass
# reaches the views and sign-off, which judges the layout itself; the count stands in the stage's
# report.
set extraction_options {}
if {$router_violations > 0} {
  puts "route: $router_violations router violations left; parasitics are extracted over their faults"
  lappend extraction_options -allow_connection_faults
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extraction_options
write_spef $build_dir/9_route.spef
read_spef $build_dir/9_route.spef
report_stage 9_route [list router_violations $router_violations]
report_paths 9_route
