create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# reference register of the port budgets
# Sign-off times one corner a session and takes the register nearest that corner's mean
# clock arrival. The layout loads both corners, where the register nearest the mean of
# both shares more of its clock path with some launching registers than sign-off's does
# (68 ps more with the request buffer's on top-r16). The layout therefore names the corner
# whose mean sets the reference (constraints/npf_layout.sdc).
proc port_reference {clock} {
  if {![info exists ::port_reference_corner] || [info commands ::clock_arrival::sinks] eq ""} {
    return [at_mean_arrival $clock]
  }
  set found [::clock_arrival::sinks $clock]
  if {[dict size $found] < 2} {
    return [at_mean_arrival $clock]
  }
  set pins [dict get $found $::port_reference_corner]
  set mean [::clock_arrival::mean $pins]
  set ranked [lmap {pin time} $pins { list [expr {abs($time - $mean)}] [get_full_name $pin] $pin }]
  list -clock $clock -reference_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
}
