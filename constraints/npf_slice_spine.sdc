# ports facing the spine
# Every input is captured in a flip-flop or clock gate enable next to its pin and every
# output comes from a flip-flop, so the budgets give the top's spine wires the larger share.
set spine_inputs [get_ports -filter "direction == input" \
  {rst_n cfg_* wake push_ray* push_entry* pop_ray* replay_* rsp_tag* rsp_data* *_credit scan_in*}]
# The valids of pushes, pops and returns enable the clock gates of their input registers
# in the same cycle. A gate's clock arrives ahead of its registers by the depth of its
# branch (about 280 ps in slice-r08), so these three keep the larger share inside.
set gate_inputs [get_ports {push_valid pop_valid rsp_valid}]
set spine_outputs [get_ports -filter "direction == output" {replay_* pend_credit req_* line_* err_* rsp_* resident scan_out*}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $spine_budget $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_input_delay {*}$outside -max $gate_budget $gate_inputs
set_input_delay {*}$outside -min 0 $gate_inputs
set_output_delay {*}$outside -max $spine_budget $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs
