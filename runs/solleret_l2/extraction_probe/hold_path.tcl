# Extraction probe, step 2: the hold path into one register at FF, in function, with one corner
# loaded and the SPEF given. Runs in openroad. Environment: PROBE_LIBS (a file that lists the FF
# Liberty files, one a line), PROBE_ODB, PROBE_SPEF, PROBE_SDC, PROBE_ENDPOINT (a D pin).
set channel [open $env(PROBE_LIBS)]
foreach lib [split [string trim [read $channel]] \n] {
  read_liberty $lib
}
close $channel
read_db $env(PROBE_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $env(PROBE_SPEF)] 1]
read_spef $env(PROBE_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $env(PROBE_SDC)
report_checks -path_delay min -to [get_pins $env(PROBE_ENDPOINT)] -format full_clock_expanded \
  -fields {slew cap input_pins} -digits 4
