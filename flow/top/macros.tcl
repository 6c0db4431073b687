# SLICES
# Each slice is found by its master and numbered by the last number in its name
# (u_slice0 or u_slice[0]), then placed R0 at its origin and fixed (FIRM in the
# database is FIXED in DEF).
set slices [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "srs_slice"} {
    continue
  }
  if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
    error "macros: no slice number in [$inst getName]"
  }
  dict set slices [scan $index %d] $inst
}
if {[lsort -integer [dict keys $slices]] ne {0 1 2 3 4 5 6 7}} {
  error "macros: expected slices 0 to 7, found [lsort -integer [dict keys $slices]]"
}

dict for {index inst} $slices {
  lassign [dict get $slice_origins $index] x y
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "macros: slice %d %s at (%.3f, %.3f)" $index [$inst getName] $x $y]
}
