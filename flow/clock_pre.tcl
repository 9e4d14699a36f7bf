# clock structure ahead of the tree builder

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires run on M4 and above, where the platform's estimate (51 ohm/um) is nearly three
# times too resistive, and the tree builder then adds levels that routing does not need.
set_wire_rc -clock -layer M5

proc signal_net {inst output} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal] == $output} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# clock gates, bottom up
# A gate's depth is the number of gates between it and the clock port.
proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

# the clock pins that a gate reaches through buffers: registers, macros and other gates
proc gate_sinks {gate} {
  set sinks {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [$iterm getInst] eq $gate} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend pending [signal_net $inst 1]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc gate_depth {gate} {
  set depth 0
  set net [[$gate findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      incr depth
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [signal_net $driver 0]
    }
  }
  return $depth
}

# Each gate stands at the centroid of its sinks, the deepest gates first, so that a gate
# above them is placed against where they now stand.
set gates [clock_gates]
set by_depth [lsort -integer -decreasing -index 1 [lmap gate $gates {list $gate [gate_depth $gate]}]]
foreach entry $by_depth {
  set gate [lindex $entry 0]
  set sinks [gate_sinks $gate]
  if {![llength $sinks]} {
    continue
  }
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set box [$sink getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $sinks]
  $gate setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
  $gate setPlacementStatus PLACED
}
utl::info FLW 970 "clock: [llength $gates] clock gates placed at the centroids of their sinks"

# A gate drives one or a few tree buffers, and the x1 cell of the netlist is the slowest
# step of the tree; the LVT x2 cell is matched to that load.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
foreach gate $gates {
  $gate swapMaster $gate_master
}

detailed_placement
utl::info FLW 971 "clock: placement violations after the gates moved [check_placement -verbose]"
