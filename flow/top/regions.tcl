set block [ord::get_db_block]
set lower_row_y [expr {$south_channel + $pitch_y}]
set upper_row_y [expr {$south_channel + 2 * $pitch_y}]

proc bare_name {inst} {
  string map {\\ ""} [$inst getName]
}

# Instances by name pattern
proc matching_insts {patterns} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [bare_name $inst]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# A unit held to a box during global placement. A cell joins the first group that
# names it.
proc hold_to_area {name box insts} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
    }
  }
}

# Channels below and above a slice
proc channel_below {index} {
  lassign [dict get $::slice_origins $index] x y
  set bottom [expr {$y == $::south_channel ? 0 : $y - ($::pitch_y - $::slice_side)}]
  return [list $x $bottom [expr {$x + $::slice_side}] $y]
}

proc channel_above {index} {
  lassign [dict get $::slice_origins $index] x y
  set top [expr {$y + $::slice_side}]
  return [list $x $top [expr {$x + $::slice_side}] [expr {$top + $::pitch_y - $::slice_side}]]
}

# SINGLE SOURCES
# The power sequencer, the gclk side of the register bridge and the slice clock gate
# drive all eight slices, and the tile sequencer and the credit queues serve all
# eight lanes. They stay at the spine's corner, about 260 um from the furthest
# slice pin and 170 um from the furthest lane pin.
hold_to_area notch_corner [list \
  $spine_x [expr {$south_channel + $slice_side}] $notch_x $notch_y] \
  [matching_insts {u_power.* u_bridge.* u_slice_clock_gate.* u_tiles.* u_credit.* u_reset_sync.*}]

# The register port stays under its pins, out of the channel between the west
# columns, which carries lanes 4 and 6.
hold_to_area register_port [list 0 [expr {$upper_row_y + $slice_side}] $pitch_x $die_height] \
  [matching_insts {u_regs.* u_cfg_reset_sync.*}]

# LANE EDGE REGISTERS
# Each lane's edge register sits in the spine behind its own stretch of notch pins,
# found from the pins themselves. Lanes 4 and 6 run west along a channel of the
# west arm, so their registers sit at its mouth: from there no pin of their slice
# is nearer by the next channel, which carries another lane. Lane 6 takes the
# north channel east of slice 6, and the register port keeps the part above it.
set spine_depth [expr {$notch_x - $spine_x}]
set mouth 12.0
for {set lane 0} {$lane < 8} {incr lane} {
  set low_x $die_width
  set high_x 0
  set low_y $die_height
  set high_y 0
  foreach bterm [$block getBTerms] {
    if {![regexp "^tile_(data|valid|first|credit)\\\[(\\d+)\\\]$" [$bterm getName] -> kind bit]} {
      continue
    }
    if {($kind eq "data" ? $bit / 320 : $bit) != $lane} {
      continue
    }
    set box [$bterm getBBox]
    set low_x [expr {min($low_x, [ord::dbu_to_microns [$box xMin]])}]
    set high_x [expr {max($high_x, [ord::dbu_to_microns [$box xMax]])}]
    set low_y [expr {min($low_y, [ord::dbu_to_microns [$box yMin]])}]
    set high_y [expr {max($high_y, [ord::dbu_to_microns [$box yMax]])}]
  }
  if {$high_y <= $notch_y} {
    set box [list $low_x [expr {$notch_y - $spine_depth}] $high_x $notch_y]
  } else {
    set box [list $spine_x $low_y $notch_x $high_y]
  }
  if {$lane == 4} {
    set box [list $spine_x [expr {$lower_row_y + $slice_side}] $notch_x [expr {$upper_row_y + $mouth}]]
  } elseif {$lane == 6} {
    set box [list $pitch_x [expr {$upper_row_y + $slice_side}] $notch_x $die_height]
  }
  hold_to_area lane_$lane $box [matching_insts [list "g_lane\\\[$lane\\\].u_edge.*"]]
}

