# Top power grid. M9 straps run north-south under the bump columns, M8 straps cross them, and M7
# straps carry the supply down: onto every partition's M6 straps, and onto the M1 rails of the
# channels and strips.

# M8 and M9 have no resistance in the kit's RC file.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

set core [[ord::get_db_block] getCoreArea]
set core_x [to_microns [$core xMin]]

# Channels and strips
define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid top -layer $pdn_rail_layer -width $pdn_rail_width -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -spacing $m7_strap_space \
  -pitch $m7_pair_pitch -offset $m7_offset
# Each channel between partitions takes M7 pairs of its own, at the same places in every channel,
# since the die-wide pattern lands at a different place in each.
set first_channel_x [expr {$west_strip + $partition_width}]
foreach strap_offset $channel_m7_offsets {
  add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -spacing $m7_strap_space \
    -pitch $column_pitch -offset [expr {$first_channel_x + $strap_offset - $core_x}] \
    -number_of_straps [expr {$partition_columns - 1}]
}
# The west and east strips take a second pattern of M7 pairs halfway between the die-wide ones, so
# that no cell there stands more than about 2.7 um of M1 rail from a pair, as in the channels. The
# same pattern over the partition columns, where the grid builder cuts it to the south strip, the
# spine and the north strip, took the top's drop to 1.42% and 1.67% (whole run of d0927e8), but
# the routed top then kept 11,311 tracks of global-route overflow, against 2,888, and missed
# setup by 26.2 ps and the slew limit on 33 scan-enable pins.
set half_pitch_centre [expr {$core_x + $m7_offset + $m7_pair_pitch / 2}]
set east_strip_x [expr {$west_strip + $partition_columns * $partition_width + ($partition_columns - 1) * $channel_width}]
set strip_ranges [list [list $core_x $west_strip] [list $east_strip_x [expr {$die_width - $core_x}]]]
set m7_pair_span [expr {2 * $m7_strap_width + $m7_strap_space}]
foreach range $strip_ranges {
  lassign $range range_min range_max
  set first [expr {$half_pitch_centre + ceil(($range_min + 0.5 - $half_pitch_centre) / $m7_pair_pitch) * $m7_pair_pitch}]
  set count [expr {int(floor(($range_max - 0.5 - $m7_pair_span - $first) / $m7_pair_pitch)) + 1}]
  if {$count > 0} {
    add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -spacing $m7_strap_space \
      -pitch $m7_pair_pitch -offset [expr {$first - $core_x}] -number_of_straps $count
  }
}
add_pdn_connect -grid top -layers [list $pdn_rail_layer M7]

# M8 across the die
add_pdn_stripe -grid top -layer M8 -width $m8_strap_width -spacing $m8_strap_space \
  -pitch $m8_pair_pitch -offset [expr {$m8_pair_pitch / 2 - $m8_strap_width}] -extend_to_boundary
add_pdn_connect -grid top -layers {M7 M8}

# M9 under the bump columns. Every column holds both nets' straps, VDD and VSS alternating, at
# the same places under every column. Each call lays one strap of every column; an offset is to a
# strap's centre, from the core's edge.
foreach net $bump_nets {
  foreach centre [m9_strap_centres 0 $net] {
    add_pdn_stripe -grid top -layer M9 -nets $net -width $m9_strap_width \
      -pitch $bump_pitch -offset [expr {$centre - $core_x}] \
      -number_of_straps $bump_columns -extend_to_boundary
  }
}
# The kit's rules want the M8 to M9 cuts wider apart than the grid builder's default.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions
# M7 straps over each partition start from its own west edge, so all eight take the same
# landings on their M6 straps.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master -grid_over_boundary \
  -starts_with POWER
add_pdn_stripe -grid partitions -layer M7 -width $m7_strap_width -spacing $m7_strap_space \
  -pitch $m7_pair_pitch -offset $m7_offset
# The kit's rules want the M6 to M7 cuts wider apart than the grid builder's default.
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partitions -layers {M7 M8}
