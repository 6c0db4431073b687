# Quick static drop of the placed top, per supply net, to compare grids before
# routing. Cell power comes from the timer at a uniform input activity, each slice
# counts with its own run's power, and the feed points are the bump map's. The
# layer resistances are the kit's per square, as the sign-off takes them. This is
# an estimate for choosing a grid and is not the sign-off's figure.
source flow/top/setup.tcl
read_db $::env(ESTIMATE_DB)
read_top_timing {typical}
set ::clock_tree_built 0
read_sdc constraints/srs_top_func.sdc
set_kit_parasitics
set_power_activity -input -activity 0.2
set_power_activity -input_port gclk -activity 2

set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463
    V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}
foreach net {VDD VDD_MS} {
  set_pdnsim_net_voltage -net $net -voltage 0.7
}
set_pdnsim_net_voltage -net VSS -voltage 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "srs_slice"} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.01435
  }
}

# FEED POINTS
# Each point of the bump map becomes a pin of its net on M9, 1.6 um square.
set stream [open $::env(ESTIMATE_SOURCES)]
set sources [read $stream]
close $stream
foreach net {VSS VDD VDD_MS} {
  if {![regexp "sources.$net = \\\[(\[^\n\]*)\\\]" $sources -> points]} {
    error "ir estimate: no sources of $net in $::env(ESTIMATE_SOURCES)"
  }
  set port [odb::dbBTerm_create [$block findNet $net] estimate_source_$net]
  set pin [odb::dbBPin_create $port]
  foreach {- x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $points] {
    set cx [ord::microns_to_dbu $x]
    set cy [ord::microns_to_dbu $y]
    odb::dbBox_create $pin [$tech findLayer M9] [expr {$cx - 800}] [expr {$cy - 800}] [expr {$cx + 800}] [expr {$cy + 800}]
  }
  $pin setPlacementStatus FIRM
  analyze_power_grid -net $net -voltage_file $::env(ESTIMATE_DIR)/ir_$net.csv
}
