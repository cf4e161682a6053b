# Views of the routed partition for the level above. Each session loads one corner and writes
# that corner's timing view; the slow corner's session also writes the abstract and the netlist.

source [file dirname [info script]]/common.tcl

set corner   $env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

# The constraints without their driving cells. write_timing_model would count the driver of the
# clock port into every arc, 25 ps that the level above adds again with its own tree, and that
# would read hold at this partition's pins better than flat timing does.
proc driverless_constraints {} {
  global sdc_file view_dir
  set copy_dir $view_dir/constraints
  file mkdir $copy_dir
  foreach source [glob [file dirname $sdc_file]/*] {
    set channel [open $source]
    set lines [split [read $channel] \n]
    close $channel
    set channel [open $copy_dir/[file tail $source] w]
    puts -nonewline $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
    close $channel
  }
  return $copy_dir/[file tail $sdc_file]
}

foreach lef $env(KIT_LEFS) {
  read_lef $lef
}
foreach lib $env(VIEW_LIBERTY) {
  read_liberty $lib
}
read_db $build_dir/final.odb
set sdc_file [driverless_constraints]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib

# The abstract closes every layer that the partition routes on to the level above, but the supply
# pin layer: there the level above routes between the straps, which stand as drawn, as the supply
# pins. The partition routes nothing else on that layer.
proc write_abstract {path} {
  global pdn_pin_layer route_layers
  set tech [ord::get_db_tech]
  set top_route_layer [lindex [split $route_layers -] 1]
  if {[[$tech findLayer $pdn_pin_layer] getRoutingLevel] <= [[$tech findLayer $top_route_layer] getRoutingLevel]} {
    fail "signals route up to $top_route_layer, so $pdn_pin_layer can't be left open to the level above"
  }
  write_abstract_lef -bloat_occupied_layers $path.closed
  set channel [open $path.closed]
  set lines [split [read $channel] \n]
  close $channel
  set kept {}
  set in_obstruction 0
  set dropping 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set dropping [expr {$layer eq $pdn_pin_layer}]
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set dropping 0
    }
    if {!$dropping} {
      lappend kept $line
    }
  }
  set channel [open $path w]
  puts -nonewline $channel [join $kept \n]
  close $channel
  file delete $path.closed
}

if {$corner eq "ss"} {
  # A level with a supply pin layer is a partition, whose abstract the level above reads. The top
  # has none; its abstract closes every layer, which no level reads.
  if {[info exists pdn_pin_layer]} {
    write_abstract $view_dir/$level.lef
  } else {
    write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
  }
  # Taps and fill are physical only: decaps fill the top first.
  write_verilog -remove_cells [list $tap_master FILLER* DECAP*] $view_dir/$level.v
}
