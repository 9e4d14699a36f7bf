# timing repair on the routed layout, from extracted parasitics
# Repairs before routing work from estimates, so the last misses of setup and hold are
# mended here on the routed database, which is kept as it was first routed.
orfs_write_db $::env(RESULTS_DIR)/5_2_route_first.odb
source [file dirname [info script]]/dont_use.tcl

# Parasitics come before the constraints, because the port budgets take the register
# nearest the mean clock arrival as their reference when the constraints are read. Read on
# the estimates of the tree step, the repair reported +1.6 ps, and the routed layout's own
# timing then read -68.5 ps on the output ports (top-r11).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_first.spef
read_spef $::env(RESULTS_DIR)/5_2_route_first.spef
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# A level whose sign-off extraction reads slower than this one sets a setup margin, and
# gets the repair's further rounds to reach it.
set margin_options {}
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  set margin_options [list -setup_margin $::env(ECO_SETUP_MARGIN) -more_rounds -all_gains]
}
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] -hold_margin 3 {*}$margin_options
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# threshold voltage recovery, at most down to the layout's setup margin
if {[info exists ::env(VT_SLVT_AIM)]} {
  source [file dirname [info script]]/vt_recover.tcl
}