# WARP PATH
# The channel below each slice is cut into bins across the slice's width. Every
# bit of a clamp bank, capture register, select and port register goes to the bin
# under the pin that it serves, so that each warp bit runs straight from its slice
# to its port and a stream over a slice keeps the slice's width on M7. The selects
# stand beside the captures that they choose from: slices 4 and 6 above slice 0, 5
# and 7 above slice 1, slice 0 against the first under slice 0, the shared slices
# under slice 1, and slice 2 against the shared stream under slice 2. Each port's bits stand under its two slices as the pins do
# (port_slice), so that each cut of the south channel carries 400 bits. The choice
# sits at the foot of the channel between slices 1 and 2, and each port's valid
# and skid flags beside its valid and ready pins.
# The pop and idle bits of a clamp feed the credits and the drain check, and its
# scan bits run from the slice's north edge to the scan pins, so those stay free.
set bins_per_slice 32
set bin_width [expr {$slice_side / $bins_per_slice}]
set select_slices {pair_a 4 pair_b 5 column 0 west 1 shared 1 near 2}

# Slice pins
set slice_insts [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^g_slice\[(\d)\]\.u_slice$} [bare_name $inst] -> index]} {
    dict set slice_insts $index $inst
  }
}

proc centre_x {box} {
  ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc slice_pin_x {slice pin} {
  centre_x [[[dict get $::slice_insts $slice] findITerm $pin] getBBox]
}

# Bin under or over a pin's x
proc bin_key {slice x {side below}} {
  set origin [lindex [dict get $::slice_origins $slice] 0]
  return [list $slice $side [expr {int(floor(($x - $origin) / $::bin_width))}]]
}

# Bit of each clamp, capture, select and port register
set bin_members [dict create]
set choice_cells {}
foreach inst [$block getInsts] {
  set name [bare_name $inst]
  set side below
  if {[regexp {^g_slice\[(\d)\]\.u_clamp\.g_bit\[(\d+)\]\.} $name -> slice bit]} {
    if {$bit < 1 || $bit > 401} {
      continue
    }
    set pin [expr {$bit == 1 ? "warp_valid" : "warp_data\[[expr {$bit - 2}]\]"}]
  } elseif {[regexp {^u_dispatch\.g_source\[(\d)\]\.u_capture\.(g_second\.)?(out_valid|second_valid|in_ready|offered|taken)} $name -> slice]} {
    lappend choice_cells $inst
    continue
  } elseif {[regexp {^u_dispatch\.g_source\[(\d)\]\.u_capture\.g_second\.second_select} $name -> slice]} {
    set pin "warp_data\[200\]"
  } elseif {[regexp {^u_dispatch\.g_source\[(\d)\]\.u_capture\.(g_second\.)?(\w+)(\[(\d+)\])?} $name -> slice - register - bit]} {
    set pin [expr {$register in {out_data second_data} ? "warp_data\[$bit\]" : "warp_valid"}]
  } elseif {[regexp {^u_dispatch\.u_(\w+)_select\.g_bit\[(\d+)\]\.} $name -> select bit]} {
    set slice [dict get $select_slices $select]
    set pin "warp_data\[$bit\]"
  } elseif {[regexp {^u_dispatch\.u_link\.launch_data\[(\d+)\]} $name -> bit]} {
    set slice 4
    set pin "warp_data\[$bit\]"
  } elseif {[regexp {^u_dispatch\.u_link\.u_beat_select\.g_bit\[(\d+)\]\.} $name -> bit]} {
    set slice 4
    set pin "warp_data\[$bit\]"
  } elseif {[regexp {^u_dispatch\.u_link\.first_data\[(\d+)\]} $name -> bit]} {
    set slice [port_slice 1 $bit]
    set pin "warp_data\[$bit\]"
    set side above
  } elseif {[string match u_dispatch.u_link.link_full* $name]} {
    lappend choice_cells $inst
    continue
  } elseif {[string match u_dispatch.u_link.link_second* $name]} {
    set slice 4
    set pin "warp_data\[200\]"
  } elseif {[regexp {^u_dispatch\.u_port(\d)\.(disp_data|skid_data)\[(\d+)\]} $name -> port register bit]} {
    set slice [port_slice $port $bit]
    set pin "warp_data\[$bit\]"
  } elseif {[regexp {^u_dispatch\.u_port(\d)\.} $name -> port]} {
    set x [centre_x [[$block findBTerm "disp${port}_valid"] getBBox]]
    dict lappend bin_members [bin_key [expr {2 * $port}] $x] $inst
    continue
  } elseif {[string match u_dispatch.u_arbiter.* $name]} {
    lappend choice_cells $inst
    continue
  } else {
    continue
  }
  dict lappend bin_members [bin_key $slice [slice_pin_x $slice $pin] $side] $inst
}

# The choice drives the selects of all four slices' bins and the takes of every
# capture register, so it stands where the south channel meets the channel
# between slices 1 and 2. The capture registers' valid, ready and offer flops
# stand with it, since the choice reads them at the start of its cycle and writes
# the ready flops at its end. A ready flop reaches its slice's pin well inside the
# slice's input budget of 450 ps. That channel's foot, three channel heights tall, also
# takes the first levels of the select trees, which join the choice below.
set choice_x [expr {[lindex [dict get $slice_origins 1] 0] + $slice_side}]
hold_to_area dispatch_choice [list $choice_x 0 [expr {$choice_x + $channel_x}] [expr {3 * $south_channel}]] \
  $choice_cells

# Group of a bin, made on first use. A bin of the south channel that lies beside
# a slice, under the foot of a channel between two slices, also takes the channel
# above it up to the same height again: the stream that enters a port there passes
# at its full width, and the port's cells find room above it.
proc bin_group {key} {
  set name "bin_[join $key _]"
  if {[$::block findGroup $name] eq "NULL"} {
    lassign $key slice side index
    lassign [channel_$side $slice] x0 y0 x1 y1
    if {$y0 == 0 && ($index < 0 || $index >= $::bins_per_slice)} {
      set y1 [expr {2 * $y1}]
    }
    set x0 [expr {$x0 + $index * $::bin_width}]
    hold_to_area $name [list $x0 $y0 [expr {$x0 + $::bin_width}] $y1] {}
  }
  return [$::block findGroup $name]
}

dict for {key members} $bin_members {
  set group [bin_group $key]
  foreach inst $members {
    $group addInst $inst
  }
}

# In the votes that follow, each port pin counts for the bin above it.
set pin_groups [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^disp(\d)_} [$bterm getName] -> port]} {
    if {[regexp {_data\[(\d+)\]$} [$bterm getName] -> bit]} {
      set slice [port_slice $port $bit]
    } else {
      set slice [expr {2 * $port}]
    }
    set key [bin_key $slice [centre_x [$bterm getBBox]]]
    dict set pin_groups [$bterm getName] [[bin_group $key] getName]
  }
}

