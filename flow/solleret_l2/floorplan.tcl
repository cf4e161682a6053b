# Top floorplan: the eight bank partitions, the pins in the committed order, and the guides that
# keep the crossbars over the port end and the link stages at their pins.

set block [ord::get_db_block]

# Partitions
# Bank b stands in row b div 4 and column b mod 4, from the south-west corner. Every position
# is a whole number of M5 tracks from the die's origin, so the partition pins stay on track.
proc partitions {} {
  global partition_master
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
      if {![regexp {^u_bank(\d+)$} [$inst getName] -> index]} {
        fail "partition [$inst getName] has no bank index in its name"
      }
      lappend found [list $index $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

set banks [partitions]
if {[llength $banks] != $partition_columns * $partition_rows} {
  fail "[llength $banks] partitions of $partition_master, expected [expr {$partition_columns * $partition_rows}]"
}
foreach bank $banks {
  regexp {(\d+)$} [$bank getName] -> index
  set row    [expr {$index / $partition_columns}]
  set column [expr {$index % $partition_columns}]
  set x [expr {$west_strip + $column * $column_pitch}]
  set y [expr {$south_strip + $row * $row_pitch}]
  set orientation [expr {$row == 0 ? "R0" : "MX"}]
  place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orientation
  $bank setPlacementStatus FIRM
}

# Every signal pin of every partition on a track of its layer
proc check_partition_pins_on_track {banks} {
  set block [ord::get_db_block]
  set off_track {}
  foreach bank $banks {
    foreach iterm [$bank getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
        continue
      }
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer box
        set grid [$block findTrackGrid $layer]
        set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[lsearch -exact -integer [$grid getGridX] $center_x] < 0} {
          lappend off_track "[$bank getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {[llength $off_track] > 0} {
    fail "[llength $off_track] partition pins off track, first: [lrange $off_track 0 9]"
  }
}
check_partition_pins_on_track $banks

proc report_gaps {banks} {
  global die_width die_height max_gap
  set boxes {}
  foreach bank $banks {
    set box [$bank getBBox]
    lappend boxes [list [to_microns [$box xMin]] [to_microns [$box yMin]] [to_microns [$box xMax]] [to_microns [$box yMax]]]
  }
  set xs {0.0}
  set ys {0.0}
  foreach box $boxes {
    lappend xs [lindex $box 0] [lindex $box 2]
    lappend ys [lindex $box 1] [lindex $box 3]
  }
  lappend xs $die_width
  lappend ys $die_height
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  foreach {axis edges} [list x $xs y $ys] {
    set gaps {}
    for {set i 0} {$i + 1 < [llength $edges]} {incr i 2} {
      set gap [expr {[lindex $edges [expr {$i + 1}]] - [lindex $edges $i]}]
      # The first and last gap of each axis are strips to the die's edge; the rest are channels.
      set is_channel [expr {$i > 0 && $i + 2 < [llength $edges]}]
      if {$is_channel && $gap > $max_gap + 1e-6} {
        fail "a channel of $gap um along $axis is wider than $max_gap um"
      }
      lappend gaps [format %.3f $gap]
    }
    puts "floorplan: gaps along $axis [join $gaps {, }] um"
  }
}
report_gaps $banks

# Pins
# The order of each edge, west to east, comes from the committed pin order. Each pin stands on a
# track of its layer: along the south edge the layers alternate, and each layer repeats its own
# pitch of tracks.
proc read_pin_order {path} {
  set channel [open $path]
  set edges [dict create]
  set edge ""
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[regexp {^\[(\w+)\]$} $line -> edge]} {
      dict set edges $edge {}
      continue
    }
    if {$edge eq ""} {
      fail "pin $line stands before any edge in $path"
    }
    dict lappend edges $edge $line
  }
  close $channel
  return $edges
}

# The first track of a layer at or after x, in database units
proc track_at_or_after {layer x} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  foreach track [$grid getGridX] {
    if {$track >= $x} {
      return $track
    }
  }
  fail "no $layer track at or after $x"
}

# Places pins west to east from x = first (database units), pitch um apart.
proc place_edge {pins side layers first pitch} {
  global die_height
  set pitch_dbu [microns $pitch]
  set y [expr {$side eq "south" ? 0.0 : $die_height}]
  # Each layer's first pin on its own track; later pins of that layer follow at whole track pitches.
  set layer_count [llength $layers]
  for {set i 0} {$i < $layer_count} {incr i} {
    set layer [lindex $layers $i]
    set start($layer) [track_at_or_after $layer [expr {$first + $i * $pitch_dbu}]]
  }
  set index 0
  foreach pin $pins {
    set layer [lindex $layers [expr {$index % $layer_count}]]
    set x [expr {$start($layer) + ($index / $layer_count) * $layer_count * $pitch_dbu}]
    place_pin -pin_name $pin -layer $layer -location [list [to_microns $x] $y] -force_to_die_boundary
    incr index
  }
  puts "pins: [llength $pins] on the $side edge, [join $layers { and }], every $pitch um"
}

