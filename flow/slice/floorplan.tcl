source flow/slice/setup.tcl
set utilization 0.52
set core_margin 1.08

read_physical
read_timing_libraries slow
read_verilog $slice_dir/synth.v
link_design srs_slice

# OUTLINE
# The core is sized on the cell area with every flop already in its scan twin.
set db [ord::get_db]
set block [ord::get_db_block]
set twins {}
foreach {plain scan} $scan_swap {
  dict set twins ${plain}_ASAP7_75t_$primary_flavour ${scan}_ASAP7_75t_$primary_flavour
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $twins [$master getName]]} {
    set master [$db findMaster [dict get $twins [$master getName]]]
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Square core on a whole number of row pairs, so that the die stays square too.
set row_pair [expr {2 * $row_height}]
set core_side [expr {ceil(sqrt($cell_area / $utilization) / $row_pair) * $row_pair}]
set die_side [expr {$core_side + 2 * $core_margin}]
puts [format "cell area %.1f um2 with scan flops, core %.2f um square, die %.2f um square" \
  $cell_area $core_side $die_side]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_side}] [expr {$core_margin + $core_side}]]
source $platform_dir/openRoad/make_tracks.tcl

# ROWS OUTSIDE THE LINK BAND
# A rail's via stack to the M5 straps lands on M4, so no row may keep a rail in the
# band or within M4 spacing of it. A pad 68 nm from the band's edge was a spacing
# error against the band's blockage.
lassign [lmap edge $link_band {ord::microns_to_dbu $edge}] band_bottom band_top
set rail_clearance [ord::microns_to_dbu 0.1]
set rows_cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $band_bottom - $rail_clearance && [$box yMin] < $band_top + $rail_clearance} {
    odb::dbRow_destroy $row
    incr rows_cut
  }
}
puts "link band: $rows_cut rows cut"

# SCAN FLOPS
source flow/slice/scan_swap.tcl

# PINS
source flow/slice/pins.tcl

# TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# LINK BAND BLOCKAGES
# Routing blockages over the die's width, ahead of the grid so that its straps and
# vias keep out of the band as well.
set die [$block getDieArea]
foreach layer_name $link_band_layers {
  set layer [[$db getTech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer [$die xMin] $band_bottom [$die xMax] $band_top
}

# POWER GRID
source flow/slice/power_grid.tcl

report_design_area
write_db $slice_dir/floorplan.odb
write_def $slice_dir/floorplan.def