# UNNAMED CELLS
# Synthesis and port buffering leave the muxes, inverters and buffers around the
# registers without a unit name. Global placement keeps every cell out of the
# regions of groups that it does not belong to, so such a cell would be pushed to
# the nearest free corner. A cell whose grouped loads all lie in one group joins
# it, so that a mux goes with the register that it feeds. Otherwise each small net
# of the cell votes for the group that holds most of its other cells, and the cell
# joins the group with at least half of the votes and more than any other. The
# passes repeat because each new member can pull in its own neighbours.
set small_net 6

# Groups on a small net, with counts
proc net_groups {net inst inputs_only} {
  set members [dict create]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $::small_net} {
    return $members
  }
  foreach bterm [$net getBTerms] {
    if {[dict exists $::pin_groups [$bterm getName]]} {
      dict incr members [dict get $::pin_groups [$bterm getName]]
    }
  }
  foreach other [$net getITerms] {
    set group [[$other getInst] getGroup]
    if {[$other getInst] ne $inst && $group ne "NULL" && (!$inputs_only || [$other isInputSignal])} {
      dict incr members [$group getName]
    }
  }
  return $members
}

# Passes over the unnamed cells
for {set pass 0} {$pass < 4} {incr pass} {
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    set load_groups [dict create]
    set votes [dict create]
    set total 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        set load_groups [dict merge $load_groups [net_groups $net $inst 1]]
      }
      set members [net_groups $net $inst 0]
      if {[dict size $members] > 0} {
        dict incr votes [lindex [lsort -stride 2 -index 1 -integer -decreasing $members] 0]
        incr total
      }
    }
    set best ""
    if {[dict size $load_groups] == 1} {
      set best [dict keys $load_groups]
    } else {
      lassign [lsort -stride 2 -index 1 -integer -decreasing $votes] winner count - runner_up
      if {$total > 0 && 2 * $count >= $total && ($runner_up eq "" || $count > $runner_up)} {
        set best $winner
      }
    }
    if {$best ne ""} {
      [$block findGroup $best] addInst $inst
      incr joined
    }
  }
  puts "regions: pass $pass joined $joined unnamed cells"
}

# STREAM TURNS
# The bits of slice 3's warp that port 1 takes under slice 2 rise over slice 3, run
# west in the spine's south leg and drop over slice 2, so that the south channel
# under slices 2 and 3 carries only the shared stream and the bits that port 1
# takes under slice 3. Each bit gets a buffer at each turn, in the bin where it
# arrives, so that each part has one straight way.
set repeater_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set repeaters 0

# Turn buffers in front of a register's loads outside its own group, each turn as
# {name slice side x}
proc insert_turns {flop turns} {
  set own_group [$flop getGroup]
  foreach iterm [$flop getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    set far_loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[$load getInst] getGroup] ne $own_group} {
        lappend far_loads $load
      }
    }
    if {$far_loads eq ""} {
      continue
    }
    foreach turn $turns {
      lassign $turn name slice side x
      set repeater [odb::dbInst_create $::block $::repeater_master $name]
      set far_net [odb::dbNet_create $::block ${name}_net]
      foreach load $far_loads {
        $load disconnect
        $load connect $far_net
      }
      [$repeater findITerm A] connect $net
      [$repeater findITerm Y] connect $far_net
      [bin_group [bin_key $slice $x $side]] addInst $repeater
      set net $far_net
      incr ::repeaters
    }
  }
}

# The register's inverted output may pass an inverter of its own bin first.
proc stream_drivers {flop} {
  set drivers [list $flop]
  foreach iterm [$flop getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && [$inst getGroup] eq [$flop getGroup] &&
          [regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
        lappend drivers $inst
      }
    }
  }
  return $drivers
}

foreach flop [matching_insts {u_dispatch.g_source?3?.u_capture.out_data*}] {
  regexp {out_data\[(\d+)\]} [bare_name $flop] -> bit
  if {[port_slice 1 $bit] != 2} {
    continue
  }
  foreach driver [stream_drivers $flop] {
    insert_turns $driver [list \
      [list "stream_3_rise_$bit" 3 above [slice_pin_x 3 "warp_data\[$bit\]"]] \
      [list "stream_3_drop_$bit" 2 above [slice_pin_x 2 "warp_data\[$bit\]"]]]
  }
}

