# The clamp gates and the slice clock gate are RVT cells, so both flavours are read.
set kit_flavours {L R}
source flow/common.tcl

set top_dir $::env(TOP_DIR)
set slice_lef $::env(SLICE_LEF)
set slice_lib [expr {[info exists ::env(SLICE_LIB)] ? $::env(SLICE_LIB) : ""}]

# Timing views of the kit and, once the slice has one, of the slice.
proc read_top_timing {} {
  read_timing_libraries slow
  if {$::slice_lib ne ""} {
    read_liberty $::slice_lib
  }
}

# Instances that synthesis and layout must keep as the RTL instantiates them.
proc is_kept {inst} {
  set name [string map {\\ ""} [$inst getName]]
  foreach pattern $::env(TOP_DONT_TOUCH) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Sizing or buffering would undo the clamps and the slice clock gate.
proc keep_instantiated_cells {} {
  set kept [get_cells -hierarchical $::env(TOP_DONT_TOUCH)]
  set_dont_touch $kept
  puts "kept as instantiated: [llength $kept] cells"
}

# New cells come from the LVT library alone. The RVT library is read only for the
# instantiated clamp gates and clock gate.
proc set_top_dont_use {} {
  set_kit_dont_use
  set_dont_use {*_ASAP7_75t_R}
}
