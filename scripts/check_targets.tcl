# Holds a layout to the floorplan and scan targets of the plan. Run in openroad:
#   openroad -exit scripts/check_targets.tcl with CHECK_LEVEL=slice|top and CHECK_DEF, CHECK_LEFS set.
# Prints one line per target and ends with TARGETS PASS or TARGETS FAIL.

set level $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)
set failures 0

proc result {ok name text} {
  global failures
  if {$ok} {
    puts [format "pass  %-28s %s" $name $text]
  } else {
    puts [format "FAIL  %-28s %s" $name $text]
    incr failures
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set die [$block getDieArea]

# PINS
# Edge of the die that a pin lies on, from its first shape.
proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [dict create \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set best ""
  foreach {edge distance} $distances {
    if {$best eq "" || $distance < [dict get $distances $best]} {
      set best $edge
    }
  }
  return [list $best $x $y [[$box getTechLayer] getName]]
}

# Checks that every port matching one of the patterns lies on one of the edges and layers.
proc check_pins {name patterns edges layers} {
  set count 0
  set wrong {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched} continue
    incr count
    lassign [pin_edge $bterm] edge x y layer
    if {[lsearch $edges $edge] < 0 || [lsearch $layers $layer] < 0} {
      lappend wrong "[$bterm getName]:$edge:$layer"
    }
  }
  result [expr {$count > 0 && [llength $wrong] == 0}] "pins $name" \
    "$count pins on $edges ($layers), [llength $wrong] elsewhere [lrange $wrong 0 4]"
}

# Highest layer that any signal pin uses.
proc check_pin_layers {highest} {
  set tech [ord::get_db_tech]
  set limit [[$tech findLayer $highest] getRoutingLevel]
  set above {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $limit} {
          lappend above [$bterm getName]
        }
      }
    }
  }
  result [expr {[llength $above] == 0}] "signal pins up to $highest" "[llength $above] above"
}

# Highest signal layer set in the flow's scripts of a level.
proc check_flow_layers {files highest} {
  set found {}
  foreach file $files {
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
      if {[regexp {set_routing_layers\s+-signal\s+M(\d)-M(\d)} $line -> low high]} {
        lappend found "M$high"
      }
    }
    close $channel
  }
  set ok [expr {[llength $found] > 0}]
  foreach layer $found {
    if {$layer ne $highest} {
      set ok 0
    }
  }
  result $ok "flow routing layers" "signal layers end at [lsort -unique $found], target $highest"
}

# SCAN CHAINS
# Walks each chain from scan_in[i] through buffers, delay cells and inverters to
# scan_out[i], from chain CHECK_FIRST_CHAIN on. At the top the slices' chains pass
# through the slices, which the walk cannot enter, so it starts at the top's own.
proc chain_lengths {} {
  set block [ord::get_db_block]
  set lengths {}
  set chain [expr {[info exists ::env(CHECK_FIRST_CHAIN)] ? $::env(CHECK_FIRST_CHAIN) : 0}]
  while {[set bterm [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
    set net [$bterm getNet]
    set length 0
    set ends ""
    while {$net ne "NULL" && $length < 100000} {
      set next ""
      set nets [list $net]
      while {[llength $nets] && $next eq ""} {
        set nets [lassign $nets current]
        foreach port [$current getBTerms] {
          if {[string match scan_out* [$port getName]]} {
            set ends [$port getName]
          }
        }
        foreach iterm [$current getITerms] {
          if {![$iterm isInputSignal]} continue
          set master [[$iterm getInst] getMaster]
          if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
            set next [$iterm getInst]
          } elseif {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} [$master getName]]} {
            foreach output [[$iterm getInst] getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
              }
            }
          }
        }
      }
      if {$next eq ""} break
      incr length
      set net [[$next findITerm QN] getNet]
    }
    lappend lengths [list $chain $length $ends]
    incr chain
  }
  return $lengths
}

proc check_chains {expected} {
  set block [ord::get_db_block]
  set scan_flops 0
  set plain_flops 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} {
      incr scan_flops
    } elseif {[regexp {^DFF} $name]} {
      incr plain_flops
    }
  }
  set chains [chain_lengths]
  set total 0
  set longest 0
  set broken {}
  foreach entry $chains {
    lassign $entry chain length ends
    incr total $length
    set longest [expr {max($longest, $length)}]
    if {$ends ne "scan_out\[$chain\]"} {
      lappend broken $chain
    }
  }
  result [expr {[llength $chains] == $expected && [llength $broken] == 0}] "scan chains" \
    "[llength $chains] chains of $expected, broken: [llength $broken] $broken"
  result [expr {$longest <= 700}] "scan chain length" "longest $longest flops, limit 700"
  result [expr {$total == $scan_flops}] "scan flops on chains" \
    "$total of $scan_flops scan flops, $plain_flops plain flops off the chains"
}

# SLICE FLOORPLAN
# The core is sized on the cells of the floorplan, scan flops included, before any repair.
if {$level eq "slice_floorplan"} {
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {100.0 * $cell_area / $core_area}]
  set target [expr {[info exists ::env(CHECK_UTILIZATION)] ? $::env(CHECK_UTILIZATION) : 52.0}]
  set tolerance [expr {[info exists ::env(CHECK_TOLERANCE)] ? $::env(CHECK_TOLERANCE) : 1.0}]
  result [expr {abs($utilization - $target) <= $tolerance}] "utilization" \
    [format "%.1f%% of a %.1f um2 core, target %.1f%% within %.1f" $utilization $core_area $target $tolerance]
  result [expr {[$die dx] == [$die dy]}] "square outline" \
    [format "%.3f x %.3f um" [um [$die dx]] [um [$die dy]]]
}

