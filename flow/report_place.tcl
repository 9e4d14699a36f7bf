# timing and area of the placed design, with ideal clocks and placement parasitics
# make ... run RUN_SCRIPT=flow/report_place.tcl [PLACE_STAGE=3_6_place_repair_timing]
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(PLACE_STAGE)] ? $::env(PLACE_STAGE) : "3_place"}]
load_design $stage.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[[$block getCoreArea] area] / 1e6}]

puts "placed: setup (late) and hold (early) over both corners"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
puts [format "placed: cells and taps %.1f um2, macros %.1f um2, core %.1f um2, utilization %.2f%%" \
  $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# worst endpoints by kind of start point
foreach {kind from} [list registers [all_registers -clock_pins] inputs [all_inputs -no_clocks]] {
  set path [lindex [find_timing_paths -from $from -path_delay max -group_path_count 1] 0]
  if {$path ne ""} {
    puts [format "placed: worst from %s %.1f" $kind [get_property $path slack]]
  }
}

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay max -from [all_registers -clock_pins] -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
