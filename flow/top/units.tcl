# Where each unit of the top has been placed, by instance name, against the
# channels and the spine of the outline.
source flow/top/outline.tcl

set lower_row_y [expr {$south_channel + $pitch_y}]
set upper_row_y [expr {$south_channel + 2 * $pitch_y}]

# Areas as {name x0 y0 x1 y1}, the first that holds a point names it.
set areas [list \
  [list "south channel" 0 0 $die_width $south_channel] \
  [list "above south arm" 0 [expr {$south_channel + $slice_side}] $die_width $lower_row_y] \
  [list "between west rows" 0 [expr {$lower_row_y + $slice_side}] $spine_x $upper_row_y] \
  [list "north channel" 0 [expr {$upper_row_y + $slice_side}] $spine_x $die_height] \
  [list "spine" $spine_x $spine_y $die_width $die_height] \
  [list "between west columns" $slice_side $lower_row_y $pitch_x $die_height]]
for {set index 0} {$index < 4} {incr index} {
  set x [expr {$index * $pitch_x + $slice_side}]
  lappend areas [list "east of slice $index" $x $south_channel [expr {$x + $channel_x}] $lower_row_y]
}

proc area_of {x y} {
  foreach area $::areas {
    lassign $area name x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $name
    }
  }
  return "elsewhere"
}

# Units by the start of their instance names, the first that fits naming a cell.
set units {u_regs u_bridge u_power u_tiles u_credit u_reset_sync u_cfg_reset_sync
  u_status_reset_sync u_slice_clock_gate}
for {set index 0} {$index < 8} {incr index} {
  lappend units "g_lane\[$index\].u_edge" "g_slice\[$index\].u_clamp"
}
for {set source 0} {$source < 8} {incr source} {
  lappend units "u_dispatch.g_source\[$source\].u_capture"
}
lappend units u_dispatch.u_pair_a_select u_dispatch.u_pair_b_select u_dispatch.u_column_select u_dispatch.u_west_select \
  u_dispatch.u_shared_select u_dispatch.u_near_select u_dispatch.u_link u_dispatch.u_port0 u_dispatch.u_port1 \
  u_dispatch.u_arbiter u_dispatch link_

set members [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  foreach unit $units {
    if {[string first $unit $name] == 0} {
      set box [$inst getBBox]
      dict lappend members $unit [list \
        [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
      break
    }
  }
}

set report [open $top_dir/units.rpt w]
puts $report [format "%-36s %6s %17s  %s" unit cells centre "cells by area"]
foreach unit $units {
  if {![dict exists $members $unit]} {
    puts $report [format "%-36s %6d" $unit 0]
    continue
  }
  set points [dict get $members $unit]
  set by_area [dict create]
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    dict incr by_area [area_of $x $y]
  }
  set count [llength $points]
  set shares {}
  foreach {area cells} [lsort -stride 2 -index 1 -integer -decreasing $by_area] {
    lappend shares "$area $cells"
  }
  puts $report [format "%-36s %6d (%7.1f %7.1f)  %s" $unit $count \
    [expr {$sum_x / $count}] [expr {$sum_y / $count}] [join $shares ", "]]
}
close $report
puts [exec cat $top_dir/units.rpt]
