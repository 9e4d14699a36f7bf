set constraints [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : [file dirname [info script]]}]

set clk_period 833
set reg_clk_period 5000
source $constraints/npf_clocks.sdc

# scan muxes take functional data, reset synchronizers in use
# The layout flow leaves scan_en free (constraints/npf_layout.sdc), so that the scan enable
# gets its buffer tree and shift paths their hold repair.
set_case_analysis 0 [get_ports test_mode]
if {![info exists test_ports_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

source $constraints/margins.sdc
source /opt/signoff/sdc.tcl

set west_budget 330
set east_budget 375
set north_budget 2500
set test_budget 333
set reg_test_budget 2000
source $constraints/npf_west.sdc
source $constraints/npf_east.sdc
source $constraints/npf_north.sdc
source $constraints/npf_test.sdc
source $constraints/npf_crossings.sdc

# asynchronous resets
# rst_n counts from the clock's source rather than the registers' mean arrival, so that the
# bound below holds its wire alone, whatever the tree's latency (975 ps in the first routed
# top, which the bound could never meet).
set_input_delay -clock clk 0 [get_ports rst_n]
# rst_n and reg_rst_n are asserted asynchronously and released through a two-flop reset
# synchronizer in each domain, so only their wires to those synchronizers are bounded, to
# one clk period after the input delay.
set_max_delay -ignore_clock_latency 833 -from [get_ports rst_n]
# reg_rst_n bounded alike, after its register port budget
set_max_delay -ignore_clock_latency [expr {$north_budget + 833}] -from [get_ports reg_rst_n]
# no hold check on a reset that has no fixed phase to either clock
set_false_path -hold -from [get_ports rst_n]
if {![info exists test_ports_free]} {
  # no hold check on reg_rst_n either, for the same reason
  set_false_path -hold -from [get_ports reg_rst_n]
}
# The layout keeps the removal check of reg_rst_n at its synchronizer, which shift mode
# times at shift speed, so that hold repair mends it (sign-off read -62 ps there in shift).

if {![info exists test_ports_free]} {
  # scan outputs
  # They are read only while shifting at 100 MHz, which shift mode times, so no functional
  # clock edge captures them outside.
  set_false_path -to [get_ports scan_out*]

  # scan_en is held at 0, so the scan inputs reach only scan flop SI pins, which only shift mode uses
  set_false_path -from [get_ports scan_in*]
} else {
  # scan enable
  # It changes only between shift and capture, with a shift cycle of 10 ns to settle. The
  # slices' views take their own scan enable trees as setup at their pins (up to 360 ps
  # over a cycle in the first try), so the top leaves it untimed and repair only sizes its
  # buffers.
  set_input_delay {*}[port_reference clk] 0 [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  # scan ports
  # Their setup is shift mode's, with 4 ns outside; their hold stays, for repair.
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
}
