foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(POWER_TOP)

set ::env(CONSTRAINTS_DIR) [file dirname $::env(POWER_SDC)]
read_sdc $::env(POWER_SDC)

# parasitics, top and each partition instance
read_spef $::env(POWER_SPEF)
foreach pair $::env(POWER_PARTITIONS) {
  lassign [split $pair =] module spef
  set instances [get_cells -filter "ref_name == $module" *]
  if {[llength $instances] == 0} {
    error "no instance of $module in $::env(POWER_TOP)"
  }
  foreach instance $instances {
    read_spef -path [get_full_name $instance] $spef
  }
}

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation
report_parasitic_annotation

report_power
report_power -instances [get_cells -hierarchical *] -format json > $::env(POWER_JSON)
