# Flat timing of a level in one mode at one corner: its routed netlist with each partition linked
# in from its own netlist, and each level's extracted parasitics. Limit: setup and hold slack of
# at least 0 ps in every mode at SS and FF, 'Solleret-L2 requirements', targets.
# Runs in sta, and in laypnr. Stock openroad's link_design flattens the partitions into its
# database, so read_spef -path finds no instance there. checks/flat_timing.mk sets the environment.

source [file join [file dirname [info script]] common.tcl]

set slack_limit_ps 0.0
# Drivers without parasitics after every SPEF is read. Each one is listed; a few are expected
# where a constant has no wire to extract. A driver that loads nothing, such as a full adder's
# unused carry in each of the eight banks, times no path and is listed apart, not counted.
set unannotated_limit 20
set report_path_count 20

proc env_or {name default} {
  global env
  if {[info exists env($name)] && [string trim $env($name)] ne ""} {
    return $env($name)
  }
  return $default
}

# Output of a command kept in a string, so that its warnings can be read. Returns
# {failed result text}.
proc captured {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  return [list $failed $result $text]
}

proc readable_file {path what} {
  if {![file isfile $path] || ![file readable $path]} {
    cannot_run "no $what $path"
  }
  if {[file size $path] == 0} {
    cannot_run "$what $path is empty"
  }
}

set level      [required_env FLAT_LEVEL]
set mode       [required_env FLAT_MODE]
set corner     [required_env FLAT_CORNER]
set build_root [env_or FLAT_BUILD_ROOT [file join $project_dir build]]
set report_dir [env_or FLAT_REPORT_DIR [file join $project_dir build flat]]
set partitions [env_or FLAT_PARTITIONS ""]
set sdc_file   [env_or FLAT_SDC [file join $project_dir constraints $level $mode.sdc]]
set figure     ${level}_flat_${mode}_${corner}

if {$mode ni {func shift capture}} {
  cannot_run "mode $mode is none of func, shift, capture"
}
if {$corner ni {ss ff}} {
  cannot_run "corner $corner is neither ss nor ff"
}

# Routed netlist and parasitics of a level. The netlist is the one that the views of the routed
# layout hold, unless FLAT_NETLIST_LEVEL names another; one older than the SPEF belongs to an
# earlier route.
proc level_netlist {level} {
  global build_root
  return [env_or FLAT_NETLIST_$level [file join $build_root $level views $level.v]]
}

proc level_spef {level} {
  global build_root
  return [file join $build_root $level final.spef]
}

proc check_level_files {level} {
  set netlist [level_netlist $level]
  set spef [level_spef $level]
  if {![file exists $netlist]} {
    cannot_run "no routed netlist of $level $netlist: make $level-views writes it from the routed layout"
  }
  readable_file $netlist "routed netlist of $level"
  readable_file $spef "SPEF of $level"
  if {[file mtime $netlist] < [file mtime $spef]} {
    cannot_run "the netlist $netlist is older than $spef: the views of the last route were not written"
  }
}

# Lines of a file that match a pattern. grep exits 1 when it counts none.
proc line_count {pattern path} {
  catch {exec grep -c $pattern $path} output
  if {![regexp {^(\d+)} $output -> count]} {
    cannot_run "could not count lines of $path: $output"
  }
  return $count
}

# A SPEF cut short still reads without an error, so each net's section must close.
proc spef_net_count {spef} {
  set nets [line_count {^\*D_NET} $spef]
  set ends [line_count {^\*END} $spef]
  if {$nets == 0} {
    cannot_run "$spef holds no net"
  }
  if {$nets != $ends} {
    cannot_run "$spef opens $nets nets and closes $ends: it is cut short"
  }
  return $nets
}

# Text of a mode's constraints and of the files in its folder that they source
proc constraint_text {sdc} {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  foreach {match name} [regexp -all -inline {source \[file join \[file dirname \[info script\]\] (\S+)\]} $text] {
    set sourced [file join [file dirname $sdc] $name]
    if {[file readable $sourced]} {
      set channel [open $sourced]
      append text \n [read $channel]
      close $channel
    }
  }
  return $text
}

