# Global route: routes on the gcell grid through the level's top routing layer, repair on the
# routed wires at both corners, and the routes again for what repair moved.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

read_clocked_stage 7_cts

# Every routing layer gives up a quarter of its tracks to what the detailed router needs around
# pins and vias, as in the kit's own flow. Judged at global route on the bank's first routes:
# with none, 3.0% of the die asked for more than the detailed router can fill; with a quarter,
# 0.4%; with a graded 0.5, 0.3, 0.2 and 0.15 from M2 up, 87 gcell edges overflowed.
set_global_routing_layer_adjustment $route_layers 0.25

# A route of every net, with its overflow: the tracks that the busiest gcell edges lack, summed
proc route_all_nets {report} {
  global route_allow_congestion
  set options {}
  if {[info exists route_allow_congestion] && $route_allow_congestion} {
    lappend options -allow_congestion
  }
  utl::teeStringBegin
  global_route -congestion_report_file $report -verbose {*}$options
  set log [utl::teeStringEnd]
  if {![regexp -line {^Total\s.*/\s*(\d+)\s*$} $log -> overflow]} {
    fail "no overflow figure in the global route's report"
  }
  return $overflow
}

set report_dir $build_dir/reports
set first_overflow [route_all_nets $report_dir/congestion_first.rpt]
estimate_parasitics -global_routing
# The scan paths take the registers' mean clock arrival on routed wires. Before any estimate the
# tree had no wire delay: on e021cc9 the mean read 480 ps there against 765 ps routed, and the
# bound on the partitions' scan_en pins left their tree 115 ps where the partition gives 400.
time_scan_paths
report_stage 8_route_global_first [list route_overflow $first_overflow]

# Repair on the routed wires, then the routes again for the nets that repair touched. A level
# may repair slew and load only on the nets that break a limit, and leave wire length to the tree
# stage's repair (its settings say why).
if {![info exists route_global_design_repair] || $route_global_design_repair} {
  repair_design
} else {
  repair_limit_violators [expr {[info exists route_global_slew_margin_pct] ? $route_global_slew_margin_pct : 0}]
}
# A level may leave setup to later stages (its settings say why).
if {![info exists route_global_setup_repair] || $route_global_setup_repair} {
  repair_timing -setup
}
# A level may let hold repair use the kit's delay cells (its settings say why).
if {[info exists hold_delay_cells]} {
  unset_dont_use $hold_delay_cells
}
# A level may leave hold to the repair after detailed routing (its settings say why).
if {![info exists route_global_hold_repair] || $route_global_hold_repair} {
  repair_timing -hold -hold_margin [expr {[info exists hold_margin_ps] ? $hold_margin_ps : 10}]
}
detailed_placement
check_placement -verbose
set overflow [route_all_nets $report_dir/congestion.rpt]

estimate_parasitics -global_routing
# Nets that this route leaves over a slew or load limit get the ECO's own steps here, ahead of the
# detailed route: stronger drivers, then a buffer at each partition output, which repair does not
# buffer; the routes follow for the nets that changed. On the top of fd2699b 45 nets were over
# after this route, 30 of them from partition outputs; the ECO mended them on the routed top, in
# the spine, and its router left 41 violations there. A level without partitions keeps its own
# repair alone.
if {$env(SYNTH_PARTITIONS) ne ""} {
  global_route -start_incremental
  upsize_limit_drivers
  buffer_partition_outputs $port_buffer_cell_strong
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  estimate_parasitics -global_routing
}
report_stage 8_route_global [list route_overflow_first $first_overflow route_overflow $overflow]
report_paths 8_route_global
check_supplies
write_stage 8_route_global
