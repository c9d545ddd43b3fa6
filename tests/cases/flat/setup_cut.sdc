source constraints/rsu.sdc

# 330 ps of setup uncertainty in place of 30 takes 300 ps from every setup slack on clk, as a 609 ps period would
set_clock_uncertainty -setup 330 [get_clocks clk]
