set kit_flavours {L R}
source flow/common.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set flat_dir $::env(FLAT_DIR)
if {$mode ni {func shift}} {
  error "flat timing: unknown mode '$mode'"
}
if {$corner ni {slow fast}} {
  error "flat timing: unknown corner '$corner'"
}

# An environment variable, or the default where it is unset or empty.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top_dir [setting TOP_DIR build/srs_top]
set slice_dir [setting SLICE_DIR build/srs_slice]
set sdc [setting FLAT_SDC constraints/srs_top_$mode.sdc]
set slice_spef [setting FLAT_SLICE_SPEF $slice_dir/final.spef]

set slice_count 8
set slices {}
for {set i 0} {$i < $slice_count} {incr i} {
  lappend slices "g_slice\[$i\].u_slice"
}
set report_file $flat_dir/${mode}_${corner}.rpt
set summary_file $flat_dir/${mode}_${corner}.summary
file delete $report_file $summary_file

# INPUTS
foreach file [list $top_dir/final.v $top_dir/final.spef $slice_dir/final.v $slice_spef $sdc] {
  if {![file readable $file]} {
    error "flat timing: cannot read $file"
  }
}

# NETLISTS
# The kit's cells alone, without the slice's abstract or timing views, so that each
# slice links as its netlist. The router links from Liberty alone, and only then
# does read_spef -path find the slice instances. OpenROAD needs the LEF to link.
set start_time [clock seconds]
read_timing_libraries $corner
read_verilog $slice_dir/final.v
read_verilog $top_dir/final.v
if {[catch {link_design -hier srs_top}]} {
  read_physical
  link_design -hier srs_top
}