# place_pin reports each pin that it moves onto the die's edge.
suppress_message PPL 70
set pin_order [read_pin_order $pin_order_file]
set ordered_pins [concat [dict get $pin_order south] [dict get $pin_order north]]
set port_names {}
foreach port [$block getBTerms] {
  lappend port_names [$port getName]
}
if {[lsort $ordered_pins] ne [lsort $port_names]} {
  fail "the pin order and the netlist's ports differ"
}
set south_pins [dict get $pin_order south]
set south_span [expr {([llength $south_pins] - 1) * [microns $south_pin_pitch]}]
place_edge $south_pins south $south_pin_layers [expr {([microns $die_width] - $south_span) / 2}] $south_pin_pitch
set north_pins [dict get $pin_order north]
set centre_index [lsearch -exact $north_pins $north_centre_pin]
set north_first [expr {[microns $die_width] / 2 - $centre_index * [microns $north_pin_pitch]}]
place_edge $north_pins north $north_pin_layers $north_first $north_pin_pitch

# Placement guides
# Each crossbar closes a one-cycle loop from its queue heads through its arbiters to the pops, and
# the request loop runs through the ingress queues, so the crossbars, the port queues and the
# release collection stay together over the port end: the pin-edge strip under the compute ports'
# pins, and the west strip up to the spine. The link stages stand at their own pins: the pin-edge
# strip under the links' pins and the east strip up to the spine. The channels beside u_bank1
# carry the crossbars' buses north, so global placement puts no cell in their lower halves. The
# long-haul registers between the port end and the partitions are left free, so that they settle
# between their ends. The guides and keep-outs hold for global placement only.
proc box_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "no partition $name"
  }
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc guide {name boxes} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  return [odb::dbGroup_create $region $name]
}

proc in_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set core [$block getCoreArea]
lassign [box_of u_bank0] west_x0 south_y0 west_x1 south_y1
lassign [box_of u_bank1] next_x0 - next_x1 -
lassign [box_of u_bank3] - - last_x1 -
lassign [box_of u_bank4] - north_y0 - -
set middle_y  [expr {($south_y0 + $south_y1) / 2}]

# The port end and the link end meet midway between the last compute-port pin and the first link pin.
proc port_end_split {} {
  set last_port_x 0
  set first_link_x ""
  foreach bterm [[ord::get_db_block] getBTerms] {
    set box [$bterm getBBox]
    if {[string match cu* [$bterm getName]]} {
      set last_port_x [expr {max($last_port_x, [$box xMax])}]
    } elseif {[string match mem* [$bterm getName]]} {
      set first_link_x [expr {$first_link_x eq "" ? [$box xMin] : min($first_link_x, [$box xMin])}]
    }
  }
  if {$first_link_x eq "" || $first_link_x <= $last_port_x} {
    fail "the link pins do not follow the compute-port pins"
  }
  return [expr {($last_port_x + $first_link_x) / 2}]
}
set split_x [port_end_split]
lassign [box_of u_bank2] bank2_x0 - - -

set crossbars [guide crossbars [list \
  [list [$core xMin] [$core yMin] $split_x $south_y0] \
  [list [$core xMin] $south_y0 $west_x0 $south_y1]]]
set links [guide links [list \
  [list $split_x [$core yMin] [$core xMax] $south_y0] \
  [list $last_x1 $south_y0 [$core xMax] $north_y0]]]

# Keep-outs over the lower halves of the channels beside u_bank1, for global placement
foreach {channel_x0 channel_x1} [list $west_x1 $next_x0 $next_x1 $bank2_x0] {
  odb::dbBlockage_create $block $channel_x0 $south_y0 $channel_x1 $south_y1
}

set units [dict create \
  $crossbars {u_xbar_req.* u_xbar_rsp.* u_port*.* u_release.*} \
  $links     {u_link*.u_req_queue.* u_link*.fill_pin_* u_link*.u_fill_credit.* u_link*.u_req_credit.*}]
set long_haul {u_xbar_req.haul_* u_xbar_req.credit_return* u_link*.req_haul_* u_link*.bank_fill_*
               u_link*.fill_credit_return*}
# Cells of no listed unit follow their neighbours: the rest of the links, and the unnamed logic
# that synthesis moves across the units' borders into the top module.
set loose_units {u_link*.*}

set loose {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || [in_any $name $long_haul]} {
    continue
  }
  set placed 0
  dict for {group patterns} $units {
    if {[in_any $name $patterns]} {
      $group addInst $inst
      set placed 1
      break
    }
  }
  if {!$placed && ([string first . $name] < 0 || [in_any $name $loose_units])} {
    lappend loose $inst
  }
}

# A loose cell joins the group that holds most of its neighbours, if that is more than those
# in named cells outside every group; loose neighbours do not count. Passes repeat until none
# joins, so chains of loose cells follow their ends.
proc best_group {inst loose_names} {
  upvar $loose_names is_loose
  set outside 0
  set counts [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      set group [$neighbour getGroup]
      if {$group ne "NULL"} {
        dict incr counts $group
      } elseif {![info exists is_loose([$neighbour getName])]} {
        incr outside
      }
    }
  }
  set best "NULL"
  set best_count $outside
  dict for {group count} $counts {
    if {$count > $best_count} {
      set best $group
      set best_count $count
    }
  }
  return $best
}

foreach inst $loose {
  set is_loose([$inst getName]) 1
}
set joined 1
while {$joined > 0} {
  set joined 0
  foreach inst $loose {
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    set group [best_group $inst is_loose]
    if {$group ne "NULL"} {
      $group addInst $inst
      unset is_loose([$inst getName])
      incr joined
    }
  }
}

foreach group [list $crossbars $links] {
  set members [llength [$group getInsts]]
  if {$members == 0} {
    fail "guide [$group getName] holds no cell"
  }
  puts "floorplan: $members cells guided to [$group getName]"
}
