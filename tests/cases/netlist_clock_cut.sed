0,/\.CLK(clknet_[^)]*)/s//.CLK()/
