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

# The boxes of a router report's violations, in microns
proc violation_boxes {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set boxes {}
  foreach {all x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend boxes [list $x1 $y1 $x2 $y2]
  }
  if {[llength $boxes] != [regexp -all -line {^violation type:} $text]} {
    fail "[llength $boxes] boxes for [regexp -all -line {^violation type:} $text] violations in $report"
  }
  return $boxes
}

# The signal nets of the standard cells within reach (um) of any of the boxes
proc nets_near {boxes reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grown {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    lappend grown [list [expr {round(($x1 - $reach) * $dbu)}] [expr {round(($y1 - $reach) * $dbu)}] \
      [expr {round(($x2 + $reach) * $dbu)}] [expr {round(($y2 + $reach) * $dbu)}]]
  }
  # The box around them all passes over most cells at one test.
  set all_x1 [tcl::mathfunc::min {*}[lmap box $grown {lindex $box 0}]]
  set all_y1 [tcl::mathfunc::min {*}[lmap box $grown {lindex $box 1}]]
  set all_x2 [tcl::mathfunc::max {*}[lmap box $grown {lindex $box 2}]]
  set all_y2 [tcl::mathfunc::max {*}[lmap box $grown {lindex $box 3}]]
  set names [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell_box [$inst getBBox]
    set cx1 [$cell_box xMin]
    set cy1 [$cell_box yMin]
    set cx2 [$cell_box xMax]
    set cy2 [$cell_box yMax]
    if {$cx1 > $all_x2 || $cx2 < $all_x1 || $cy1 > $all_y2 || $cy2 < $all_y1} {
      continue
    }
    foreach box $grown {
      lassign $box x1 y1 x2 y2
      if {$cx1 <= $x2 && $cx2 >= $x1 && $cy1 <= $y2 && $cy2 >= $y1} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set names [$net getName] 1
          }
        }
        break
      }
    }
  }
  return [dict keys $names]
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
  # through seven rounds. From the second round on, the nets of the cells around each violation
  # lose theirs too, so that the router has room to move: on the top of this flow the ECO's hold
  # cells at the long-haul registers left 243 violations in the spine, and one round 32.
  for {set round 0} {$round < 4} {incr round} {
    if {[violations_in $report_dir/${stage}_drc.rpt] == 0} {
      break
    }
    set named [named_nets $report_dir/${stage}_drc.rpt]
    if {$round > 0} {
      set named [lsort -unique [concat $named \
        [nets_near [violation_boxes $report_dir/${stage}_drc.rpt] [expr {2.0 * $round}]]]]
    }
    foreach name $named {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: round [expr {$round + 1}]: the wires of [llength $named] nets near router violations routed afresh"
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
      -output_drc $report_dir/${stage}_drc.rpt -verbose 1 {*}$route_options
  }
  set router_violations [violations_in $report_dir/${stage}_drc.rpt]

  set antenna_violations [check_antennas -report_file $report_dir/antenna.rpt]
  if {$antenna_violations > 0} {
    fail "$antenna_violations nets break the antenna rules, listed in $report_dir/antenna.rpt"
  }

  filler_placement {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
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
