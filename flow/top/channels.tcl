source flow/top/setup.tcl

# The global routes of the final placement are stored with it.
read_db $top_dir/global_route.odb
source flow/top/outline.tcl

# CUTS
# A cut is a line across a channel, or across a slice for M7. A net crosses it when
# one of its guides on a layer of the right direction spans the line. The channels
# along the south arm are also cut between the slices, where a warp that changes
# slice passes.
set x_centres [lmap index {0 1 2 3} {expr {$index * $pitch_x + $slice_side / 2.0}}]
set x_junctions [lmap index {1 2 3} {expr {$index * $pitch_x - $channel_x / 2.0}}]
set south_x [lsort -real [concat $x_centres $x_junctions]]
set lower_row_y [expr {$south_channel + $pitch_y}]
set upper_row_y [expr {$south_channel + 2 * $pitch_y}]
set south_mid [expr {$south_channel + $slice_side / 2.0}]
set lower_mid [expr {$lower_row_y + $slice_side / 2.0}]
set upper_mid [expr {$upper_row_y + $slice_side / 2.0}]
set west_x [lrange $x_centres 0 1]
set east_x [lrange $x_centres 2 3]

# Each entry: channel, direction of travel, span across the channel, cut positions.
set channels [list \
  [list south east-west [list 0 $south_channel] $south_x] \
  [list "above south arm" east-west [list [expr {$south_channel + $slice_side}] $lower_row_y] $south_x] \
  [list "between west rows" east-west [list [expr {$lower_row_y + $slice_side}] $upper_row_y] $west_x] \
  [list north east-west [list [expr {$upper_row_y + $slice_side}] $die_height] $west_x] \
  [list "spine, south leg" east-west [list $spine_y $notch_y] $east_x] \
  [list "slices 0 and 1" north-south [list $slice_side $pitch_x] [list $south_mid]] \
  [list "slices 1 and 2" north-south [list [expr {$pitch_x + $slice_side}] [expr {2 * $pitch_x}]] [list $south_mid]] \
  [list "slices 2 and 3" north-south [list [expr {2 * $pitch_x + $slice_side}] [expr {3 * $pitch_x}]] [list $south_mid]] \
  [list "east end" north-south [list [expr {3 * $pitch_x + $slice_side}] $die_width] [list $south_mid]] \
  [list "between west columns" north-south [list $slice_side $pitch_x] [list $lower_mid $upper_mid]] \
  [list "spine, west leg" north-south [list $spine_x $notch_x] [list $lower_mid $upper_mid]]]
dict for {index origin} $slice_origins {
  lassign $origin x y
  lappend channels [list "over slice $index" north-south [list $x [expr {$x + $slice_side}]] \
    [list [expr {$y + $slice_side / 2.0}]] M7]
}

# The band that the slice keeps open on M4 and M6, where the link crosses slices 1
# and 5
set band [slice_band]
if {$band ne ""} {
  lassign $band band_low band_high
  dict for {index origin} $slice_origins {
    lassign $origin x y
    lappend channels [list "band of slice $index" east-west [list [expr {$y + $band_low}] [expr {$y + $band_high}]] \
      [list [expr {$x + $slice_side / 2.0}]] {M4 M6}]
  }
}

# Tracks of a layer whose coordinate across the channel lies in the span.
proc track_count {layer low high} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  set coordinates [expr {[$tech_layer getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
  set low [ord::microns_to_dbu $low]
  set high [ord::microns_to_dbu $high]
  set count 0
  foreach coordinate $coordinates {
    if {$coordinate >= $low && $coordinate <= $high} {
      incr count
    }
  }
  return $count
}

# GUIDES
# A guide that reaches over a micron into the notch is counted against it.
# Guides by layer as {net low_across high_across low_along high_along}, where along is
# the layer's own direction.
set guides [dict create]
set notch_nets {}
set notch_x_dbu [ord::microns_to_dbu [expr {$notch_x + 1.0}]]
set notch_y_dbu [ord::microns_to_dbu [expr {$notch_y + 1.0}]]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    if {[$box xMax] > $notch_x_dbu && [$box yMax] > $notch_y_dbu} {
      lappend notch_nets $name
    }
    if {[[$guide getLayer] getDirection] eq "VERTICAL"} {
      dict lappend guides $layer [list $name [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    } else {
      dict lappend guides $layer [list $name [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
    }
  }
}

# COUNTS
set report [open $top_dir/channels.rpt w]
puts $report [format "%-22s %-8s %9s  %s" channel cut nets "nets/tracks by layer"]
foreach channel $channels {
  lassign $channel name travel span cuts layers
  if {$layers eq ""} {
    set layers [expr {$travel eq "east-west" ? {M2 M4 M6} : {M3 M5 M7}}]
  }
  lassign $span low high
  set low_dbu [ord::microns_to_dbu $low]
  set high_dbu [ord::microns_to_dbu $high]
  foreach cut $cuts {
    set cut_dbu [ord::microns_to_dbu $cut]
    set all_nets [dict create]
    set by_layer {}
    foreach layer $layers {
      set nets [dict create]
      foreach guide [expr {[dict exists $guides $layer] ? [dict get $guides $layer] : {}}] {
        lassign $guide net across_low across_high along_low along_high
        if {$along_low <= $cut_dbu && $along_high > $cut_dbu && $across_high > $low_dbu && $across_low < $high_dbu} {
          dict set nets $net 1
          dict set all_nets $net 1
        }
      }
      lappend by_layer "$layer [dict size $nets]/[track_count $layer $low $high]"
    }
    puts $report [format "%-22s %-8.1f %9d  %s" $name $cut [dict size $all_nets] [join $by_layer ", "]]
  }
}
puts $report "\nnets routed into the notch: [llength [lsort -unique $notch_nets]]"
close $report
puts [exec cat $top_dir/channels.rpt]
