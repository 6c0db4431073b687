# The slice runs on the switched supply, so its cells' VDD pins join VDD_MS.
add_global_connection -net VDD_MS -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD_MS -ground VSS
define_pdn_grid -name slice -voltage_domains CORE -pins M6

# RAILS
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# STRAPS
# M5 straps at half the platform's pitch: the rails between them give most of the drop,
# and the slice may lose only 0.4% of its supply.
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

pdngen
