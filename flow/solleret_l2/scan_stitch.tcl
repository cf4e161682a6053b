# Top chains: chain i runs from scan_in[i] through segment i mod 4 of bank i div 4, then through
# piece i of the top's own flops, to scan_out[i]. Every chain passes from its bank's shift phase
# to sclk0, the same phase or an earlier one.
# The top's flops are cut into four columns of equal count from west to east, one a column of
# partitions. A column's southern half makes the pieces of its south bank, the northern half those
# of its north bank, each half cut again by x into one piece a segment. Each piece runs south
# down its west half and back north up its east half, as the generic chains do, and then to its
# chain's end flop by the scan output.

proc bank {index} {
  set inst [[ord::get_db_block] findInst "u_bank$index"]
  if {$inst eq "NULL"} {
    fail "no partition u_bank$index"
  }
  return $inst
}

proc by_y {flops} {
  set keyed {}
  foreach flop $flops {
    lappend keyed [list [center_y $flop] $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

# The scan outputs stand far out on the north edge, and in function they are timed with the
# ports' budget. Each chain therefore ends on a flop of its own near its output, taken from the
# whole top before the pieces are cut: the APB and control flops along the north edge. With each
# piece ending on its flop nearest its output, chains of the south row ended 300 um from their
# outputs and missed the budget by up to 337 ps. A chain must not end on a synchronizer's first
# stage, whose output is the crossing's metastable node.
proc port_centre {port_name} {
  set port [[ord::get_db_block] findBTerm $port_name]
  if {$port eq "NULL"} {
    fail "no port $port_name"
  }
  set box [$port getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_flop {flops port_name} {
  lassign [port_centre $port_name] port_x port_y
  set nearest -1
  set nearest_distance {}
  set index 0
  foreach flop $flops {
    set distance [expr {abs([center_x $flop] - $port_x) + abs([center_y $flop] - $port_y)}]
    if {![string match *first_stage* [$flop getName]] && ($nearest < 0 || $distance < $nearest_distance)} {
      set nearest $index
      set nearest_distance $distance
    }
    incr index
  }
  if {$nearest < 0} {
    fail "no flop can end the chain at $port_name"
  }
  return $nearest
}

# The net on a partition pin, made if the pin has none
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[regsub -all {[\[\]]} $pin _]"]
    $iterm connect $net
  }
  return $net
}

# Chain ends first, one a scan output in chain order
set chain_ends {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set nearest [nearest_flop $flops "scan_out\[$chain\]"]
  lappend chain_ends [lindex $flops $nearest]
  set flops [lreplace $flops $nearest $nearest]
}

set columns [split_even [by_x $flops] $partition_columns]
for {set column 0} {$column < $partition_columns} {incr column} {
  lassign [split_even [by_y [lindex $columns $column]] $partition_rows] south north
  set halves($column) $south
  set halves([expr {$column + $partition_columns}]) $north
}

set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# Scan chains of $top: chain, scan input, bank segment, top flops in shift order, scan output."
puts $chain_file "# Each top flop is an SDFH, which shifts its data inverted."
set tied_nets {}
set lengths {}
for {set index 0} {$index < $partition_columns * $partition_rows} {incr index} {
  set partition [bank $index]
  set strips [split_even [by_x $halves($index)] $bank_scan_segments]
  for {set segment 0} {$segment < $bank_scan_segments} {incr segment} {
    set chain [expr {$index * $bank_scan_segments + $segment}]

    # Into the partition's segment
    set segment_in [$partition findITerm "scan_in\[$segment\]"]
    set tied [$segment_in getNet]
    if {$tied ne "NULL"} {
      $segment_in disconnect
      lappend tied_nets $tied
    }
    $segment_in connect [port_net "scan_in\[$chain\]"]

    # Out of the segment, through the top's piece
    lassign [split_even [lindex $strips $segment] 2] west east
    set order [concat [snake $west 1] [snake $east 0] [list [lindex $chain_ends $chain]]]
    set previous [pin_net $partition "scan_out\[$segment\]"]
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [output_net $flop]
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    remove_dead_drivers $tied
    $scan_out connect $previous

    set names {}
    foreach flop $order {
      lappend names [$flop getName]
    }
    puts $chain_file "$chain scan_in\[$chain\] [$partition getName]/scan_in\[$segment\]..scan_out\[$segment\] [llength $order] [join $names { }] scan_out\[$chain\]"
    lappend lengths [llength $order]
  }
}
close $chain_file
foreach tied [lsort -unique $tied_nets] {
  remove_dead_drivers $tied
}
puts "scan: $scan_chains chains, each a bank segment and a top piece of [join $lengths {, }] flops"
if {[llength $lengths] != $scan_chains} {
  fail "[llength $lengths] chains stitched, $scan_chains wanted"
}
