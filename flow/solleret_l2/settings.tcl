# Top level: outline and flow settings. The die is built around the bank partition's outline,
# which is read from the bank's own settings.

set top solleret_l2

# Partition outline
set partition_master l2_bank
set partition_settings [file join [file dirname [file normalize [info script]]] .. l2_bank settings.tcl]
set outline_reader [interp create]
$outline_reader eval [list source $partition_settings]
set partition_width  [$outline_reader eval {set die_width}]
set partition_height [$outline_reader eval {set die_height}]
interp delete $outline_reader

# Two rows of four partitions. The south row stands as drawn and the north row is mirrored about
# x, so that every pin edge faces the spine.
set partition_columns 4
set partition_rows 2
set macro_orientations {R0 MX}

# Channels between partitions, each at most 12 um. A partition's pins stand on its own M5 tracks,
# so every partition's x is a whole number of M5 tracks (0.048 um) from the die's origin. The
# column pitch is therefore the widest that keeps to that grid; the strips along x are whole rows.
set max_gap       12.0
set m5_pitch      0.048
proc on_m5_grid {width} {
  global m5_pitch
  return [expr {int(($width + 1e-9) / $m5_pitch) * $m5_pitch}]
}
set column_pitch  [on_m5_grid [expr {$partition_width + $max_gap}]]
set channel_width [expr {$column_pitch - $partition_width}]
# The pin-edge strip holds the port and link stages, the crossbars and the release collection:
# 176 rows, 47.52 um. With the 44 rows of the first floorplan (11.88 um, the channels' width) the
# top did not route: global routing left 194,847 tracks of overflow at the foot of the channel
# between u_bank0 and u_bank1, where that logic crowded (runs/solleret_l2/route_global_6b42b92.rst).
# At 35.64 um the first global route left 18,082 tracks and detailed routing 10,486 violations;
# at 47.52 um, 3,406 tracks and 1,739 violations (runs/solleret_l2/floorplan_4ec021e.rst).
# The spine holds the long haul: 44 rows, the most under 12 um. The north strip holds only the
# APB, control and test logic: 20 rows.
set south_strip   47.52
set spine_width   11.88
set north_strip   5.4
set row_pitch     [expr {$partition_height + $spine_width}]

# Die 2:1, long edge south. The width that the partitions and channels leave goes half to the
# west strip and half to the east strip, on the M5 grid.
set die_height  [expr {$south_strip + 2 * $partition_height + $spine_width + $north_strip}]
set die_width   [expr {2 * $die_height}]
set west_strip  [on_m5_grid [expr {($die_width - $partition_columns * $partition_width - ($partition_columns - 1) * $channel_width) / 2}]]
set east_strip  [expr {$die_width - $west_strip - $partition_columns * $partition_width - ($partition_columns - 1) * $channel_width}]

# Core: four sites and one row inside the die on each side, so that the rails at the core's
# edge stay inside the die. Along the pin edge the core starts nine rows up: the 3,088 pins stand
# 0.192 um apart, and their wires need a band free of cells to turn toward their buffers. With the
# core one row from the edge, the detailed router left 1,739 violations, 392 of them shorts, and
# 178 of those within 10 um of the pin edge.
set site_width    0.054
set row_height    0.27
set core_margin_x [expr {4 * $site_width}]
set core_margin_y [expr {9 * $row_height}]
set core_width    [expr {$die_width - 2 * $core_margin_x}]
set core_height   [expr {$die_height - $core_margin_y - $row_height}]

# Rows stop one row height short of a partition.
set macro_halo 0.27

