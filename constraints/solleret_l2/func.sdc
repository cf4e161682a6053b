# Solleret-L2 top, functional mode. Times in ps, capacitances in fF.

# Core clock
set core_period 943
create_clock -name clk -period $core_period [get_ports clk]

# APB clock
set apb_period 10000
create_clock -name pclk -period $apb_period [get_ports pclk]

# Test clock
# The test clock idles in functional mode but still reaches the phase counter and the scan_phase
# register. The specification times any other functional clock at the core period. No path joins
# these registers to the core or APB domains.
create_clock -name tclk -period $core_period [get_ports tclk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Functional mode: every clock mux passes clk or pclk, and every scan flop takes its D input.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan enable is low, so every functional clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] environment.tcl]

# Compute ports and memory links
set core [at_mean_arrival clk]
set_input_delay {*}$core -max $network_budget [concat $compute_inputs $link_inputs]
set_input_delay {*}$core -min 0 [concat $compute_inputs $link_inputs]
set_output_delay {*}$core -max $network_budget [concat $compute_outputs $link_outputs]
set_output_delay {*}$core -min 0 [concat $compute_outputs $link_outputs]

# Scan ports
# In functional mode the scan flops' SI arcs stay timed, so scan_in and scan_out get the
# network interface's budget against the core clock. The tester's 1.1 ns applies in test modes.
set_input_delay {*}$core -max $network_budget [get_ports scan_in]
set_input_delay {*}$core -min 0 [get_ports scan_in]
set_output_delay {*}$core -max $network_budget [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]
# scan_in meets only the partitions' scan inputs, whose first flops take SI only while scan_en is
# 1. In function scan_en is 0, so no edge from scan_in reaches a register; the partitions' timing
# views time their SI arcs without that condition, and their setup met the shift mode's hold
# padding head-on (-53 ps at the tree stage of flow 7ac4c8e before any padding). Setup from
# scan_in is false in function; hold stays, as at every clocked port. Proof: the RTL leaves
# scan_in unconnected, and sign-off's equivalence check holds the final netlist to that RTL with
# scan_en at 0.
set_false_path -setup -from [get_ports scan_in]
set test [at_mean_arrival tclk]
set_output_delay {*}$test -max $network_budget [get_ports scan_phase]
set_output_delay {*}$test -min 0 [get_ports scan_phase]

# APB
set apb [at_mean_arrival pclk]
set_input_delay {*}$apb -max [expr {$apb_share * $apb_period}] $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max [expr {$apb_share * $apb_period}] $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Crossings between the core and APB domains
# Every crossing is a level through a two-flop synchronizer, or data held stable while a
# synchronized level qualifies it. One core period bounds each path and its skew; hold is moot.
# A clock group would lift these bounds, so there is none.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The same for commands and their data from the APB domain into the core domain.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