# LINK
# Each link wire leaves its beat select above slice 0, crosses slice 1 or slice 5
# in the band that the slice keeps open on M4 and M6, and reaches port 1 by two
# drops over slice 2 or 3, one to its first-beat flop and one to the port's gate
# of the second beat. The first-beat flops stand in the channel above the slice
# beside their drop buffer, and each drives a drop of its own to the port's gate:
# in the south channel they filled the bins under the west half of slice 2 to 76%.
# A band holds about 130 wires within the router's reserve,
# so the wires alternate between the two slices. Each crossing has a buffer in the
# channel west of the slice and one in the channel or spine east of it.
set band [slice_band]
if {$band eq ""} {
  error "regions: the slice's abstract keeps no band open on M4 and M6 for the link"
}
lassign $band band_low band_high
set corridor_slices {1 5}
foreach slice $corridor_slices {
  lassign [dict get $slice_origins $slice] x y
  set low [expr {$y + $band_low - 2.0}]
  set high [expr {$y + $band_high + 2.0}]
  set east [expr {$y >= $spine_y ? $notch_x : $x + $pitch_x}]
  hold_to_area link_entry_$slice [list [expr {$x - $channel_x}] $low $x $high] {}
  hold_to_area link_exit_$slice [list [expr {$x + $slice_side}] $low $east $high] {}
}

# One buffer from a net to the loads given, in a group
proc link_buffer {name group net loads} {
  set buffer [odb::dbInst_create $::block $::repeater_master $name]
  set far_net [odb::dbNet_create $::block ${name}_net]
  foreach load $loads {
    $load disconnect
    $load connect $far_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $far_net
  $group addInst $buffer
  incr ::link_buffers
  return $far_net
}

set link_buffers 0
set band_nets {}
for {set bit 0} {$bit < 200} {incr bit} {
  set select [$block findInst "u_dispatch.u_link.u_beat_select.g_bit\\\[$bit\\\].u_and_or"]
  set slice [lindex $corridor_slices [expr {$bit % [llength $corridor_slices]}]]
  set net [[$select findITerm Y] getNet]
  set loads {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [[$load getInst] getGroup] ne [$select getGroup]} {
      lappend loads $load
    }
  }
  set net [link_buffer link_entry_$bit [$block findGroup link_entry_$slice] $net $loads]
  lappend band_nets $net
  set net [link_buffer link_exit_$bit [$block findGroup link_exit_$slice] $net $loads]

  # The drop buffers keep their size. Repair shrank one to BUFx2, whose drop of
  # 90 um on M7 then reached its first-beat flop with 300 ps of slew.
  set by_bin [dict create]
  foreach load $loads {
    set group [[$load getInst] getGroup]
    if {$group ne "NULL" && [regexp {^bin_(\d)_(?:below|above)_(-?\d+)$} [$group getName] -> port_slice index]} {
      dict lappend by_bin [list $port_slice $index] $load
    }
  }
  dict for {key bin_loads} $by_bin {
    lassign $key port_slice index
    link_buffer link_drop_${bit}_$index [bin_group [list $port_slice above $index]] $net $bin_loads
    [$block findInst link_drop_${bit}_$index] setDoNotTouch 1
  }
}
puts "regions: $link_buffers buffers on the link over slices $corridor_slices"

# WEST STREAM IN THE BANDS
# Slice 1's warp that port 0 takes under slice 0 runs west along the south channel
# under slice 1, beside the shared stream going east. The bits whose pins lie in
# the east part of slice 1 rise over it instead, cross the bands of slices 1 and 0
# through a buffer in the channel between them, and drop to port 0 over slice 0.
# Their selects have the most slack of the south channel's streams. A wire that
# rises over a slice reaches its band on M6 alone, since M5 there is the slice's,
# and the link already holds about 60 of band 1's 100 M6 tracks: with 105 bits
# instead of these 70 the band filled and the rest went back to the south channel.
set west_band_bits {}
for {set bit 300} {$bit < 400} {incr bit} {
  if {[port_slice 0 $bit] == 0} {
    lappend west_band_bits $bit
  }
}
set band_buffers 0
foreach bit $west_band_bits {
  set select [$block findInst "u_dispatch.u_west_select.g_bit\\\[$bit\\\].u_and_or"]
  set net [[$select findITerm Y] getNet]
  set loads {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [[$load getInst] getGroup] ne [$select getGroup]} {
      lappend loads $load
    }
  }
  set kept {}
  foreach load $loads {
    if {[[$load getInst] isDoNotTouch]} {
      lappend kept [$load getInst]
      [$load getInst] setDoNotTouch 0
    }
  }
  set net [link_buffer west_rise_$bit [$select getGroup] $net $loads]
  lappend band_nets $net
  set net [link_buffer west_cross_$bit [$block findGroup link_entry_1] $net $loads]
  lappend band_nets $net
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  incr band_buffers 2
}
puts "regions: $band_buffers buffers on the west stream through the bands of slices 1 and 0"

