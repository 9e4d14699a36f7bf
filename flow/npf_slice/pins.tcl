set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

# channel mouths from the placed line macros
# A column's pin edge is its east side under MY and its west side under R0.
set pin_edges {}
foreach inst [$block getInsts] {
  if {![regexp {u_bank_\d\W+u_macro_(low|high)$} [$inst getName] -> half]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    dict lappend pin_edges $half east [expr {[$box xMax] / double($dbu)}]
  } else {
    dict lappend pin_edges $half west [expr {[$box xMin] / double($dbu)}]
  }
}
set halo [expr {$::env(MACRO_ROWS_HALO_X)}]
set mouth_low [list [expr {[tcl::mathfunc::max {*}[dict get $pin_edges low east]] + $halo}] \
  [expr {[tcl::mathfunc::min {*}[dict get $pin_edges low west]] - $halo}]]
set mouth_high [list [expr {[tcl::mathfunc::max {*}[dict get $pin_edges high east]] + $halo}] \
  [expr {[tcl::mathfunc::min {*}[dict get $pin_edges high west]] - $halo}]]

set line_left [expr {1e9}]
set line_right [expr {-1e9}]
foreach inst [$block getInsts] {
  if {[regexp {u_bank_\d\W+u_macro_} [$inst getName]]} {
    set line_left [expr {min($line_left, [[$inst getBBox] xMin] / double($dbu))}]
    set line_right [expr {max($line_right, [[$inst getBBox] xMax] / double($dbu))}]
  }
}
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set ::die_bottom [expr {[$die yMin] / double($dbu)}]
set west_span [list [expr {$die_left + 1.0}] [expr {$line_left - $halo}]]
# the east span ends before the stack macros' column
set east_end [expr {$die_right - 1.0}]
foreach inst [$block getInsts] {
  set left [expr {[[$inst getBBox] xMin] / double($dbu)}]
  if {[[$inst getMaster] isBlock] && $left > $line_right} {
    set east_end [expr {min($east_end, $left - $halo)}]
  }
}
set east_span [list [expr {$line_right + $halo}] $east_end]

# Pins take every second M3 track, so that neighbours keep a free track between them for
# their first via. M3 alone, because through the abstract's openings the top's router
# found no access to 284 of the 526 pins that an earlier placement put on M5.
proc edge_slots {span} {
  lassign $span left right
  set offset 0.009
  set step [expr {2 * 0.036}]
  set slots {}
  set x [expr {$offset + ceil(($left - $offset) / $step) * $step}]
  for {} {$x <= $right} {set x [expr {$x + $step}]} {
    lappend slots [list [format %.3f $x] M3]
  }
  return $slots
}

proc place_group {ports span} {
  global die_bottom
  set slots [edge_slots $span]
  set count [llength $ports]
  if {$count > [llength $slots]} {
    utl::error FLW 910 "$count pins do not fit $span ([llength $slots] places)"
  }
  set index 0
  foreach port $ports {
    set slot [lindex $slots [expr {int(($index + 0.5) * [llength $slots] / $count)}]]
    lassign $slot x layer
    place_pin -pin_name $port -layer $layer -location [list $x $die_bottom] -force_to_die_boundary
    incr index
  }
}

proc bus {name high {low 0}} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc interleave {first second} {
  set merged {}
  foreach a $first b $second {
    lappend merged $a $b
  }
  return $merged
}

# west span: returns and requests, which run to the block's west end, with clock, reset,
# test and configuration
set west_ports [concat \
  [bus scan_in 7] [bus scan_out 7] scan_en test_mode rst_n \
  cfg_enable [bus cfg_credit_limit 2] [bus cfg_scan_distance 3] \
  err_push_full err_pop_empty err_pop_early rsp_dropped resident \
  req_valid req_demand [bus req_tag 7] [bus req_addr 47] demand_credit prefetch_credit \
  rsp_valid [bus rsp_tag 7]]
place_group $west_ports $west_span

# channel mouths: each half of a line in and out through its own channel
# The clock enters at the west end of the upper half's mouth, the nearest place on the
# spine edge to the centroid of the registers, which lies over the middle pair of line
# macros (runs/clock-r01.rst).
place_group [interleave [bus rsp_data 255] [bus line_data 255]] $mouth_low
place_group [concat clk [interleave [bus rsp_data 511 256] [bus line_data 511 256]]] $mouth_high

# east span: pushes, pops and line delivery, which come from and go to the block's east end
set east_ports [concat \
  wake push_valid [bus push_ray 5] [bus push_entry 63] pop_valid [bus pop_ray 5] replay_valid \
  replay_request pend_credit line_valid [bus line_ray 5] [bus line_entry 63]]
place_group $east_ports $east_span

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 911 "ports without a place on the slice edge: $unplaced"
}