# Routing to M7; M8 and M9 carry only power
set route_layers M2-M7
# Global routing hands its routes to the detailed router even where they still overflow; the
# router's markers then count what is left. The top's first pass to GDS runs so.
set route_allow_congestion 1
# Repair on global routes adds no setup buffers at the top: with it, the pin-edge strip of 47.52 um
# grew by 30,000 cells, the overflow from 3,406 tracks to 16,808, and setup got worse (-196 to
# -360 ps); without it, the overflow ended at 13,533. Setup stays open in this pass.
set route_global_setup_repair 0
# Nor does it repair slew, load or wire length on every net of the global routes, only on the
# nets that break a limit: the tree stage has repaired the rest on the placed wires. With repair
# on every net, 21,106 buffers went into 20,391 nets of the top, the second global route
# overflowed by 21,448 tracks against 3,675 on the first, and setup fell from -213 to -659 ps;
# without it, 8,320 tracks and -167 ps (scratch runs on the tree stage of the commit that follows
# runs/solleret_l2/timing_7d557a2.rst).
set route_global_design_repair 0
# That repair aims 15% under the kit's slew limit, so that the nets stay under it after detailed
# routing: repaired at the limit itself, 22 nets of the routed top of bbdb198 ended over it, by
# up to 68 ps. The limit is the kit Liberty's default_max_transition.
set route_global_slew_margin_pct 15
set kit_max_transition_ps 320
# Nor hold, which the ECO stages repair on the extracted wires: hold repair on the global routes
# took the top's hold buffers from 4.50% of cell area to 9.65%, and the final layout to 10.14%,
# over the limit of 10%. Without it the final layout held 5.70% (scratch runs on the tree stage
# of 80e12e9).
set route_global_hold_repair 0
# The detailed router of the top may take up to 45 minutes while its count of violations falls.
set route_time_limit_s 2700
# The routed top gets an ECO for its last setup misses: sizing and threshold swaps on the extracted
# wires, with a margin for sign-off's own extraction and for flat timing (below). On RTL e56f4f0 the routed top
# missed by 20.4 ps on three endpoints; the ECO resized 214 cells and left +4.7 ps, with no
# router violation (scratch run of the ECO stage on that layout).
set eco_repair 1
# The margin is 35 ps: flat timing of the routed top of 2ab1562 read the path from mem5_rsp_valid
# into u_link5's fill credit at -6.7 ps at SS, where the ECO had left every path 20 ps or more.
# Flat timing takes the ports' reference from the mean over the partitions' registers as well,
# 11.7 ps later, and two hold buffers of the port margin stand on that path.
set eco_setup_margin 35
# Sizing weighs area at its default price, 1.2% of area for 1% of period, and on the routed top
# of d82753d it stopped 15 ps short of the margin with 66,398 um2 free (RSZ-9933). Area counts
# for little here, so it is priced at 20%.
set eco_area_per_period 20
# Hold on the paths that the partitions launch is repaired to 8 ps more, at the tree stage, and to
# 8 ps in the ECO. Sign-off reads them flat, through the partition's netlist and wires, and they
# hold less there than through its timing view: on flow e865d59 the paths from u_bank1 and u_bank6
# into the long-haul registers read +0.6 ps at FF in the flow and -4.0 ps in sign-off (on flow
# f482228, +0.2 and -4.5).
set partition_hold_margin_ps 8
# The ECO repairs hold to 4 ps wherever it misses that, as room for sign-off's own extraction.
# The whole run of 7ef6583 missed hold at FF by 0.5 ps at u_release.rel_ack[46], and the flow's
# worst end then held +1.1 ps; twelve ends held under 4 ps. That end was not the flow's worst: the
# flow reads it at +16.3 ps (below), and this margin left it as it was.
set eco_hold_margin_ps 4
# Paths from the compute and memory ports get 4 ps more in the ECO. It times function mode, and
# capture clocks the port registers through the test clock's mux: on the top of 7ef6583
# sign-off read cu3_req_addr[6] at +1.6 ps in function and -2.8 ps in capture at FF, and
# cu0_req_data[22] at +2.4 ps in the flow and -2.2 ps in capture. 34 port paths held under 8 ps.
# The top of ce15d78, repaired to 8 ps in all, read four port paths below 0 in capture at FF in
# its whole run: cu0_req_addr[25] at -8.4 ps (-3.1 ps in function), cu1_req_data[51] at -5.0 ps,
# cu1_req_data[6] at -3.9 ps and cu1_req_op[0] at -3.2 ps. Flow function and sign-off capture
# then differ by 16.4 ps or more on one path. The ports' margin is 17 ps, 21 ps in all, which
# leaves that path about 4 ps in sign-off.
set eco_port_hold_ports {cu* mem*}
set eco_port_hold_margin_ps 17
# Hold ends that sign-off reads far below the flow get a margin of their own in the ECO, on top of
# the 4 ps. The whole run of 6faecb9 read u_release.rel_ack[46] at -0.5 ps at FF in every mode,
# where the flow read +16.3 ps: in sign-off the capture clock reached the register 9.5 ps later,
# and the data 7.8 ps sooner. 16 ps more leaves it about 3 ps in sign-off.
set eco_endpoint_hold_margins {
  {u_release.rel_ack[46]$_DFF_P_/D} 16
}
# The whole run of b14169c read three port paths under 4 ps in capture at FF, where the port
# registers are clocked through the test clock's mux: cu4_req_mask[0] at -0.2 ps (+2.2 ps in
# function), cu2_req_addr[31] at +3.3 ps and cu4_req_op[1] at +3.6 ps. Each takes 12 ps in the
# ECO, 8 ps more than the other port paths. The margin names the port and the register, since a
# margin from a port alone would rank above one on the register alone. The whole run of 4b7384f
# read two more in capture at SS: cu4_req_data[53] at -5.9 ps and cu3_req_op[3] at +5.6 ps, where
# the flow reads +14.2 and +16.5 ps. Sign-off's extraction gives their wires about a fifth less
# capacitance (15.9 fF against 20.1 fF after cu4_req_data[53]'s buffer), so the data arrive
# sooner. Their margins at FF, 27 and 19 ps, add about 13 and 6 ps at SS.
# The three margins of 12 ps now lie under the ports' margin of 17 ps and are dropped, since a
# margin on a path ranks above the ports' margin and would lower theirs.
set eco_port_endpoint_hold_margins {
  {cu4_req_data[53]} {u_port4.pin_data[53]$_DFF_P_/D} 27
  {cu3_req_op[3]}    {u_port3.pin_op[3]$_DFF_P_/D}    19
}
# Hold in the test modes gets an ECO of its own ahead of that one (flow/eco_test.tcl says why).
set eco_test_hold 1
# Setup in capture gets an ECO of its own after that one (flow/eco_capture.tcl says why), to 20 ps,
# the functional ECO's room for sign-off's own extraction.
set eco_capture_setup 1
set eco_capture_setup_margin_ps 20
# Of the top's inputs it repairs the paths from the APB and scan inputs. Their hold in shift counts
# from the phase clocks' mean arrival; for phases 1 to 3, which clock only partitions, from the
# first partition's clock pin (the shift constraints say why). Left out, as in flow d82753d, the
# scan inputs missed hold in shift at sign-off by 108 ps and the APB inputs in capture by 2.8 ps;
# no compute or link input missed there. Taken in, as in flow 1136bc6, the compute and link
# inputs got hold buffers that cost function setup: mem0_req_ready into a clock gate of u_link0
# kept +10.0 ps in the flow through two of them, and -6.2 ps in flat timing.
set eco_test_hold_inputs {apb_* scan_in*}
# It prices the clock's late edge at 1.09 in place of the constraints' 1.05. Sign-off's
# extraction reads long clock branches slower than the flow's: on the shift path from the APB
# domain's u_rst.u_core_to_apb_sync into u_link4 of flow d82753d, the capture branch arrived
# 15.6 ps later at FF in sign-off, the launch branch 3.7 ps, and hold read -10.8 ps there against
# +1.1 ps in the flow. At 1.09 the flow reads that path at -13.8 ps, and 89 ends of the shift
# mode under 0 at FF (scratch timing of that layout, shift constraints). A flat margin of 12 ps
# instead padded 1,389 ends, among them the test clock gates' enables, and func setup fell to
# -149 ps on u_testclk.u_gate0 (flow 87fabe9).
set eco_test_clock_late_derate 1.09

