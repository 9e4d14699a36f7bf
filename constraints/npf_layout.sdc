# constraints of the layout flow: func with scan_en free
# Under case analysis the scan enable is a constant that repair leaves unbuffered, and no
# shift path gets hold repair; sign-off's modes hold the ports again.
set test_ports_free 1
source [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : [file dirname [info script]]}]/npf_func.sdc

# outputs against the block's mean clock arrival
# The top's own registers are clocked after the slices' registers, so the mean over every
# register of the block, which flat timing takes, lies 64.5 ps before the top's own mean
# (top-r12: nc_req_addr[13] required at 1309.0 ps flat, 1373.5 ps at the top). The layout
# aims the clk outputs at the block's mean, so that repair closes them for flat timing too.
set block_mean_offset 65
set outside [at_mean_arrival clk]
set_output_delay {*}$outside -max [expr {$west_budget + $block_mean_offset}] $west_outputs
set_output_delay {*}$outside -max [expr {$east_budget + $block_mean_offset}] $east_outputs
