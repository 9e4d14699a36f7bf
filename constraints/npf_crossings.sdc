# register port crossings
# The request and acknowledge toggles cross between reg_clk and clk through two-flop
# synchronizers, and the address, write data and read data they qualify are held still by
# the handshake. Each direction is bounded to one clk period, so a held word settles before
# the synchronized toggle lets it be captured.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks reg_clk] -to [get_clocks clk]
# no hold check between clocks without a fixed phase
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# acknowledge toggle and read data, bounded as above
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks reg_clk]
# no hold check between clocks without a fixed phase
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
