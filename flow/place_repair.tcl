# setup repair at placement, then legal again
# Without it the placed slice read -239 ps, with it -82 ps (slice-r01), so the placement
# is judged, and the tree built, on a repaired netlist.
source [file dirname [info script]]/dont_use.tcl
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
utl::info FLW 940 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
