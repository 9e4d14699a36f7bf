set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# macros by instance name
set line_macros {}
set stack_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_bank_(\d)\W+u_macro_(low|high)$} $name -> bank half]} {
    dict set line_macros $half $bank $name
  } elseif {[regexp {u_stack_(\d)\W+u_macro$} $name -> stack]} {
    dict set stack_macros $stack $name
  } else {
    utl::error FLW 901 "macro $name has no place in the slice floorplan"
  }
}
if {[llength [dict keys $stack_macros]] != 4 ||
    [llength [dict keys [dict get $line_macros low]]] != 4 ||
    [llength [dict keys [dict get $line_macros high]]] != 4} {
  utl::error FLW 902 "expected 8 line macros and 4 stack macros"
}

set line_master [[$block findInst [dict get $line_macros low 0]] getMaster]
set line_width [expr {[$line_master getWidth] / double($dbu)}]
set line_height [expr {[$line_master getHeight] / double($dbu)}]
set stack_master [[$block findInst [dict get $stack_macros 0]] getMaster]
set stack_width [expr {[$stack_master getWidth] / double($dbu)}]
set stack_height [expr {[$stack_master getHeight] / double($dbu)}]

# Line macro origins sit on 2.16 um in y (rows of 0.27 um and M4 tracks of 0.048 um), so
# the macros' M4 pins lie on tracks, and on 0.432 um in x (sites and M5 tracks).
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# The stack macros stand at the east core edge, so the east span holds them and the rows
# beside them, and the west span only rows beside the first line column. A row piece
# shorter than 14 um beside a macro gets no tap, which sets both spans; the two channels
# take the rest of the width.
set halo [expr {$::env(MACRO_ROWS_HALO_X)}]
set west_span [snap_up [expr {14.0 + $halo}] 0.432]
set east_span [snap_up [expr {$stack_width + 2 * $halo + 14.0}] 0.432]
set channel_width [snap_down [expr {($core_width - 4 * $line_width - $west_span - $east_span) / 2}] 0.432]

# line macros: four columns against the south edge, facing pairs across two channels
# The middle columns stand back to back one grid step apart, because the macros' widths
# are off the 0.432 um grid and a smaller gap breaks metal spacing between their obstructions.
set column_left [list [snap_up [expr {$core_left + $west_span}] 0.432]]
foreach gap [list $channel_width 0.1 $channel_width] {
  lappend column_left [snap_up [expr {[lindex $column_left end] + $line_width + $gap}] 0.432]
}
set east_rows [expr {$core_left + $core_width - $stack_width - [lindex $column_left end] - $line_width - 2 * $halo}]
if {$east_rows < 14.0} {
  utl::error FLW 903 "the east span leaves rows of $east_rows um beside the stack macros"
}
set column_orient {MY R0 MY R0}
set upper_bottom [snap_up [expr {$core_bottom + $line_height}] 2.16]

# Channel 0 holds the low halves of every bank and channel 1 the high halves, so each
# bit of a line enters and leaves the slice through one channel.
set column_macros [list \
  [list [dict get $line_macros low 0] [dict get $line_macros low 1]] \
  [list [dict get $line_macros low 2] [dict get $line_macros low 3]] \
  [list [dict get $line_macros high 0] [dict get $line_macros high 1]] \
  [list [dict get $line_macros high 2] [dict get $line_macros high 3]]]
foreach left $column_left orient $column_orient pair $column_macros {
  place_macro -macro_name [lindex $pair 0] -location [list $left $core_bottom] -orientation $orient -exact
  place_macro -macro_name [lindex $pair 1] -location [list $left $upper_bottom] -orientation $orient -exact
}

# stack macros: a column at the east core edge from the north edge down
# A stack macro's pins lie on its west edge under R0, so they face the span.
# Stacked at the channels' north ends they walled in the ray table over the middle line
# columns, and global routing overflowed there (slice-r06-grt). The east edge is next to
# the push, pop and entry pins that they serve.
set core_right [expr {$core_left + $core_width}]
set stack_left [snap_down [expr {$core_right - $stack_width}] 0.054]
set stack_top $core_top
foreach stack {0 1 2 3} {
  set stack_bottom [snap_down [expr {$stack_top - $stack_height}] 0.048]
  place_macro -macro_name [dict get $stack_macros $stack] -location [list $stack_left $stack_bottom] \
    -orientation R0 -exact
  set stack_top [expr {$stack_bottom - 2 * $halo}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# channel mouths
# 512 pins enter each channel's mouth on M3 and M5 and turn north at once, so the first
# rows there are kept for their wires and the port buffers sit just behind them. The
# blockage is soft and clears the end caps, which the detailed placer would else count
# as placed outside rows.
set mouth_depth 5.4
foreach column {0 2} {
  set x0 [expr {[lindex $column_left $column] + $line_width + $halo + 0.216}]
  set x1 [expr {[lindex $column_left [expr {$column + 1}]] - $halo - 0.216}]
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($core_bottom * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round(($core_bottom + $mouth_depth) * $dbu)}]]
  $blockage setSoft
}
