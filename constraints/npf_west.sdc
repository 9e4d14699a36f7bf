# node cache request and return
# nc_req_ready is the one input that is not registered at its pin. It steers the
# output buffer, so its budget must hold through that logic.
set west_inputs [get_ports -filter "direction == input" nc_*]
set west_outputs [get_ports -filter "direction == output" nc_*]
set outside [port_reference clk]
set_input_delay {*}$outside -max $west_budget $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max $west_budget $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs
