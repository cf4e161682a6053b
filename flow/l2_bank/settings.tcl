# Bank partition: outline and flow settings. The top's floorplan reads the outline from here.

set top l2_bank

# Outline. The core is 2641 sites of 0.054 um by 528 rows of 0.27 um, 142.61 by 142.56 um. It
# holds the macros (6,876 um2), the taps and the cells at 53%. The routed bank of RTL fb9a07a had
# 3,828 um2 of cells, clock tree and hold buffers included, and 1,765 taps; in the first core of
# 144.45 um square that was 51.7%, under the specification's 53%. The die adds four sites and one
# row on each side, so that the rails at the core's edge stay inside the die.
set core_sites    2641
set core_rows     528
set core_width    [expr {$core_sites * 0.054}]
set core_height   [expr {$core_rows * 0.27}]
set core_margin_x [expr {4 * 0.054}]
set core_margin_y 0.27
set die_width     [expr {$core_width + 2 * $core_margin_x}]
set die_height    [expr {$core_height + 2 * $core_margin_y}]

# Macros: every fakeram keeps its pins on its west edge or, mirrored, on its east edge.
set macro_orientations {R0 MY}
set macro_halo 1.08

# Routing through M5; partition pins on M5 along the north edge
set route_layers M2-M5
set pin_layer M5
set pin_pitch_tracks 6

# Taps: every cell within 25 um of a tap in its row
set tap_master TAPCELL_ASAP7_75t_R
set tap_reach 25.0

# Power grid: M1 rails, M5 and M6 straps, pins on M6. The top feeds the partition only where
# its M7 straps land on the M6 straps, every 10.8 um along each. Fed there, the first grid
# (M5 0.12 um every 5.4 um, M6 0.288 um every 10.8 um) dropped 5.8% at functional peak, because
# each landing's current ran up to 5 um along a narrow M6 strap. M6 pairs every 2.7 um quadruple
# the landings and carry the current between them, and M5 pairs every 2.7 um double the cuts onto
# the macros' M4 pins. The M6 pairs take 1.25 um in 2.7 um, centred on the core; the top keeps the
# rest of M6.
set pdn_rail_layer M1
set pdn_rail_width 0.018
# M2 rails over the M1 rails, joined to M5: the grid's V1 cuts under each M5 strap then sit on an
# M2 rail, not beside the router's V1 cuts onto cell pins. Without them the first sign-off found
# 34 V1.S.3 corner-spacing markers, every one under an M5 strap.
set pdn_rail_cap_layer M2
# The kit allows M6 wires no wider than 0.64 um (M6.W.2), so the M6 pairs are 0.576 um straps
# every 2.7 um, not 1.152 um straps every 5.4 um: the same metal, spread twice as fine. In two
# strap sets a band, the grid builder dropped one VSS strap of every band.
set m6_strap_width 0.576
set m6_strap_space 0.096
set m6_pair_pitch  2.7
set m6_pair_span   [expr {2 * $m6_strap_width + $m6_strap_space}]
set m6_offset [format %.3f [expr {($core_height - $m6_pair_span \
  - floor(($core_height - $m6_pair_span) / $m6_pair_pitch) * $m6_pair_pitch) / 2}]]
# The top's M7 pairs stand every 10.8 um from the partition's west edge, VDD 2.7 um in and VSS
# 0.384 um east of it, so the first pair is centred 2.892 um in. ir_sources.py stops if the top's
# settings say otherwise. Every fourth M5 pair stands centred under an M7 pair, VDD under VDD, and
# a landing's current then goes straight down to M5. On the first grid (M5 VDD straps 0.8 um
# from the VDD landings) a miss-table half, at 62 W/mm2 the densest load, took 6.3 mV of its
# 9.7 mV from the M5 and M6 between the last landing and the macro.
set top_m7_pair_pitch 10.8
set top_m7_first_pair 2.892
set m5_strap_width 0.216
set m5_strap_space 0.072
set m5_pair_pitch  2.7
set m5_offset [format %.3f [expr {$top_m7_first_pair - $core_margin_x - ($m5_strap_width + $m5_strap_space) / 2}]]
# Each entry: layer, width, spacing, pitch, offset to the first strap's centre from the core's
# west edge, and optionally the net that comes first.
set pdn_straps [list \
  [list M5 $m5_strap_width $m5_strap_space $m5_pair_pitch $m5_offset POWER] \
  [list M6 $m6_strap_width $m6_strap_space $m6_pair_pitch $m6_offset]]
set pdn_pin_layer M6

# Clock tree: the macros hang on a branch of their own, one buffer level shorter than the
# registers' tree, for the 50 ps of hold at their inputs.
set macro_clock_branch 1

# Global placement
set place_density 0.62

# Scan: four chains. The register that holds the macros idle in shift stays out of them, or shift
# data would reach the macro enables.
set scan_chains   4
set scan_excluded {macro_hold*}
