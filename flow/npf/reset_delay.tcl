# reg_rst_n into the register port front end in shift
# test_mode bypasses the reset synchronizers in shift, so reg_rst_n reaches the front end's
# flip-flops directly, and sign-off times its release against them at shift speed. The layout's
# constraints hold test_mode at 0 and never time that path, so a delay cell stands ahead of the
# bypass alone: sign-off read -7.3 ps of removal at FF there on top-r21 (runs/clock-r01.rst),
# and one HB3 cell adds about 26 ps at FF. In func mode the bypass input is held off.
insert_buffer -buffer_cell HB3xp67_ASAP7_75t_R -load_pins [get_pins u_reg_reset_sync.u_bypass/A2] \
  -buffer_name reset_shift_delay
# the repairs that follow would take a cell without slack to mend back out
set delay_cell [get_cells reset_shift_delay*]
set_dont_touch $delay_cell
utl::info FLW 942 "reg_rst_n: [get_full_name $delay_cell] ahead of the reset bypass of reg_clk"
