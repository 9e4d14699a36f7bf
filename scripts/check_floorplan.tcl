# CHECK_LEVEL=npf_slice|npf CHECK_DEF=placed.def [CHECK_LEFS="slice.lef"] \
#   openroad -no_init -exit scripts/check_floorplan.tcl

set level $::env(CHECK_LEVEL)
set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/asap7/lef

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}
proc pass {message} {
  puts "pass $message"
}
proc microns {value} {
  return [expr {$value / 1000.0}]
}

# flow settings
set settings {}
set config [open $root/flow/$level/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
set limits [open $root/signoff/$level.limits.toml]
set limits_text [read $limits]
close $limits
regexp {\ntop_layer\s*=\s*"(\w+)"} $limits_text -> signoff_top_layer
regexp {\ntop_supply_layer\s*=\s*"(\w+)"} $limits_text -> supply_top_layer

set top_layer [dict get {npf_slice M6 npf M7} $level]
foreach {name expected} [list MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER $top_layer] {
  if {![dict exists $settings $name] || [dict get $settings $name] ne $expected} {
    fail "routing: $name must be $expected"
  } else {
    pass "routing: $name = $expected"
  }
}
if {$signoff_top_layer ne $top_layer} {
  fail "routing: sign-off's top_layer $signoff_top_layer differs from $top_layer"
}

# layout
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/fakeram7_64x256.lef
read_lef $platform/fakeregfile_128x64.lef
if {[info exists ::env(CHECK_LEFS)]} {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set layer_number {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set layer_number [$layer getName] [$layer getRoutingLevel]
  }
}

# pins: side and layer
proc pin_side {bterm} {
  global die
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] <= [$die yMin]} { lappend sides south }
      if {[$box yMax] >= [$die yMax]} { lappend sides north }
      if {[$box xMin] <= [$die xMin]} { lappend sides west }
      if {[$box xMax] >= [$die xMax]} { lappend sides east }
    }
  }
  return [lsort -unique $sides]
}
proc pin_layers {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}
set high_pins {}
foreach bterm [$block getBTerms] {
  set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_top_layer : $top_layer}]
  foreach layer [pin_layers $bterm] {
    if {[dict get $layer_number $layer] > [dict get $layer_number $limit]} {
      lappend high_pins "[$bterm getName] on $layer"
    }
  }
}
if {[llength $high_pins] > 0} {
  fail "routing: pins above their layers: [lrange $high_pins 0 4]"
} else {
  pass "routing: no signal pin above $top_layer, no supply pin above $supply_top_layer"
}

proc check_pin_sides {rules} {
  global block
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    foreach {pattern side low high} $rules {
      if {[string match $pattern $name]} {
        incr count
        set sides [pin_side $bterm]
        set inside 1
        if {$low ne ""} {
          foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
              if {[microns [$box yMin]] < $low || [microns [$box yMax]] > $high} {
                set inside 0
              }
            }
          }
        }
        if {$sides ne $side || !$inside} {
          lappend wrong "$name ($sides)"
        }
        break
      }
    }
  }
  return [list $count $wrong]
}

proc clock_source {net} {
  # back through buffers, inverters and clock gates to a port
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return [$driver getName]
    }
    set net [$input getNet]
  }
  return unknown
}

# Repairs may put buffers or pairs of inverters (clock inverters among them) into a chain, so the trace goes through
# them to the next scan input or to the scan output port.
proc repeater_output {iterm} {
  set inst [$iterm getInst]
  if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
    return NULL
  }
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal]} {
      return [$output getNet]
    }
  }
  return NULL
}
proc repeated_nets {net} {
  set nets [list $net]
  set frontier [list $net]
  for {set depth 0} {$depth < 16 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {[$iterm isInputSignal]} {
          set output [repeater_output $iterm]
          if {$output ne "NULL" && $output ni $nets} {
            lappend nets $output
            lappend next $output
          }
        }
      }
    }
    set frontier $next
  }
  return $nets
}
proc scan_load {net} {
  foreach current [repeated_nets $net] {
    foreach iterm [$current getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [$iterm getInst]
      }
    }
  }
  return ""
}
proc port_loads {net} {
  set ports {}
  foreach current [repeated_nets $net] {
    foreach bterm [$current getBTerms] {
      lappend ports [$bterm getName]
    }
  }
  return $ports
}

# placed cells against macros, halos and blockages
proc bbox_list {object} {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set cell_area 0
set macro_area 0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} {
    incr macro_area $area
    lappend macros $inst
  } elseif {![$master isFiller]} {
    incr cell_area $area
    lappend cells $inst
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    fail "placement: [$inst getName] is not placed"
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / [$core area]}]

if {$level eq "npf_slice"} {
  # utilization: cells, taps and macros over the core
  if {abs($utilization - 62.0) > 2.0} {
    fail [format "utilization: %.2f%%, outside 62 +- 2" $utilization]
  } else {
    pass [format "utilization: %.2f%%" $utilization]
  }

  # line macros: four columns of two against the south edge, MY R0 MY R0 from west
  set columns {}
  set stacks {}
  foreach inst $macros {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {[regexp {u_bank_(\d)\W+u_macro_(low|high)$} $name -> bank half]} {
      dict lappend columns $x [list $inst $half $y]
    } elseif {[regexp {u_stack_(\d)\W+u_macro$} $name]} {
      lappend stacks [list $inst $x]
    } else {
      fail "macros: $name has no place in the plan"
    }
    if {$x % 54 != 0} {
      fail "macros: $name at x [microns $x] is off the site grid"
    }
    if {$y % 48 != 0} {
      fail "macros: $name at y [microns $y] puts its M4 pins off track"
    }
  }
  set column_x [lsort -integer [dict keys $columns]]
  set planned {{MY low} {R0 low} {MY high} {R0 high}}
  if {[llength $column_x] != 4} {
    fail "macros: line macros stand in [llength $column_x] columns, not 4"
  } else {
    foreach x $column_x plan $planned {
      lassign $plan orient half
      set column [dict get $columns $x]
      if {[llength $column] != 2} {
        fail "macros: column at [microns $x] holds [llength $column] line macros"
        continue
      }
      set bottom [tcl::mathfunc::min {*}[lmap entry $column {lindex $entry 2}]]
      if {$bottom != [$core yMin]} {
        fail "macros: column at [microns $x] does not stand on the south edge"
      }
      foreach entry $column {
        lassign $entry inst macro_half
        if {[$inst getOrient] ne $orient || $macro_half ne $half} {
          fail "macros: [$inst getName] is [$inst getOrient] in a $orient column of $half halves"
        }
      }
    }
    pass "macros: line columns checked"
  }

  # stack macros: one column at the east edge, R0 so that their pins face west
  set stacks [lsort -integer -index 1 $stacks]
  if {[llength $stacks] != 4} {
    fail "macros: [llength $stacks] stack macros, not 4"
  } else {
    foreach entry $stacks {
      set inst [lindex $entry 0]
      if {[$inst getOrient] ne "R0"} {
        fail "macros: [$inst getName] is [$inst getOrient], planned R0"
      }
      if {[$core xMax] - [[$inst getBBox] xMax] >= 54} {
        fail "macros: [$inst getName] does not stand at the east edge"
      }
    }
    pass "macros: stack macros checked"
  }

  # keep-outs: halos clear of cells, and a blockage in each channel mouth
  set halo [expr {round([dict get $settings MACRO_ROWS_HALO_X] * 1000)}]
  set in_halo {}
  foreach inst $macros {
    lassign [bbox_list $inst] x0 y0 x1 y1
    set keepout [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    foreach cell $cells {
      if {[overlaps [bbox_list $cell] $keepout]} {
        lappend in_halo [$cell getName]
      }
    }
  }
  if {[llength $in_halo] > 0} {
    fail "keep-outs: [llength $in_halo] cells inside macro halos, such as [lindex $in_halo 0]"
  } else {
    pass "keep-outs: macro halos clear"
  }
  if {[llength $column_x] == 4} {
    foreach pair {{0 1} {2 3}} {
      set west [expr {[[[lindex [dict get $columns [lindex $column_x [lindex $pair 0]]] 0 0] getBBox] xMax]}]
      set east [lindex $column_x [lindex $pair 1]]
      set found 0
      foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box yMin] <= [$core yMin] && [$box xMin] >= $west && [$box xMax] <= $east} {
          set found 1
        }
      }
      if {!$found} {
        fail "keep-outs: no blockage in the channel mouth at [microns $west] to [microns $east]"
      } else {
        pass "keep-outs: channel mouth at [microns $west] to [microns $east] blocked"
      }
    }
  }

  # pins: all on the south edge, facing the spine; supply pins on M6
  lassign [check_pin_sides {* south "" ""}] count wrong
  if {[llength $wrong] > 0} {
    fail "pins: [llength $wrong] of $count off the south edge: [lrange $wrong 0 4]"
  } else {
    pass "pins: $count signal pins on the south edge"
  }
  foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL" || "M6" ni [pin_layers $bterm]} {
      fail "grid: $net has no pin on M6"
    } else {
      pass "grid: $net pins on M6"
    }
  }

}

