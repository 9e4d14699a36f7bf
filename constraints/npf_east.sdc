# traversal unit push, pop and line out
set east_inputs [get_ports -filter "direction == input" tu_*]
set east_outputs [get_ports -filter "direction == output" tu_*]
set outside [port_reference clk]
set_input_delay {*}$outside -max $east_budget $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max $east_budget $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs
