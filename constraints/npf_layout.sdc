# constraints of the layout flow: func with scan_en free
# Under case analysis the scan enable is a constant that repair leaves unbuffered, and no
# shift path gets hold repair; sign-off's modes hold the ports again.
set test_ports_free 1
set ::port_reference_corner slow
source [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : [file dirname [info script]]}]/npf_func.sdc

# clk ports against the block's mean clock arrival
# Flat timing takes the mean over every register of the block, slices included, which lay
# 64.5 ps before the top's own reference at SS on top-r12, and 19.4 ps at SS and 1 ps at FF
# on top-r16 (tu_push_ray[6] into u_east_ingress.push_select[1]: hold -12.6 ps flat, +6.9 ps
# at the top). The layout aims the clk outputs and the inputs' hold at that earlier
# reference, so that repair closes them for flat timing too. With 30 ps on the outputs,
# flat timing read -8.5 ps on nc_req_tag[5]. Both corners share the inputs' figure, and
# hold buffers sized at FF give about 1.7 times their delay at SS, so 15 ps serve; 30 ps
# left the east inputs 9 ps short of hold at FF against their setup at SS.
# The routing check reads these constraints with LAYOUT_AIMS=0, and so judges the
# specification's budgets alone.
if {![info exists ::env(LAYOUT_AIMS)] || $::env(LAYOUT_AIMS)} {
  set block_mean_offset 65
  set block_hold_offset 15
  set outside [port_reference clk]
  set_output_delay {*}$outside -max [expr {$west_budget + $block_mean_offset}] $west_outputs
  set_output_delay {*}$outside -max [expr {$east_budget + $block_mean_offset}] $east_outputs
  set_input_delay {*}$outside -min [expr {-$block_hold_offset}] $west_inputs
  set_input_delay {*}$outside -min [expr {-$block_hold_offset}] $east_inputs
}
