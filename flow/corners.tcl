# Stages from the clock tree on time at two corners: setup closes at the slow one, hold at both.
# The macros have one timing view, which serves both corners.

set corners {slow fast}

proc read_corners {} {
  global env
  define_corners slow fast
  foreach lef $env(KIT_LEFS) {
    read_lef $lef
  }
  foreach lib $env(KIT_LIBERTY) {
    read_liberty -corner slow $lib
  }
  foreach lib $env(KIT_LIBERTY_FAST) {
    read_liberty -corner fast $lib
  }
}

# A stage behind the built tree. The port budgets follow the tree, and clock wires are priced on
# M5, where the clock routes.
proc read_clocked_stage {name} {
  global build_dir
  read_corners
  read_db $build_dir/$name.odb
  set ::clock_tree_built 1
  read_constraints
  set_layout_rules
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
}

# The functional constraints hold scan_en at 0, so no SI pin is timed. Freed, every chain link
# gets its hold check at the core clock, and hold repair pads the short ones. scan_en itself is
# timed only in capture, as a port with the scan pin's budget and its tree's: it gets the early
# budget that capture gives it, 0 from the registers' mean arrival, and a late one that leaves it as
# much of the core clock's period as capture leaves it of the test clock's. Repair then builds its
# tree for time as well as for slew.
proc time_scan_paths {} {
  global sdc_file scan_budget scan_enable_tree scan_enable_capture_time
  set channel [open [file dirname $sdc_file]/capture.sdc]
  set capture [read $channel]
  close $channel
  # The bank's capture constraints clock its clk pin at the test period; the top's name it.
  if {![regexp {create_clock -name clk -period ([0-9.]+)} $capture -> test_period]
      && ![regexp -line {^set test_period ([0-9.]+)} $capture -> test_period]} {
    fail "no test clock period in the capture constraints"
  }
  # A partition's scan_en arrives through the top's buffer tree, whose delay its budget holds.
  # The top's own tree is built here and timed, so it takes no share.
  set tree_share [expr {[info exists scan_enable_tree] ? $scan_enable_tree : 0}]
  set time_left [expr {$test_period - $scan_budget - $tree_share}]
  set core_period [get_property [get_clocks clk] period]
  unset_case_analysis [get_ports scan_en]
  # Where the test clock leaves scan_en more than a core period, it gets no late budget.
  set late_budget [expr {max(0.0, $core_period - $time_left)}]
  set_input_delay {*}[at_mean_arrival clk] -max $late_budget [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
  # A level's settings may give scan_en all the time that capture leaves it, in place of one core
  # period (they say why). A bound on the path does that; a negative input delay would also move
  # its early arrival, and hold repair would then pad the tree.
  if {[info exists scan_enable_capture_time] && $scan_enable_capture_time && $time_left > $core_period} {
    set_max_delay $time_left -from [get_ports scan_en]
  }
  # A partition's view is written in function, where scan_en is held, so its scan_en pin has no
  # check. The bound above reaches it as a clockless end, with time_left counted from the clock
  # edge while the port's time starts at the registers' mean arrival, so it leaves the tree about
  # time_left less that latency. The partition's constraints give the tree a smaller share of
  # capture's time from the top's port (scan_enable_tree in its environment). A level's settings
  # name the pins and the share, and the pins are bounded to the port's time plus the share at
  # the slow corner. -ignore_clock_latency would not serve: the port's time holds its reference
  # register's latency all the same.
  global partition_scan_enable_pins partition_scan_enable_tree
  if {[info exists partition_scan_enable_pins]} {
    set partition_pins [get_pins -quiet $partition_scan_enable_pins]
    if {[llength $partition_pins] == 0} {
      fail "no partition scan_en pin ($partition_scan_enable_pins)"
    }
    set port_time [expr {[mean_clock_arrival clk slow] + $late_budget}]
    set_max_delay [expr {$port_time + $partition_scan_enable_tree}] \
      -from [get_ports scan_en] -to $partition_pins
    puts [format "partition_scan_enable: %d pins within %.1f ps of the port's %.1f ps" \
      [llength $partition_pins] $partition_scan_enable_tree $port_time]
  }
  # The functional constraints bound paths from the core clock into the APB domain by one core
  # period without clock latency, and scan_en, clocked here by clk, would take that bound to the
  # APB registers with the tree's whole latency charged to it. In capture those registers run on
  # the test clock like all others, and in shift scan_en has the shift period.
  if {[llength [get_clocks -quiet pclk]] > 0} {
    set_false_path -from [get_ports scan_en] -to [get_clocks pclk]
  }
  # With scan_en free, a level's phase counter reaches its phase gates' enables at the core period.
  # No mode has that path. Function holds scan_en at 0, and each enable is (count == k) or not
  # scan_en, so it stays 1 there; shift and capture run the test clock at its own period, where
  # sign-off times the path. Hold on it stays.
  global phase_counter phase_gate_enables
  if {[info exists phase_counter]} {
    set counter_cells [get_cells -quiet $phase_counter]
    set enable_pins [get_pins -quiet $phase_gate_enables]
    if {[llength $counter_cells] == 0 || [llength $enable_pins] == 0} {
      fail "no phase counter ($phase_counter) or phase gate enable ($phase_gate_enables)"
    }
    set_false_path -setup -from $counter_cells -to $enable_pins
  }
}

# Slew, load and fanout repair on every net. The functional constraints hold test_mode at 0, and
# the timer gives a net behind a constant no transition at its driver, so repair passes such nets
# by: on the top of d82753d the test_mode net into the ten clock muxes stood on one inverter, with
# a slew of 0.93 ns at SS in sign-off, which reads it. test_mode is free during the repair, and
# held at its functional value again after it.
proc repair_design_every_net {} {
  set test_mode [get_ports -quiet test_mode]
  if {[llength $test_mode] > 0} {
    unset_case_analysis $test_mode
  }
  repair_design
  if {[llength $test_mode] > 0} {
    set_case_analysis 0 $test_mode
  }
}

# Slew and load repair on the nets that break a limit, with test_mode free, and on no other net.
# On a routed top, repair_design on every net buffers each net into or over a partition for
# sharper edges as well: on the top of 87fabe9 it put 1,607 buffers into 1,602 nets, the router
# then left 2,939 violations, and setup fell from -149 ps to -260 ps. The other nets are held
# untouched meanwhile. With a margin in percent, the nets within it of the kit's slew limit count
# as breaking it, and repair aims under it by as much; the session keeps that tighter limit.
proc repair_limit_violators {{margin_pct 0}} {
  global kit_max_transition_ps
  set test_mode [get_ports -quiet test_mode]
  if {[llength $test_mode] > 0} {
    unset_case_analysis $test_mode
  }
  if {$margin_pct > 0} {
    set_max_transition [expr {$kit_max_transition_ps * (1 - $margin_pct / 100.0)}] [current_design]
  }
  with_output_to_variable report {report_check_types -max_slew -max_capacitance -violators}
  set violating_nets {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      foreach net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]] {
        dict set violating_nets [get_full_name $net] $net
      }
    }
  }
  puts "repair_limit_violators: [dict size $violating_nets] nets break a slew or load limit"
  if {[dict size $violating_nets] > 0} {
    set held {}
    foreach net [get_nets *] {
      if {![dict exists $violating_nets [get_full_name $net]]} {
        lappend held $net
      }
    }
    set_dont_touch $held
    repair_design
    unset_dont_touch $held
  }
  if {[llength $test_mode] > 0} {
    set_case_analysis 0 $test_mode
  }
}