# Derates that a partition's constraints set on library cells, such as its macros, which have a
# typical view only. A library cell's derate holds wherever the cell stands, so the level above
# sets it again from the partition's own lines: each set_timing_derate on a variable, and the
# get_lib_cells that fills the variable.
proc partition_cell_derates {partition mode} {
  global project_dir
  set sdc [file join $project_dir constraints $partition $mode.sdc]
  readable_file $sdc "constraints of $partition in mode $mode"
  set commands {}
  foreach line [split [constraint_text $sdc] \n] {
    if {[regexp {^\s*set_timing_derate\s.*\$(\w+)\s*$} $line -> variable]} {
      lappend commands $line
      dict set variables $variable 1
    }
  }
  if {[llength $commands] == 0} {
    return {}
  }
  set definitions {}
  foreach variable [dict keys $variables] {
    set definition [regexp -line -inline "^\\s*set $variable \\\[get_lib_cells .*\\\]\\s*\$" [constraint_text $sdc]]
    if {[llength $definition] != 1} {
      cannot_run "$sdc derates \$$variable, which no get_lib_cells line sets"
    }
    lappend definitions [lindex $definition 0]
  }
  return [concat $definitions $commands]
}

proc unannotated_drivers {} {
  lassign [captured {report_parasitic_annotation -report_unannotated}] failed result text
  if {$failed || ![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    cannot_run "no parasitic annotation report: $result"
  }
  return [list $unannotated $partial $text]
}

# Load pins of the net that a driver pin drives; a pin that can't be found counts as loaded.
proc driver_loads {pin_name} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
  if {[llength $pin] != 1} {
    return 1
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] != 1} {
    return 0
  }
  return [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
}

proc read_level_spef {spef path} {
  if {$path eq ""} {
    lassign [captured [list read_spef $spef]] failed result text
  } else {
    lassign [captured [list read_spef -path $path $spef]] failed result text
  }
  if {$failed || $result ne "1"} {
    cannot_run "SPEF $spef[expr {$path eq "" ? "" : " under $path"}]: $result $text"
  }
  set unmatched [regexp -all -line -inline {^Warning \d+: .*not found.*$} $text]
  if {[llength $unmatched] > 0} {
    report_faults $unmatched
    cannot_run "SPEF $spef names [llength $unmatched] objects that the netlist lacks"
  }
}

