source flow/top/setup.tcl
set view $::env(TOP_VIEW)

read_db $top_dir/final.odb

# LEF
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $top_dir/srs_top.lef
  exit
}

# LIBERTY
# One corner a session: with several loaded, the fast view takes some of the slow
# corner's delays. The ports' driving cell is left out, since the parent's own
# cells drive them; with it, every arc would count that buffer twice.
read_top_timing $view
set channel [open constraints/srs_top_func.sdc]
set sdc_lines [split [read $channel] \n]
close $channel
set channel [open $top_dir/views_$view.sdc w]
foreach line $sdc_lines {
  if {![string match *set_driving_cell* $line]} {
    puts $channel $line
  }
}
close $channel
set ::clock_tree_built 1
read_sdc $top_dir/views_$view.sdc

set_kit_parasitics
read_spef $top_dir/final.spef
write_timing_model -library_name srs_top_$view -cell_name srs_top $top_dir/srs_top_$view.lib