if {$level eq "npf"} {
  set slices {}
  foreach inst $macros {
    if {[regexp {^u_slice_(\d)$} [$inst getName] -> index]} {
      dict set slices $index $inst
    }
  }
  if {[dict size $slices] != 6} {
    fail "slices: [dict size $slices] placed, planned 6"
  } else {
    # columns west to east, north row R0 and south row MX
    foreach {index column row} {0 0 north 1 0 south 2 1 north 3 1 south 4 2 north 5 2 south} {
      set inst [dict get $slices $index]
      set orient [expr {$row eq "north" ? "R0" : "MX"}]
      if {[$inst getOrient] ne $orient} {
        fail "slices: u_slice_$index is [$inst getOrient], planned $orient"
      }
      dict set by_column $column $row $inst
    }
    set west [dict get $by_column 0 north]
    set middle [dict get $by_column 1 north]
    set east [dict get $by_column 2 north]
    foreach {left right} [list $west $middle $middle $east] {
      if {[[$left getBBox] xMax] >= [[$right getBBox] xMin]} {
        fail "slices: [$left getName] does not stand west of [$right getName]"
      }
    }
    foreach column {0 1 2} {
      set north [dict get $by_column $column north]
      set south [dict get $by_column $column south]
      set spine [expr {[[$north getBBox] yMin] - [[$south getBBox] yMax]}]
      if {abs([microns $spine] - 80.0) > 1.0} {
        fail "spine: [microns $spine] um high in column $column, planned 80"
      }
    }
    pass "slices: six placed in three columns and two rows, facing the spine"

    # plain channels: at most 12 um and without cells
    foreach {left right} [list $west $middle $middle $east] {
      set gap [microns [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
      if {$gap > 12.0} {
        fail "channels: [format %.3f $gap] um between [$left getName] and [$right getName], over 12"
      } else {
        pass "channels: [format %.3f $gap] um between [$left getName] and [$right getName]"
      }
      set channel [list [[$left getBBox] xMax] [$core yMin] [[$right getBBox] xMin] [[$north getBBox] yMax]]
      set spine [list [$core xMin] [[$south getBBox] yMax] [$core xMax] [[$north getBBox] yMin]]
      set inside 0
      foreach cell $cells {
        set box [bbox_list $cell]
        if {[overlaps $box $channel] && ![overlaps $box $spine]} {
          incr inside
        }
      }
      if {$inside > 0} {
        fail "channels: $inside cells between [$left getName] and [$right getName]"
      }
    }
    set spine_low [microns [[[dict get $by_column 0 south] getBBox] yMax]]
    set spine_high [microns [[[dict get $by_column 0 north] getBBox] yMin]]
  }

  set ratio [expr {double([$die dx]) / [$die dy]}]
  if {abs($ratio - 2.0) > 0.02} {
    fail [format "die: ratio %.3f, planned 2:1" $ratio]
  } else {
    pass [format "die: %.3f x %.3f um, ratio %.3f" [microns [$die dx]] [microns [$die dy]] $ratio]
  }

  # pins: node cache west and traversal unit east within the spine, the rest north
  if {[info exists spine_low]} {
    lassign [check_pin_sides [list nc_* west $spine_low $spine_high tu_* east $spine_low $spine_high \
      * north "" ""]] count wrong
    if {[llength $wrong] > 0} {
      fail "pins: [llength $wrong] of $count on the wrong side: [lrange $wrong 0 4]"
    } else {
      pass "pins: $count signal pins on their sides"
    }
  }
}

# scan chains traced through the netlist from each scan input; the block's own are
# 48 to 55, and those of its slices end on slice pins
set chain_count 0
set chained {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  set flops {}
  set clocks {}
  while {$net ne "NULL"} {
    set next [scan_load $net]
    if {$next eq "" || [dict exists $chained $next]} {
      break
    }
    lappend flops $next
    dict set chained $next 1
    set net [[$next findITerm QN] getNet]
  }
  if {[llength $flops] == 0} {
    continue
  }
  incr chain_count
  set problems {}
  if {"scan_out\[$index\]" ni [port_loads $net]} {
    lappend problems "does not end at scan_out\[$index\]"
  }
  if {[llength $flops] > 1000} {
    lappend problems "holds [llength $flops] flops, over 1000"
  }
  foreach flop $flops {
    set source [clock_source [[$flop findITerm CLK] getNet]]
    dict set clocks $source 1
  }
  if {[dict size $clocks] != 1} {
    lappend problems "crosses clocks [dict keys $clocks]"
  }
  if {[regexp {sync\W.*(stage\W+0\W|meta)} [[lindex $flops end] getName]]} {
    lappend problems "ends on a synchronizer's first stage"
  }
  if {[llength $problems] > 0} {
    fail "scan: chain $index [join $problems {, }]"
  } else {
    pass "scan: chain $index, [llength $flops] flops on [dict keys $clocks]"
  }
}
if {$chain_count != 8} {
  fail "scan: $chain_count chains, planned 8"
}
set unchained 0
foreach cell $cells {
  if {[string match SDFH* [[$cell getMaster] getName]] && ![dict exists $chained $cell]} {
    incr unchained
  }
}
if {$unchained > 0} {
  fail "scan: $unchained scan flops in no chain"
}

if {[llength $failures] > 0} {
  puts "check_floorplan $level: [llength $failures] failures"
  exit 1
}
puts "check_floorplan $level: pass"
