set constraints [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : [file dirname [info script]]}]

set clk_period 833
source $constraints/npf_slice_clocks.sdc

# scan muxes take functional data
set_case_analysis 0 [get_ports scan_en]
# reset synchronizer bypassed
set_case_analysis 1 [get_ports test_mode]
# The tester holds the reset inactive through the capture pulses and moves it only at shift
# speed, where the shift mode times it.
set_case_analysis 1 [get_ports rst_n]

source $constraints/margins.sdc
source $constraints/npf_slice_sram.sdc
source /opt/signoff/sdc.tcl

set spine_budget 500
set gate_budget 320
source $constraints/npf_slice_spine.sdc

# scan outputs
# They are read only while shifting at 100 MHz, which shift mode times, so no functional
# clock edge captures them outside.
set_false_path -to [get_ports scan_out*]

# scan_en is held at 0, so the scan inputs reach only scan flop SI pins, which only shift mode uses
set_false_path -from [get_ports scan_in*]
