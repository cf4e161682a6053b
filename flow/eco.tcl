# ECO on the routed layout: setup and hold repair on its extracted wires, then the router again for
# the nets whose pins the repair changed or moved. A level whose settings ask for no ECO, or whose
# routed layout already meets both, takes the routed files unchanged as its final ones.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

read_clocked_stage 9_route
time_scan_paths
foreach corner $corners {
  read_spef -corner $corner $build_dir/9_route.spef
}
set report_dir $build_dir/reports

# The routed stage's files and reports become the final ones.
proc take_routed_layout {} {
  global build_dir report_dir
  foreach suffix {odb def spef} {
    file copy -force $build_dir/9_route.$suffix $build_dir/final.$suffix
  }
  foreach report [glob $report_dir/9_route*] {
    file copy -force $report [string map {9_route final} $report]
  }
}

set setup_wns [worst_slack -max]
set hold_wns  [worst_slack -min]
set setup_goal [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 0}]
if {![info exists eco_repair] || !$eco_repair || ($setup_wns >= $setup_goal && $hold_wns >= 0)} {
  puts "eco: none (setup [format %.1f $setup_wns] ps, hold [format %.1f $hold_wns] ps)"
  take_routed_layout
  exit
}
puts "eco: routed setup [format %.1f $setup_wns] ps, hold [format %.1f $hold_wns] ps"

# Each cell's master and place before the repair
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $states
}

# Repair on the extracted wires. Sizing comes first: it changes no net, so the router's work stays.
remove_fillers
global_route -start_incremental
set cells_before [cell_states]
# A margin on setup leaves room for sign-off's own extraction (the level's settings give it).
if {$setup_wns < $setup_goal} {
  repair_timing -setup -skip_pin_swap -setup_margin $setup_goal
}
# Hold is repaired only where it misses. On the routed top, whose hold met by 7.8 ps, the 10 ps
# margin of the earlier stages found 8 endpoints and inserted 4,253 buffers, which took hold
# buffers from 9.82% of cell area to 11.55%.
if {$hold_wns < 0} {
  if {[info exists hold_delay_cells]} {
    unset_dont_use $hold_delay_cells
  }
  repair_timing -hold
}

# Legalize only new and resized cells: the others are locked in place meanwhile.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets on a new, resized or moved cell lose their wires, so that the router routes them again.
set touched_nets [dict create]
set changed_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched_nets [$net getName] $net
    }
  }
}
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed_cells new, resized or moved cells, [dict size $touched_nets] nets routed again"
global_route -end_incremental

# The router, as in the routed stage
set bottom_layer [lindex [split $route_layers -] 0]
set top_layer    [lindex [split $route_layers -] 1]
set route_options {}
if {[info exists route_time_limit_s]} {
  lappend route_options -droute_time_limit $route_time_limit_s
}
file delete $report_dir/eco_drc.rpt
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $report_dir/eco_drc.rpt -verbose 1 {*}$route_options
proc violations_in {report} {
  if {![file exists $report]} {
    fail "the router wrote no report of its violations"
  }
  set channel [open $report]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}
set router_violations [violations_in $report_dir/eco_drc.rpt]

set antenna_violations [check_antennas -report_file $report_dir/antenna.rpt]
if {$antenna_violations > 0} {
  fail "$antenna_violations nets break the antenna rules, listed in $report_dir/antenna.rpt"
}

set fill_cells {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
write_stage final

set extraction_options {}
if {$router_violations > 0} {
  puts "eco: $router_violations router violations left; parasitics are extracted over their faults"
  lappend extraction_options -allow_connection_faults
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extraction_options
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_stage final [list router_violations $router_violations eco_cells $changed_cells]
report_paths final
