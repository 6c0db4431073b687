# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t
set row_height 0.27

# Threshold flavours by cell name suffix (L, R, SL), the primary first. A level that
# needs others sets kit_flavours before it sources this file.
if {![info exists kit_flavours]} {
  set kit_flavours {L}
}
set primary_flavour [lindex $kit_flavours 0]

# CELLS
set tap_cell TAPCELL_ASAP7_75t_$primary_flavour

# The platform's congestion list, and every flop that has no scan twin. The reset
# synchronisers alone keep their asynchronous-reset flops, which stay off the chains.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* ICG*
  DFFHQx4_* DFFLQ* DHL* DLL* SDFL*
}

# Plain flops are swapped for their scan twins after the floorplan.
set synth_dont_use_cells [concat $dont_use_cells SDFH*]

set scan_swap {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# LIBRARIES
proc cell_lefs {} {
  set files {}
  foreach flavour $::kit_flavours {
    lappend files $::platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  return $files
}

proc liberty_files {corner} {
  set process [dict get {slow SS typical TT fast FF} $corner]
  set dir $::platform_dir/lib/NLDM
  set files {}
  foreach flavour $::kit_flavours {
    set vt ${flavour}VT
    lappend files \
      $dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
      $dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  return $files
}

# LAYOUT SESSION SETUP
proc read_physical {} {
  read_lef $::tech_lef
  foreach file [cell_lefs] {
    read_lef $file
  }
}

proc read_timing_libraries {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach file [liberty_files $corner] {
        read_liberty -corner $corner $file
      }
    }
  } else {
    foreach file [liberty_files [lindex $corners 0]] {
      read_liberty $file
    }
  }
}

proc set_kit_parasitics {} {
  source $::platform_dir/setRC.tcl
}

proc set_kit_dont_use {} {
  set_dont_use $::dont_use_cells
}

# Setup and hold reports of one stage, on the wire estimate of its placement.
proc report_stage_timing {name report_dir} {
  estimate_parasitics -placement
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $report_dir/${name}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/${name}_hold.rpt
  puts [format "%s: worst setup slack %.1f ps, total negative slack %.1f ps" \
    $name [worst_slack -max] [total_negative_slack -max]]
  report_design_area
}
