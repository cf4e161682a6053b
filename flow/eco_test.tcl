# ECO for hold in the test modes. The functional constraints check no hold between the core and
# APB clocks, which a synchronizer or a held level separates, and time the scan inputs against the
# core clock. In shift and capture one test clock runs both domains, and those paths need hold:
# flat timing of the routed top of e56f4f0 missed it by up to 83.7 ps from u_ctrl into u_apb at
# SS, and the flow's own timing of that layout under the shift constraints found the scan inputs
# 98.7 ps short of hold into the partitions' segments. The shift constraints hold both kinds of
# path, so this stage repairs hold under them; the functional ECO follows. A level whose settings ask for none, or whose shift hold already meets,
# takes the routed layout unchanged.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/eco_steps.tcl

set sdc_file [file join [file dirname $sdc_file] shift.sdc]
read_clocked_stage 9_route
foreach corner $corners {
  read_spef -corner $corner $build_dir/9_route.spef
}

# A level may price the clock's late edge higher than its constraints do (its settings say why).
# The derate counts on the branches that launch and capture do not share, so paths between far
# parts of the tree get the most margin.
if {[info exists eco_test_clock_late_derate]} {
  set_timing_derate -late -clock -cell_delay $eco_test_clock_late_derate
  set_timing_derate -late -clock -net_delay $eco_test_clock_late_derate
}

# A level may name the inputs whose paths this repair takes; the paths from its other inputs stay
# out (its settings say why).
if {[info exists eco_test_hold_inputs]} {
  set left_out {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set named 0
    foreach pattern $eco_test_hold_inputs {
      if {[string match $pattern $name]} {
        set named 1
      }
    }
    if {!$named} {
      lappend left_out $port
    }
  }
  puts "eco: hold from [expr {[llength [all_inputs]] - [llength $left_out]}] inputs repaired, [llength $left_out] left out"

  if {[llength $left_out] > 0} {
    set_false_path -hold -from $left_out
  }
}
set hold_wns [worst_slack -min]
if {![info exists eco_test_hold] || !$eco_test_hold || $hold_wns >= 0} {
  puts "eco: no test-mode hold repair (hold [format %.1f $hold_wns] ps)"
  take_layout 9_route 10_eco_test
  exit
}
puts "eco: shift hold [format %.1f $hold_wns] ps before"

remove_fillers
global_route -start_incremental
set cells_before [cell_states]
if {[info exists hold_delay_cells]} {
  unset_dont_use $hold_delay_cells
}
repair_timing -hold -hold_missed_only -skip_cell_moves
legalize_changed $cells_before
set changed_cells [unroute_changed $cells_before]
global_route -end_incremental
set router_violations [route_and_write 10_eco_test]

# The stage's figures under the shift constraints, one a line
set channel [open $build_dir/reports/10_eco_test.txt w]
puts $channel [format "%-24s %s" router_violations $router_violations]
puts $channel [format "%-24s %s" eco_cells $changed_cells]
foreach corner $corners {
  puts $channel [format "%-24s %.1f" shift_setup_wns_${corner}_ps [worst_slack -max -scene $corner]]
  puts $channel [format "%-24s %.1f" shift_hold_wns_${corner}_ps [worst_slack -min -scene $corner]]
}
close $channel
puts [exec cat $build_dir/reports/10_eco_test.txt]
