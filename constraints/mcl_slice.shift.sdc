set here [file dirname [info script]]
source [file join $here mcl_grade.sdc]

# CORE CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]

# MODE
# Shift mode: every register takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source [file join $here mcl_slice.ports.sdc]
source [file join $here mcl_derates.sdc]
source [file join $here mcl_slice.sram.sdc]
