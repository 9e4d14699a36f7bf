# scan ports
# Chain 55 runs through the reg_clk domain and chains 0 to 54 through clk.
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 55} {incr chain} {
  lappend clk_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_outputs [get_ports "scan_out\[$chain\]"]
}

set outside [port_reference clk]
set_input_delay {*}$outside -max $test_budget $clk_scan_inputs
set_input_delay {*}$outside -min 0 $clk_scan_inputs
set_output_delay {*}$outside -max $test_budget $clk_scan_outputs
set_output_delay {*}$outside -min 0 $clk_scan_outputs

set outside [port_reference reg_clk]
set_input_delay {*}$outside -max $reg_test_budget [get_ports {scan_in[55]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[55]}]
set_output_delay {*}$outside -max $reg_test_budget [get_ports {scan_out[55]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[55]}]