# SLICE
if {$level eq "slice"} {
  check_pins "quad input" {in_* flush warp_timeout* gclk rst_n} east {M4 M6}
  check_pins "warp output" {warp_valid warp_data* warp_ready idle} south {M3 M5}
  check_pins "test" {scan_* test_mode} north {M3 M5}
  check_pin_layers M6
  check_flow_layers [glob flow/slice/*.tcl] M6
  check_chains 10
}

# TOP
if {$level eq "top"} {
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "srs_slice"} {
      regexp {g_slice\\?\[(\d)\\?\]} [$inst getName] -> index
      dict set slices $index $inst
    }
  }
  result [expr {[dict size $slices] == 8}] "slices" "[dict size $slices] of 8 placed"

  set wrong {}
  foreach index [dict keys $slices] {
    set inst [dict get $slices $index]
    if {[$inst getOrient] ne "R0" || [$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "FIXED"} {
      lappend wrong "$index:[$inst getOrient]:[$inst getPlacementStatus]"
    }
  }
  result [expr {[llength $wrong] == 0}] "slice orientation" "all R0 and fixed, exceptions: $wrong"

  # Outline and notch.
  set polygon [$block getDieAreaPolygon]
  set bbox_area [expr {[um [$die dx]] * [um [$die dy]]}]
  set vector [$polygon getPoints]
  set points {}
  for {set i 0} {$i < [$vector size]} {incr i} {
    lappend points [$vector get $i]
  }
  set area 0.0
  for {set i 0} {$i < [llength $points]} {incr i} {
    set a [lindex $points $i]
    set b [lindex $points [expr {($i + 1) % [llength $points]}]]
    set area [expr {$area + [um [$a getX]] * [um [$b getY]] - [um [$b getX]] * [um [$a getY]]}]
  }
  set notch [expr {$bbox_area - abs($area) / 2.0}]
  result [expr {abs($notch / $bbox_area - 0.25) < 0.001}] "notch" \
    [format "%.1f um2 of a %.1f um2 bounding box (%.3f%%)" $notch $bbox_area [expr {100.0 * $notch / $bbox_area}]]

  # Channels, from the gaps between slices and to the die edges.
  proc box_of {inst} {
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  lassign [box_of [dict get $slices 0]] x0 y0 x0r y0t
  set gaps {}
  dict set gaps south $y0
  foreach {left right} {0 1 1 2 2 3 4 5 6 7} {
    set gap [expr {[lindex [box_of [dict get $slices $right]] 0] - [lindex [box_of [dict get $slices $left]] 2]}]
    dict set gaps "slices $left-$right" $gap
  }
  foreach {below above} {0 4 4 6 1 5 5 7} {
    set gap [expr {[lindex [box_of [dict get $slices $above]] 1] - [lindex [box_of [dict get $slices $below]] 3]}]
    dict set gaps "slices $below/$above" $gap
  }
  dict set gaps "east end" [expr {[um [$die xMax]] - [lindex [box_of [dict get $slices 3]] 2]}]
  dict set gaps north [expr {[um [$die yMax]] - [lindex [box_of [dict get $slices 6]] 3]}]
  set widest 0.0
  set text {}
  foreach {name gap} $gaps {
    set widest [expr {max($widest, $gap)}]
    lappend text [format "%s %.2f" $name $gap]
  }
  result [expr {$widest <= 12.0}] "channel widths" [format "widest %.2f um, limit 12: %s" $widest [join $text ", "]]

    check_pins "dispatch" {disp*} south {M3 M5 M7}
  check_pins "register and power" {reg_* pwr_* cfg_clk cfg_rst_n scan_* test_mode} north {M3 M5 M7}
  check_pin_layers M7
  check_flow_layers [glob flow/top/*.tcl] M7

  # Tile lanes enter on the notch's inner edges.
  set notch_x [um [[lindex $points 2] getX]]
  set notch_y [um [[lindex $points 3] getY]]
  set off_edge {}
  foreach bterm [$block getBTerms] {
    if {![string match tile_* [$bterm getName]]} continue
    lassign [pin_edge $bterm] edge x y layer
    set x [um $x]
    set y [um $y]
    if {abs($x - $notch_x) > 0.5 && abs($y - $notch_y) > 0.5} {
      lappend off_edge [$bterm getName]
    }
  }
  result [expr {[llength $off_edge] == 0}] "tile pins on the notch" \
    [format "notch corner (%.2f, %.2f), %d tile pins elsewhere" $notch_x $notch_y [llength $off_edge]]

  # Each dispatch port leaves under its two slices: port 0 under slices 0 and 1,
  # port 1 under slices 2 and 3.
  foreach {port index last} {disp0 0 1 disp1 2 3} {
    lassign [box_of [dict get $slices $index]] left bottom
    lassign [box_of [dict get $slices $last]] - - right top
    set outside 0
    set count 0
    foreach bterm [$block getBTerms] {
      if {![string match ${port}_* [$bterm getName]]} continue
      incr count
      set x [um [lindex [pin_edge $bterm] 1]]
      if {$x < $left || $x > $right} {
        incr outside
      }
    }
    result [expr {$count > 0 && $outside == 0}] "$port under slices $index and $last" \
      [format "%d pins, %d outside x %.2f to %.2f" $count $outside $left $right]
  }

  if {[info exists ::env(CHECK_CHAINS)]} {
    check_chains $::env(CHECK_CHAINS)
  }
}

if {$failures} {
  puts "TARGETS FAIL ($failures)"
  exit 1
}
puts "TARGETS PASS"
