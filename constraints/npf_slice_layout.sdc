# constraints of the layout flow: func with scan_en free
# Under case analysis the scan enable is a constant that repair leaves unbuffered, and no
# shift path gets hold repair; sign-off's modes hold the ports again.
set test_ports_free 1
source [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : [file dirname [info script]]}]/npf_slice_func.sdc
