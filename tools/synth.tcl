proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top [setting SYNTH_TOP]
set netlist [setting SYNTH_NETLIST]
set report_dir [setting SYNTH_REPORTS [file dirname $netlist]]
set kit_flavours [setting SYNTH_FLAVOURS L]
source [file join [file dirname [info script]] .. flow common.tcl]

set_thread_count [setting SYNTH_THREADS 4]

# LIBRARIES
read_liberty -dont_use $synth_dont_use_cells {*}[liberty_files slow] {*}[setting SYNTH_MACRO_LIBS]
read_lef $tech_lef {*}[cell_lefs]
flow_source $platform_dir/setRC.tcl

# REGISTERS
# Every register of the RTL keeps its name and polarity, constant and equal ones too, so
# that the checks against the RTL can pair each register of the layout with its source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
if {[setting SYNTH_RESETS] ne ""} {
  set_reset_inputs [setting SYNTH_RESETS]
}

# DESIGN
set rtl_options {}
foreach module [setting SYNTH_BLACKBOXES] {
  lappend rtl_options -blackbox $module
}
read_rtl -top $top {*}$rtl_options {*}[setting SYNTH_FILES]
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

foreach pattern [setting SYNTH_DONT_TOUCH] {
  set_dont_touch [get_cells $pattern]
}

# SYNTHESIS
set options [list -effort [setting SYNTH_EFFORT medium]]
if {[setting SYNTH_STAGES] ne ""} {
  lappend options -stages [setting SYNTH_STAGES]
}
synthesize {*}$options

# RESULTS
report_results > $report_dir/synth_results.txt
report_cell_usage -flat > $report_dir/synth_cells.txt
report_estimate > $report_dir/synth_estimate.txt
report_checks -path_count 10 > $report_dir/synth_paths.txt
write_netlist $netlist
