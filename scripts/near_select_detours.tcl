# Counts the routed wire of the nets into the near select against their pins' span,
# on the database named by DB, and lists the eight longest (runs t35 and t36).
read_db $env(DB)
set block [ord::get_db_block]
set rows {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set near 0
  foreach it [$net getITerms] { if {[string match *u_near_select* [[$it getInst] getName]] && [$it isInputSignal]} { set near 1 } }
  if {!$near} continue
  set w [$net getWire]
  if {$w eq "NULL"} continue
  set xs {}; set ys {}
  foreach it [$net getITerms] { lassign [$it getAvgXY] ok x y; lappend xs $x; lappend ys $y }
  set hp [expr {([tcl::mathfunc::max {*}$xs]-[tcl::mathfunc::min {*}$xs]+[tcl::mathfunc::max {*}$ys]-[tcl::mathfunc::min {*}$ys])/1000.0}]
  set len [expr {[$w getLength]/1000.0}]
  lappend rows [list [$net getName] $len $hp]
}
set long 0; set n 0; set sum 0; set sumhp 0
foreach r $rows { lassign $r name len hp; incr n; set sum [expr {$sum+$len}]; set sumhp [expr {$sumhp+$hp}]; if {$len > 2*$hp + 20} { incr long } }
puts "near-select input nets: $n, wire [format %.0f $sum] um, span [format %.0f $sumhp] um, detoured (wire > 2 x span + 20 um): $long"
foreach r [lrange [lsort -real -decreasing -index 1 $rows] 0 7] { puts "  $r" }
