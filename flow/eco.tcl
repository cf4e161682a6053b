# ECO on the routed layout: hold repair where hold misses and setup repair by sizing, on the
# extracted wires, then the router again for the nets whose pins changed or moved. A level whose
# settings ask for no ECO, or whose layout already meets both, takes it unchanged as final.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/eco_steps.tcl

read_clocked_stage 11_eco_capture
foreach corner $corners {
  read_spef -corner $corner $build_dir/11_eco_capture.spef
}
# On the extracted wires, for the registers' mean clock arrival (route_global.tcl says why)
time_scan_paths

# A margin on setup leaves room for sign-off's own extraction (the level's settings give it).
set setup_goal [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 0}]
# Hold is repaired to a margin that the level's settings give (they say why). The paths that a
# partition launches are repaired to the partition margin in all, and the paths from some ports
# and into some endpoints to a margin more; all come off before the stage reports.
set hold_goal [expr {[info exists eco_hold_margin_ps] ? $eco_hold_margin_ps : 0}]
set partition_margin [expr {[info exists partition_hold_margin_ps] ? $partition_hold_margin_ps - $hold_goal : 0}]
if {$partition_margin > 0} {
  partition_hold_margin $partition_margin
}
if {[info exists eco_port_hold_margin_ps]} {
  port_hold_margin $eco_port_hold_ports $eco_port_hold_margin_ps
}
if {[info exists eco_endpoint_hold_margins]} {
  endpoint_hold_margins $eco_endpoint_hold_margins
}
if {[info exists eco_port_endpoint_hold_margins]} {
  port_endpoint_hold_margins $eco_port_endpoint_hold_margins
}
set setup_wns [worst_slack -max]
set hold_wns  [worst_slack -min]
if {![info exists eco_repair] || !$eco_repair || ($setup_wns >= $setup_goal && $hold_wns >= $hold_goal)} {
  puts "eco: none (setup [format %.1f $setup_wns] ps, hold [format %.1f $hold_wns] ps)"
  take_layout 11_eco_capture final
  exit
}
puts "eco: setup [format %.1f $setup_wns] ps, hold [format %.1f $hold_wns] ps before"

remove_fillers
global_route -start_incremental
set cells_before [cell_states]
# Slew and load that the routed wires broke, by stronger drivers alone, ahead of hold repair,
# which then times the stronger cells. Buffers from repair would stand where the wires crowd: on
# the top of bbdb198 repair of the 18 violating nets put 41 of them into the spine, and the router
# left 410 violations there.
upsize_limit_drivers
buffer_partition_outputs $port_buffer_cell_strong
set hold_wns [worst_slack -min]
# Hold first, and only where it misses: padding ends that meet hold, as the earlier stages do with
# their margin, put 605 buffers on six failing ends of the routed top. Then setup, by sizing and
# threshold swaps alone, which change no net, so the router's work stays: with buffering, setup
# repair put 1,239 buffers on 16 ends, and the router then left 433 violations (scratch ECOs on
# the routed top of 80e12e9).
if {$hold_wns < $hold_goal} {
  if {[info exists hold_delay_cells]} {
    unset_dont_use $hold_delay_cells
  }
  repair_timing -hold -hold_missed_only -skip_cell_moves -hold_margin $hold_goal
}
if {[worst_slack -max] < $setup_goal} {
  # A level's settings may price area lower than the default, so that sizing goes on to the
  # margin (they say why).
  if {[info exists eco_area_per_period]} {
    set_opt_config -area_per_period $eco_area_per_period
  }
  repair_timing -setup -sequence {size vt_swap} -setup_margin $setup_goal
}
if {$partition_margin > 0} {
  partition_hold_margin 0
}
if {[info exists eco_port_hold_margin_ps]} {
  port_hold_margin $eco_port_hold_ports 0
}
if {[info exists eco_endpoint_hold_margins]} {
  endpoint_hold_margins $eco_endpoint_hold_margins 1
}
if {[info exists eco_port_endpoint_hold_margins]} {
  port_endpoint_hold_margins $eco_port_endpoint_hold_margins 1
}
buffer_left_ports
legalize_changed $cells_before
set changed_cells [unroute_changed $cells_before]
global_route -end_incremental
set router_violations [route_and_write final]
report_stage final [list router_violations $router_violations eco_cells $changed_cells]
report_paths final
