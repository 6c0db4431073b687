source flow/top/setup.tcl
set sdc constraints/srs_top_func.sdc

read_db $top_dir/eco.odb
read_top_timing {slow fast}
set ::clock_tree_built 1
read_sdc $sdc
set_kit_parasitics

# FILL
set block [ord::get_db_block]
# Plain fillers only: decap cells put in after routing can break spacing to the wires.
# The clamp gates and the slice clock gate are RVT, and their gaps need RVT fillers.
set fillers {}
foreach flavour $kit_flavours {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose

# Every row must be covered end to end, so that each well runs unbroken to a tap.
# The slices stand outside the rows and are left out of the sum.
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr row_area [expr {[$box dx] * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
}
if {$cell_area != $row_area} {
  error "fill: cells cover [format %.3f [expr {100.0 * $cell_area / $row_area}]]% of the rows"
}

# SUPPLIES
# Every supply pin must sit on a net of its kind, the slices' VDD_MS and VSS too.
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  error "supplies: [llength $unconnected] supply pins unconnected: [lrange $unconnected 0 9]"
}
foreach net {VDD VDD_MS VSS} {
  check_power_grid -net $net
}

# OUTPUTS
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $top_dir/final.odb
write_def $top_dir/final.def
write_verilog -remove_cells [concat $tap_cell $fillers] $top_dir/final.v

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $top_dir/final.spef
read_spef $top_dir/final.spef
report_corner_timing final
report_design_area

# SHIFT MODE
read_shift_constraints
report_corner_timing final_shift
