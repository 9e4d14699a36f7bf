read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $::env(IR_NET)]
if {$net == "NULL"} {
  error "no net $::env(IR_NET) in $::env(IR_DB)"
}

# Sheet resistance in ohm/square and via resistance in ohm a cut. Neither the technology LEF
# nor the PDK gives them, so they are the ASAP7 platform's figures for a micron of
# minimum-width wire times that width: M1 to M7 and V1 to V8 from setRC.tcl, as the database
# already holds them, and M8 and M9, which setRC.tcl lacks and the database holds at zero,
# from rcx_patterns.rules (RESOVER at distance 0).
set resistances {
  M1 1.267515 M2 0.8321598 M3 0.6538518 M4 0.4873992 M5 0.463212 M6 0.3795808 M7 0.4009952
  M8 0.3378624 M9 0.355786
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
}
foreach {name ohms} $resistances {
  [$tech findLayer $name] setResistance $ohms
}

# feed points
# The solver feeds a net at all of its pins, so the pins become plain wires and one new pin
# gets a small box at each feed point. A pin shape that repeats a wire is dropped, since it
# would count twice.
if {[info exists ::env(IR_FEED)]} {
  set bterms [$net getBTerms]
  if {[llength [$net getSWires]] == 0 || [llength $bterms] == 0} {
    error "$::env(IR_NET) has no grid or no pin"
  }
  set wires [dict create]
  set layer_wires [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set name [[$box getTechLayer] getName]
        dict set wires [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
        dict lappend layer_wires $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set swire [lindex [$net getSWires] 0]
  set kept 0
  foreach bterm $bterms {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {![dict exists $wires [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
          odb::dbSBox_create $swire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
          incr kept
        }
      }
      odb::dbBPin_destroy $bpin
    }
  }

  set bpin [odb::dbBPin_create [lindex $bterms 0]]
  set half [expr {[$block micronsToDbu $::env(IR_FEED_SIZE)] / 2}]
  set points 0
  set feed [open $::env(IR_FEED)]
  while {[gets $feed line] >= 0} {
    lassign $line name x y
    set layer [$tech findLayer $name]
    if {[llength $line] != 3 || $layer == "NULL" || ![string is double -strict $x] || ![string is double -strict $y]} {
      error "$::env(IR_FEED): unparsed line: $line"
    }
    set x [$block micronsToDbu $x]
    set y [$block micronsToDbu $y]
    set covered 0
    foreach shape [expr {[dict exists $layer_wires $name] ? [dict get $layer_wires $name] : {}}] {
      lassign $shape x_min y_min x_max y_max
      if {$x - $half >= $x_min && $x + $half <= $x_max && $y - $half >= $y_min && $y + $half <= $y_max} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      error "$::env(IR_FEED): $line lies on no $name wire of $::env(IR_NET)"
    }
    odb::dbBox_create $bpin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    incr points
  }
  close $feed
  if {$points == 0} {
    error "$::env(IR_FEED): no feed points"
  }
  $bpin setPlacementStatus FIRM
  puts "ir feed: $kept pin shapes made wires, $points feed points"
}

# instance power
set power [dict create]
set table [open $::env(IR_POWER)]
if {[gets $table] ne "instance\twatts"} {
  error "$::env(IR_POWER): unexpected header"
}
while {[gets $table line] >= 0} {
  set fields [split $line "\t"]
  lassign $fields name watts
  if {[llength $fields] != 2 || ![string is double -strict $watts] || $watts < 0} {
    error "$::env(IR_POWER): unparsed line: $line"
  }
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    error "$::env(IR_POWER): $name is not in $::env(IR_DB)"
  }
  if {[dict exists $power [$inst getName]]} {
    error "$::env(IR_POWER): $name is listed twice"
  }
  dict set power [$inst getName] $watts
}
close $table

# Fill, tap and decap cells, which have supply pins alone, get no figure; any other cell must.
set unpowered 0
foreach inst [$block getInsts] {
  if {[dict exists $power [$inst getName]]} {
    continue
  }
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      error "[$inst getName] ([[$inst getMaster] getName]) has no power figure"
    }
  }
  incr unpowered
}
puts "ir power: [dict size $power] instances with a figure, $unpowered without (supply pins alone)"

# one solve at each scale of the power
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_VOLTAGE)
set_pdnsim_net_voltage -net VSS -voltage 0
foreach scale $::env(IR_SCALES) {
  dict for {name watts} $power {
    set_pdnsim_inst_power -inst $name -power [expr {$watts * $scale}]
  }
  set start [clock milliseconds]
  analyze_power_grid -net $::env(IR_NET) -voltage_file $::env(IR_OUT).$scale.voltage.csv
  puts "ir solve: scale $scale, [format %.2f [expr {([clock milliseconds] - $start) / 1000.0}]] s"
}
