# scan chains again, in the order of the tree's leaves
# The chains stitched after global placement run by location alone, so that neighbours in
# a chain often hang on different leaves, and the skew between them is paid in hold buffers
# on the scan inputs. Each chain keeps its flops and ports; its flops are grouped by the
# net that clocks them, the groups in the order in which the chain first met them.
set block [ord::get_db_block]
set chain_path $::env(RESULTS_DIR)/scan_chains.txt

proc clock_net_name {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return [$net getName]
}

# a buffer or inverter that drives nothing any more goes, and so on up its input
proc remove_unloaded {net} {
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
  if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
    return
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  if {$input ne "NULL"} {
    remove_unloaded $input
  }
}

# chains as the first stitching wrote them
set chains {}
set header {}
set source [open $chain_path]
while {[gets $source line] >= 0} {
  if {[string match "#*" $line]} {
    lappend header $line
  } elseif {[string match "chain *" $line]} {
    set current $line
    dict set chains $current {}
  } elseif {$line ne ""} {
    dict lappend chains $current $line
  }
}
close $source

set chain_file [open $chain_path w]
puts $chain_file [join $header \n]
set boundaries 0
dict for {chain names} $chains {
  lassign $chain - index scan_in_name scan_out_name
  set insts [lmap name $names {$block findInst $name}]

  # leaf groups in the order of first appearance
  set groups {}
  foreach inst $insts {
    dict lappend groups [clock_net_name $inst] $inst
  }
  set order {}
  dict for {net members} $groups {
    lappend order {*}$members
  }
  incr boundaries [expr {[dict size $groups] - 1}]

  # a chain must not end on a synchronizer's first stage
  if {[regexp {sync\W.*(stage\W+0\W|meta)} [[lindex $order end] getName]]} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }

  # The chain starts from the net that fed its first scan input and ends on what drove the
  # scan output, so that port buffers stay. The nets that fed the other scan inputs are
  # cleared of buffers that drive nothing once the chain is stitched again.
  set head [[[lindex $insts 0] findITerm SI] getNet]
  set old_inputs {}
  foreach inst [lrange $insts 1 end] {
    set net [[$inst findITerm SI] getNet]
    if {$net ne "NULL"} {
      lappend old_inputs [$net getName]
    }
  }

  set previous $head
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set scan_out [$block findBTerm $scan_out_name]
  set tail [$scan_out getNet]
  set port_buffer ""
  foreach iterm [$tail getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer ne ""} {
    set input [$port_buffer findITerm A]
    lappend old_inputs [[$input getNet] getName]
    $input disconnect
    $input connect $previous
  } else {
    lappend old_inputs [$tail getName]
    $scan_out disconnect
    $scan_out connect $previous
  }

  foreach name [lsort -unique $old_inputs] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      remove_unloaded $net
    }
  }

  puts $chain_file $chain
  foreach inst $order {
    puts $chain_file [$inst getName]
  }
}
close $chain_file
utl::info FLW 934 "scan: chains stitched again by clock net, $boundaries changes of net along them"
