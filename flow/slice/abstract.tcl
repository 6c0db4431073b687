source flow/slice/setup.tcl
set view $::env(SLICE_VIEW)

read_db $slice_dir/final.odb

# LEF
# The bloated obstructions cover each occupied layer over the whole die, the link
# band included. They are cut open over the band on its layers afterwards, and a
# pin shape found there stops the step.
proc open_link_band {file} {
  lassign $::link_band band_bottom band_top
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel

  set section {}
  set layer {}
  set cut 0
  set result {}
  foreach line $lines {
    regexp {^\s*(PIN|OBS)\M} $line -> section
    regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
    if {[regexp {^\s*END\s+\S} $line] || ($section eq "OBS" && [regexp {^\s*END\s*$} $line])} {
      set section {}
    }
    set band_layer [expr {$section ne {} && $layer in $::link_band_layers}]
    if {$band_layer && [regexp {^\s*POLYGON\M} $line]} {
      error "link band: a polygon on $layer, which the cut does not handle"
    }
    if {!$band_layer || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]
        || $y1 >= $band_top || $y2 <= $band_bottom} {
      lappend result $line
      continue
    }
    if {$section eq "PIN"} {
      error "link band: a pin shape on $layer lies in the band: [string trim $line]"
    }
    if {$y1 < $band_bottom} {
      lappend result "${indent}RECT $x1 $y1 $x2 $band_bottom ;"
    }
    if {$y2 > $band_top} {
      lappend result "${indent}RECT $x1 $band_top $x2 $y2 ;"
    }
    incr cut
  }

  set channel [open $file w]
  puts $channel [join $result \n]
  close $channel
  puts "link band: $cut obstructions cut open on $::link_band_layers"
}

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $slice_dir/srs_slice.lef
  open_link_band $slice_dir/srs_slice.lef
  exit
}

# LIBERTY
read_timing_libraries $view

# The view is timed without the driving cell of the ports, which the top's own
# cells replace; with it, every arc would count the buffer twice at the top.
set channel [open $sdc]
set sdc_lines [split [read $channel] \n]
close $channel
set channel [open $slice_dir/abstract_$view.sdc w]
foreach line $sdc_lines {
  if {![string match *set_driving_cell* $line]} {
    puts $channel $line
  }
}
close $channel
set ::clock_tree_built 1
read_sdc $slice_dir/abstract_$view.sdc

set_kit_parasitics
read_spef $slice_dir/final.spef
write_timing_model -library_name srs_slice_$view -cell_name srs_slice $slice_dir/srs_slice_$view.lib