# The pins that break a slew or load limit, with test_mode free, and the drivers of their nets
proc limit_violator_drivers {} {
  with_output_to_variable report {report_check_types -max_slew -max_capacitance -violators}
  set drivers {}
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    foreach net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]] {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
  }
  return [dict keys $drivers]
}

# The next stronger cell of the same kind and threshold, by the kit's names (BUFx4f, INVx3,
# HB2xp67), or none
proc stronger_cell {master} {
  if {![regexp {^([A-Z0-9]+?)x(\d+)(p\d+)?(f?)(_ASAP7_75t_\w+)$} $master -> kind whole fraction fast tail]} {
    return ""
  }
  set drive [expr {$whole + ($fraction eq "" ? 0 : "0.[string range $fraction 1 end]")}]
  set best ""
  foreach cell [get_lib_cells "*/${kind}x*$tail"] {
    set name [get_name $cell]
    if {![regexp "^${kind}x(\\d+)(p\\d+)?(f?)$tail\$" $name -> w f ff]} {
      continue
    }
    set d [expr {$w + ($f eq "" ? 0 : "0.[string range $f 1 end]")}]
    if {$d > $drive && ($best eq "" || $d < $best_drive)} {
      set best $name
      set best_drive $d
    }
  }
  return $best
}

# Slew and load on routed wires mended by stronger drivers, three rounds at most, with test_mode
# free. A driver with no stronger cell of its kind stays, and the stage's report names it.
proc upsize_limit_drivers {} {
  set test_mode [get_ports -quiet test_mode]
  if {[llength $test_mode] > 0} {
    unset_case_analysis $test_mode
  }
  set resized 0
  for {set round 0} {$round < 3} {incr round} {
    set changed 0
    foreach name [limit_violator_drivers] {
      set inst [get_cells $name]
      set stronger [stronger_cell [get_name [get_lib_cells -of_objects $inst]]]
      if {$stronger ne "" && ![catch {replace_cell $inst $stronger}]} {
        incr changed
      }
    }
    incr resized $changed
    if {$changed == 0} {
      break
    }
  }
  set left [limit_violator_drivers]
  puts "upsize_limit_drivers: $resized drivers made stronger; [llength $left] drivers still break a limit: [join $left]"
  if {[llength $test_mode] > 0} {
    set_case_analysis 0 $test_mode
  }
}

