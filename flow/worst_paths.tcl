# ten worst setup paths of a final layout, or of flat timing, at one corner, with the routed
# length and layers of every data net on them; hold paths with WORST_PATHS_DELAY=min

set report $::env(WORST_PATHS_REPORT)
set count 10
set path_delay max
if {[info exists ::env(WORST_PATHS_DELAY)]} {
  set path_delay $::env(WORST_PATHS_DELAY)
}

proc fail {message} {
  utl::error FLW 970 $message
}

# routed length per layer of one net, in microns
# The router writes every segment as a path of its own, so the length between successive
# points is added to the layer in use and a via moves the layer without a length.
proc layer_lengths {net dbu} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set previous {}
  set total 0
  for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
        || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous]} {
        set step [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        dict incr lengths $layer $step
        incr total $step
      }
      set previous $point
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getLayer] getName]
    }
  }
  # The database's own length also counts the small patches that the router adds, so it
  # may exceed the centre lines by a little, never fall short of them.
  set stored [$wire getLength]
  if {$total > $stored || $stored - $total > 0.01 * $stored + $dbu} {
    fail "[$net getName]: decoded $total of $stored dbu"
  }
  return [dict map {layer length} $lengths { expr {$length / double($dbu)} }]
}

proc term_centre {block name dbu} {
  set term [$block findITerm $name]
  if {$term eq "NULL" || $term eq ""} {
    set term [$block findBTerm $name]
  }
  if {$term eq "NULL" || $term eq ""} {
    fail "no pin $name in the database"
  }
  set box [$term getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# one line a net: name, driver, sink, fanout, driver and sink centres, bounding box of every
# pin, routed length, length per layer
# In flat timing a net that crosses a slice's edge is named by its top part, so "-" stands for
# the net of the other pin or for the net's own port, and a pin inside a slice for the slice's
# pin on the net.
proc net_line {block name driver sink dbu} {
  if {$name eq "-"} {
    set known [expr {$driver eq "-" ? $sink : $driver}]
    set term [$block findITerm $known]
    if {$term eq "NULL" || $term eq ""} {
      set term [$block findBTerm $known]
    }
    if {$term eq "NULL" || $term eq ""} {
      fail "no pin $known in the database"
    }
    set name [[$term getNet] getName]
  }
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    fail "no net $name in the database"
  }
  # the database keeps the netlist's escaped brackets, which timing drops
  set terms [lmap term_name [concat [lmap term [$net getITerms] { $term getName }] [lmap term [$net getBTerms] { $term getName }]] {
    string map {\\[ [ \\] ]} $term_name
  }]
  foreach end {driver sink} {
    set pin [set $end]
    if {$pin in $terms} continue
    if {$pin eq "-"} {
      set found [lmap term [$net getBTerms] { $term getName }]
    } else {
      set found [lsearch -all -inline -glob $terms "[lindex [split $pin /] 0]/*"]
    }
    if {[llength $found] != 1} {
      fail "$name: no single pin for $pin among $terms"
    }
    set $end [lindex $found 0]
  }
  set xs {}
  set ys {}
  foreach term $terms {
    lassign [term_centre $block $term $dbu] x y
    lappend xs $x
    lappend ys $y
  }
  set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  set lengths [layer_lengths $net $dbu]
  set total [tcl::mathop::+ 0 {*}[dict values $lengths]]
  join [list $name $driver $sink [expr {[llength $terms] - 1}] [term_centre $block $driver $dbu] \
    [term_centre $block $sink $dbu] $box $total $lengths] "\t"
}

# design
proc read_level {} {
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(FINAL_ODB)
  read_spef $::env(FINAL_SPEF)
  set ::clock_tree_built 1
  uplevel #0 source $::env(CONSTRAINTS_SDC)
}

proc read_flat {} {
  set corner $::env(FLAT_CORNER)
  define_corners $corner
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    if {![string match *npf_slice* [file tail $library]]} {
      read_liberty -corner $corner $library
    }
  }
  read_verilog $::env(FLAT_SLICE_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design npf
  read_spef $::env(FLAT_TOP_SPEF)
  set slices [get_cells -filter "ref_name == npf_slice" *]
  if {[llength $slices] != 6} {
    fail "expected 6 slice instances, found [llength $slices]"
  }
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
  }
  set ::clock_tree_built 1
  uplevel #0 source $::env(FLAT_SDC)
}

# paths
# Ten a group, so that the ten worst of the block are among them whatever their group.
proc report_paths {report args} {
  report_checks -path_delay $::path_delay -group_path_count $::count -endpoint_path_count 1 {*}$args \
    -fields {slew cap input_pins nets fanout} -format full_clock_expanded -digits 3 > $report
}

# nets of the ten worst paths, from the routed database
proc write_nets {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set out [open $file w]
  set ends [find_timing_paths -path_delay $::path_delay -group_path_count $::count -endpoint_path_count 1 -sort_by_slack]
  foreach end [lrange $ends 0 [expr {$::count - 1}]] {
    set driver ""
    foreach point [$end points] {
      set pin [$point pin]
      set name [get_full_name $pin]
      set port [expr {[string first / $name] < 0}]
      set direction [get_property $pin direction]
      if {$driver ne "" && !($port && $direction eq "input")} {
        set net [get_full_name [get_nets -of_objects $pin]]
        puts $out "[get_full_name [$end pin]]\t[net_line $block $net $driver $name $dbu]"
        set driver ""
      }
      if {($port && $direction eq "input") || (!$port && $direction eq "output")} {
        set driver $name
      }
    }
  }
  close $out
}

if {[info exists ::env(WORST_PATHS_NETS)]} {
  # geometry only: the nets that a list names, one "net driver sink" a line
  read_db $::env(FINAL_ODB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set out [open $report w]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      puts $out "#\t[$inst getName]\t[$inst getOrient]\t[expr {[$box xMin] / double($dbu)}]\t[expr {[$box yMin] / double($dbu)}]\t[expr {[$box xMax] / double($dbu)}]\t[expr {[$box yMax] / double($dbu)}]"
    }
  }
  set in [open $::env(WORST_PATHS_NETS)]
  while {[gets $in line] >= 0} {
    puts $out [net_line $block {*}$line $dbu]
  }
  close $in
  close $out
} elseif {[info exists ::env(FLAT_CORNER)]} {
  read_flat
  set_propagated_clock [all_clocks]
  report_paths $report
  # The slices' own paths repeat in all six copies, so the paths that reach the top's own
  # registers or ports, or leave them, are reported apart.
  set inside {}
  set outside {}
  foreach pin [all_registers -data_pins] {
    if {[string match u_slice_*/* [get_full_name $pin]]} { lappend inside $pin } else { lappend outside $pin }
  }
  set starts {}
  foreach pin [all_registers -clock_pins] {
    if {![string match u_slice_*/* [get_full_name $pin]]} { lappend starts $pin }
  }
  report_paths [file rootname $report]_to_top.rpt -to [concat $outside [all_outputs]]
  report_paths [file rootname $report]_from_top.rpt -from [concat $starts [all_inputs]] -to $inside
} else {
  read_level
  set_propagated_clock [all_clocks]
  report_paths $report
  write_nets $::env(WORST_PATHS_NETS_OUT)
}
