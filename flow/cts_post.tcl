# constraints again, with the tree built
# The port budgets count from the mean clock arrival at the registers, which exists only
# now, so timing is repaired here and not inside the tree step.
source [file dirname [info script]]/dont_use.tcl
source [file dirname [info script]]/scan/restitch.tcl
if {[info exists ::env(POST_CTS_LEVEL_TCL)]} {
  source $::env(POST_CTS_LEVEL_TCL)
}
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
utl::info FLW 941 "Placement violations after the tree [check_placement -verbose]."
estimate_parasitics -placement
report_clock_skew
