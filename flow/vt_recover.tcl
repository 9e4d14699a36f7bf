# SLVT cells with slack to spare go back to LVT, on the routed and repaired layout
# Hold repair takes mostly RVT buffers, so fewer hold buffers raise the share of SLVT cells
# that timing repair chose. LVT twins have the same footprint and pins, so the wires stay.
# A cell is swapped only if the worst setup slack through it stays above the floor after
# the swap, and swaps stop once the share is at the aim.
set aim [expr {$::env(VT_SLVT_AIM) / 100.0}]
set floor $::env(VT_SETUP_FLOOR)

set counted 0
set slvt {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  incr counted
  if {![string match *_ASAP7_75t_SL $master]} {
    continue
  }
  # clock cells keep their delay, since a swap would move the tree's arrivals
  set clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {!$clock} {
    lappend slvt $inst
  }
}
set excess [expr {[llength $slvt] - int($aim * $counted)}]
utl::info FLW 990 "vt: [llength $slvt] SLVT cells of $counted, [format %.1f [expr {100.0 * [llength $slvt] / $counted}]]%; aim $::env(VT_SLVT_AIM)%"

# candidates by the setup slack at their output, the largest first
set candidates {}
foreach inst $slvt {
  set twin [string map {_ASAP7_75t_SL _ASAP7_75t_L} [[$inst getMaster] getName]]
  if {[get_lib_cells -quiet */$twin] eq ""} {
    continue
  }
  set slack 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set value [get_property [sta::db_to_sta_pin $iterm] slack_max]
      if {[string is double -strict $value]} {
        set slack [expr {min($slack, $value)}]
      }
    }
  }
  if {$slack > $floor} {
    lappend candidates [list $inst $twin $slack]
  }
}
set candidates [lsort -real -decreasing -index 2 $candidates]

set swapped 0
set kept 0
foreach candidate $candidates {
  if {$swapped >= $excess} {
    break
  }
  lassign $candidate inst twin
  set name [$inst getName]
  set original [[$inst getMaster] getName]
  replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
  set slack 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set slack [expr {min($slack, [get_property [sta::db_to_sta_pin $iterm] slack_max])}]
    }
  }
  if {$slack < $floor} {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$original] 0]
    incr kept
  } else {
    incr swapped
  }
}
utl::info FLW 991 "vt: $swapped SLVT cells swapped to LVT, $kept tried and kept; \
  [format %.1f [expr {100.0 * ([llength $slvt] - $swapped) / $counted}]]% SLVT"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
