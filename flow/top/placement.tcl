source flow/top/setup.tcl
set density 0.55

read_db $top_dir/floorplan.odb
read_top_timing
read_sdc constraints/srs_top_func.sdc
set_kit_parasitics
set_top_dont_use

# Signals stay on M2 to M7. The slices' obstructions leave only M7 over them, and
# M8 and M9 carry the supplies.
set_routing_layers -signal M2-M7

# PLACEMENT REGIONS
source flow/top/outline.tcl
set block [ord::get_db_block]

# Holds the cells whose names start with one of the units to a box, which other
# cells may share.
proc hold_to_area {name units box} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
  set group [odb::dbGroup_create $region $name]
  foreach inst [$::block getInsts] {
    set inst_name [string map {\\ ""} [$inst getName]]
    foreach unit $units {
      if {[string first "$unit." $inst_name] == 0} {
        $group addInst $inst
        break
      }
    }
  }
  puts "region $name: [llength [$group getInsts]] cells"
}

# The power sequencer, the gclk side of the register bridge and the slice clock gate
# drive all eight slices. They are kept at the spine's corner, which is about 260 um
# from the furthest slice pin; from the north channel slice 3 is twice as far.
hold_to_area broadcast_sources {u_power u_bridge u_slice_clock_gate} [list \
  $spine_x [expr {$south_channel + $slice_side}] $notch_x $notch_y]

# The register port stays under its pins, out of the channel between the west
# columns, which carries lanes 4 and 6.
hold_to_area register_port {u_regs u_cfg_reset_sync} [list \
  0 [expr {$south_channel + 2 * $pitch_y + $slice_side}] $spine_x $die_height]

# PORT BUFFERS
# Ports are buffered before the clamp gates are kept, since a kept driver takes
# no buffer and the clamps drive the slices' scan outputs.
buffer_ports
keep_instantiated_cells

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $density
report_stage_timing global_place $top_dir

# REPAIR AND LEGALIZATION
# repair_design mends slew, load and length alone. The enables that fan out to whole
# warps behind the clamps need timing repair as well.
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose
report_stage_timing placed $top_dir

# REPORTS
report_checks -path_delay max -group_path_count 50 -format end > $top_dir/placed_endpoints.rpt
check_setup -verbose > $top_dir/placed_check_setup.rpt
source flow/top/units.tcl

write_db $top_dir/placed.odb
write_def $top_dir/placed.def
