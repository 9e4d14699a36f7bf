set constraints [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : [file dirname [info script]]}]

set clk_period 833
set reg_clk_period 5000
source $constraints/npf_clocks.sdc

# scan muxes take functional data
set_case_analysis 0 [get_ports scan_en]
# reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets inactive through the capture pulses and moves them only at
# shift speed, where the shift mode times them.
set_case_analysis 1 [get_ports rst_n]
# reg_rst_n held inactive likewise
set_case_analysis 1 [get_ports reg_rst_n]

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

# scan outputs
# They are read only while shifting at 100 MHz, which shift mode times, so no functional
# clock edge captures them outside.
set_false_path -to [get_ports scan_out*]

# scan_en is held at 0, so the scan inputs reach only scan flop SI pins, which only shift mode uses
set_false_path -from [get_ports scan_in*]
