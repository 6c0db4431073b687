source flow/top/setup.tcl
set sdc constraints/srs_top_func.sdc

read_db $top_dir/global_route.odb
read_top_timing {slow fast}
set ::clock_tree_built 1
read_sdc $sdc
set_kit_parasitics
set_top_dont_use
apply_tool_settings

# DETAILED ROUTE
# Signals stay on M2 to M7, as on the global routes. M8 and M9 carry the supplies.
detailed_route -output_drc $top_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
write_db $top_dir/routed.odb
write_def $top_dir/routed.def

# TIMING ON THE EXTRACTED WIRES
# The extraction is written as SPEF and read back, so the timer sees the routed
# wires at both corners.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $top_dir/routed.spef
read_spef $top_dir/routed.spef
report_corner_timing routed
report_check_types -max_slew -max_capacitance -max_fanout -violators > $top_dir/routed_electrical.rpt

# CLOCK TREE ON THE ROUTES
# Latency and skew of each clock, and the mean arrival at the registers, from which
# the port budgets count.
foreach corner {slow fast} {
  report_clock_latency -corner $corner -digits 1 > $top_dir/routed_latency_$corner.rpt
  report_clock_skew -setup -corner $corner -digits 1 > $top_dir/routed_skew_$corner.rpt
  puts [format "routed %s: mean gclk arrival at the registers %.1f ps" $corner [mean_clock_arrival gclk $corner]]
}
report_design_area
