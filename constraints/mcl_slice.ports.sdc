# SLICE PORTS
# Every slice port is registered inside the slice, and the register at the
# other end stands in the top up to about 450 um away. The wire gets 60% of
# the core period at the slice pins, in and out: 533 ps at 888 ps, 500 ps at
# 833 ps. That leaves 328 ps or 306 ps inside the slice for a pin buffer and
# the register, which is ample.
set port_budget [expr {round(0.6 * $core_period)}]

set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
set_load 4 $outputs

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max $port_budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $port_budget $outputs
set_output_delay {*}$outside -min 0 $outputs
