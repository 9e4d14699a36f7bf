# timing repair on the routed layout, from extracted parasitics
# Repairs before routing work from estimates, so the last misses of setup and hold are
# mended here on the routed database, which is kept as it was first routed.
orfs_write_db $::env(RESULTS_DIR)/5_2_route_first.odb
source [file dirname [info script]]/dont_use.tcl
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] -hold_margin 3
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
