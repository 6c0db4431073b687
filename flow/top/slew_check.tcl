source flow/top/setup.tcl
set sdc constraints/srs_top_func.sdc

# SLEW AT THE SIGN-OFF'S READING
# The layout tool's timer reads the slew of a heavily loaded or long net far lower
# than the sign-off's timer does on the same extraction (0.15 ns against 0.35 ns at
# rebuffer41678/A in run r5), so its own repair never sees those nets. This step
# runs in the open timer on the routed netlist and extraction at the slow corner,
# in both modes, and lists every pin within 45 ps of the kit's slew limit of 320 ps
# for the ECO. The sign-off's own extraction read 38 ps more than this one on a
# long rise of the west stream (west_cross_392/A, 289.5 ps here and 327 ps there
# in run t38), which a margin of 30 ps let through.
set slew_limit 320.0
set slew_margin 45.0

read_top_timing slow
read_verilog $::env(SLEW_NETLIST)
link_design srs_top
set ::clock_tree_built 1
read_spef $::env(SLEW_PARASITICS)

set report $::env(SLEW_REPORT)
close [open $report w]
foreach mode {func shift} {
  if {$mode eq "func"} {
    read_sdc $sdc
  } else {
    read_sdc constraints/srs_top_shift.sdc
  }
  set_max_transition [expr {$slew_limit - $slew_margin}] [current_design]
  report_check_types -max_slew -violators -digits 1 >> $report
}
puts "slew check: [llength [regexp -all -inline -line {\(VIOLATED\)} [read [open $report]]]] pin lines within $slew_margin ps of the limit"
