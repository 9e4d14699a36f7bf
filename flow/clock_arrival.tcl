# clk arrival at the registers of a final layout, from the clk pin, one corner a session
# CLOCK_LEVEL=npf_slice or npf reads that level's database alone, the top with the slices'
# timing views. CLOCK_LEVEL=flat reads the top's and the slices' final netlists, each with its
# own parasitics, as flat timing does.
# Arrivals are nominal: the mode's derates are taken off, since the chip applies its own.

set clock_corner $::env(CLOCK_CORNER)
set level $::env(CLOCK_LEVEL)

if {$level eq "flat"} {
  define_corners $clock_corner
  foreach library $::env([string toupper $clock_corner]_LIB_FILES) {
    if {![string match *npf_slice* [file tail $library]]} {
      read_liberty -corner $clock_corner $library
    }
  }
  read_verilog $::env(CLOCK_SLICE_NETLIST)
  read_verilog $::env(CLOCK_TOP_NETLIST)
  link_design npf
  read_spef $::env(CLOCK_TOP_SPEF)
  set slices [get_cells -filter "ref_name == npf_slice" *]
  if {[llength $slices] != 6} {
    utl::error FLW 960 "expected 6 slice instances, found [llength $slices]"
  }
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(CLOCK_SLICE_SPEF)
  }
} else {
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(CLOCK_ODB)
  read_spef $::env(CLOCK_SPEF)
  set slices {}
}

set ::clock_tree_built 1
source $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate

# whether a clock gate lies between a register and the clock port, traced in the database
proc gated {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    set net NULL
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} {
        set net [$term getNet]
      }
    }
  }
  return 0
}

# groups of register clock pins on clk
# The top's own registers are those outside every slice instance. SRAM clock pins are
# reported apart, because the macro's own clock-pin delay comes after them.
set groups {}
set missing 0

# registers that no clock reaches, a cut in the tree
set clocked {}
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    dict set clocked [get_full_name $pin] 1
  }
}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![dict exists $clocked [get_full_name $pin]]} {
    incr missing
    if {$missing <= 10} {
      puts "clock_arrival unclocked $clock_corner [get_full_name $pin]"
    }
  }
}

foreach pin [all_registers -clock [get_clocks clk] -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_cells -of $pin]
  set ref [get_property $cell ref_name]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    incr missing
    if {$missing <= 10} {
      puts "clock_arrival missing $clock_corner $name"
    }
    continue
  }

  set group top
  foreach slice $slices {
    if {[string first "[get_full_name $slice]/" $name] == 0} {
      set group [get_full_name $slice]
      break
    }
  }
  if {$level ne "flat"} {
    set group $level
    if {![string match fake* $ref] && $ref ne "npf_slice" && ![gated [sta::sta_to_db_pin $pin]]} {
      dict lappend groups ${level}_free $arrival
    }
  }
  if {[string match fake* $ref]} {
    set group ${group}_srams
  } elseif {$ref eq "npf_slice"} {
    set group ${group}_slice_pins
  }
  dict lappend groups $group $arrival
}

proc arrival_line {corner group values} {
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "clock_arrival %s %s registers %d mean %.1f min %.1f max %.1f spread %.1f" \
    $corner $group $count $mean $low $high [expr {$high - $low}]]
  return $mean
}

# figures
set every {}
set slice_values {}
foreach group [lsort [dict keys $groups]] {
  set values [dict get $groups $group]
  arrival_line $clock_corner $group $values
  if {![string match *_srams $group] && ![string match *_slice_pins $group] && ![string match *_free $group]} {
    lappend every {*}$values
    if {$group ne "top"} {
      lappend slice_values {*}$values
    }
  }
}
arrival_line $clock_corner all $every
if {$level eq "flat"} {
  set top_mean [arrival_line $clock_corner top_registers [dict get $groups top]]
  set slice_mean [arrival_line $clock_corner slice_registers $slice_values]
  puts [format "clock_offset %s top_minus_slices %.1f" $clock_corner [expr {$top_mean - $slice_mean}]]
}
puts "clock_arrival_missing $clock_corner $missing"
