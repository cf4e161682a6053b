# Solleret-L2 top, scan shift mode. Times in ps, capacitances in fF.

# Test clock
set test_period 2500
create_clock -name tclk -period $test_period [get_ports tclk]

# Shift phases
# Each phase gate opens one test-clock cycle in four, phase k one cycle after phase k-1:
# sclk k rises at tclk edge 2k+1 and falls at edge 2k+2, and repeats every eight edges (10 ns).
# The flat netlist joins the levels of an instance's name with a dot.
foreach phase {0 1 2 3} {
  set first_edge [expr {2 * $phase + 1}]
  create_generated_clock -name sclk$phase -source [get_ports tclk] -master_clock tclk \
    -edges [list $first_edge [expr {$first_edge + 1}] [expr {$first_edge + 8}]] \
    [get_pins u_testclk.u_gate$phase.u_icg/GCLK]
}

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Scan shift: every clock mux passes its shift phase (sclk0 for the top and APB flops).
set_case_analysis 1 [get_ports test_mode]
# Scan shift: every scan flop takes SI, every functional clock gate is open, the macros are idle.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] environment.tcl]

# Compute ports and memory links
# The top's port and link stages shift on sclk0.
set phase0 [at_mean_arrival sclk0]
set_input_delay {*}$phase0 -max $network_budget [concat $compute_inputs $link_inputs]
set_input_delay {*}$phase0 -min 0 [concat $compute_inputs $link_inputs]
set_output_delay {*}$phase0 -max $network_budget [concat $compute_outputs $link_outputs]
set_output_delay {*}$phase0 -min 0 [concat $compute_outputs $link_outputs]

# APB
# The APB flops shift on sclk0, so the APB share counts of its period.
set_input_delay {*}$phase0 -max [expr {$apb_share * 4 * $test_period}] $apb_inputs
set_input_delay {*}$phase0 -min 0 $apb_inputs
set_output_delay {*}$phase0 -max [expr {$apb_share * 4 * $test_period}] $apb_outputs
set_output_delay {*}$phase0 -min 0 $apb_outputs

# Scan inputs
# Chain i starts in bank i/4, which shifts on phase i/8: the tester aligns each group of eight
# scan inputs to its own phase.
foreach phase {0 1 2 3} {
  set phase_inputs {}
  for {set bit [expr {8 * $phase}]} {$bit < 8 * $phase + 8} {incr bit} {
    lappend phase_inputs "scan_in\[$bit\]"
  }
  set phase_clock [at_mean_arrival sclk$phase]
  # Phases 1 to 3 clock no register of the top, only partitions, whose registers the top sees
  # through their timing views. Without a register the budget would count from the phase's ideal
  # edge, which comes about 120 ps before the tree reaches the partitions. It counts instead from
  # the clock pin of the group's first partition, the nearest point to its registers that the
  # top sees. Flat timing sees the registers and keeps their mean arrival.
  set first_partition [get_pins -quiet "u_bank[expr {2 * $phase}]/clk"]
  if {"-reference_pin" ni $phase_clock && [llength $first_partition] == 1} {
    lappend phase_clock -reference_pin $first_partition
  }
  set_input_delay {*}$phase_clock -max $scan_budget [get_ports $phase_inputs]
  set_input_delay {*}$phase_clock -min 0 [get_ports $phase_inputs]
}

# Scan outputs
# Every chain ends in the top's own flops on sclk0.
set_output_delay {*}$phase0 -max $scan_budget [get_ports scan_out]
set_output_delay {*}$phase0 -min 0 [get_ports scan_out]

# Phase marker
set test [at_mean_arrival tclk]
set_output_delay {*}$test -max $scan_budget [get_ports scan_phase]
set_output_delay {*}$test -min 0 [get_ports scan_phase]
