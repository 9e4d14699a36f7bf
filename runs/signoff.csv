name,figure,value
npf,bench_lines_per_kcycle,1000
npf,bench_pop_to_line_cycles,6
npf,cell_area_um2,5864.21
npf,core_area_um2,194348
npf,die_area_um2,311554
npf,excepted_endpoints,742
npf,exceptions,20
npf,hold_slack_ns,0.011895
npf,max_delays_ns,14.166
npf,period_ns,0.833
npf,power_mw,62.8914
npf,setup_slack_ns,0.037502
npf,synth_cells,14860
npf,timed_endpoints,51024
npf,wire_length_um,1.45375e+06
npf_slice,bench_lines_per_kcycle,1000
npf_slice,bench_pop_to_line_cycles,6
npf_slice,cell_area_um2,8975.49
npf_slice,core_area_um2,37638.1
npf_slice,die_area_um2,37638.1
npf_slice,excepted_endpoints,32
npf_slice,exceptions,11
npf_slice,hold_slack_ns,0.013412
npf_slice,period_ns,0.833
npf_slice,power_mw,8.48436
npf_slice,setup_slack_ns,0.015017
npf_slice,synth_cells,55151
npf_slice,timed_endpoints,54981
npf_slice,wire_length_um,835137
