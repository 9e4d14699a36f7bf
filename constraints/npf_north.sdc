# register port handshake
set north_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr* reg_wdata*}]
set north_outputs [get_ports {reg_ack reg_rdata*}]
set outside [port_reference reg_clk]
set_input_delay {*}$outside -max $north_budget $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max $north_budget $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs
