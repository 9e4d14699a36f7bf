set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
source [file dirname [info script]]/../outline.tcl

set slices {}
foreach inst [$block getInsts] {
  if {[regexp {^u_slice_(\d)$} [$inst getName] -> index]} {
    dict set slices $index $inst
  }
}
if {[dict size $slices] != 6} {
  utl::error FLW 950 "expected six slices, found [dict size $slices]"
}
set master [[dict get $slices 0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
if {abs($width - $slice_width) > 0.001 || abs($height - $slice_height) > 0.001} {
  utl::error FLW 951 "slice abstract is $width x $height, the outline $slice_width x $slice_height"
}

# three columns with plain channels between, the south row mirrored to face the spine
set channel [expr {($die_width - 3 * $width) / 2}]
set north_bottom [expr {$die_height - $north_strip_height - $height}]
foreach {index column row} {0 0 north 1 0 south 2 1 north 3 1 south 4 2 north 5 2 south} {
  set x [expr {$column * ($width + $channel)}]
  if {$row eq "north"} {
    place_macro -macro_name u_slice_$index -location [list $x $north_bottom] -orientation R0 -exact
  } else {
    place_macro -macro_name u_slice_$index -location [list $x 0] -orientation MX -exact
  }
  [dict get $slices $index] setPlacementStatus FIRM
}

# Plain channels take routing only. The row halo of half a channel (MACRO_ROWS_HALO_X)
# leaves them without rows, so no tap or cell can stand there.
if {abs($::env(MACRO_ROWS_HALO_X) - $channel / 2) > 0.001} {
  utl::error FLW 952 "row halo $::env(MACRO_ROWS_HALO_X) must be half the $channel um channel"
}
