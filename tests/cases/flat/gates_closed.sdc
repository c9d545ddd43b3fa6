source constraints/rsu.sdc

# The clock stops at every clock gate, as in a timer that passes no rising edge through a gate whose
# test enable is held at 1. Every gated register and SRAM is then left without a clock.
set_disable_timing -from CLK -to GCLK [get_cells -hierarchical -filter "ref_name =~ ICG*"]
