# tclsh outline.tcl slice|top die, or tclsh outline.tcl report x

# standard cells with taps of the final slice layout, with its tree, hold buffers and
# repairs, in um2 (slice-r09)
set final_cell_area 9724.6

set line_macro_area [expr {33.25 * 46.8}]
set stack_macro_area [expr {8.36 * 33.6}]
set macro_area [expr {8 * $line_macro_area + 4 * $stack_macro_area}]
set target_utilization 0.62

# heights snap to two rows (0.54 um), so that both edges of a slice end on the same rail
# whether it stands R0 or MX; sites are 0.054 um and M5 tracks 0.048 um, so widths snap
# to 0.432 um
set height_grid 0.54
set width_grid 0.432

set spine_height [expr {148 * $height_grid}]
set north_strip_height [expr {37 * $height_grid}]
set channel_width [expr {floor(12.0 / $width_grid) * $width_grid}]

# three columns and two channels across, two rows with the spine and north strip
# between them: 3 W + 2 c = 2 (2 H + spine + north) holds the die at 2:1
set core_area [expr {($final_cell_area + $macro_area) / $target_utilization}]
set fixed_width [expr {2 * ($spine_height + $north_strip_height) - 2 * $channel_width}]
set exact_height [expr {(-$fixed_width + sqrt($fixed_width ** 2 + 48.0 * $core_area)) / 8.0}]

# of the two heights on the grid next to the exact one, the one nearer the target
set best_error 1.0
foreach height [list [expr {floor($exact_height / $height_grid) * $height_grid}] \
    [expr {ceil($exact_height / $height_grid) * $height_grid}]] {
  set width [expr {round((4 * $height + $fixed_width) / 3.0 / $width_grid) * $width_grid}]
  set utilization [expr {($final_cell_area + $macro_area) / ($width * $height)}]
  if {abs($utilization - $target_utilization) < $best_error} {
    set best_error [expr {abs($utilization - $target_utilization)}]
    set slice_height $height
    set slice_width $width
    set slice_utilization $utilization
  }
}

set top_width [expr {3 * $slice_width + 2 * $channel_width}]
set top_height [expr {2 * $slice_height + $spine_height + $north_strip_height}]

if {[info exists argv0] && [file tail $argv0] eq "outline.tcl" && [llength $argv] == 2} {
  lassign $argv level kind
  switch $level {
    slice { puts [format "0 0 %.3f %.3f" $slice_width $slice_height] }
    top { puts [format "0 0 %.3f %.3f" $top_width $top_height] }
    report {
      puts [format "slice %.3f x %.3f um, utilization %.1f%%" $slice_width $slice_height [expr {100 * $slice_utilization}]]
      puts [format "block %.3f x %.3f um, ratio %.3f" $top_width $top_height [expr {$top_width / $top_height}]]
    }
  }
}
