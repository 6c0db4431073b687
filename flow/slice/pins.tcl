set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set end_margin 2.0

# Port names of the patterns, each bus in ascending bit order.
proc ports_by_bit {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      set index 0
      regexp {\[(\d+)\]$} $name -> index
      lappend bits [list $index $name]
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

# Places pins at even steps from one end of the edge to the other (south to north,
# west to east), taking the layers in turn. A gap {from to} along the edge is
# stepped over.
proc place_edge_pins {names edge layers {gap {}}} {
  set length [expr {$edge eq "east" ? $::die_height : $::die_width}]
  set gap_length 0.0
  if {$gap ne {}} {
    lassign $gap gap_from gap_to
    set gap_length [expr {$gap_to - $gap_from}]
  }
  set step [expr {($length - 2 * $::end_margin - $gap_length) / [llength $names]}]
  set index 0
  foreach name $names {
    set along [expr {$::end_margin + ($index + 0.5) * $step}]
    if {$gap ne {} && $along >= $gap_from} {
      set along [expr {$along + $gap_length}]
    }
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      east  { set location [list $::die_width $along] }
      south { set location [list $along 0] }
      north { set location [list $along $::die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# QUAD INPUT AND CONTROL (east edge)
# The data bus is split around the control pins, so that gclk and rst_n sit near the middle.
set east_pins [concat \
  [ports_by_bit {in_data[*]}] \
  [ports_by_bit {in_valid in_last in_pos[*] in_tag[*] in_promote flush gclk rst_n in_pop warp_timeout[*]}]]
set east_pins [concat \
  [lrange $east_pins 0 159] \
  [lrange $east_pins 320 end] \
  [lrange $east_pins 160 319]]

# The quad pins are on the link band's layers, so they keep out of the band with a
# margin for the pin shapes and their snap to the tracks.
set band_margin 0.5
set east_gap [list [expr {[lindex $link_band 0] - $band_margin}] [expr {[lindex $link_band 1] + $band_margin}]]
place_edge_pins $east_pins east {M4 M6} $east_gap

# WARP OUTPUT (south edge)
set warp_bits [ports_by_bit {warp_data[*]}]
set south_pins [concat \
  [lrange $warp_bits 0 199] \
  [ports_by_bit {warp_valid warp_ready idle}] \
  [lrange $warp_bits 200 end]]
place_edge_pins $south_pins south {M5 M3}

# SCAN (north edge)
# Chain i is stitched within the i-th tenth of the width, from scan_in[i] down its
# western half and back up its eastern half to scan_out[i].
set chain_count [llength [get_ports {scan_in[*]}]]
set band [expr {$die_width / $chain_count}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  place_pin -pin_name "scan_in\[$chain\]" -layer M5 -force_to_die_boundary \
    -location [list [expr {($chain + 0.25) * $band}] $die_height]
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 -force_to_die_boundary \
    -location [list [expr {($chain + 0.75) * $band}] $die_height]
}
place_pin -pin_name scan_en -layer M3 -force_to_die_boundary \
  -location [list [expr {0.5 * $die_width - 0.5}] $die_height]
place_pin -pin_name test_mode -layer M3 -force_to_die_boundary \
  -location [list [expr {0.5 * $die_width + 0.5}] $die_height]
