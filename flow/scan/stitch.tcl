set block [ord::get_db_block]

# chains: the scan inputs that drive nothing yet, in port order
set chain_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      lappend chain_ports $index
    }
  }
}
set chain_ports [lsort -integer $chain_ports]

# scan flops by clock domain, the largest domain first
set domains {}
set domain_sizes {}
foreach clock [all_clocks] {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  if {[llength $flops] > 0} {
    dict set domains [get_name $clock] $flops
    lappend domain_sizes [list [get_name $clock] [llength $flops]]
  }
}
set domain_names [lmap entry [lsort -integer -decreasing -index 1 $domain_sizes] {lindex $entry 0}]

# Each smaller domain gets as many chains as 1,000 flops a chain need, the largest the rest.
set max_length 1000
set chain_counts {}
set spare [llength $chain_ports]
foreach clock [lrange $domain_names 1 end] {
  set count [expr {int(ceil([llength [dict get $domains $clock]] / double($max_length)))}]
  dict set chain_counts $clock $count
  incr spare -$count
}
dict set chain_counts [lindex $domain_names 0] $spare
# Chains over the limit are still stitched, so that the layout goes on, and the floorplan
# check fails on them.
dict for {clock count} $chain_counts {
  if {$count < 1} {
    utl::error FLW 930 "scan: no chain is left for $clock"
  }
  if {[llength [dict get $domains $clock]] > $count * $max_length} {
    utl::warn FLW 933 "scan: [llength [dict get $domains $clock]] flops of $clock need more than $count chains of $max_length"
  }
}

# A chain takes a strip of its domain's flops by x, runs north through the strip's west
# half and south through its east half in bands of 2.16 um, so that it starts and ends at
# the south edge beside the scan ports.
proc chain_order {flops} {
  set band_height [expr {2.16 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set entries [lsort -integer -index 1 [lmap inst $flops {concat $inst [$inst getLocation]}]]
  set half [expr {[llength $entries] / 2}]
  set order {}
  set reverse 0
  foreach part [list [lrange $entries 0 $half-1] [lrange $entries $half end]] direction {increasing decreasing} {
    set bands {}
    foreach entry $part {
      dict lappend bands [expr {int([lindex $entry 2] / $band_height)}] $entry
    }
    foreach band [lsort -integer -$direction [dict keys $bands]] {
      set row [lsort -integer -index 1 [dict get $bands $band]]
      if {$reverse} {
        set row [lreverse $row]
      }
      set reverse [expr {!$reverse}]
      lappend order {*}[lmap entry $row {lindex $entry 0}]
    }
  }
  return $order
}

proc output_net {inst} {
  set qn [$inst findITerm QN]
  if {[$qn getNet] eq "NULL"} {
    $qn connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
  }
  return [$qn getNet]
}

proc remove_undriven_tie {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  set inputs {}
  if {$driver ne ""} {
    if {![regexp {^(TIEHI|TIELO|BUF|HB)} [[$driver getMaster] getName]]} {
      return
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_undriven_tie $input
  }
}

# stitching
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain, scan input, scan output, clock, length; then the flops from the scan input on"
puts $chain_file "# every stage is an SDFH and shifts out through QN, so each stage inverts"
set port_index 0
foreach clock $domain_names {
  set flops [lsort -integer -index 1 [lmap inst [dict get $domains $clock] {list $inst [lindex [$inst getLocation] 0]}]]
  set count [dict get $chain_counts $clock]
  set total [llength $flops]
  for {set part 0} {$part < $count} {incr part} {
    set strip [lrange $flops [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
    set chain [chain_order [lmap entry $strip {lindex $entry 0}]]

    # a chain must not end on a synchronizer's first stage
    if {[regexp {sync\W.*(stage\W+0\W|meta)} [[lindex $chain end] getName]]} {
      set chain [concat [lrange $chain 0 end-2] [lindex $chain end] [lindex $chain end-1]]
    }

    set chain_index [lindex $chain_ports $port_index]
    set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
    set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
    if {[$scan_in getNet] eq "NULL"} {
      $scan_in connect [odb::dbNet_create $block "scan_in\[$chain_index\]"]
    }
    set previous [$scan_in getNet]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
    }

    # The scan output was tied in the netlist, through a buffer or not. The tie and its
    # buffer go once they drive nothing.
    # A tie that synthesis shares with other loads stays, under a name of its own, because a
    # net named as the port but apart from it reads as a second driver of the port.
    set tie_net [$scan_out getNet]
    if {$tie_net ne "NULL"} {
      $scan_out disconnect
      set loads 0
      foreach iterm [$tie_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads > 0 && [$tie_net getName] eq [$scan_out getName]} {
        $tie_net rename "[$tie_net getName]_tie"
      }
      remove_undriven_tie $tie_net
    }
    $scan_out connect $previous

    puts $chain_file "chain $chain_index scan_in\[$chain_index\] scan_out\[$chain_index\] $clock [llength $chain]"
    foreach inst $chain {
      puts $chain_file [$inst getName]
    }
    utl::info FLW 931 "scan: chain $chain_index on $clock, [llength $chain] flops"
    incr port_index
  }
}
close $chain_file

if {$port_index < [llength $chain_ports]} {
  utl::warn FLW 932 "scan: [expr {[llength $chain_ports] - $port_index}] scan ports have no chain"
}
