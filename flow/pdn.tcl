# Power grid: rails along the rows, straps from the level's settings, pins on the top strap layer,
# and every macro's supply pins joined to the straps that cross it.

source [file dirname [info script]]/common.tcl

read_stage 1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# A level with a grid of its own describes it in its own pdn.tcl.
if {[file exists $flow_dir/$level/pdn.tcl]} {
  source $flow_dir/$level/pdn.tcl
} else {
  define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
  add_pdn_stripe -grid core -layer $pdn_rail_layer -width $pdn_rail_width -followpins
  # A level may lay a second rail over the first. Its cuts then land on a rail end-cap, where
  # the router's own cuts onto cell pins keep their corner spacing (V1.S.3).
  set rail_layers [list $pdn_rail_layer]
  if {[info exists pdn_rail_cap_layer]} {
    add_pdn_stripe -grid core -layer $pdn_rail_cap_layer -width $pdn_rail_width -followpins
    lappend rail_layers $pdn_rail_cap_layer
  }
  foreach strap $pdn_straps {
    lassign $strap layer width spacing pitch offset first_net
    set order [expr {$first_net eq "" ? {} : [list -starts_with $first_net]}]
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset {*}$order
  }

  # Via arrays that the kit's rules need spaced wider than pdngen's default
  set cut_pitch(M6-M7) {0.34 0.08}
  set cut_pitch(M8-M9) 0.114

  proc connect_layers {grid lower upper} {
    global cut_pitch
    if {[info exists cut_pitch($lower-$upper)]} {
      add_pdn_connect -grid $grid -layers [list $lower $upper] -cut_pitch $cut_pitch($lower-$upper)
    } else {
      add_pdn_connect -grid $grid -layers [list $lower $upper]
    }
  }

  set lower [lindex $rail_layers 0]
  foreach upper [lrange $rail_layers 1 end] {
    connect_layers core $lower $upper
    set lower $upper
  }
  # Two strap sets on one layer share their connections.
  foreach strap $pdn_straps {
    set upper [lindex $strap 0]
    if {$upper ne $lower} {
      connect_layers core $lower $upper
    }
    set lower $upper
  }

  # Macros: their M4 supply pins meet the first strap layer above them, one row of cuts to each
  # pin (legal_landings says why).
  define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $macro_halo
  add_pdn_connect -grid macros -layers [list M4 [lindex $pdn_straps 0 0]] -max_rows 1
}

# The kit's rules forbid M4 whose height is an even multiple of its minimum width (M4.W.3). The
# macros' M4 supply pins are 0.096 um tall, and the grid builder widens each via's M4 enclosure to
# the pin's height. Each generated via with such an M4 landing loses that widening: its M4 then
# has the cut's height, the minimum width, and stays inside the pin.
proc legal_landings {} {
  set block [ord::get_db_block]
  set m4 [[ord::get_db_tech] findLayer M4]
  set min_width [$m4 getMinWidth]
  set fixed 0
  foreach via [$block getVias] {
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] ne $m4} {
        continue
      }
      set height [expr {[$box yMax] - [$box yMin]}]
      if {$height % (2 * $min_width) != 0} {
        continue
      }
      if {![$via hasParams] || [[$via getViaParams] getBottomLayer] ne $m4} {
        fail "via [$via getName] has an M4 landing [to_microns $height] um tall that the grid can't change"
      }
      set params [$via getViaParams]
      $params setYBottomEnclosure 0
      $via setViaParams $params
      incr fixed
      break
    }
  }
  puts "pdn: $fixed vias with even-multiple M4 landings cut to the minimum height"
}

# A level whose grid drops V1 arrays onto M1 rails alone gives the end cuts of each array an M2
# end-cap of at least the length that its settings give (they say why). Each array loses end
# cuts, one pitch at a time, and its enclosures grow by half a pitch a side, so that its M1 and M2
# landings keep their extent and the router meets the same shapes as before.
proc v1_end_caps {end_cap} {
  set m1 [[ord::get_db_tech] findLayer M1]
  set m2 [[ord::get_db_tech] findLayer M2]
  set end_cap_dbu [microns $end_cap]
  set trimmed 0
  foreach via [[ord::get_db_block] getVias] {
    if {![$via hasParams]} {
      continue
    }
    set params [$via getViaParams]
    if {[$params getBottomLayer] ne $m1 || [$params getTopLayer] ne $m2} {
      continue
    }
    set half_pitch [expr {([$params getXCutSize] + [$params getXCutSpacing]) / 2}]
    set cuts [$params getNumCutCols]
    set top_enclosure [$params getXTopEnclosure]
    set bottom_enclosure [$params getXBottomEnclosure]
    while {$top_enclosure < $end_cap_dbu && $cuts > 1} {
      incr cuts -1
      incr top_enclosure $half_pitch
      incr bottom_enclosure $half_pitch
    }
    if {$top_enclosure < $end_cap_dbu} {
      fail "V1 array [$via getName] keeps a single cut, with an M2 end-cap of $top_enclosure dbu"
    }
    if {$cuts != [$params getNumCutCols]} {
      puts "pdn: V1 array [$via getName] cut from [$params getNumCutCols] to $cuts cuts, M2 end-cap [expr {double($top_enclosure) / [[ord::get_db_block] getDbUnitsPerMicron]}] um"
      $params setNumCutCols $cuts
      $params setXTopEnclosure $top_enclosure
      $params setXBottomEnclosure $bottom_enclosure
      $via setViaParams $params
      incr trimmed
    }
  }
  puts "pdn: $trimmed V1 arrays given M2 end-caps of at least $end_cap um"
}

pdngen
legal_landings
if {[info exists pdn_v1_end_cap]} {
  v1_end_caps $pdn_v1_end_cap
}

check_supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
write_stage 2_pdn
