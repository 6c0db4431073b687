# Power intent of the shading-rate selector: the always-on top on VDD and the eight
# slices on the switched supply VDD_MS, with the clamps in the top as isolation.
upf_version 2.1
set_design_top srs_top

# SUPPLY PORTS AND NETS
create_supply_port VDD
create_supply_port VDD_MS
create_supply_port VSS
create_supply_net VDD
create_supply_net VDD_MS
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_MS -ports VDD_MS
connect_supply_net VSS -ports VSS

# DOMAINS
create_power_domain PD_TOP -include_scope
create_power_domain PD_MS -elements {
  g_slice[0].u_slice g_slice[1].u_slice g_slice[2].u_slice g_slice[3].u_slice
  g_slice[4].u_slice g_slice[5].u_slice g_slice[6].u_slice g_slice[7].u_slice
}
set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_MS -primary_power_net VDD_MS -primary_ground_net VSS

# SUPPLY STATES
# VDD_MS is switched off the die by the board regulator, so the block has no switch.
add_port_state VDD -state {ON 0.63}
add_port_state VDD_MS -state {ON 0.63} -state {OFF off}
add_port_state VSS -state {GND 0.0}
create_pst srs_states -supplies {VDD VDD_MS VSS}
add_pst_state running -pst srs_states -state {ON ON GND}
add_pst_state slices_off -pst srs_states -state {ON OFF GND}

# ISOLATION
# Every slice output passes an AND2 clamp in the top, written in the RTL as
# g_slice[i].u_clamp.g_bit[k].u_and and enabled by the power sequencer's always-on
# flop. The strategy describes those cells; none is to be inserted.
set_isolation iso_slice_outputs -domain PD_MS \
  -applies_to outputs \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -clamp_value 0 \
  -isolation_signal clamp_enable -isolation_sense low \
  -location parent
use_interface_cell iso_slice_cells -strategy iso_slice_outputs -domain PD_MS \
  -lib_cells {AND2x2_ASAP7_75t_R}

# Inputs of the slices come from the always-on top and need no isolation.
set_isolation no_iso_slice_inputs -domain PD_MS -applies_to inputs -no_isolation

# RETENTION AND LEVEL SHIFTING
# Both supplies run at the same voltage and the slices keep no state across an off
# period, so there is no retention and no level shifter.
set_level_shifter no_shift -domain PD_MS -applies_to both -rule both -no_shift
