# Follows every chain from scan_in to scan_out through the buffers and inverters that
# repair has put in, and fails unless each scan flop lies on exactly one chain.
set block [ord::get_db_block]

# Scan inputs and scan outputs reached from a net, through buffers and inverters.
proc chain_successors {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set chain_count [llength [get_ports {scan_in[*]}]]
set visited 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while 1 {
    set next [chain_successors $net]
    if {[llength $next] != 1} {
      error "scan check: chain $chain forks or breaks after $length flops: $next"
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        error "scan check: chain $chain ends at $object"
      }
      break
    }
    incr length
    set net [[$object findITerm QN] getNet]
  }
  incr visited $length
}
if {$visited != $scan_flops} {
  error "scan check: $visited flops on chains, $scan_flops scan flops in the design"
}
puts "scan check: $chain_count chains hold all $scan_flops scan flops"
