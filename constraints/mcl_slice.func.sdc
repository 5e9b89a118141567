set here [file dirname [info script]]
source [file join $here mcl_grade.sdc]

# CORE CLOCK
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The timing views are written without this driver, which the model would add
# to every arc.
if {![info exists ::mcl_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}

# MODE
# Functional mode: scan shift is off.
set_case_analysis 0 [get_ports scan_en]

source [file join $here mcl_slice.ports.sdc]
source [file join $here mcl_derates.sdc]
source [file join $here mcl_slice.sram.sdc]
