# Steps that the ECO stages share: a repair on a routed layout, legalization of what it changed,
# and the router again for the nets of the changed cells.

# The previous stage's files and reports, taken unchanged under the next stage's name
proc take_layout {from to} {
  global build_dir
  foreach suffix {odb def spef} {
    file copy -force $build_dir/$from.$suffix $build_dir/$to.$suffix
  }
  foreach report [glob -nocomplain $build_dir/reports/$from.* $build_dir/reports/${from}_*] {
    file copy -force $report [string map [list /$from /$to] $report]
  }
}

# Each cell's master and place
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $states
}

# Only new and resized cells are legalized: the others are locked in place meanwhile.
proc legalize_changed {cells_before} {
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
}

# Nets on a new, resized or moved cell lose their wires, so that the router routes them again.
# Returns the count of changed cells.
proc unroute_changed {cells_before} {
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
  return $changed_cells
}

# The signal nets that a router report names as sources of its violations
proc named_nets {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set names [dict create]
  foreach {all name} [regexp -all -inline {net:(\S+)} $text] {
    dict set names $name 1
  }
  return [dict keys $names]
}

# Takes the wires off the signal and clock nets among those given; their guides stay. The grid's
# special nets keep theirs.
proc destroy_wires {nets} {
  foreach net $nets {
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} &&
        [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

proc violations_in {report} {
  if {![file exists $report]} {
    fail "the router wrote no report of its violations"
  }
  set channel [open $report]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

# The router as in the routed stage, fill, and the stage's database, DEF and parasitics.
# Returns the router's violations.
proc route_and_write {stage} {
  global build_dir route_layers route_time_limit_s platform
  set report_dir $build_dir/reports
  set bottom_layer [lindex [split $route_layers -] 0]
  set top_layer    [lindex [split $route_layers -] 1]
  set route_options {}
  if {[info exists route_time_limit_s]} {
    lappend route_options -droute_time_limit $route_time_limit_s
  }
  file delete $report_dir/${stage}_drc.rpt
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report_dir/${stage}_drc.rpt -verbose 1 {*}$route_options
  # As in the routed stage, a route that stops with violations goes on from its wires once more.
  if {[violations_in $report_dir/${stage}_drc.rpt] > 0} {
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
      -output_drc $report_dir/${stage}_drc.rpt -verbose 1 {*}$route_options
  }
  # Violations that are left lose the wires of every net that they name, which the router then
  # routes afresh: on the routed top of bbdb198 one short between two nets in the spine stood
  # through seven rounds.
  if {[violations_in $report_dir/${stage}_drc.rpt] > 0} {
    set named [named_nets $report_dir/${stage}_drc.rpt]
    destroy_wires [lmap name $named {[ord::get_db_block] findNet $name}]
    puts "eco: the wires of [llength $named] nets named by router violations routed afresh"
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
      -output_drc $report_dir/${stage}_drc.rpt -verbose 1 {*}$route_options
  }
  # Where violations still stand, every wire goes and the router routes the level again from its
  # guides, as the routed stage did from nothing. On the top of 4415245 the ECO's buffers at the
  # partition pins in the spine left 41 violations after that round, and four more rounds, each
  # rerouting the nets of the cells around the violations (up to 2,505 nets), left 44.
  if {[violations_in $report_dir/${stage}_drc.rpt] > 0} {
    destroy_wires [[ord::get_db_block] getNets]
    puts "eco: every signal and clock wire routed afresh from its guides"
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
      -output_drc $report_dir/${stage}_drc.rpt -verbose 1 {*}$route_options
    if {[violations_in $report_dir/${stage}_drc.rpt] > 0} {
      detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $report_dir/${stage}_drc.rpt -verbose 1 {*}$route_options
    }
  }
  set router_violations [violations_in $report_dir/${stage}_drc.rpt]

  set antenna_violations [check_antennas -report_file $report_dir/antenna.rpt]
  if {$antenna_violations > 0} {
    fail "$antenna_violations nets break the antenna rules, listed in $report_dir/antenna.rpt"
  }

  if {![info exists ::fill_cells]} {
    set ::fill_cells {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
  }
  filler_placement $::fill_cells
  global_connect
  check_placement -verbose
  check_supplies
  write_stage $stage

  set extraction_options {}
  if {$router_violations > 0} {
    puts "eco: $router_violations router violations left; parasitics are extracted over their faults"
    lappend extraction_options -allow_connection_faults
  }
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extraction_options
  write_spef $build_dir/$stage.spef
  read_spef $build_dir/$stage.spef
  return $router_violations
}
