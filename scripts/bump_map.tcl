# INPUTS
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set def_file [setting BUMP_DEF build/srs_top/placed.def]
set slice_lef [setting BUMP_SLICE_LEF build/srs_slice/srs_slice.lef]
set report_dir [setting BUMP_DIR build/bump]
set sources_file [setting BUMP_SOURCES build/srs_top/bump_sources.toml]
file mkdir $report_dir

set kit_flavours {L R}
source flow/common.tcl
read_physical
read_lef $slice_lef
read_def $def_file
set block [ord::get_db_block]

# DIE
# The database keeps only the bounding box of a polygonal die, so the outline is
# read from the DEF text.
set stream [open $def_file]
set header ""
while {[gets $stream line] >= 0} {
  append header " " $line
  if {[regexp {DIEAREA([^;]*);} $header -> area_text]} {
    break
  }
}
close $stream

set dbu [$block getDefUnits]
set die_points {}
foreach {x y} [regexp -all -inline {[-0-9]+} $area_text] {
  lappend die_points [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}
if {[llength $die_points] == 4} {
  lassign $die_points x0 y0 x1 y1
  set die_points [list $x0 $y0 $x1 $y0 $x1 $y1 $x0 $y1]
}

set die_xs [lmap {x y} $die_points {set x}]
set die_ys [lmap {x y} $die_points {set y}]
set die_left [tcl::mathfunc::min {*}$die_xs]
set die_right [tcl::mathfunc::max {*}$die_xs]
set die_bottom [tcl::mathfunc::min {*}$die_ys]
set die_top [tcl::mathfunc::max {*}$die_ys]

# A centre on the outline is outside, because half of that bump would hang over the edge.
proc on_outline {x y} {
  set count [expr {[llength $::die_points] / 2}]
  for {set k 0} {$k < $count} {incr k} {
    lassign [lrange $::die_points [expr {2 * $k}] [expr {2 * $k + 1}]] x0 y0
    lassign [lrange $::die_points [expr {2 * (($k + 1) % $count)}] [expr {2 * (($k + 1) % $count) + 1}]] x1 y1
    if {$x >= min($x0, $x1) && $x <= max($x0, $x1) && $y >= min($y0, $y1) && $y <= max($y0, $y1)} {
      return 1
    }
  }
  return 0
}

proc inside_die {x y} {
  if {[on_outline $x $y]} {
    return 0
  }
  set inside 0
  set count [expr {[llength $::die_points] / 2}]
  for {set k 0} {$k < $count} {incr k} {
    lassign [lrange $::die_points [expr {2 * $k}] [expr {2 * $k + 1}]] x0 y0
    lassign [lrange $::die_points [expr {2 * (($k + 1) % $count)}] [expr {2 * (($k + 1) % $count) + 1}]] x1 y1
    if {($y0 > $y) != ($y1 > $y) && $x < $x0 + ($y - $y0) * ($x1 - $x0) / ($y1 - $y0)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

# SLICES
set slices [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "srs_slice"} {
    continue
  }
  regexp {(\d+)\D*$} [$inst getName] -> index
  set box [$inst getBBox]
  dict set slices [scan $index %d] [list \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
set slice_numbers [lsort -integer [dict keys $slices]]
if {[llength $slice_numbers] != 8} {
  error "bump_map: found [llength $slice_numbers] slices in $def_file"
}

# SPINE AND SOUTH CHANNEL
# The notch corner is the one vertex of the L inside its bounding box. The spine's
# west leg runs from the east edge of the west arm's slices to the notch, and its
# south leg from the south edge of those slices to the notch. The south channel lies
# under the south arm.
foreach {x y} $die_points {
  if {$x > $die_left && $x < $die_right && $y > $die_bottom && $y < $die_top} {
    set notch_x $x
    set notch_y $y
  }
}
if {![info exists notch_x]} {
  error "bump_map: the die in $def_file is not an L"
}

set south_top $die_top
set spine_x $die_left
set spine_y $die_top
foreach index $slice_numbers {
  lassign [dict get $slices $index] x0 y0 x1 y1
  set south_top [expr {min($south_top, $y0)}]
}
foreach index $slice_numbers {
  lassign [dict get $slices $index] x0 y0 x1 y1
  if {$y0 > $south_top && $x1 <= $notch_x} {
    set spine_x [expr {max($spine_x, $x1)}]
    set spine_y [expr {min($spine_y, $y0)}]
  }
}

# Each region: name, axis of its lines, span across the lines, and the stretch
# along them that must hold a site.
set regions [list \
  [list "spine west leg" x $spine_x $notch_x $spine_y $die_top] \
  [list "spine south leg" y $spine_y $notch_y $spine_x $die_right] \
  [list "south channel" y $die_bottom $south_top $die_left $die_right]]

puts [format "bump_map: die %.3f x %.3f um, notch at (%.3f, %.3f)" \
  [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] $notch_x $notch_y]
foreach region $regions {
  lassign $region name axis low high
  puts [format "bump_map: %s %s = %.3f to %.3f um" $name $axis $low $high]
}

# ARRAY
set pitch 50.0
set step 0.5
set least_slice_sites 3

# Sites that carry VDD whatever the pattern gives: the middle of the south channel
# between the VDD sites at x = 170 and 320 um, and the corner of the spine, where
# the top's logic is densest. In run t17 (origin (20, 8)) those two places read
# the worst VDD drop outside the unfed rails, 1.7% and 2.0%; both sites carried VSS.
set vdd_sites [setting BUMP_VDD_SITES {{220.0 8.0} {220.0 208.0} {70.0 8.0}}]

# Sites that carry VSS whatever the pattern gives. Port 0's registers at the west end
# of the south channel stood 68 um from the nearest VSS site and read 2.05% at the
# two-invocation stream (run t32); the site beside them carried VDD, which draws only
# the top's own current, and trades places with the next site east.
set vss_sites [setting BUMP_VSS_SITES {{20.0 8.0}}]

# Sites of one origin as {column row x y net slice}. A site over a slice carries
# VDD_MS. Elsewhere one site in three (column + row a multiple of three) carries VDD
# and the others VSS, since VSS returns the slices' current too and the channels
# lie between the rows of slices.
proc array_sites {origin_x origin_y} {
  set sites {}
  for {set column 0} {$origin_x + $column * $::pitch < $::die_right} {incr column} {
    set x [expr {$origin_x + $column * $::pitch}]
    for {set row 0} {$origin_y + $row * $::pitch < $::die_top} {incr row} {
      set y [expr {$origin_y + $row * $::pitch}]
      if {![inside_die $x $y]} {
        continue
      }
      set slice -1
      dict for {index box} $::slices {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set slice $index
          break
        }
      }
      if {$slice >= 0} {
        set net VDD_MS
      } elseif {[list $x $y] in $::vdd_sites} {
        set net VDD
      } elseif {[list $x $y] in $::vss_sites} {
        set net VSS
      } elseif {($column + $row) % 3} {
        set net VSS
      } else {
        set net VDD
      }
      lappend sites [list $column $row $x $y $net $slice]
    }
  }
  return $sites
}

# A region is met when a line of sites lies inside it and holds a site along its
# stretch. The margin is the distance from that line to the nearer side.
proc region_margin {sites region} {
  lassign $region name axis low high along_low along_high
  set best -1.0
  foreach site $sites {
    lassign $site column row x y
    if {$axis eq "x"} {
      set across $x
      set along $y
    } else {
      set across $y
      set along $x
    }
    if {$across > $low && $across < $high && $along > $along_low && $along < $along_high} {
      set best [expr {max($best, min($across - $low, $high - $across))}]
    }
  }
  return $best
}

proc evaluate {origin_x origin_y} {
  set sites [array_sites $origin_x $origin_y]
  set met 0
  set mask 0
  set margin 1e9
  set margins {}
  foreach region $::regions {
    set region_margin [region_margin $sites $region]
    lappend margins $region_margin
    set mask [expr {2 * $mask + ($region_margin >= 0)}]
    if {$region_margin >= 0} {
      incr met
      set margin [expr {min($margin, $region_margin)}]
    }
  }
  if {$met == 0} {
    set margin 0.0
  }
  set per_slice [dict create]
  foreach index $::slice_numbers {
    dict set per_slice $index 0
  }
  foreach site $sites {
    set slice [lindex $site 5]
    if {$slice >= 0} {
      dict incr per_slice $slice
    }
  }
  set short 0
  foreach index $::slice_numbers {
    if {[dict get $per_slice $index] < $::least_slice_sites} {
      incr short
    }
  }
  return [list $origin_x $origin_y $short $met $margin $margins $sites $mask]
}

# Fewer slices short of three sites first, then more regions met, then the larger
# margin of the worst line.
proc better {a b} {
  lassign $a ax ay a_short a_met a_margin
  lassign $b bx by b_short b_met b_margin
  if {$a_short != $b_short} {
    return [expr {$a_short < $b_short}]
  }
  if {$a_met != $b_met} {
    return [expr {$a_met > $b_met}]
  }
  return [expr {$a_margin > $b_margin + 1e-9}]
}

# ORIGIN SEARCH
# Besides the best origin, the best one for each set of regions met is kept, to
# show which wishes exclude each other.
set steps [expr {round($pitch / $step)}]
set best {}
set best_by_set [dict create]
for {set i 0} {$i < $steps} {incr i} {
  for {set j 0} {$j < $steps} {incr j} {
    set result [evaluate [expr {$i * $step}] [expr {$j * $step}]]
    if {$best eq {} || [better $result $best]} {
      set best $result
    }
    set mask [lindex $result 7]
    if {![dict exists $best_by_set $mask] || [better $result [dict get $best_by_set $mask]]} {
      dict set best_by_set $mask $result
    }
  }
}

if {[info exists ::env(BUMP_ORIGIN)]} {
  set best [evaluate {*}$::env(BUMP_ORIGIN)]
  puts "bump_map: origin set by BUMP_ORIGIN"
}

# REPORT
proc net_counts {sites} {
  set counts [dict create VDD 0 VDD_MS 0 VSS 0]
  foreach site $sites {
    dict incr counts [lindex $site 4]
  }
  return $counts
}

proc region_cells {margins} {
  lmap margin $margins {
    expr {$margin >= 0 ? [format "%.1f" $margin] : "-"}
  }
}

set report [open $report_dir/bump_map.rpt w]
proc say {text} {
  puts $text
  puts $::report $text
}

say [format "Origin search on a %.1f um step over %.0f x %.0f um, pitch %.0f um" $step $pitch $pitch $pitch]
say ""
say "Best origin for each set of regions met (margin of the line to the nearer side in um)"
say ""
set rule "--------------  -------------  -----  ------  ---  --------  ---------  -------  ----------"
say $rule
say [format "%-14s  %-13s  %5s  %6s  %3s  %8s  %9s  %7s  %10s" \
  "regions met" origin VDD VDD_MS VSS "west leg" "south leg" channel "slices < 3"]
say $rule
for {set mask [expr {(1 << [llength $regions]) - 1}]} {$mask >= 0} {incr mask -1} {
  set names {}
  foreach region $regions bit {4 2 1} {
    if {$mask & $bit} {
      lappend names [dict get {"spine west leg" W "spine south leg" S "south channel" C} [lindex $region 0]]
    }
  }
  set label [expr {$names eq {} ? "none" : [join $names " "]}]
  if {![dict exists $best_by_set $mask]} {
    say [format "%-14s  %-13s" $label "no origin"]
    continue
  }
  lassign [dict get $best_by_set $mask] x y short met margin margins sites
  set counts [net_counts $sites]
  lassign [region_cells $margins] west south channel
  say [format "%-14s  %-13s  %5d  %6d  %3d  %8s  %9s  %7s  %10d" $label \
    [format "(%.1f, %.1f)" $x $y] [dict get $counts VDD] [dict get $counts VDD_MS] \
    [dict get $counts VSS] $west $south $channel $short]
}
say $rule
say "W spine west leg, S spine south leg, C south channel"
say ""

lassign $best origin_x origin_y short met margin margins sites
set counts [net_counts $sites]
set both [expr {$short == 0 && $met == [llength $regions]}]
say [format "Chosen origin (%.1f, %.1f): %d of %d regions met, %d slices short of %d sites%s" \
  $origin_x $origin_y $met [llength $regions] $short $least_slice_sites \
  [expr {$both ? "" : ", so no origin meets both wishes"}]]
say ""

say "-----  --------------------  -----  ------  ---  ------"
say [format "%-5s  %-20s  %5s  %6s  %3s  %6s" slice "placed at" sites VDD_MS VSS "3 or +"]
say "-----  --------------------  -----  ------  ---  ------"
foreach index $slice_numbers {
  lassign [dict get $slices $index] x0 y0
  set supply 0
  set ground 0
  foreach site $sites {
    if {[lindex $site 5] == $index} {
      if {[lindex $site 4] eq "VSS"} {
        incr ground
      } else {
        incr supply
      }
    }
  }
  set total [expr {$supply + $ground}]
  say [format "%-5d  %-20s  %5d  %6d  %3d  %6s" $index [format "(%.3f, %.3f)" $x0 $y0] \
    $total $supply $ground [expr {$total >= $least_slice_sites ? "yes" : "no"}]]
}
say "-----  --------------------  -----  ------  ---  ------"
say ""

say "-------  -----"
say [format "%-7s  %5s" net sites]
say "-------  -----"
foreach net {VDD VDD_MS VSS} {
  say [format "%-7s  %5d" $net [dict get $counts $net]]
}
say [format "%-7s  %5d" total [llength $sites]]
say "-------  -----"
say ""

foreach net {VDD VDD_MS VSS} {
  set places {}
  foreach site [lsort -real -index 2 [lsort -real -index 3 $sites]] {
    if {[lindex $site 4] eq $net} {
      lappend places [format "(%.1f, %.1f)" [lindex $site 2] [lindex $site 3]]
    }
  }
  say "$net sites: [join $places {, }]"
}
close $report

# SOURCES FOR SIGN-OFF
# Each bump's pad is taken as 16 um square on its site. Its feed points lie on the
# M9 straps of its net that run under the pad, every 3 um along them, so that the
# drop counts from the pad's edge rather than from one point at its centre.
set pad_half 8.0
set strap_boxes [dict create]
foreach net {VDD VDD_MS VSS} {
  dict set strap_boxes $net {}
  set net_object [$block findNet $net]
  if {$net_object eq "NULL"} {
    error "bump_map: the DEF has no net $net"
  }
  foreach swire [$net_object getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        dict lappend strap_boxes $net [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
          [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
}
set toml [open $sources_file w]
foreach net {VDD VDD_MS VSS} {
  set points {}
  foreach site $sites {
    if {[lindex $site 4] ne $net} {
      continue
    }
    set site_x [lindex $site 2]
    set site_y [lindex $site 3]
    set found 0
    foreach box [dict get $strap_boxes $net] {
      lassign $box x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2.0}]
      if {$x < $site_x - $pad_half || $x > $site_x + $pad_half} {
        continue
      }
      foreach offset {-6.0 -3.0 0.0 3.0 6.0} {
        set y [expr {$site_y + $offset}]
        if {$y >= $y0 && $y <= $y1} {
          lappend points [format {["M9", %.3f, %.3f]} $x $y]
          incr found
        }
      }
    }
    if {$found == 0} {
      error [format "bump_map: no M9 strap of %s under the pad at (%.1f, %.1f)" $net $site_x $site_y]
    }
  }
  puts $toml "sources.$net = \[[join $points {, }]\]"
}
close $toml
puts "bump_map: wrote $sources_file and $report_dir/bump_map.rpt"