# Worst path of one kind: {slack startpoint endpoint}
proc worst_path {delay_type} {
  set ends [find_timing_paths -path_delay $delay_type -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return {}
  }
  set worst [lindex $ends 0]
  return [list [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
            [get_full_name [get_property $worst endpoint]]]
}

# A Tcl error anywhere below, such as a crash of a timer command, is a run that could not finish.
if {[catch {

  # Inputs
  foreach name [list $level {*}$partitions] {
    check_level_files $name
  }
  readable_file $sdc_file "constraints of mode $mode"
  set liberty_files [required_env FLAT_LIBERTY]
  foreach lib $liberty_files {
    readable_file $lib "Liberty"
  }
  set spef_nets [dict create]
  foreach name [list $level {*}$partitions] {
    dict set spef_nets $name [spef_net_count [level_spef $name]]
  }

  # Cells of the corner, and the macros' single timing view
  foreach lib $liberty_files {
    lassign [captured [list read_liberty $lib]] failed result text
    if {$failed} {
      cannot_run "Liberty $lib: $result"
    }
  }
  note "$level at $corner: [llength $liberty_files] Liberty files"

  # Netlists, each partition's own module linked in place of its instances
  foreach name [list $level {*}$partitions] {
    lassign [captured [list read_verilog [level_netlist $name]]] failed result text
    if {$failed} {
      cannot_run "netlist [level_netlist $name]: $result"
    }
  }
  lassign [captured [list link_design -no_black_boxes $level]] failed result text
  set missing [regexp -all -line -inline {^Warning \d+: .*(?:not found|black box).*$} $text]
  if {$failed || [llength $missing] > 0} {
    report_faults $missing
    cannot_run "the netlists of $level do not link[expr {$failed ? ": $result" : ", [llength $missing] instances have no module or cell"}]"
  }

  # Instances of each partition, each with the partition's own cells below it
  set partition_instances [dict create]
  foreach partition $partitions {
    set instances [lsort [lmap cell [get_cells -quiet -filter "ref_name == $partition" *] { get_full_name $cell }]]
    if {[llength $instances] == 0} {
      cannot_run "$level holds no instance of $partition"
    }
    foreach instance $instances {
      if {![get_property [get_cells $instance] is_hierarchical] || [llength [get_cells -quiet $instance/*]] == 0} {
        cannot_run "$instance is a black box, not the netlist of $partition"
      }
    }
    dict set partition_instances $partition $instances
    note "$partition: [llength $instances] instances, [join $instances {, }]"
  }
  note "$level linked flat: [llength [get_cells -hierarchical -quiet *]] instances"

  # Parasitics. The level's own SPEF goes first: a net read at the top replaces every network
  # read for it before, the partitions' port nets included, while a partition's port nets join the
  # top's networks.
  lassign [unannotated_drivers] unannotated_before partial text
  read_level_spef [level_spef $level] ""
  lassign [unannotated_drivers] unannotated partial text
  note "[level_spef $level]: [dict get $spef_nets $level] nets read, [expr {$unannotated_before - $unannotated}] drivers annotated"
  foreach partition $partitions {
    foreach instance [dict get $partition_instances $partition] {
      set before $unannotated
      read_level_spef [level_spef $partition] $instance
      lassign [unannotated_drivers] unannotated partial text
      note "[level_spef $partition] under $instance: [dict get $spef_nets $partition] nets read, [expr {$before - $unannotated}] more drivers annotated"
    }
  }
  set unloaded {}
  set loaded {}
  foreach line [lsearch -all -inline -not [split [string trim $text] \n] Found*] {
    set pin_name [string trim $line]
    if {[driver_loads $pin_name] == 0} {
      lappend unloaded $pin_name
    } else {
      lappend loaded $pin_name
    }
  }
  note "without parasitics: $unannotated drivers, [llength $unloaded] of them with no load, and $partial drivers with some loads off their network"
  if {[llength $unloaded] > 0} {
    note "drivers with no load, not counted: [lrange $unloaded 0 9][expr {[llength $unloaded] > 10 ? " and [expr {[llength $unloaded] - 10}] more" : ""}]"
  }
  report_faults [lmap pin_name $loaded { string cat "no parasitics at " $pin_name }]
  set unannotated [llength $loaded]
  if {$unannotated > $unannotated_limit || $partial > $unannotated_limit} {
    cannot_run "$unannotated drivers without parasitics and $partial partly without, more than $unannotated_limit"
  }

  # Constraints of the mode on the built tree
  set ::clock_tree_built 1
  lassign [captured [list read_sdc $sdc_file]] failed result text
  set unmatched [regexp -all -line -inline {^Warning \d+: .*(?:not found|does nothing).*$} $text]
  if {$failed || [llength $unmatched] > 0} {
    report_faults $unmatched
    cannot_run "constraints $sdc_file: $result"
  }
  set_propagated_clock [all_clocks]

  # Sign-off's 5% on-chip variation, where the mode's constraints don't set it
  if {[regexp -line {^\s*set_timing_derate\s} [constraint_text $sdc_file]]} {
    note "derates from $sdc_file"
  } else {
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    note "no derate in $sdc_file: 0.95 early and 1.05 late set here"
  }
  foreach partition $partitions {
    foreach command [partition_cell_derates $partition $mode] {
      if {[catch {uplevel #0 $command} message]} {
        cannot_run "$partition's derate '$command': $message"
      }
      note "from the constraints of $partition: [string trim $command]"
    }
  }

  # Worst setup and hold
  file mkdir $report_dir
  set report_file [file join $report_dir ${mode}_$corner.rpt]
  foreach {kind delay_type} {setup max hold min} {
    set worst [worst_path $delay_type]
    if {[llength $worst] == 0} {
      cannot_run "no constrained $kind path in mode $mode"
    }
    lassign $worst slack startpoint endpoint
    measure ${figure}_${kind}_wns_ps [format %.1f $slack] ps [expr {$slack >= $slack_limit_ps}] \
      "[format %.0f $slack_limit_ps] ps"
    note "${figure}_${kind}_wns_ps: $startpoint to $endpoint"
  }
  report_checks -path_delay max -group_path_count $report_path_count -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $report_file
  report_checks -path_delay min -group_path_count $report_path_count -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 >> $report_file
  note "worst paths in $report_file"
} message]} {
  cannot_run "stopped: $message"
}
finish