# Linked from Liberty alone, a cell of no library is left as an empty box.
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL}} {
    lappend unlinked [get_full_name $cell]
  }
}
if {[llength $unlinked]} {
  error "flat timing: cells without a timing model: [llength $unlinked], [lrange $unlinked 0 9]"
}
set slice_cells {}
foreach slice $slices {
  set cells [get_cells -quiet $slice/*]
  if {![llength $cells]} {
    error "flat timing: $slice has no cells"
  }
  lappend slice_cells [llength $cells]
}
if {[llength [lsort -unique $slice_cells]] != 1} {
  error "flat timing: the slices differ in cell count: $slice_cells"
}
set leaf_count [sta::network_leaf_instance_count]
puts "linked: $leaf_count cells, [lindex $slice_cells 0] in each slice"

# PARASITICS
read_spef $top_dir/final.spef
foreach slice $slices {
  read_spef -path $slice $slice_spef
}

# An output left open has no wire and needs no parasitics (the full adders' unused sum and
# carry outputs and spare tie cells). Every other driver must be annotated.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set partial {}
set list_name ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set list_name unannotated
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set list_name partial
  } elseif {$list_name ne "" && [string trim $line] ne ""} {
    lappend $list_name [string map {\\ ""} [string trim $line]]
  }
}
set open_drivers 0
set missing {}
foreach name $unannotated {
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {[llength $net] && [llength [get_pins -of_objects $net -filter "direction != output"]]} {
    lappend missing $name
  } else {
    incr open_drivers
  }
}
set missing [concat $missing $partial]
puts "parasitics: [llength $unannotated] drivers unannotated, $open_drivers of them open, [llength $partial] in part"
if {[llength $missing]} {
  error "flat timing: [llength $missing] driven nets lack parasitics: [lrange $missing 0 9]"
}

# CONSTRAINTS
# The SDC counts the port budgets from the mean clock arrival of the registers that
# gclk reaches. The sign-off of the top sees the slices as macros and leaves their
# registers out, so their clock is cut while the SDC is read. Counted in, their later
# trees would raise the mean by some 45 to 75 ps and move the gclk port budgets
# with it.
set slice_clock_pins {}
foreach slice $slices {
  lappend slice_clock_pins {*}[get_pins -of_objects [get_nets $slice/gclk] -filter "direction == input"]
}
set_disable_timing $slice_clock_pins
set ::clock_tree_built 1
read_sdc $sdc
set top_mean [mean_clock_arrival gclk]
unset_disable_timing $slice_clock_pins
set flat_mean [mean_clock_arrival gclk]
set read_seconds [expr {[clock seconds] - $start_time}]

# PARTITIONS
set slice_registers {}
set top_registers {}
foreach register [all_registers -cells] {
  if {[regexp {^g_slice\[(\d+)\]\.u_slice/} [get_full_name $register] -> index]} {
    dict lappend slice_registers $index $register
  } else {
    lappend top_registers $register
  }
}
set top_starts [concat $top_registers [all_inputs]]
set top_ends [concat $top_registers [all_outputs]]
set all_slice_registers [concat {*}[dict values $slice_registers]]

# Worst path of a set as {slack start end}, or {} where the set has none.
proc worst_path {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  return [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]]
}

# A path's start or end by name, a port or a pin.
proc timing_point {name} {
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    return $port
  }
  return [get_pins $name]
}

# The one of two paths with less slack, where either may be empty.
proc worse_path {first second} {
  if {![llength $first] || ([llength $second] && [lindex $second 0] < [lindex $first 0])} {
    return $second
  }
  return $first
}

proc slack_text {path} {
  if {![llength $path]} {
    return none
  }
  return [format %.1f [lindex $path 0]]
}

# SUMMARY FIGURES
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]
set worst_setup [worst_path -path_delay max]
set worst_hold [worst_path -path_delay min]

# Hold inside each slice, and across its boundary.
set inside {}
foreach index [lsort -integer [dict keys $slice_registers]] {
  set registers [dict get $slice_registers $index]
  dict set inside $index [worst_path -path_delay min -from $registers -to $registers]
}
set inside_worst {}
dict for {index path} $inside {
  set inside_worst [worse_path $inside_worst $path]
}
set boundary [dict create \
  "top to slice" [worst_path -path_delay min -from $top_starts -to $all_slice_registers] \
  "slice to top" [worst_path -path_delay min -from $all_slice_registers -to $top_ends] \
  "slice to another slice" {}]
foreach index [dict keys $slice_registers] {
  set others [concat {*}[dict values [dict remove $slice_registers $index]]]
  set path [worst_path -path_delay min -from [dict get $slice_registers $index] -to $others]
  dict set boundary "slice to another slice" [worse_path [dict get $boundary "slice to another slice"] $path]
}
set boundary_worst {}
dict for {name path} $boundary {
  set boundary_worst [worse_path $boundary_worst $path]
}
set elapsed [expr {[clock seconds] - $start_time}]

# REPORT
set out [open $report_file w]
puts $out "Flat timing of srs_top, mode $mode, corner $corner"
puts $out ""
puts $out "top:    $top_dir/final.v, $top_dir/final.spef"
puts $out "slices: $slice_dir/final.v, $slice_spef at [join $slices {, }]"
puts $out "SDC:    $sdc"
puts $out "cells:  $leaf_count, [lindex $slice_cells 0] in each slice"
puts $out "parasitics: [llength $unannotated] drivers unannotated, all with open outputs"
puts $out [format "port budgets from the gclk mean arrival of the top's registers, %.1f ps (%.1f ps with the slices' registers)" \
  $top_mean $flat_mean]
puts $out "run time: $read_seconds s to read, $elapsed s in all"
puts $out ""
puts $out "SUMMARY"
puts $out [format "setup: worst %.1f ps, total %.1f ps, %d endpoints failing" $setup_wns $setup_tns $setup_failing]
puts $out [format "hold:  worst %.1f ps, total %.1f ps, %d endpoints failing" $hold_wns $hold_tns $hold_failing]
puts $out "worst setup path: [lindex $worst_setup 1] -> [lindex $worst_setup 2]"
puts $out "worst hold path:  [lindex $worst_hold 1] -> [lindex $worst_hold 2]"
puts $out ""
puts $out "HOLD INSIDE THE SLICES"
puts $out "Register to register within one slice."
puts $out ""
puts $out [format "%-6s %10s  %s" slice "slack, ps" "start -> end"]
dict for {index path} $inside {
  puts $out [format "%-6s %10s  %s -> %s" $index [slack_text $path] [lindex $path 1] [lindex $path 2]]
}
puts $out ""
puts $out "HOLD ACROSS THE BOUNDARY"
puts $out "Top means the top's registers and ports, slice the registers of a slice."
puts $out ""
puts $out [format "%-26s %10s  %s" crossing "slack, ps" "start -> end"]
dict for {name path} $boundary {
  puts $out [format "%-26s %10s  %s -> %s" $name [slack_text $path] [lindex $path 1] [lindex $path 2]]
}
puts $out ""
close $out

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report_file
set out [open $report_file a]
puts $out "WORST HOLD PATHS INSIDE A SLICE AND ACROSS THE BOUNDARY"
close $out
if {[llength $inside_worst]} {
  report_checks -path_delay min -from [timing_point [lindex $inside_worst 1]] \
    -to [timing_point [lindex $inside_worst 2]] -digits 1 >> $report_file
}
dict for {name path} $boundary {
  if {[llength $path]} {
    report_checks -path_delay min -from [timing_point [lindex $path 1]] \
      -to [timing_point [lindex $path 2]] -digits 1 >> $report_file
  }
}

# SUMMARY LINE
set failed [expr {$setup_wns < 0 || $hold_wns < 0}]
set fields [list mode $mode corner $corner status [expr {$failed ? "fail" : "pass"}] \
  setup_wns [format %.1f $setup_wns] setup_tns [format %.1f $setup_tns] \
  hold_wns [format %.1f $hold_wns] hold_tns [format %.1f $hold_tns] \
  failing_endpoints [expr {$setup_failing + $hold_failing}] \
  slice_hold_wns [slack_text $inside_worst] boundary_hold_wns [slack_text $boundary_worst] \
  seconds $elapsed]
set summary [join [lmap {key value} $fields {format %s=%s $key $value}] " "]
set out [open $summary_file w]
puts $out $summary
close $out
puts $summary

if {$failed} {
  puts stderr "flat timing: negative slack in $mode at $corner, setup [format %.1f $setup_wns] ps, hold [format %.1f $hold_wns] ps"
  exit 1
}
