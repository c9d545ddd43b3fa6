source constraints/rsu.sdc

# 230 ps of setup uncertainty in place of 30 takes 200 ps from every setup slack on clk, as a 709 ps period would
set_clock_uncertainty -setup 230 [get_clocks clk]
