set constraints [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : [file dirname [info script]]}]

set clk_period 10000
set reg_clk_period 10000
source $constraints/npf_clocks.sdc

# scan chains shifting
set_case_analysis 1 [get_ports scan_en]
# reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]

source $constraints/margins.sdc
source /opt/signoff/sdc.tcl

set west_budget 4000
set east_budget 4000
set north_budget 4000
set test_budget 4000
set reg_test_budget 4000
source $constraints/npf_west.sdc
source $constraints/npf_east.sdc
source $constraints/npf_north.sdc
source $constraints/npf_test.sdc
source $constraints/npf_crossings.sdc

# reset and test controls
set outside [port_reference clk]
set_input_delay {*}$outside -max $test_budget [get_ports {rst_n scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en test_mode}]
