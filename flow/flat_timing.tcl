# flat timing of the block: the top's and the slices' final netlists, each with its own
# extracted parasitics, at one corner a session

set corner $::env(FLAT_CORNER)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  # the slices are read as netlists here, not as timing views
  if {![string match *npf_slice* [file tail $library]]} {
    read_liberty -corner $corner $library
  }
}

read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design npf

read_spef $::env(FLAT_TOP_SPEF)
set slices [get_cells -filter "ref_name == npf_slice" *]
if {[llength $slices] != 6} {
  utl::error FLW 950 "expected 6 slice instances, found [llength $slices]"
}
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
}

set ::clock_tree_built 1
source $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# paths
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -fields {fanout cap slew} -digits 1
report_clock_skew

# figures
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
