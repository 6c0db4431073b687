# Each plain flop is replaced by its scan twin under the same name. The twins have two
# more pins, which the database's swapMaster refuses, so the cell is made anew. The
# reset synchronisers' asynchronous-reset flops have no twin and stay off the chains.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set twins {}
foreach {plain scan} $scan_swap {
  dict set twins ${plain}_ASAP7_75t_$primary_flavour [$db findMaster ${scan}_ASAP7_75t_$primary_flavour]
}

set swapped 0
set kept_flops 0
set others {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twins $master_name]} {
    if {[string match DFFASRHQN* $master_name] && [string match *reset_sync.release_stage* [$inst getName]]} {
      incr kept_flops
    } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
      lappend others "[$inst getName] ($master_name)"
    }
    continue
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [dict get $twins $master_name] $name]
  $twin setLocation {*}$location
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan swap: $swapped flops replaced by their scan twins, $kept_flops synchroniser flops kept"
if {[llength $others]} {
  error "scan swap: [llength $others] registers have no scan twin: [lrange $others 0 9]"
}
