set constraints [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : [file dirname [info script]]}]

set clk_period 833
source $constraints/npf_slice_clocks.sdc

# scan muxes take functional data, reset synchronizer in use
# The layout flow leaves scan_en free (constraints/npf_slice_layout.sdc), so that the scan
# enable gets its buffer tree and shift paths their hold repair.
set_case_analysis 0 [get_ports test_mode]
if {![info exists test_ports_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

source $constraints/margins.sdc
source $constraints/npf_slice_sram.sdc
source /opt/signoff/sdc.tcl

set spine_budget 500
set gate_budget 320
source $constraints/npf_slice_spine.sdc

if {![info exists test_ports_free]} {
  # scan outputs
  # They are read only while shifting at 100 MHz, which shift mode times, so no functional
  # clock edge captures them outside.
  set_false_path -to [get_ports scan_out*]

  # scan_en is held at 0, so the scan inputs reach only scan flop SI pins, which only shift mode uses
  set_false_path -from [get_ports scan_in*]
} else {
  # scan enable
  # It changes only between shift and capture, with a shift cycle of 10 ns to settle, so
  # the layout holds it to its own buffer tree within a cycle and to hold.
  set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]
}
