# ECO for setup in capture. The functional constraints give the APB paths the APB clock's 10 ns,
# so no earlier stage speeds them; in capture the test clock runs them at its 2.5 ns period, with
# half of it outside at the APB ports. Flat timing of the routed top of 2ab1562 missed capture
# setup at SS by 34.2 ps from apb_paddr[5] into u_apb.cmd_inject_banks_q[4], through RVT gates
# of the smallest drive, and the flow had timed no such path. This stage times the routed layout
# under the capture constraints and sizes and swaps thresholds where setup misses its margin,
# which changes no net. A level whose settings ask for none, or whose capture setup already
# meets, takes the layout unchanged.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/eco_steps.tcl

set sdc_file [file join [file dirname $sdc_file] capture.sdc]
read_clocked_stage 10_eco_test
foreach corner $corners {
  read_spef -corner $corner $build_dir/10_eco_test.spef
}

set setup_goal [expr {[info exists eco_capture_setup_margin_ps] ? $eco_capture_setup_margin_ps : 0}]
set setup_wns [worst_slack -max]
if {![info exists eco_capture_setup] || !$eco_capture_setup || $setup_wns >= $setup_goal} {
  puts "eco: no capture setup repair (setup [format %.1f $setup_wns] ps)"
  take_layout 10_eco_test 11_eco_capture
  exit
}
puts "eco: capture setup [format %.1f $setup_wns] ps before"

remove_fillers
global_route -start_incremental
set cells_before [cell_states]
if {[info exists eco_area_per_period]} {
  set_opt_config -area_per_period $eco_area_per_period
}
repair_timing -setup -sequence {size vt_swap} -setup_margin $setup_goal
legalize_changed $cells_before
set changed_cells [unroute_changed $cells_before]
global_route -end_incremental
set router_violations [route_and_write 11_eco_capture]

# The stage's figures under the capture constraints, one a line
set channel [open $build_dir/reports/11_eco_capture.txt w]
puts $channel [format "%-24s %s" router_violations $router_violations]
puts $channel [format "%-24s %s" eco_cells $changed_cells]
foreach corner $corners {
  puts $channel [format "%-24s %.1f" capture_setup_wns_${corner}_ps [worst_slack -max -scene $corner]]
  puts $channel [format "%-24s %.1f" capture_hold_wns_${corner}_ps [worst_slack -min -scene $corner]]
}
close $channel
puts [exec cat $build_dir/reports/11_eco_capture.txt]
