# CLOCK CROSSINGS
# hclk and core_clk are asynchronous. Apart from the lockup latches of the scan chains, every path between
# them runs through the bridge. Its request, acknowledge and core-up flags pass two-flop synchronizers, and
# the address, data and read data that they qualify are held while sampled. Bound each path to one core_clk
# period without clock latency, so that held data settles before the synchronized flag that qualifies it.
# A hold check means nothing there.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# RESETS
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock hclk [get_ports hresetn]

# Both resets are asynchronous at their pins, and outside test_mode they reach only the first stage of their
# own synchronizer. Bound the wire to that stage to one period of its clock in place of a clock-edge check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay $fabric_period -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports {core_rst_n hresetn}]
