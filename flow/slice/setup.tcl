source flow/common.tcl

set slice_dir $::env(SLICE_DIR)
set sdc constraints/srs_slice_func.sdc

# LINK BAND
# The top's link wires cross the slice on M4 and M6 between these heights, over the
# full width of the die. The slice keeps its own metal on those layers out of the band.
set link_band {81.0 87.4}
set link_band_layers {M4 M6}

# Setup and hold reports at each corner, on the parasitics that the session holds.
proc report_corner_timing {name} {
  foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 20 -fields {slew cap fanout} -digits 1 \
      > $::slice_dir/${name}_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 20 -digits 1 \
      > $::slice_dir/${name}_hold_$corner.rpt
    report_clock_latency -scenes $corner -digits 1 > $::slice_dir/${name}_latency_$corner.rpt
    puts [format "%s %s: worst setup slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps" \
      $name $corner [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
}
