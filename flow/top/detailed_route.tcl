source flow/top/setup.tcl
set sdc constraints/srs_top_func.sdc

read_db $top_dir/global_route.odb
read_top_timing {slow fast}
set ::clock_tree_built 1
read_sdc $sdc
set_kit_parasitics
set_top_dont_use
apply_tool_settings

# DETAILED ROUTE
# Signals stay on M2 to M7, as on the global routes. M8 and M9 carry the supplies.
detailed_route -output_drc $top_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# SHORTS
# Shorts left by the router stop the extraction. They sit on M2 at the pins of
# crowded port bins. The cells within a micron of each short are padded by two
# sites and legalized again, and the nets of every cell that moved lose their wires
# and are routed again. A pass can leave a short beside the one that it cleared,
# so the step repeats while shorts remain, three passes at most.
proc short_boxes {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set pattern {violation type: Short\n[^\n]*\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)}
  set boxes {}
  foreach {marker x1 y1 x2 y2} [regexp -all -inline $pattern $text] {
    lappend boxes [list $x1 $y1 $x2 $y2]
  }
  return $boxes
}

proc inst_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  return $places
}

proc clear_shorts {report} {
  for {set pass 0} {$pass < 3} {incr pass} {
    set block [ord::get_db_block]
    set boxes [short_boxes $report]
    if {$boxes eq ""} {
      return
    }
    set reach [ord::microns_to_dbu 1.0]
    set padded {}
    foreach inst [$block getInsts] {
      if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      foreach marker $boxes {
        lassign [lmap value $marker {ord::microns_to_dbu $value}] x1 y1 x2 y2
        if {[$box xMin] < $x2 + $reach && [$box xMax] > $x1 - $reach &&
            [$box yMin] < $y2 + $reach && [$box yMax] > $y1 - $reach} {
          lappend padded $inst
          break
        }
      }
    }
    set places_before [inst_places]
    set_placement_padding -instances $padded -left 2 -right 2
    global_route -start_incremental
    detailed_placement
    set_placement_padding -instances $padded -left 0 -right 0
    set touched {}
    dict for {name place} [inst_places] {
      if {[dict exists $places_before $name] && [dict get $places_before $name] ne $place} {
        foreach iterm [[$block findInst $name] getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend touched [[$iterm getNet] getName]
          }
        }
      }
    }
    set touched [lsort -unique $touched]
    foreach name $touched {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    puts "shorts: [llength $boxes], [llength $padded] cells padded, [llength $touched] nets routed again"
    detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  }
}

clear_shorts $top_dir/route_drc.rpt

# TIMING ON THE EXTRACTED WIRES
# The extraction is written as SPEF and read back, so the timer sees the routed
# wires at both corners.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $top_dir/routed.spef
read_spef $top_dir/routed.spef
report_corner_timing routed_before_hold

# REPAIR ON THE ROUTES
# The routes leave a few lane inputs short of hold at the fast corner, beyond the
# margin that the tree step gives them. Delay cells go in on the extracted wires,
# and every net whose pins changed or whose cells moved loses its wires and is
# routed again. The margin is kept to 1 ps: with 4 ps, a thousand delay cells went
# in, 1,930 nets were routed again round the crowded channels, and setup at the
# slow corner fell from +34.6 to -46.7 ps.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# The nets over the slices were kept unbuffered for placement alone. Hold is then
# repaired in both modes: the shift mode's scan inputs reach the slices' scan pins
# with no delay at all. A repair that runs out of buffers leaves its misses for
# the reports.
set block [ord::get_db_block]
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set pins_before [net_pins]
set places_before [inst_places]
global_route -start_incremental
foreach mode {func shift} {
  if {$mode eq "func"} {
    read_sdc $sdc
    # Nets that the router took round the crowded channels, some five times their
    # span, break the slew limit. They are buffered first. Setup is not repaired
    # here: its new buffers were routed round the same channels again.
    repair_design
  } else {
    read_shift_constraints
  }
  # Only a mode whose hold misses is repaired. In the shift mode a slow path of the
  # functional mode has ten nanoseconds to spare, and padding it there for hold
  # broke the functional setup of the dispatch ready trees by 37 ps.
  if {[worst_slack -min] < 0 && [catch {with_delay_cells {repair_timing -hold -hold_margin 1 -max_buffer_percent 2}} message]} {
    puts "hold repair: $message"
  }
}
read_sdc $sdc
detailed_placement
check_placement -verbose

set touched {}
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend touched $name
  }
}
dict for {name place} [inst_places] {
  if {[dict exists $places_before $name] && [dict get $places_before $name] ne $place} {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend touched [[$iterm getNet] getName]
      }
    }
  }
}
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "hold repair: [llength $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $top_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
clear_shorts $top_dir/route_drc.rpt
write_db $top_dir/routed.odb
write_def $top_dir/routed.def

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $top_dir/routed.spef
read_spef $top_dir/routed.spef
report_corner_timing routed
report_check_types -max_slew -max_capacitance -max_fanout -violators > $top_dir/routed_electrical.rpt

# CLOCK TREE ON THE ROUTES
# Latency and skew of each clock, and the mean arrival at the registers, from which
# the port budgets count.
foreach corner {slow fast} {
  report_clock_latency -corner $corner -digits 1 > $top_dir/routed_latency_$corner.rpt
  report_clock_skew -setup -corner $corner -digits 1 > $top_dir/routed_skew_$corner.rpt
  puts [format "routed %s: mean gclk arrival at the registers %.1f ps" $corner [mean_clock_arrival gclk $corner]]
}
report_design_area
