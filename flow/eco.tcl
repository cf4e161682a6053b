# ECO on the routed layout: setup repair by sizing on the extracted wires, and hold repair where
# hold misses, then the router again for the nets whose pins changed or moved. A level whose
# settings ask for no ECO, or whose layout already meets both, takes it unchanged as final.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/eco_steps.tcl

read_clocked_stage 10_eco_test
time_scan_paths
foreach corner $corners {
  read_spef -corner $corner $build_dir/10_eco_test.spef
}

# A margin on setup leaves room for sign-off's own extraction (the level's settings give it).
set setup_goal [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 0}]
set setup_wns [worst_slack -max]
set hold_wns  [worst_slack -min]
if {![info exists eco_repair] || !$eco_repair || ($setup_wns >= $setup_goal && $hold_wns >= 0)} {
  puts "eco: none (setup [format %.1f $setup_wns] ps, hold [format %.1f $hold_wns] ps)"
  take_layout 10_eco_test final
  exit
}
puts "eco: setup [format %.1f $setup_wns] ps, hold [format %.1f $hold_wns] ps before"

remove_fillers
global_route -start_incremental
set cells_before [cell_states]
# Sizing and threshold swaps change no net, so the router's work stays.
if {$setup_wns < $setup_goal} {
  repair_timing -setup -skip_pin_swap -setup_margin $setup_goal
}
# Hold is repaired only where it misses. On the routed top of e56f4f0, whose hold met by 7.8 ps,
# the 10 ps margin of the earlier stages found 8 endpoints and inserted 4,253 buffers, which took
# hold buffers from 9.82% of cell area to 11.55%.
if {$hold_wns < 0} {
  if {[info exists hold_delay_cells]} {
    unset_dont_use $hold_delay_cells
  }
  repair_timing -hold
}
legalize_changed $cells_before
set changed_cells [unroute_changed $cells_before]
global_route -end_incremental
set router_violations [route_and_write final]
report_stage final [list router_violations $router_violations eco_cells $changed_cells]
report_paths final
