# The functional constraints with the core clock's uncertainty raised by
# 300 ps for setup and 100 ps for hold, which no routed path can meet.
source [file join [file dirname [info script]] .. .. .. constraints mcl_top.func.sdc]
set_clock_uncertainty -setup 327 [get_clocks clk]
set_clock_uncertainty -hold 108 [get_clocks clk]