# The phase counter and the scan_phase register stay on the test clock's tree, which balances them
# with the registers behind the phase gates. Sign-off counts all three as port registers, and in
# capture it holds them within 125 ps of the mean arrival of every register: on the clock net of
# the latest phase gate, as in flow 7caeacd, the counter came 232 ps early at SS. The flow frees
# scan_en, and then times the counter into the phase gates' enables at the core period, with the
# counter about 800 ps and u_gate0 46 ps deep; it missed by 148.7 ps on the routed top of 7ac4c8e.
# No mode has that path, so the flow takes no setup on it (time_scan_paths says why).
set phase_counter {u_testclk.phase_count*}
set phase_gate_enables {u_testclk.u_gate*.u_icg/ENA}

# Pins. The south edge takes a pin every 0.192 um (four M5 tracks, three M7 tracks), centred,
# alternating between M5 and M7, so each layer holds a pin every 0.384 um. The north edge takes a
# pin every 0.96 um on M5, placed so that rst_n stands at the die's middle: its paths into the
# port and link outputs along the whole south edge then start from the middle, and the scan
# outputs, last in the order, stay within reach of the chains' ends in the west.
set pin_order_file  [file join [file dirname [file normalize [info script]]] .. .. spec pin_order.txt]
set south_pin_pitch 0.192
set south_pin_layers {M5 M7}
set north_pin_pitch 0.96
set north_centre_pin rst_n
set north_pin_layers {M5}
# The generic pin placer that follows finds every pin placed; it still takes its layer and pitch.
set pin_layer M5
set pin_pitch_tracks 4

