set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::die_left [expr {[$die xMin] / double($dbu)}]
set ::die_right [expr {[$die xMax] / double($dbu)}]
set ::die_top [expr {[$die yMax] / double($dbu)}]

# the spine between the slice rows, from the placed slices
set spine_bottom 0.0
set spine_top 1e9
set channels {}
foreach inst [$block getInsts] {
  if {![regexp {^u_slice_\d$} [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax] / double($dbu))}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin] / double($dbu))}]
  }
}

# Pins take every second track of two layers, so that neighbours on a layer keep a free
# track between them for their first via.
proc edge_slots {from to layers} {
  set slots {}
  foreach {layer offset pitch} $layers {
    set step [expr {2 * $pitch}]
    for {set value [expr {$offset + ceil(($from - $offset) / $step) * $step}]} {$value <= $to} \
        {set value [expr {$value + $step}]} {
      lappend slots [list [format %.3f $value] $layer]
    }
  }
  return [lsort -real -index 0 $slots]
}

# pins spread evenly over the free slots of their stretch, in the order given
proc place_group {ports edge from to} {
  global die_left die_right die_top
  if {$edge eq "north"} {
    set slots [edge_slots $from $to {M3 0.009 0.036 M5 0.012 0.048}]
  } else {
    set slots [edge_slots $from $to {M4 0.012 0.048 M6 0.016 0.064}]
  }
  # slots within a micron of a pin placed before on the same edge and layer stay free
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set placed {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] eq "NONE"} {
        continue
      }
      foreach box [$bpin getBoxes] {
        switch $edge {
          north { set on_edge [expr {[$box yMax] / double($dbu) > $die_top - 1.0}] }
          west { set on_edge [expr {[$box xMin] / double($dbu) < $die_left + 1.0}] }
          east { set on_edge [expr {[$box xMax] / double($dbu) > $die_right - 1.0}] }
        }
        if {$on_edge} {
          set centre [expr {$edge eq "north" ? ([$box xMin] + [$box xMax]) / 2.0 / $dbu : ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
          lappend placed [list [[$box getTechLayer] getName] $centre]
        }
      }
    }
  }
  set free {}
  foreach slot $slots {
    lassign $slot position layer
    set taken 0
    foreach pin $placed {
      if {[lindex $pin 0] eq $layer && abs([lindex $pin 1] - $position) < 1.0} {
        set taken 1
        break
      }
    }
    if {!$taken} {
      lappend free $slot
    }
  }
  set slots $free
  set count [llength $ports]
  if {$count > [llength $slots]} {
    utl::error FLW 960 "$count pins do not fit $edge $from-$to ([llength $slots] places)"
  }
  set index 0
  foreach port $ports {
    lassign [lindex $slots [expr {int(($index + 0.5) * [llength $slots] / $count)}]] position layer
    switch $edge {
      north { set location [list $position $die_top] }
      west { set location [list $die_left $position] }
      east { set location [list $die_right $position] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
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

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# west: node cache request and return, within the spine's height
set margin 2.0
place_group [ports_matching nc_*] west [expr {$spine_bottom + $margin}] [expr {$spine_top - $margin}]

# east: pushes, pops and lines out, within the spine's height
place_group [ports_matching tu_*] east [expr {$spine_bottom + $margin}] [expr {$spine_top - $margin}]

# north: the clock over the middle of the block, so that it runs down over the middle column
# on M7 to the middle of the spine, and the farthest slice clock pin lies 296 um along the
# spine rather than 433 um from the west channel (runs/clock-r01.rst)
set column_pitch [expr {($::die_right - $::die_left) / 3.0}]
place_group {clk} north [expr {1.5 * $column_pitch - 6.0}] [expr {1.5 * $column_pitch + 6.0}]

# Each column's slice chains keep their scan ports above that column (slice-r04 views:
# from the middle they cost 400 ps of func-mode slack on scan_out of the west slices).
foreach column {0 1 2} {
  set ports {}
  foreach slice [list [expr {2 * $column}] [expr {2 * $column + 1}]] {
    lappend ports {*}[bus scan_in [expr {8 * $slice + 7}] [expr {8 * $slice}]]
    lappend ports {*}[bus scan_out [expr {8 * $slice + 7}] [expr {8 * $slice}]]
  }
  set left [expr {$::die_left + $column * $column_pitch}]
  if {$column == 1} {
    place_group $ports north [expr {$left + 20.0}] [expr {$left + 60.0}]
  } else {
    place_group $ports north [expr {$left + $column_pitch / 2 - 20.0}] [expr {$left + $column_pitch / 2 + 20.0}]
  }
}

# the register port, reset, test and the block's own chains over the middle column
set north_ports [concat rst_n [ports_matching reg_*] scan_en test_mode [bus scan_in 55 48] [bus scan_out 55 48]]
place_group $north_ports north [expr {$column_pitch + 80.0}] [expr {2 * $column_pitch - 20.0}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 961 "ports without a place on the block edge: $unplaced"
}
