# ports facing the spine
# Every input is captured in a flip-flop or clock gate enable next to its pin and every
# output comes from a flip-flop, so the budgets give the top's spine wires the larger share.
set spine_inputs [get_ports -filter "direction == input" {rst_n cfg_* wake push_* pop_* replay_* rsp_* *_credit scan_in*}]
set spine_outputs [get_ports -filter "direction == output" {replay_* pend_credit req_* line_* err_* rsp_* resident scan_out*}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $spine_budget $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max $spine_budget $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs
