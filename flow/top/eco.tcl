source flow/top/setup.tcl
set sdc constraints/srs_top_func.sdc

read_db $top_dir/routed.odb
read_top_timing {slow fast}
set ::clock_tree_built 1
read_sdc $sdc
set_kit_parasitics
set_top_dont_use
apply_tool_settings
read_spef $top_dir/routed.spef
report_corner_timing eco_before

# FIGURES OF A DATABASE
# Worst setup at SS in the functional mode, worst hold at both corners in both
# modes, and the electrical misses, on the parasitics read last.
proc eco_figures {} {
  set figures [dict create setup [worst_slack -corner slow -max]]
  foreach mode {func shift} {
    if {$mode eq "shift"} {
      read_shift_constraints
    }
    foreach corner {slow fast} {
      dict set figures hold_${mode}_$corner [worst_slack -corner $corner -min]
    }
  }
  read_sdc $::sdc
  set electrical 0
  with_output_to_variable report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  foreach line [split $report "\n"] {
    if {[string match *VIOLATED* $line]} {
      incr electrical
    }
  }
  dict set figures electrical $electrical
  return $figures
}

proc show_figures {name figures} {
  puts [format "eco %s: setup SS %.1f ps, hold func SS %.1f FF %.1f, shift SS %.1f FF %.1f ps, %d electrical misses" \
    $name [dict get $figures setup] [dict get $figures hold_func_slow] [dict get $figures hold_func_fast] \
    [dict get $figures hold_shift_slow] [dict get $figures hold_shift_fast] [dict get $figures electrical]]
}

# A result is kept over the input only if it is no worse on setup, or if it mends a
# hold or electrical miss of the input without adding one of its own.
proc hold_worst {figures} {
  tcl::mathfunc::min {*}[lmap key {hold_func_slow hold_func_fast hold_shift_slow hold_shift_fast} {dict get $figures $key}]
}

proc better_than {result input} {
  set result_clean [expr {[hold_worst $result] >= 0 && [dict get $result electrical] == 0}]
  set input_clean [expr {[hold_worst $input] >= 0 && [dict get $input electrical] == 0}]
  if {$result_clean != $input_clean} {
    return $result_clean
  }
  return [expr {[dict get $result setup] >= [dict get $input setup]}]
}

set input_figures [eco_figures]
show_figures input $input_figures

# ECO ON THE ROUTES
# Detailed routing goes round the crowded channels differently from run to run, and
# a few ends can miss setup by some tens of ps after it. They are mended here by a
# buffer on each detoured net of a failing path and by sizing, and hold is checked
# again in both modes. Only the signal nets whose pins changed, or whose cells moved
# or changed master, lose their wires and are routed again. The result is judged on
# its extraction against the routed input, and the better of the two goes on.
proc layout_snapshot {} {
  set nets [dict create]
  set insts [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets [$net getName] [lsort $names]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    dict set insts [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  }
  return [list $nets $insts]
}

set block [ord::get_db_block]
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
lassign [layout_snapshot] nets_before insts_before
global_route -start_incremental

# DETOURS ON FAILING PATHS
# The router takes some nets of the crowded south channel far round (284 um of wire
# between pins 61 um apart in run t35), and sizing cannot make up such a wire. Each
# net on a path within the margin of missing setup, whose wire is over twice its
# pins' span and 20 um more, gets a buffer in front of the path's load at the middle
# between driver and load. That halves the wire's RC and holds each half to its own
# side of the midpoint when both are routed again.
proc mend_detours {margin} {
  set seen_nets {}
  set detours {}
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $margin -group_path_count 500 \
      -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set load [lindex [sta::sta_to_db_pin $pin] 0]
      if {$load eq "NULL" || ![$load isInputSignal]} {
        continue
      }
      set net [$load getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"
          || [lsearch -exact $seen_nets [$net getName]] >= 0} {
        continue
      }
      lappend seen_nets [$net getName]
      set xs {}
      set ys {}
      set driver ""
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
        if {[$iterm isOutputSignal]} {
          set driver [list $x $y]
        }
      }
      if {$driver eq "" || [$net getBTerms] ne ""} {
        continue
      }
      set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set wire [[$net getWire] getLength]
      if {$wire <= 2 * $span + [ord::microns_to_dbu 20.0]} {
        continue
      }
      lassign [$load getAvgXY] found load_x load_y
      set x [ord::dbu_to_microns [expr {([lindex $driver 0] + $load_x) / 2}]]
      set y [ord::dbu_to_microns [expr {([lindex $driver 1] + $load_y) / 2}]]
      lappend detours [list $pin $load $x $y [$net getName] [ord::dbu_to_microns $wire] [ord::dbu_to_microns $span]]
    }
  }
  foreach detour $detours {
    lassign $detour pin load x y name wire span
    set kept [$load getInst]
    set was_kept [$kept isDoNotTouch]
    $kept setDoNotTouch 0
    insert_buffer -load_pins $pin -buffer_cell BUFx4f_ASAP7_75t_L -location [list $x $y] \
      -buffer_name eco_detour -net_name eco_detour
    $kept setDoNotTouch $was_kept
    puts [format "eco: detour %s, %.1f um of wire for a span of %.1f um, buffer at (%.1f, %.1f)" $name $wire $span $x $y]
  }
  puts "eco: [llength $detours] detoured nets on paths within $margin ps of a setup miss buffered at their middle"
  return [llength $detours]
}

