# Bad case of the timing checks: 600 ps of setup uncertainty, which no stage of the tile can meet
set_clock_uncertainty -setup 600 [get_clocks clk]
