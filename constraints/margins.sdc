set_units -time ps -capacitance fF

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port drivers and loads
# A partition's timing view is written with TIMING_VIEW=1 and without drivers, because the
# view would otherwise count the driver's delay into every arc, clock pin included.
if {!([info exists ::env(TIMING_VIEW)] && $::env(TIMING_VIEW))} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 8 [all_outputs]