# ROUTES OF THE CHANGES
# Legalization would move cells that the edits did not touch, and their nets, routed
# again through the full channel, came back longer (_12304_ from 130 to 280 um in
# run t36). Only new, resized and moved cells move: the others are locked around it.
proc route_changes {nets_before insts_before name} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $insts_before [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[dict get $insts_before [$inst getName]] eq [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set legalized [expr {![catch {detailed_placement} message]}]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {!$legalized} {
    puts "eco: legalization with the untouched cells locked failed ($message), so every cell may move"
    detailed_placement
  }
  check_placement -verbose

  lassign [layout_snapshot] nets insts
  set touched {}
  dict for {net pins} $nets {
    if {![dict exists $nets_before $net] || [dict get $nets_before $net] ne $pins} {
      lappend touched $net
    }
  }
  dict for {inst state} $insts {
    if {[dict exists $insts_before $inst] && [dict get $insts_before $inst] ne $state} {
      foreach iterm [[$block findInst $inst] getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          lappend touched [[$iterm getNet] getName]
        }
      }
    }
  }
  set touched [lsort -unique $touched]
  foreach net $touched {
    set net [$block findNet $net]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::top_dir/${name}_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  write_db $::top_dir/$name.odb
  write_def $::top_dir/$name.def

  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::top_dir/$name.spef
  read_spef $::top_dir/$name.spef
  report_corner_timing $name
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::top_dir/${name}_electrical.rpt
  set figures [eco_figures]
  show_figures $name $figures
  return $figures
}

# FIRST ROUND
# Nets of paths that met by a few ps are taken too, since the nets routed again
# beside them can come back longer.
mend_detours 40

if {[worst_slack -max] < 10.0} {
  if {[catch {repair_timing -setup -setup_margin 10 -sequence size -skip_last_gasp} message]} {
    puts "setup repair: $message"
  }
}
foreach mode {func shift} {
  if {$mode eq "func"} {
    read_sdc $sdc
  } else {
    read_shift_constraints
  }
  if {[worst_slack -min] < 0 && [catch {with_delay_cells {repair_timing -hold -hold_margin 1 -max_buffer_percent 1}} message]} {
    puts "hold repair: $message"
  }
}
read_sdc $sdc

# HOLD AT THE SIGN-OFF'S READING
# The sign-off reads hold about 2.5 ps worse than the layout tool at the fast corner
# (-1.0 ps against +1.3 ps on one scan input in run t13). In each mode, every end
# within 6 ps of hold at the fast corner, with over 100 ps of setup to spare, gets
# a delay cell in front of its pin.
set hold_floor 6.0
unset_dont_use {HB*xp67_ASAP7_75t_L}
set setup_room 100.0
set delayed 0
foreach mode {func shift} {
  if {$mode eq "func"} {
    read_sdc $sdc
  } else {
    read_shift_constraints
  }
  set ends {}
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max $hold_floor -group_path_count 1000 \
      -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin direction] ne "input" || [get_property $pin slack_max] < $setup_room} {
      continue
    }
    lappend ends [get_full_name $pin]
  }
  foreach name [lsort -unique $ends] {
    insert_buffer -load_pins [get_pins $name] -buffer_cell HB1xp67_ASAP7_75t_L -buffer_name eco_hold \
      -net_name eco_hold
    incr delayed
  }
}
puts "eco: $delayed delay cells in front of ends near hold"
read_sdc $sdc

# SLEW ON THE ROUTES
# A net that the router took far round the crowded south channel can still break
# the slew limit after routing (shared select bit 377 into the near select in run
# r4: 0.61 ns at SS, and 6 ps of setup with it). Each such net gets a strong buffer
# beside its driver, which then drives only that short stub. The nets are those
# that the open timer lists within its margin of the limit, since this tool's timer
# reads such slews too low.
set channel [open $top_dir/routed_slew.rpt]
set slew_pins [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} [read $channel]]
close $channel
set slew_nets {}
foreach {line pin_name} $slew_pins {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
  }
  if {$pin ne ""} {
    lappend slew_nets [get_full_name [get_nets -of_objects $pin]]
  }
}
# A wire of the west stream that rises over slice 1 and crosses its band runs
# about 180 um in one stretch, which a buffer at its driver cannot bring under the
# limit (west_cross_394/A at 0.35 ns in run t26). Its buffer stands instead at band
# height in the channel east of slice 1, which parts the rise from the crossing:
# beside the link's exit buffer of bit 0, which crosses slice 1 in its band.
set link_exit [$block findInst link_exit_0]
if {$link_exit eq "NULL"} {
  error "eco: the link's exit buffer link_exit_0 east of slice 1 is missing"
}
set west_rise_box [$link_exit getBBox]
set slew_buffers 0
foreach net_name [lsort -unique $slew_nets] {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  set loads {}
  set kept {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if {[[$iterm getInst] isDoNotTouch]} {
        lappend kept [$iterm getInst]
      }
    }
  }
  if {$driver eq "" || $loads eq {}} {
    continue
  }
  # The instantiated selects are kept untouched; only their input pin moves to the
  # buffer's net, so the mark is lifted for the insertion alone.
  foreach inst $kept {
    $inst setDoNotTouch 0
  }
  set box [[$driver getInst] getBBox]
  if {[lsearch -glob $loads west_cross_*] >= 0} {
    set box $west_rise_box
  }
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  insert_buffer -load_pins [get_pins $loads] -buffer_cell BUFx12f_ASAP7_75t_L -location [list $x $y] \
    -buffer_name eco_slew -net_name eco_slew
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  incr slew_buffers
}
puts "eco: $slew_buffers nets over the slew limit buffered at their drivers"

