# SLICE SIZE
set slice_master [[ord::get_db] findMaster srs_slice]
if {$slice_master eq "NULL"} {
  error "outline: no abstract of srs_slice is loaded"
}
set slice_side [ord::dbu_to_microns [$slice_master getWidth]]
if {[$slice_master getHeight] != [$slice_master getWidth]} {
  error "outline: srs_slice is [ord::dbu_to_microns [$slice_master getWidth]] by\
    [ord::dbu_to_microns [$slice_master getHeight]] um, and the plan needs a square"
}

# Band that the slice keeps open on M4 and M6, as {low high} in the slice's own
# coordinates, or nothing if its abstract blocks both layers whole
proc slice_band {} {
  set low ""
  set high ""
  foreach layer {M4 M6} {
    set boxes {}
    foreach box [$::slice_master getObstructions] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [$box yMin] [$box yMax]]
      }
    }
    set top ""
    set gap {}
    foreach box [lsort -integer -index 0 $boxes] {
      lassign $box y0 y1
      if {$top ne "" && $y0 > $top} {
        set gap [list $top $y0]
      }
      set top [expr {$top eq "" ? $y1 : max($top, $y1)}]
    }
    if {$gap eq ""} {
      return {}
    }
    lassign $gap y0 y1
    set low [expr {$low eq "" ? $y0 : max($low, $y0)}]
    set high [expr {$high eq "" ? $y1 : min($high, $y1)}]
  }
  return [list [ord::dbu_to_microns $low] [ord::dbu_to_microns $high]]
}

# PLACEMENT GRID
set site "NULL"
foreach library [[ord::get_db] getLibs] {
  if {[set site [$library findSite $site_name]] ne "NULL"} {
    break
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set site_height [ord::dbu_to_microns [$site getHeight]]

# Snaps a length to a whole number of steps. Lengths are counted in thousandths of
# a step first, so that a length already on the grid is not lost to rounding.
proc snap {length step mode} {
  set steps [expr {round(1000.0 * $length / $step) / 1000.0}]
  return [expr {int([$mode $steps]) * $step}]
}
proc down {x} { expr {floor($x)} }
proc nearest {x} { expr {round($x)} }

# SLICE GRID
# The slices' pins lie on the slice's own routing tracks, so a slice must stand
# where the top's tracks of the same layers meet them: its x on a multiple of the
# pitches of M3 and M5, its y on one of M4 and M6. Off that grid the router finds
# no way into 2,675 of each slice's pins.
proc least_common_multiple {layers} {
  set result 1
  foreach name $layers {
    set pitch [[[ord::get_db_tech] findLayer $name] getPitch]
    set a $result
    set b $pitch
    while {$b != 0} {
      lassign [list $b [expr {$a % $b}]] a b
    }
    set result [expr {$result / $a * $pitch}]
  }
  return [ord::dbu_to_microns $result]
}
set slice_step_x [least_common_multiple {M3 M5}]
set slice_step_y [least_common_multiple {M4 M6}]

# CHANNELS
# Channels may be at most 12 um wide, so every pitch is rounded down to the grid.
set channel_limit 12.0
set south_channel [snap $channel_limit $slice_step_y down]
set pitch_x [snap [expr {$slice_side + $channel_limit}] $slice_step_x down]
set pitch_y [snap [expr {$slice_side + $channel_limit}] $slice_step_y down]
set channel_x [expr {$pitch_x - $slice_side}]
set channel_y [expr {$pitch_y - $slice_side}]

# DIE
# The east and north channels end on the placement grid.
set die_width [snap [expr {3 * $pitch_x + $slice_side + $channel_limit}] $site_width down]
set die_height [snap [expr {$south_channel + 2 * $pitch_y + $slice_side + $channel_limit}] $site_height down]

# Slice origins: the south arm holds 0 to 3, the west arm 4 to 7.
set slice_origins [dict create]
for {set index 0} {$index < 4} {incr index} {
  dict set slice_origins $index [list [expr {$index * $pitch_x}] $south_channel]
}
dict set slice_origins 4 [list 0 [expr {$south_channel + $pitch_y}]]
dict set slice_origins 5 [list $pitch_x [expr {$south_channel + $pitch_y}]]
dict set slice_origins 6 [list 0 [expr {$south_channel + 2 * $pitch_y}]]
dict set slice_origins 7 [list $pitch_x [expr {$south_channel + 2 * $pitch_y}]]

# SPINE AND NOTCH
# The spine is an L along the notch, its legs starting at the east edge of slices 5
# and 7 and at the south edge of slices 4 and 5. The notch beyond it is a quarter
# of the bounding box: (A - s)(B - s) = W H / 4, with A and B the spans beyond
# the legs' starts.
set spine_x [expr {$pitch_x + $slice_side}]
set spine_y [expr {$south_channel + $pitch_y}]
set span_x [expr {$die_width - $spine_x}]
set span_y [expr {$die_height - $spine_y}]
set quarter [expr {$die_width * $die_height / 4.0}]
set spine_exact [expr {($span_x + $span_y - sqrt(($span_x - $span_y) ** 2 + $die_width * $die_height)) / 2.0}]

# The notch's south edge goes to the nearest row, and its west edge to the site that
# keeps the notch closest to the quarter.
set notch_y [expr {$spine_y + [snap $spine_exact $site_height nearest]}]
set notch_x [snap [expr {$die_width - $quarter / ($die_height - $notch_y)}] $site_width nearest]
set spine_width_x [expr {$notch_x - $spine_x}]
set spine_width_y [expr {$notch_y - $spine_y}]
set notch_area [expr {($die_width - $notch_x) * ($die_height - $notch_y)}]

set die_outline [list \
  0 0 \
  $die_width 0 \
  $die_width $notch_y \
  $notch_x $notch_y \
  $notch_x $die_height \
  0 $die_height]

# Rows and rails stop short of the notch. The router's checker treats the notch as
# an obstruction, and a rail that ends on its edge breaks end-of-line spacing.
set notch_row_gap_x [expr {10 * $site_width}]
set notch_row_gap_y [expr {2 * $site_height}]
set core_outline [list \
  0 0 \
  $die_width 0 \
  $die_width [expr {$notch_y - $notch_row_gap_y}] \
  [expr {$notch_x - $notch_row_gap_x}] [expr {$notch_y - $notch_row_gap_y}] \
  [expr {$notch_x - $notch_row_gap_x}] $die_height \
  0 $die_height]

puts [format "outline: slice %.3f um, channels %.3f x %.3f um, south channel %.3f um" \
  $slice_side $channel_x $channel_y $south_channel]
puts [format "outline: die %.3f x %.3f um, spine %.3f um (legs %.3f and %.3f)" \
  $die_width $die_height $spine_exact $spine_width_x $spine_width_y]
puts [format "outline: notch at (%.3f, %.3f), %.1f um2 against a quarter of %.1f um2 (%+.3f%%)" \
  $notch_x $notch_y $notch_area $quarter [expr {100.0 * ($notch_area - $quarter) / $quarter}]]

# Slice under which a dispatch port's bit leaves. Port 0 puts seven bits in ten
# under slice 0 and the rest under slice 1, because the channel under slice 1 also
# holds both selects of the shared slices. Port 1 puts six in ten under slice 2 and
# the rest under slice 3: all of them under slice 2 filled its bins to 86%.
proc port_slice {port bit} {
  if {$port == 0} {
    return [expr {$bit % 10 < 7 ? 0 : 1}]
  }
  return [expr {$bit % 10 < 6 ? 2 : 3}]
}