# Global placement left such crossing buffers at the lower edge of their region,
# toward their loads, and the repair at the clock tree moved them further down,
# out of the bands' reach. They are set out at band height after global placement
# and held there once legal.
proc place_band_buffers {} {
  lassign [dict get $::slice_origins 1] x y
  set x0 [expr {$x - $::channel_x + 0.5}]
  set x1 [expr {$x - 0.5}]
  set y0 [expr {$y + $::band_low + 0.3}]
  set y1 [expr {$y + $::band_high - 0.3}]
  set buffers {}
  foreach inst [$::block getInsts] {
    if {[string match west_cross_* [$inst getName]]} {
      lappend buffers $inst
    }
  }
  set columns 6
  set rows [expr {int(ceil([llength $buffers] / double($columns)))}]
  set index 0
  foreach inst $buffers {
    set bx [expr {$x0 + ($x1 - $x0) * ($index % $columns) / ($columns - 1.0)}]
    set by [expr {$y0 + ($y1 - $y0) * ($index / $columns) / max(1.0, $rows - 1.0)}]
    $inst setLocation [ord::microns_to_dbu $bx] [ord::microns_to_dbu $by]
    incr index
  }
}

proc fix_band_buffers {} {
  foreach inst [$::block getInsts] {
    if {[string match west_cross_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
    }
  }
}

global_connect
puts "regions: $repeaters buffers at stream turns"

# Group sizes
foreach group [$block getGroups] {
  puts [format "region %-18s %5d cells" [$group getName] [llength [$group getInsts]]]
}

# A warp net whose cells span a slice from one channel to the other, within the
# width of a channel, goes straight over it, where only M7 is open and no cell can
# stand. A buffer on such a net would be legalized into the nearest channel and
# draw the wire after it, so these nets are kept unbuffered, as are the link's
# crossings of slices 1 and 5 in the band. Other nets run in the channels and keep
# their buffers.
proc slice_crossing_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] > $::small_net || [$net getBTermCount] > 0} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set group [[$iterm getInst] getGroup]
      if {$group eq "NULL" || ![string match bin_* [$group getName]]} {
        set xs {}
        break
      }
      set box [[$iterm getInst] getBBox]
      lappend xs [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      lappend ys [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $xs] < 2} {
      continue
    }
    set low_x [tcl::mathfunc::min {*}$xs]
    set high_x [tcl::mathfunc::max {*}$xs]
    set low_y [tcl::mathfunc::min {*}$ys]
    set high_y [tcl::mathfunc::max {*}$ys]
    if {$high_x - $low_x > $::channel_x} {
      continue
    }
    dict for {index origin} $::slice_origins {
      lassign $origin x y
      if {$low_y < $y && $high_y > $y + $::slice_side && $low_x < $x + $::slice_side && $high_x > $x} {
        lappend nets $net
        break
      }
    }
  }
  return [concat $nets $::band_nets]
}

# Regions steer the global placement alone. Legalization treats them as fences,
# and repair buffers belong to no group, so they are dropped before either.
proc release_regions {} {
  foreach group [$::block getGroups] {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
}
