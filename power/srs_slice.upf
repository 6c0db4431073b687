# Power intent of the hardened slice: one domain on its own supply pins.
upf_version 2.1
set_design_top srs_slice

create_supply_port VDD_MS
create_supply_port VSS
create_supply_net VDD_MS
create_supply_net VSS
connect_supply_net VDD_MS -ports VDD_MS
connect_supply_net VSS -ports VSS

create_power_domain PD_SLICE -include_scope
set_domain_supply_net PD_SLICE -primary_power_net VDD_MS -primary_ground_net VSS

add_port_state VDD_MS -state {ON 0.63} -state {OFF off}
add_port_state VSS -state {GND 0.0}
