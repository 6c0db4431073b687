# Clock arrival of each group of the top's registers on the dispatch paths, and the
# skew between the groups that launch and capture on them, at one corner. DB names
# the database, CORNER the corner (slow or fast), and SPEF its parasitics; without
# SPEF the wires are estimated from the global routes if ROUTES is global, else
# from the placement. The slices' clock pins count
# as a group of their own.
source flow/top/setup.tcl
read_db $env(DB)
read_top_timing [list $env(CORNER)]
set ::clock_tree_built 1
read_sdc constraints/srs_top_func.sdc
set_kit_parasitics
if {[info exists env(SPEF)] && $env(SPEF) ne ""} {
  read_spef $env(SPEF)
} elseif {[info exists env(ROUTES)] && $env(ROUTES) eq "global"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# GROUPS
# A register joins the first group whose pattern matches its name.
set groups {
  choice          {u_dispatch.u_arbiter.*}
  capture_data    {u_dispatch.g_source*.u_capture.out_data* u_dispatch.g_source*.u_capture.g_second.second_data*}
  capture_control {u_dispatch.g_source*.u_capture.*}
  port0_data      {u_dispatch.u_port0.disp_data*}
  port0_skid      {u_dispatch.u_port0.skid_data*}
  port0_control   {u_dispatch.u_port0.*}
  port1_data      {u_dispatch.u_port1.disp_data*}
  port1_skid      {u_dispatch.u_port1.skid_data*}
  port1_control   {u_dispatch.u_port1.*}
  link_launch     {u_dispatch.u_link.launch_data*}
  link_beat       {u_dispatch.u_link.first_data* u_dispatch.u_link.link_second*}
  link_control    {u_dispatch.u_link.*}
  edge            {g_lane*.u_edge.*}
  credit          {u_credit.*}
  power           {u_power.*}
  other           {*}
}

proc group_of {name} {
  foreach {group patterns} $::groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
}

set arrivals [dict create]
foreach pin [all_registers -rise_clock gclk -edge_triggered -clock_pins] {
  set name [string map {\\ ""} [get_full_name [$pin instance]]]
  if {[string match g_slice*.u_slice $name]} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  if {$late eq "" || $late > 1e9} {
    continue
  }
  dict lappend arrivals [group_of $name] $late
}
foreach pin [get_pins g_slice*.u_slice/gclk] {
  dict lappend arrivals slices [get_property $pin arrival_max_rise]
}

# ARRIVALS
set all {}
dict for {group values} $arrivals {
  lappend all {*}$values
}
set overall [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
puts [format "clock groups %s: late arrival of gclk at the registers, mean of all %.1f ps over %d pins" \
  $env(CORNER) $overall [llength $all]]
puts [format "%-16s %6s %8s %8s %8s" group pins min mean max]
set means [dict create]
foreach {group patterns} [concat $groups {slices {}}] {
  if {![dict exists $arrivals $group]} {
    continue
  }
  set values [dict get $arrivals $group]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set means $group $mean
  puts [format "%-16s %6d %8.1f %8.1f %8.1f" $group [llength $values] \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# SKEW ON THE DISPATCH PATHS
# Capture minus launch, of the groups' means: positive gives setup time and takes
# hold time.
set pairs {
  slices capture_control  slices capture_data  capture_control choice  choice capture_control
  choice port0_data  choice port0_skid  choice port0_control  choice port1_data  choice port1_skid
  choice port1_control  choice link_launch  choice link_control  capture_data port0_data
  capture_data port1_data  capture_data port0_skid  capture_data port1_skid  capture_data link_launch
  link_launch link_beat  link_beat port1_data  link_control port1_data  port0_skid port0_data
  port1_skid port1_data  credit choice  choice credit  edge slices  power capture_control
}
puts [format "%-16s %-16s %8s" launch capture skew]
foreach {launch capture} $pairs {
  if {![dict exists $means $launch] || ![dict exists $means $capture]} {
    error "clock groups: no registers in group [expr {[dict exists $means $launch] ? $capture : $launch}]"
  }
  puts [format "%-16s %-16s %8.1f" $launch $capture [expr {[dict get $means $capture] - [dict get $means $launch]}]]
}
