set here [file dirname [info script]]
source [file join $here mcl_grade.sdc]

# CORE CLOCK
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# REGISTER CLOCK
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# CLOCK AND RESET DRIVERS
# The timing views are written without the clock ports' driver, which the
# model would add to every arc, and the chip's own timing drives the pins.
if {![info exists ::mcl_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk reg_clk}]
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rst_n reg_rst_n}]

# MODE
# Functional mode: scan shift is off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the resets go through their synchronizers.
set_case_analysis 0 [get_ports test_mode]

source [file join $here mcl_top.ports.sdc]
source [file join $here mcl_top.async.sdc]
source [file join $here mcl_derates.sdc]
