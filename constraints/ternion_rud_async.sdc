# RESETS
# Each reset has a zero input delay on its own clock, which gives the bound below a start.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]
# rst_n is asynchronous and enters a two-flop synchronizer, so only its delay to the first stage is bounded.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# No hold check on the asynchronous core reset, which the synchronizer resolves.
set_false_path -hold -from [get_ports rst_n]
# presetn is asynchronous and enters a two-flop synchronizer, so only its delay to the first stage is bounded.
set_max_delay $core_period -ignore_clock_latency -from [get_ports presetn]
# No hold check on the asynchronous APB reset, which the synchronizer resolves.
set_false_path -hold -from [get_ports presetn]

# CROSSINGS BETWEEN CLK AND PCLK
# Handshake and status bits enter two-flop synchronizers, and the held address and data are read only
# after the synchronized request or acknowledge, so each crossing is bounded by one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The APB side's held request, address and data into the core, bounded as above.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
