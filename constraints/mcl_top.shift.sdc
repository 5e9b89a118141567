set here [file dirname [info script]]
source [file join $here mcl_grade.sdc]

# CORE CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# REGISTER CLOCK
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# CLOCK AND RESET DRIVERS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk reg_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rst_n reg_rst_n}]

# MODE
# Shift mode: every register takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the tester drives the resets past the synchronizers.
set_case_analysis 1 [get_ports test_mode]

source [file join $here mcl_top.ports.sdc]
source [file join $here mcl_top.async.sdc]
source [file join $here mcl_derates.sdc]
