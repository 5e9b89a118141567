# RESETS
# Both resets are asserted at any time and released through their
# synchronizers. Each gets a plain arrival so that no input is left untimed.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]

# The core reset is asynchronous: bounded to one core period, as every
# asynchronous input is.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# The core reset has no hold check, since its release is synchronized.
set_false_path -hold -from [get_ports rst_n]
# The register port reset is asynchronous: bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports reg_rst_n]
# The register port reset has no hold check, since its release is synchronized.
set_false_path -hold -from [get_ports reg_rst_n]

# CROSSINGS
# clk and reg_clk are asynchronous. The register port sends its request level
# through a synchronizer and the core samples the held command under it; the
# acknowledge and abort come back the same way.
# Core to register clock: bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Register to core clock: bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Core to register clock: no hold check between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# Register to core clock: no hold check between asynchronous clocks.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# HANDSHAKE GATING
# reg_ack falls with reg_rst_n through one gate, asynchronously to reg_clk,
# as the specification states. The 1.8 ns output budget is meant for its
# clocked changes and would leave this path a negative bound, so the pair is
# cut; every other path from reg_rst_n keeps the bound above.
set_false_path -from [get_ports reg_rst_n] -to [get_ports reg_ack]
