# Channels of the top and the die's aspect ratio, against 'Solleret-L2 requirements' (targets):
# top channels at most 12 um wide, and a 2:1 rectangle. Each partition is measured to its nearest
# neighbour, or to the die's edge, in each of the four directions. A channel lies between two
# partitions: the column channels and the spine. The strips between the partitions and the die's
# edges are listed with their widths; the floorplan of 'Solleret-L2 specification' sets them, and
# the requirements bound only the channels.

source [file join [file dirname [info script]] common.tcl]

set gap_limit_um 12.0

# The die edges lie on the track and placement grids, and a 1% error is about 3 um on the short
# edge: the aspect may stand 1% either side of 2:1, long edge south.
set aspect_target 2.0
set aspect_tolerance_pct 1.0

proc partition_boxes {block} {
  set boxes [dict create]
  foreach macro [macros_of $block] {
    if {[[$macro getMaster] getName] eq "l2_bank"} {
      dict set boxes [$macro getName] [box_um [$macro getBBox]]
    }
  }
  if {[dict size $boxes] != 8} {
    cannot_run "[dict size $boxes] bank partitions, where the top holds 8"
  }
  return $boxes
}

proc spans_overlap {low1 high1 low2 high2} {
  return [expr {min($high1, $high2) - max($low1, $low2) > 1e-6}]
}

# The nearest obstacle west, east, south and north of a partition, as {width name}
proc gaps_around {name box boxes die} {
  lassign $box x1 y1 x2 y2
  lassign $die die_x1 die_y1 die_x2 die_y2
  set nearest [dict create \
    west [list [expr {$x1 - $die_x1}] "die edge"] east [list [expr {$die_x2 - $x2}] "die edge"] \
    south [list [expr {$y1 - $die_y1}] "die edge"] north [list [expr {$die_y2 - $y2}] "die edge"]]
  dict for {other other_box} $boxes {
    if {$other eq $name} {
      continue
    }
    lassign $other_box ox1 oy1 ox2 oy2
    set candidates {}
    if {[spans_overlap $y1 $y2 $oy1 $oy2]} {
      if {$ox2 <= $x1 + 1e-6} {
        lappend candidates west [expr {$x1 - $ox2}]
      } elseif {$ox1 >= $x2 - 1e-6} {
        lappend candidates east [expr {$ox1 - $x2}]
      } else {
        cannot_run "$name overlaps $other"
      }
    } elseif {[spans_overlap $x1 $x2 $ox1 $ox2]} {
      if {$oy2 <= $y1 + 1e-6} {
        lappend candidates south [expr {$y1 - $oy2}]
      } else {
        lappend candidates north [expr {$oy1 - $y2}]
      }
    }
    foreach {side width} $candidates {
      if {$width < [lindex [dict get $nearest $side] 0]} {
        dict set nearest $side [list $width $other]
      }
    }
  }
  return $nearest
}

set block [read_layout]
set level [level_of $block]
if {$level ne "solleret_l2"} {
  cannot_run "channels are a figure of the top, not of $level"
}

set die [box_um [$block getDieArea]]
set boxes [partition_boxes $block]
set widest 0.0
set widest_strip 0.0
set seen [dict create]
dict for {name box} $boxes {
  dict for {side nearest} [gaps_around $name $box $boxes $die] {
    lassign $nearest width other
    set key [lsort [list $name $other]]
    if {$other eq "die edge"} {
      set key [list $name $side]
    }
    if {[dict exists $seen $key]} {
      continue
    }
    dict set seen $key 1
    note [format "%s of %s: %.3f um to %s" $side $name $width $other]
    if {$other eq "die edge"} {
      set widest_strip [expr {max($widest_strip, $width)}]
    } else {
      set widest [expr {max($widest, $width)}]
    }
  }
}
if {$widest == 0.0} {
  cannot_run "no channel between two partitions"
}
note [format "widest strip to the die's edge: %.3f um" $widest_strip]
measure ${level}_channel_max_um [format %.3f $widest] um [expr {$widest <= $gap_limit_um + 1e-6}] \
  "at most $gap_limit_um um for every channel between partitions"

lassign $die x1 y1 x2 y2
set width [expr {$x2 - $x1}]
set height [expr {$y2 - $y1}]
set aspect [expr {$width / $height}]
note [format "die %.3f x %.3f um" $width $height]
measure ${level}_die_aspect [format %.4f $aspect] width/height \
  [expr {abs($aspect / $aspect_target - 1) * 100 <= $aspect_tolerance_pct}] \
  "$aspect_target +/- $aspect_tolerance_pct %, long edge south"
finish
