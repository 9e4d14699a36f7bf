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

# mean clk arrival at the level's registers from its own pin, nominal, for the level above
# and the integration notes
unset_timing_derate
set sum 0.0
set count 0
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {[string match fake* [get_property [get_cells -of $pin] ref_name]]} {
    continue
  }
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  incr count
}
set clock_file [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_${corner}_clock.txt w]
puts $clock_file "corner $corner"
puts $clock_file "registers $count"
puts $clock_file [format "mean_insertion_ps %.1f" [expr {$sum / $count}]]
close $clock_file
