set block [ord::get_db_block]
set chain_count [llength [get_ports {scan_in[*]}]]
set chain_limit 700

# Scan flops with their places, west to east.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set flop_count [llength $flops]
set chain_length [expr {($flop_count + $chain_count - 1) / $chain_count}]
if {$chain_length > $chain_limit} {
  error "scan stitch: $flop_count flops need chains of $chain_length, over $chain_limit"
}

# Net on a pin, made if the pin has none.
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# The scan outputs come tied low from synthesis: the tie cell goes, and the port joins the last QN.
proc join_output_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set tie [$bterm getNet]
  if {$tie ne "NULL"} {
    $bterm disconnect
    if {[llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
      odb::dbNet_destroy $tie
    }
  }
  $bterm connect $net
}

# CHAINS
# Each chain takes the next tenth of the flops from west to east, runs north to south
# through its western half and back north through its eastern half. The scan flops'
# only output is QN, so every stage inverts.
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
  set half [expr {[llength $members] / 2}]
  set order [concat \
    [lsort -integer -decreasing -index 2 [lrange $members 0 [expr {$half - 1}]]] \
    [lsort -integer -index 2 [lrange $members $half end]]]

  set scan_input [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_input connect $previous
  }
  foreach member $order {
    set inst [lindex $member 0]
    [$inst findITerm SI] connect $previous
    set previous [pin_net $inst QN]
  }
  join_output_port "scan_out\[$chain\]" $previous
  lappend lengths [llength $order]
}
puts "scan stitch: $flop_count flops in $chain_count chains of [join $lengths {, }]"
