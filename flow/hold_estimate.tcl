# hold slack of a final layout at the fast corner, from placement estimates and from the
# extracted parasitics, endpoint by endpoint, for the pre-route hold margin
# make ... run RUN_SCRIPT=flow/hold_estimate.tcl CORNERS=fast HOLD_ODB=... HOLD_SPEF=...

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOLD_ODB)
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# data inputs of the registers, scan inputs included
set ends {}
foreach pin [all_registers -data_pins] {
  lappend ends $pin
}

proc hold_slacks {ends} {
  set slacks {}
  foreach pin $ends {
    lappend slacks [get_property $pin slack_min]
  }
  return $slacks
}

estimate_parasitics -placement
set estimated [hold_slacks $ends]
read_spef $::env(HOLD_SPEF)
set extracted [hold_slacks $ends]

# Only ends near the margin count: those within 30 ps of the 15 ps margin by either figure.
set differences {}
foreach pin $ends estimate $estimated extract $extracted {
  if {![string is double -strict $estimate] || ![string is double -strict $extract]} {
    continue
  }
  if {abs($estimate) > 1e6 || abs($extract) > 1e6} {
    continue
  }
  if {min($estimate, $extract) < 45} {
    lappend differences [expr {$extract - $estimate}]
  }
}
set differences [lsort -real $differences]
set count [llength $differences]
if {$count == 0} {
  utl::error FLW 980 "hold estimate: no endpoint within reach of the margin"
}
set mean [expr {[tcl::mathop::+ {*}$differences] / $count}]
foreach share {0.001 0.01 0.05 0.5} {
  lappend quantiles [format "%.1f%% %.1f" [expr {$share * 100}] [lindex $differences [expr {int($share * $count)}]]]
}
puts [format "hold_estimate endpoints %d mean %.1f min %.1f quantiles %s" \
  $count $mean [lindex $differences 0] [join $quantiles ", "]]
