# Setup uncertainty of clk 20 ps above the constraints'
set_clock_uncertainty -setup 40.0 [get_clocks clk]
