set constraints [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : [file dirname [info script]]}]

set clk_period 10000
source $constraints/npf_slice_clocks.sdc

# scan chains shifting
set_case_analysis 1 [get_ports scan_en]
# reset synchronizer bypassed
set_case_analysis 1 [get_ports test_mode]

source $constraints/margins.sdc
source $constraints/npf_slice_sram.sdc
source /opt/signoff/sdc.tcl

set spine_budget 5000
set gate_budget 5000
source $constraints/npf_slice_spine.sdc

# test controls
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $spine_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
