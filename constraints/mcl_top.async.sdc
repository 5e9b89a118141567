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
# The register port's registers also read the reset pin, so that the port
# takes no request at the first reg_clk edge after the reset falls. Bounded
# to 0.5 ns, the window that the interface specification allows before an
# edge.
set_max_delay 500 -ignore_clock_latency -from [get_ports reg_rst_n] -to [all_registers -clock reg_clk -data_pins]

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
# reg_ack falls with reg_rst_n through one gate, asynchronously to reg_clk.
# One core period less the 1.8 ns output budget would leave the pair a
# negative bound, so it is bounded to one reg_clk period instead: 2.2 ns
# inside the block and the output budget outside it, so that the master sees
# reg_ack low within one reg_clk period of reg_rst_n falling at the pin.
set_max_delay 4000 -ignore_clock_latency -from [get_ports reg_rst_n] -to [get_ports reg_ack]