# PORT BUFFERS
# Repair on the routes can take out an input port's buffer: in run t19
# tile_first[2] met an OR2 and two hold cells directly. Every input port other than
# a clock whose net reaches a cell that is neither a buffer nor an inverter gets a
# buffer in front of those cells, beside its pin.
set port_buffers 0
foreach port [all_inputs -no_clocks] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
      lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  if {$loads eq {}} {
    continue
  }
  set box [$bterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  insert_buffer -load_pins [get_pins $loads] -buffer_cell BUFx2_ASAP7_75t_L -location [list $x $y] \
    -buffer_name port_buffer -net_name port_buffer
  puts "eco: port buffer on [get_full_name $port] in front of [llength $loads] pins"
  incr port_buffers
}
puts "eco: $port_buffers input ports buffered again"

# The open timer's slews within its margin and the input ports without a buffer count
# as electrical misses of the routed input. This tool's own check sees neither, and the
# sign-off fails both (west_cross_390/A at 0.322 ns and tile_first[1] in run t48, where
# the input was kept for 0.5 ps of setup).
dict incr input_figures electrical [expr {[llength [lsort -unique $slew_nets]] + $port_buffers}]
show_figures input $input_figures
set results [dict create eco_before $input_figures]
dict set results eco_result [route_changes $nets_before $insts_before eco_result]

# SECOND ROUND
# Where setup or an electrical limit still misses, the detours of the failing paths
# on the new routes are mended again, and the electrical misses repaired (the half
# of a mended detour ahead of its buffer can still be long for a weak driver).
#
# A slew buffer of the first round whose own net still misses the limit was routed
# round a crowded band (west_cross_396/A at 0.437 ns in run r14: 306 um of wire from
# the band's corner for 97 um of span). It moves beside the driver of its input net,
# whose own route reached the load before, and drives the whole of it.
proc move_slew_buffers {} {
  set block [ord::get_db_block]
  set moved 0
  set others 0
  with_output_to_variable report {report_check_types -max_slew -violators}
  foreach {line pin_name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $report] {
    set buffer ""
    set iterm [$block findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal] && [string match eco_slew* [[$other getInst] getName]]} {
          set buffer [$other getInst]
        }
      }
    }
    if {$buffer eq ""} {
      incr others
      continue
    }
    set source ""
    foreach input [$buffer getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        foreach other [[$input getNet] getITerms] {
          if {[$other isOutputSignal]} {
            set source [$other getInst]
          }
        }
      }
    }
    if {$source eq ""} {
      incr others
      continue
    }
    lassign [$source getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "eco: [$buffer getName] moved beside [$source getName] for $pin_name"
    incr moved
  }
  return [list $moved $others]
}

set first [dict get $results eco_result]
if {[dict get $first setup] < 0 || [dict get $first electrical] > 0} {
  lassign [layout_snapshot] nets_before insts_before
  global_route -start_incremental
  set mended [mend_detours 0]
  if {[dict get $first electrical] > 0} {
    lassign [move_slew_buffers] moved others
    incr mended $moved
    if {$others > 0} {
      repair_design
      incr mended
    }
  }
  if {$mended > 0} {
    dict set results eco_second [route_changes $nets_before $insts_before eco_second]
  } else {
    global_route -end_incremental
  }
}

# DATABASE KEPT
# The best of the routed input and the rounds goes on: the routed database goes on
# unchanged where the ECO made it worse.
set kept eco_before
dict for {name figures} $results {
  if {$name ne "eco_before" && [better_than $figures [dict get $results $kept]]} {
    set kept $name
  }
}
set files [dict create eco_before routed eco_result eco_result eco_second eco_second]
set source [dict get $files $kept]
foreach suffix {odb def spef} {
  file copy -force $top_dir/$source.$suffix $top_dir/eco.$suffix
}
foreach corner {slow fast} {
  foreach check {setup hold} {
    file copy -force $top_dir/${kept}_${check}_$corner.rpt $top_dir/eco_${check}_$corner.rpt
  }
}
file copy -force $top_dir/${source}_electrical.rpt $top_dir/eco_electrical.rpt
puts "eco: kept [dict get {eco_before {the routed input} eco_result {the first round} eco_second {the second round}} $kept]"
