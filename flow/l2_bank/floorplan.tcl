# Bank floorplan: macros, keep-outs and partition pins.
# North is the pin edge, toward the spine. Requests enter at its west end and the memory link
# leaves at its east end. The macros stand along the south edge: the two back-to-back pairs of
# data macros with the dirty masks between them, so that the pipeline's read-merge-write loop,
# which reads all five and writes all five, sits in the middle of them. The tag ways stand at the
# west end of the north band under the request pins, the miss table at its east end.

proc macros_of {master} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend insts $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $insts]
}

# Places a macro at x, y from the core's corner. y rounds up to the 0.048 um M4 pitch, which
# puts every macro pin on an M4 track.
proc place_fixed {inst x y orientation} {
  global core_margin_x core_margin_y
  set x [expr {$core_margin_x + $x}]
  set y [expr {ceil(($core_margin_y + $y) / 0.048 - 1e-6) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc keep_out {x1 y1 x2 y2} {
  odb::dbBlockage_create [ord::get_db_block] [microns $x1] [microns $y1] [microns $x2] [microns $y2]
}

set data_macros  [macros_of fakeram_256x128]
set dirty_macros [macros_of fakeram_256x64]
set tag_macros   [macros_of fakeram7_64x28]
set mt_macros    [macros_of fakeregfile_32x46]
if {[llength $data_macros] != 4 || [llength $dirty_macros] != 1 || [llength $tag_macros] != 4 || [llength $mt_macros] != 2} {
  fail "the bank needs 4 data, 1 dirty, 4 tag and 2 miss-table macros"
}

# Helpers for the macros' x. An M5 strap that covers only the end of a supply pin gets a via that
# the grid can't make legal (legal_landings in the grid stage). With the M5 pairs under the top's
# M7 pairs, chunks 0 and 1 ended their pins inside a strap, and so did a miss-table half centred
# under its pair. A macro, or a group placed side by side, therefore steps west a site at a time
# until every M5 strap crosses its pins whole or misses them.
proc macro_width {inst} {
  return [to_microns [[$inst getMaster] getWidth]]
}

# West and east ends of a macro's M4 supply pins, from its own x. Every macro here has its supply
# pins symmetric about its centre, so a mirrored one has the same span.
proc supply_pin_span {inst} {
  set low ""
  set high ""
  foreach term [[$inst getMaster] getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        set box_low [to_microns [$box xMin]]
        set box_high [to_microns [$box xMax]]
        if {$low eq "" || $box_low < $low} {
          set low $box_low
        }
        if {$high eq "" || $box_high > $high} {
          set high $box_high
        }
      }
    }
  }
  return [list $low $high]
}

# Centre and width of every M5 strap, from the grid's settings
proc m5_straps {} {
  global pdn_straps core_margin_x core_width
  lassign [lindex $pdn_straps 0] layer width spacing pitch offset
  set straps {}
  for {set x [expr {$core_margin_x + $offset}]} {$x < $core_margin_x + $core_width} {set x [expr {$x + $pitch}]} {
    lappend straps [list $x $width] [list [expr {$x + $width + $spacing}] $width]
  }
  return $straps
}

# macros: instance and offset from the group's x, for each macro of the group
proc clear_of_m5_straps {macros x} {
  global core_margin_x
  set ends {}
  foreach {inst offset} $macros {
    lassign [supply_pin_span $inst] pin_low pin_high
    lappend ends [expr {$offset + $pin_low}] [expr {$offset + $pin_high}]
  }
  while {1} {
    set clipped 0
    foreach strap [m5_straps] {
      lassign $strap centre width
      foreach end $ends {
        if {abs($core_margin_x + $x + $end - $centre) < $width / 2} {
          set clipped 1
        }
      }
    }
    if {!$clipped} {
      return $x
    }
    set x [expr {$x - 0.054}]
  }
}

# South row, from the west: a channel of about 13 um, chunks 0 and 1 back to back (R0 | MY), a
# channel, the dirty masks (R0), a channel, chunks 2 and 3 back to back, and a 12.96 um channel.
# Every channel faces the pins of one macro, but the one west of the dirty masks faces two. The
# two channels beside the dirty masks share the width that is left.
set macro_width    16.72
set edge_channel   12.96
set middle_channel [expr {($core_width - 2 * $edge_channel - 5 * $macro_width) / 2}]
set pair_a_x $edge_channel
set dirty_x  [expr {$pair_a_x + 2 * $macro_width + $middle_channel}]
set pair_b_x [expr {$dirty_x + $macro_width + $middle_channel}]
set pair_a_x [clear_of_m5_straps [list [lindex $data_macros 0] 0 [lindex $data_macros 1] $macro_width] $pair_a_x]
set dirty_x  [clear_of_m5_straps [list [lindex $dirty_macros 0] 0] $dirty_x]
set pair_b_x [clear_of_m5_straps [list [lindex $data_macros 2] 0 [lindex $data_macros 3] $macro_width] $pair_b_x]
place_fixed [lindex $data_macros 0] $pair_a_x 0 R0
place_fixed [lindex $data_macros 1] [expr {$pair_a_x + $macro_width}] 0 MY
place_fixed [lindex $dirty_macros 0] $dirty_x 0 R0
place_fixed [lindex $data_macros 2] $pair_b_x 0 R0
place_fixed [lindex $data_macros 3] [expr {$pair_b_x + $macro_width}] 0 MY

# North band: the tag ways stacked near the west edge, pins east; the two miss-table halves
# stacked near the east edge, pins west; both 4 um below the pin edge. The tag ways stand one row
# apart: stacked at their own height of 6.0 um, each one's lowest pin, 48 nm above its bottom,
# met the M4 obstruction of the way below, and the router left three M4 spacing markers there.
# Each stack is centred under one of the top's M7 pairs, the westmost and the eastmost that it
# fits under. A tag way draws 3.5 mW and a miss-table half 6.3 mW at functional peak, on 88 and
# 102 um2. Flush with the edges, the halves stood 7.5 um east of the last landing and the tag ways
# 4.8 um from the nearest, and their drop was 9.7 and 5.0 mV on the first grid.
proc m7_pair_centres {} {
  global top_m7_first_pair top_m7_pair_pitch die_width
  set centres {}
  for {set x $top_m7_first_pair} {$x < $die_width} {set x [expr {$x + $top_m7_pair_pitch}]} {
    lappend centres $x
  }
  return $centres
}

# Core x that centres a macro of this width under the pair, on the site grid
proc x_under_pair {centre width} {
  global core_margin_x
  return [expr {round(($centre - $width / 2 - $core_margin_x) / 0.054) * 0.054}]
}

set tag_width [macro_width [lindex $tag_macros 0]]
set mt_width  [macro_width [lindex $mt_macros 0]]
set tag_x ""
set mt_x  ""
foreach centre [m7_pair_centres] {
  set x [x_under_pair $centre $tag_width]
  if {$tag_x eq "" && $x >= 0} {
    set tag_x $x
  }
  set x [x_under_pair $centre $mt_width]
  if {$x >= 0 && $x + $mt_width <= $core_width} {
    set mt_x $x
  }
}
if {$tag_x eq "" || $mt_x eq ""} {
  fail "no M7 pair of the top has room for the tag ways or the miss-table halves under it"
}
set tag_x [clear_of_m5_straps [list [lindex $tag_macros 0] 0] $tag_x]
set mt_x  [clear_of_m5_straps [list [lindex $mt_macros 0] 0] $mt_x]

set tag_pitch 6.27
set y [expr {$core_height - 4.08 - 4 * $tag_pitch}]
foreach macro $tag_macros {
  place_fixed $macro $tag_x $y MY
  set y [expr {$y + $tag_pitch}]
}
set y [expr {$core_height - 4.08 - 2 * 16.8}]
foreach macro $mt_macros {
  place_fixed $macro $mt_x $y R0
  set y [expr {$y + 16.8}]
}

# Below the macro tops the channels and the pocket above the dirty masks are reached only from
# the north, but the placement's wire estimate runs straight through the macros. A cell placed
# there, or a buffer that repair puts on such a straight wire, gets a real wire two macro heights
# longer than its estimate: on the first centred floorplan the estimate gave -80 ps of setup
# slack and the global routes -246 ps. So no cell stands lower than 12 um under the macro tops
# until legalization is done; then the keep-outs turn soft, for the hold buffers that the macro
# inputs need after the clock tree. The channels carry the pin wires alone.
proc macro_box {inst} {
  set box [$inst getBBox]
  return [list [to_microns [$box xMin]] [to_microns [$box yMin]] [to_microns [$box xMax]] [to_microns [$box yMax]]]
}
set core_left   $core_margin_x
set core_right  [expr {$core_margin_x + $core_width}]
set core_bottom $core_margin_y
lassign [macro_box [lindex $data_macros 0]] chunk0_left - - data_top
lassign [macro_box [lindex $data_macros 1]] - - chunk1_right
lassign [macro_box [lindex $data_macros 2]] chunk2_left
lassign [macro_box [lindex $data_macros 3]] - - chunk3_right
set channel_top [expr {$data_top - 12.0}]
keep_out $core_left $core_bottom [expr {$chunk0_left - $macro_halo}] $channel_top
keep_out [expr {$chunk1_right + $macro_halo}] $core_bottom [expr {$chunk2_left - $macro_halo}] $channel_top
keep_out [expr {$chunk3_right + $macro_halo}] $core_bottom $core_right $channel_top

# Partition pins, grouped by interface from west to east along the north edge, each bus
# bit-contiguous. Each group gets a stretch of the edge in proportion to its pins.
set pin_groups {
  request  {req_valid req_port req_op req_addr req_data req_mask req_id req_residue req_credit}
  response {rsp_valid rsp_port rsp_id rsp_data rsp_err rsp_credit}
  control  {clk rst_n bank_id flush_start flush_busy inject_arm err_pulse rel_ack test_mode scan_en scan_in scan_out}
  link     {mem_req_valid mem_req_write mem_req_addr mem_req_data mem_req_mask mem_req_tag mem_req_credit}
  fill     {fill_valid fill_data fill_tag fill_last fill_credit}
}

proc ports_in_order {names} {
  set ports {}
  foreach name $names {
    set bits [get_ports -quiet "$name\\\[*\\\]"]
    if {[llength $bits] == 0} {
      set bits [get_ports $name]
    }
    set indexed {}
    foreach bit $bits {
      regexp {\[(\d+)\]$} [get_name $bit] -> index
      if {![info exists index]} {
        set index 0
      }
      lappend indexed [list $index [get_name $bit]]
      unset index
    }
    foreach entry [lsort -integer -index 0 $indexed] {
      lappend ports [lindex $entry 1]
    }
  }
  return $ports
}

set pin_pitch [expr {$pin_pitch_tracks * 0.048}]
set group_gap 2.0
set pin_count 0
foreach {group names} $pin_groups {
  set group_ports($group) [ports_in_order $names]
  incr pin_count [llength $group_ports($group)]
}
set edge_used [expr {$pin_count * $pin_pitch + ([llength $pin_groups] / 2 - 1) * $group_gap}]
set x [expr {$core_margin_x + ($core_width - $edge_used) / 2}]
foreach {group names} $pin_groups {
  set span [expr {[llength $group_ports($group)] * $pin_pitch}]
  set_io_pin_constraint -group -order -pin_names $group_ports($group) \
    -region [format "top:%.3f-%.3f" $x [expr {$x + $span}]]
  set x [expr {$x + $span + $group_gap}]
}
