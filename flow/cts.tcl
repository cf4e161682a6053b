# Clock tree: a balanced tree for the registers, a branch one level shorter for the macros, then
# repair at both corners and legalization.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

read_corners
read_db $build_dir/6_place_detail.odb
read_constraints
set_layout_rules
time_scan_paths

# A buffer at every port, so that the level above sees one cell's pin load and drive on each
# one, whatever the logic behind it.
buffer_ports

# The clock routes on M5; its estimate uses M5's resistance, not the platform's mean of all layers.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# A level whose macros take the clock a buffer ahead of its registers, the bank, says so in its
# settings. Elsewhere the macros are partitions: they stay on their clock nets, and the tree
# balances their clock pins with the insertion delays in their timing views.
set macro_branch [expr {[info exists macro_clock_branch] && $macro_clock_branch}]

if {$macro_branch} {
  # The macros leave the clock net while the tree is built. Left on it, each gets a leaf buffer of
  # its own, balanced with the registers: on this bank that clocked them within 5 ps of the registers,
  # and hold missed by 1,333 ps in all at the fast corner before repair, against 91 ps with the
  # macro branch below.
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm clk] getNet]
  set macro_pins [macro_clock_pins]
  foreach pin $macro_pins {
    if {[$pin getNet] ne $clock_net} {
      fail "[[$pin getInst] getName]/[[$pin getMTerm] getName] is not on the clock net"
    }
    $pin disconnect
  }
}

# Register tree of BUFx12-class buffers in LVT. A skew limit keeps the builder from spending skew
# on timing; sign-off holds the port registers within 5% of the period (47 ps) of the mean.
set tree_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx12f_ASAP7_75t_L -max_skew 25

if {$macro_branch} {
  # The tree's buffers by level: a leaf drives register clock pins, its driver is a branch, and the
  # branch's driver is a trunk.
  proc driver_of {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
    fail "clock net [$net getName] has no driver"
  }

  proc output_net {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
    fail "clock buffer [$inst getName] has no output"
  }

  proc leaf_buffers {net} {
    set leaves {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set drives_registers 0
      foreach load [[output_net $inst] getITerms] {
        if {![$load isOutputSignal] && [[[$load getInst] getMaster] isSequential]} {
          set drives_registers 1
        }
      }
      if {$drives_registers} {
        lappend leaves $inst
      } else {
        lappend leaves {*}[leaf_buffers [output_net $inst]]
      }
    }
    return $leaves
  }

  proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
  }

  proc distance {iterm inst} {
    lassign [pin_xy $iterm] x y
    set box [$inst getBBox]
    return [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
  }

  # The macro branch mirrors the registers' tree one level shorter. Each macro belongs to the trunk
  # buffer (two levels above the leaves) that serves the registers nearest to its clock pin. Beside
  # each such trunk buffer, on the root net, stands a macro trunk buffer at the centre of its macros'
  # clock pins, and it drives one buffer at each macro's clock pin. A macro then sees the edge about
  # when the leaf buffers do, one leaf buffer before the registers around it, which meets most of
  # the 50 ps of hold at every macro input. The register tree's own nets carry none of this: a
  # macro clock pin takes 25 fF, as much as a leaf's registers.
  set leaves [leaf_buffers $clock_net]
  set pins_of {}
  foreach pin $macro_pins {
    dict lappend pins_of [$pin getInst] $pin
  }
  set macros_of_trunk {}
  dict for {macro pins} $pins_of {
    set nearest [lindex $leaves 0]
    foreach leaf $leaves {
      if {[distance [lindex $pins 0] $leaf] < [distance [lindex $pins 0] $nearest]} {
        set nearest $leaf
      }
    }
    set branch [driver_of [[$nearest findITerm A] getNet]]
    dict lappend macros_of_trunk [driver_of [[$branch findITerm A] getNet]] $macro
  }

  proc sta_pins {macro pins} {
    return [lmap pin $pins {get_pins "[$macro getName]/[[$pin getMTerm] getName]"}]
  }

  set macro_buffers {}
  set trunk_count 0
  dict for {trunk macros} $macros_of_trunk {
    set load_pins {}
    set xs {}
    set ys {}
    foreach macro $macros {
      set pins [dict get $pins_of $macro]
      foreach pin $pins {
        $pin connect [[$trunk findITerm A] getNet]
      }
      lappend load_pins {*}[sta_pins $macro $pins]
      lassign [pin_xy [lindex $pins 0]] x y
      lappend xs $x
      lappend ys $y
    }
    set centre [list [to_microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
                     [to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
    set name macro_clock_trunk_$trunk_count
    lappend macro_buffers [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $load_pins \
      -location $centre -buffer_name $name -net_name $name]
    incr trunk_count

    # Each macro's own buffer stands 2 um off its pin edge, outside its halo.
    foreach macro $macros {
      set pins [dict get $pins_of $macro]
      lassign [pin_xy [lindex $pins 0]] x y
      set box [$macro getBBox]
      if {$x - [$box xMin] < [$box xMax] - $x} {
        set x [expr {[$box xMin] - [microns 2.0]}]
      } else {
        set x [expr {[$box xMax] + [microns 2.0]}]
      }
      set name [regsub -all {[^A-Za-z0-9]+} [$macro getName] _]_clock
      lappend macro_buffers [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [sta_pins $macro $pins] \
        -location [list [to_microns $x] [to_microns $y]] -buffer_name $name -net_name $name]
    }
  }
  # Repair must not resize or remove them.
  set_dont_touch $macro_buffers
}

# Port budgets follow the tree from here on.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
time_scan_paths
estimate_parasitics -placement

report_stage 7_cts_tree

# Repair: slew and load first, scan_en's tree among them, then setup at the slow corner, then hold
# at both. The hold margin of 10 ps covers the 4 to 6 ps by which flat timing of the top reads hold
# inside a partition worse than the partition's own timing; a level's settings may set another.
repair_design_every_net
repair_timing -setup
# A level may let hold repair use the kit's delay cells (its settings say why).
if {[info exists hold_delay_cells]} {
  unset_dont_use $hold_delay_cells
}
# Paths that a partition launches get a further margin, which comes off again after the repair
# (the level's settings say why). Their hold cells then stand before routing: added by the ECO on
# the routed top, 24 of them went into the spine, and the router left 243 violations there.
if {[info exists partition_hold_margin_ps]} {
  partition_hold_margin $partition_hold_margin_ps
}
repair_timing -hold -hold_margin [expr {[info exists hold_margin_ps] ? $hold_margin_ps : 10}]
if {[info exists partition_hold_margin_ps]} {
  partition_hold_margin 0
}
buffer_left_ports
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 7_cts
report_paths 7_cts
check_supplies
write_stage 7_cts
