# SUPPLY NETS
# The top's cells are always on (VDD). The slices sit on the switched VDD_MS.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_MS -pin_pattern {^VDD_MS$} -power
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_MS
define_pdn_grid -name top -voltage_domains CORE

# RAILS
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_connect -grid top -layers {M1 M2}

# BUMP STRAPS
# The three supplies take turns at a third of the 50 um bump pitch. The rails are
# not yet joined to them, nor the slices' pins.
set bump_pitch 50.0
set strap_width 1.6
set offset [expr {$bump_pitch / 6.0}]
foreach net {VDD VDD_MS VSS} {
  add_pdn_stripe -grid top -layer M8 -nets $net -width $strap_width -pitch $bump_pitch -offset $offset
  add_pdn_stripe -grid top -layer M9 -nets $net -width $strap_width -pitch $bump_pitch -offset $offset
  set offset [expr {$offset + $bump_pitch / 3.0}]
}
# The default cut spacing between M8 and M9 breaks the deck's rule.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

pdngen
