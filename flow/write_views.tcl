# abstract and timing view of a routed level, for the level above
# make ... run RUN_SCRIPT=flow/write_views.tcl CORNERS=slow TIMING_VIEW=1, then CORNERS=fast
# One corner a session: with both loaded, the fast view takes the slow clock-to-output.
# TIMING_VIEW=1 leaves the port drivers out of the constraints, because the view would
# else count the driver's delay into every arc.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

set corner [lindex $::env(CORNERS) 0]
write_timing_model -corner $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_abstract.lef