# Taps: every cell within 25 um of a tap in its row
set tap_master TAPCELL_ASAP7_75t_R
set tap_reach 25.0

# Power grid. Bumps stand on a 50 um pitch over the die, centred on it, in a checkerboard: VDD
# and VSS alternate along every row and every column, from VDD at the south-west corner. Every
# bump column then carries both nets, and no point of the die is more than 25 um east or west of
# a column. With VDD and VSS in alternate whole columns (whole run of 7caeacd), a partition under
# a column of one net dropped about 0.8% on that net and 1.9% on the other, whose current crossed
# up to 50 um of M8. With the checkerboard the partitions drop 1.42% on VDD and 1.63% on VSS at
# most (runs/solleret_l2/ir_checker.rst).
# A bump pad is taken as 25 um, half the pitch. Under each column six M9 straps fill the pad's
# width, VDD and VSS alternating, and each pad feeds only its own net's three. The kit's rules
# allow M9 up to 2.0 um wide. The grid builder drops a strap closer than about 2 um to a strap of
# the other net: it dropped them at 2.0 um apart and kept them at 2.04 um. So the straps are
# 1.96 um wide at 4.0 um.
set bump_pitch      50.0
set bump_pad        25.0
set bump_columns    [expr {int($die_width / $bump_pitch)}]
set bump_rows       [expr {int($die_height / $bump_pitch)}]
set first_bump_x    [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set first_bump_y    [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]
set bump_nets       {VDD VSS}
set m9_strap_width  1.96
set m9_strap_pitch  4.0
# As many straps as fit under a pad, in whole VDD and VSS pairs
set m9_straps_per_pad [expr {int(($bump_pad - $m9_strap_width) / $m9_strap_pitch + 1e-9) + 1}]
set m9_straps_per_pad [expr {$m9_straps_per_pad - $m9_straps_per_pad % [llength $bump_nets]}]

# Net of the bump in column column and row row, counted from the die's south-west corner
proc bump_net {column row} {
  global bump_nets
  return [lindex $bump_nets [expr {($column + $row) % [llength $bump_nets]}]]
}

# Centres of the M9 straps of net under the pads of bump column column, in um from the die's
# west edge. The straps are centred on the column, and the first, in the west, is VDD. The grid
# and the bumps' source points both take them from here.
proc m9_strap_centres {column net} {
  global first_bump_x bump_pitch bump_nets m9_strap_pitch m9_straps_per_pad
  set column_x [expr {$first_bump_x + $column * $bump_pitch}]
  set first [expr {$column_x - ($m9_straps_per_pad - 1) * $m9_strap_pitch / 2}]
  set centres {}
  for {set strap 0} {$strap < $m9_straps_per_pad} {incr strap} {
    if {[lindex $bump_nets [expr {$strap % [llength $bump_nets]}]] eq $net} {
      lappend centres [expr {$first + $strap * $m9_strap_pitch}]
    }
  }
  return $centres
}

# M8 straps cross the M9 straps in VDD and VSS pairs.
set m8_strap_width  1.6
set m8_strap_space  1.0
set m8_pair_pitch   5.4
# M7 straps over each partition land on its M6 straps: a VDD and VSS pair every 10.8 um. They
# are laid out from each partition's own edge, so that all eight see them at the same place.
set m7_strap_width  0.288
set m7_strap_space  0.096
set m7_pair_pitch   10.8
set m7_offset       2.7
# The die-wide pattern leaves one pair in each 12 um channel: 7.4, 3.6 and 10.6 um from the channel's
# west edge, from west to east. The routed top of 35cfb40 dropped 6.11% on VSS (functional, whole
# run of that commit) at a cluster of five clock buffers 0.4 to 5 um from the west edge of the third
# channel, fed over up to 10 um of M1 rail (70 ohm a um). Each channel therefore takes two more
# pairs of its own, 2.4 and 8.4 um from its west edge, so that no cell there is more than about
# 2.7 um of rail from a strap.
set channel_m7_offsets {2.4 8.4}
# The west and east strips take a second pattern halfway between these pairs (pdn.tcl).
# The whole run of 2ab1562 dropped 2.68% on VDD and 2.71% on VSS, against 2.4%, at two BUFx12f
# clock buffers side by side in the east strip at x = 655.8 um, 4.9 and 5.9 um of M1 rail from
# the pairs on either side; single clock buffers there dropped about 1.1%.

# Rails along the rows of the channels and strips, tied up to the M7 straps
set pdn_rail_layer  M1
set pdn_rail_width  0.018
# The grid's V1 arrays under each M7 strap end their M2 landing at least 6 nm past the last cut,
# so that the router's V1 cuts beside them keep to the kit's corner spacing (V1.S.3), which binds
# only cuts that both lack such an end-cap. The deck counts a cut edge as capped only where M2
# reaches more than 5 nm past it, since it shrinks M2 by 2.5 nm a side first. The whole sign-off
# run of flow d82753d, with the 2 nm that pdngen draws, found 19 V1.S.3 markers in 512 windows,
# every one at the end of such an array; that of flow f482228, with M2 landings drawn 5 nm past the
# end cuts, found 26. Landings drawn longer take tracks from the router beside the via stacks: with 7 nm the
# routed top kept 209 violations, corner spacing on M4 against the grid's landings among them; with
# 6 nm the route was clean, but the test-mode ECO's router left 79 violations. So each array drops
# its end cuts instead, and its landings keep the extent that pdngen draws. M2 rails over the M1
# rails, as in the partition, cure it too, but took M2 from the router: on flow 7ac4c8e the routed
# top kept 390 violations, on M4 in the spine beside the M7 straps' via stacks.
set pdn_v1_end_cap 0.006

# Fill. The top's core is mostly free of cells, and with the two-site fillers alone the routed top
# of 6da0bb5 held 2.3 million fill cells among 2.4 million. Sign-off's database of that layout was
# 630 MB, and at that size sign-off runs one openroad session at a time: its timing audit of each
# mode took about two hours, one mode after another. Decap cells, up to 1.188 um wide, fill first,
# and the fillers close the gaps. They are spacers with M1 inside, placed after detailed routing,
# where the top's signals start on M2.
set fill_cells {DECAP*_ASAP7_75t_R DECAP*_ASAP7_75t_L DECAP*_ASAP7_75t_SL
                FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}

# Wire values that the kit's RC file leaves out, from its extraction rules, in kohm per um
set m8_resistance   8.4e-3
set m9_resistance   8.9e-3

# Global placement. The channels are 12 um wide and carry every bus between the pin-edge strip
# and the spine, so placement spreads cells where the routes crowd, and packs none denser than
# 30%. At 60% the crossbars gathered in the pin-edge strip's middle and global routing overflowed
# there; at 40% the detailed router left 239 violations, and at 30% 51, all in the spine by
# u_bank1 (scratch runs of runs/solleret_l2/floorplan_4ec021e.rst).
set place_density 0.3
set place_routability_driven 1

# Hold repair may use the kit's delay cells, which the layout steps otherwise leave out with
# the other cells of the smallest drive: they give more delay for their area than buffers. With
# buffers alone, the top's hold repair took 10.33% of cell area, over the limit of 10%.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# The top repairs hold with a margin of 3 ps, not the 10 ps that covers the bank's paths as flat
# timing reads them; the ECO stages repair what remains. With 10 ps the top's hold buffers reached
# 9.82% of cell area after global routing, and 10.22% once the test modes' hold was repaired.
set hold_margin_ps 3

# scan_en crosses the die to every flop of the top and to each partition's pin. Capture leaves it
# 1,400 ps of the test clock's 2,500 after the tester's 1,100 ps. Held to one core period from the
# registers' mean arrival, it missed by up to 358 ps at the tree stage, ahead of every functional
# path, and repair spent itself on its tree (runs/solleret_l2/timing_7d557a2.rst). The flow
# therefore times it with the time that capture gives it.
set scan_enable_capture_time 1

# Each bank's capture constraints give the top's scan_en tree 400 ps from the top's port to the
# bank's scan_en pin, and leave the bank the rest. The bank's view has no check at that pin, and
# the bound of 1,400 ps above left the tree about 650 ps to it: on 35b0cf6 it reached u_bank0's
# pin about 560 ps after the port, and flat timing missed setup in capture at SS by 8.8 ps at
# u_bank0's miss table (runs/solleret_l2/grid_ce15d78.rst). The flow bounds it to the bank's
# figure (time_scan_paths).
set partition_scan_enable_pins {u_bank*/scan_en}
set partition_scan_enable_tree 400

# Scan: 32 chains, each through one bank segment and one piece of the top's own flops
set scan_chains 32
set bank_scan_segments 4

# The test clocks make the shift phases and stay out of every chain, their clock gates too.
set scan_excluded {u_testclk.*}
