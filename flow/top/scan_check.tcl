# Follows each of the top's chains from scan_in to scan_out through the buffers and
# inverters that repair has put in. It fails unless each scan flop lies on exactly
# one chain, every chain keeps to one clock, and no chain ends on a synchroniser's
# first stage.
set block [ord::get_db_block]
set top_chains {}
for {set chain 80} {$chain < [llength [get_ports {scan_in[*]}]]} {incr chain} {
  lappend top_chains $chain
}

# Scan inputs and scan outputs reached from a net, through buffers and inverters,
# clock inverters included, which setup repair also takes as rebuffers.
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
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# The clock port that reaches a flop's clock pin, back through the tree's buffers,
# inverters and clock gates.
proc flop_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB|CKINV|CKBUF|ICG)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" &&
          (![string match ICG* [[$driver getMaster] getName]] || [[$iterm getMTerm] getName] eq "CLK")} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set visited 0
set lengths {}
foreach chain $top_chains {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set clocks {}
  set last ""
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
    set last $object
    set clock [flop_clock $object]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    set net [[$object findITerm QN] getNet]
  }
  if {[llength $clocks] != 1 || [lindex $clocks 0] eq ""} {
    error "scan check: chain $chain holds flops of clocks {$clocks}"
  }
  if {$last ne "" && [string match {*sync.stage\[0\]*} [$last getName]]} {
    error "scan check: chain $chain ends on the synchroniser stage [$last getName]"
  }
  incr visited $length
  lappend lengths "$chain [lindex $clocks 0] $length"
}
if {$visited != $scan_flops} {
  error "scan check: $visited flops on chains, $scan_flops scan flops in the design"
}
puts "scan check: chains [join $lengths {, }] hold all $scan_flops scan flops"