# A buffer at the pin of each partition output whose net still breaks a slew or load limit. The
# partition's own driver can't be made stronger from this level, and the wire to the first load
# breaks the limit: on the top of e865d59, five nets from the outputs of u_bank1 and u_bank5 read
# 0.322 to 0.348 ns of slew at SS in sign-off, against 0.32. The buffer stands beside the pin, where
# legalization puts it on the nearest free site.
proc buffer_partition_outputs {buffer_cell} {
  set test_mode [get_ports -quiet test_mode]
  if {[llength $test_mode] > 0} {
    unset_case_analysis $test_mode
  }
  with_output_to_variable report {report_check_types -max_slew -max_capacitance -violators}
  set nets [dict create]
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      foreach net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]] {
        dict set nets [get_full_name $net] 1
      }
    }
  }
  set block [ord::get_db_block]
  set buffered {}
  foreach net_name [dict keys $nets] {
    set db_net [$block findNet $net_name]
    foreach iterm [$db_net getITerms] {
      if {![$iterm isOutputSignal] || ![[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        fail "partition pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
      }
      set dbu [$block getDbUnitsPerMicron]
      set name pout_[regsub -all {[^A-Za-z0-9]+} $net_name _]
      insert_buffer -buffer_cell $buffer_cell -net [get_nets $net_name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $name -net_name $name
      lappend buffered $net_name
    }
  }
  puts "buffer_partition_outputs: [llength $buffered] partition outputs buffered: [join $buffered]"
  if {[llength $test_mode] > 0} {
    set_case_analysis 0 $test_mode
  }
}

# A hold margin on the paths that a partition launches, for hold repair alone. Sign-off
# reads those paths flat, through the partition's netlist and wires, and there they hold less than
# through the partition's timing view: on the top of e865d59, the paths from u_bank1 and u_bank6
# into the long-haul registers read +0.6 ps at FF in the flow and -4.0 ps in sign-off. A margin of
# 0 takes it off again before the stage reports; a margin set later replaces it.
proc partition_hold_margin {margin} {
  set outputs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin [get_pins -quiet -filter "direction == output" [$inst getName]/*] {
        lappend outputs $pin
      }
    }
  }
  if {[llength $outputs] == 0} {
    return
  }
  set_path_margin -hold -through $outputs $margin
  puts "partition_hold_margin: $margin ps on hold paths through [llength $outputs] partition outputs"
}

# A hold margin on the paths from the input ports that match the patterns, for hold repair alone
# (the level's settings say why). A margin of 0 takes it off again.
proc port_hold_margin {patterns margin} {
  set ports [get_ports -quiet $patterns -filter "direction == input"]
  if {[llength $ports] == 0} {
    fail "no input port matches $patterns"
  }
  set_path_margin -hold -from $ports $margin
  puts "port_hold_margin: $margin ps on hold paths from [llength $ports] input ports"
}

# Hold margins on single endpoints, given as pin and margin pairs, for hold repair alone (the
# level's settings say why). With off set, each margin is taken off again.
proc endpoint_hold_margins {pin_margins {off 0}} {
  foreach {pin_name margin} $pin_margins {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
      fail "hold margin endpoint $pin_name matches [llength $pin] pins"
    }
    set_path_margin -hold -to $pin [expr {$off ? 0 : $margin}]
  }
  puts "endpoint_hold_margins: [expr {[llength $pin_margins] / 2}] endpoints, [expr {$off ? "off" : "on"}]"
}

# Hold margins on single port paths, given as port, pin and margin triples, for hold repair alone.
# With off set, each margin is taken off again.
proc port_endpoint_hold_margins {port_pin_margins {off 0}} {
  foreach {port_name pin_name margin} $port_pin_margins {
    set port [get_ports -quiet $port_name]
    set pin [get_pins -quiet $pin_name]
    if {[llength $port] != 1 || [llength $pin] != 1} {
      fail "hold margin path $port_name to $pin_name matches [llength $port] ports and [llength $pin] pins"
    }
    set_path_margin -hold -from $port -to $pin [expr {$off ? 0 : $margin}]
  }
  puts "port_endpoint_hold_margins: [expr {[llength $port_pin_margins] / 3}] paths, [expr {$off ? "off" : "on"}]"
}

# A buffer at each port that has none after repair. buffer_ports passes by the ports that case
# analysis holds constant, such as the top's scan_phase, which a gate behind test_mode drives; and
# repair may take a port's buffer out, as the tree stage's repair did at the top's mem2_req_ready.
# Setting repair to keep port buffers (set_opt_config -keep_port_buffers) also stands the input
# buffers at their pins, which left the top's tree stage at -373 ps of setup against -58.5 ps.
# An input that meets no cell needs none.
proc buffer_left_ports {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set added {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || $name in $clock_ports} {
      continue
    }
    set cells [lmap iterm [$net getITerms] { $iterm getInst }]
    if {[llength $cells] == 0 || ([llength $cells] == 1
        && [get_property [get_lib_cells -of_objects [get_cells [[lindex $cells 0] getName]]] is_buffer])} {
      continue
    }
    set buffer_name port_[regsub -all {[^A-Za-z0-9]+} $name _]
    if {[$bterm getIoType] eq "INPUT"} {
      insert_buffer -buffer_cell $::port_buffer_cell -net [get_nets [$net getName]] \
        -buffer_name $buffer_name -net_name $buffer_name
    } else {
      insert_buffer -buffer_cell $::port_buffer_cell -load_pins [get_ports $name] \
        -buffer_name $buffer_name -net_name $buffer_name
    }
    lappend added $name
  }
  puts "buffer_left_ports: [llength $added] ports buffered: [join $added]"
}
set port_buffer_cell BUFx2_ASAP7_75t_R
# The partition outputs' buffers drive the long wire that the partition's own driver could not.
set port_buffer_cell_strong BUFx4f_ASAP7_75t_R

# Latency of the clock's rising edge at a pin at one corner, midway between early and late
proc clock_arrival {pin corner} {
  with_output_to_variable report [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
    fail "no clock arrival at [get_full_name $pin] at the $corner corner"
  }
  return [expr {($early + $late) / 2}]
}

proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# Clock arrivals at the register clock pins at one corner; macros are no registers here.
proc register_arrivals {corner} {
  set macro_pins [lmap iterm [macro_clock_pins] {
    string map [list \\ {}] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }]
  # Registers of the core clock only: the top's APB and test-clock registers have clocks of their own.
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[get_full_name $pin] ni $macro_pins} {
      lappend arrivals [clock_arrival $pin $corner]
    }
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc cell_area {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Figures of a stage, one a line, in build/LEVEL/reports/STAGE.txt and in the log, with the
# stage's own figures as name value pairs
proc report_stage {stage {own_figures {}}} {
  global build_dir corners
  set figures $own_figures
  foreach corner $corners {
    lappend figures setup_wns_${corner}_ps [format %.1f [worst_slack -max -scene $corner]]
    lappend figures setup_tns_${corner}_ps [format %.1f [total_negative_slack -max -scene $corner]]
    lappend figures hold_wns_${corner}_ps  [format %.1f [worst_slack -min -scene $corner]]
    lappend figures hold_tns_${corner}_ps  [format %.1f [total_negative_slack -min -scene $corner]]
  }

  # The tree: mean latency and spread of the registers, and how much earlier each macro clock
  # pin sees the edge than the registers' mean
  foreach corner $corners {
    set arrivals [register_arrivals $corner]
    set latency [mean $arrivals]
    lappend figures latency_${corner}_ps [format %.1f $latency]
    lappend figures skew_${corner}_ps [format %.1f [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
    set offsets [lmap iterm [macro_clock_pins] {
      expr {$latency - [clock_arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $corner]}
    }]
    lappend figures macro_offset_${corner}_ps \
      [format "%.1f to %.1f" [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }

  # Cells by kind: hold buffers are named hold<N> by hold repair; fill and taps stay out.
  set logic_cells 0
  set logic_area 0.0
  set hold_cells 0
  set hold_area 0.0
  set slvt_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr logic_cells
    set logic_area [expr {$logic_area + [cell_area $master]}]
    if {[regexp {(^|[./])hold[0-9]+$} [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + [cell_area $master]}]
    }
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt_cells
    }
  }
  lappend figures logic_cells $logic_cells
  lappend figures logic_area_um2 [format %.1f $logic_area]
  lappend figures hold_buffers $hold_cells
  lappend figures hold_buffer_area_pct [format %.2f [expr {100 * $hold_area / $logic_area}]]
  lappend figures slvt_share_pct [format %.2f [expr {100.0 * $slvt_cells / $logic_cells}]]

  file mkdir $build_dir/reports
  set channel [open $build_dir/reports/$stage.txt w]
  foreach {name value} $figures {
    puts $channel [format "%-24s %s" $name $value]
  }
  close $channel
  puts [exec cat $build_dir/reports/$stage.txt]
}

# Worst paths of both kinds at both corners, for the record of a run
proc report_paths {stage} {
  global build_dir corners
  foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
      -fields {fanout cap slew} -digits 1 > $build_dir/reports/${stage}_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
      -fields {fanout cap slew} -digits 1 > $build_dir/reports/${stage}_hold_$corner.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/${stage}_limits.rpt
}
