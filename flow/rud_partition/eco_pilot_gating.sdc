# The fragment's inputs come from register outputs and its outputs go to register inputs, with
# the routed partition's wires; the budgets leave a third of the cycle to them.
create_clock -name clk -period 1111
set_input_delay -clock clk 200 [all_inputs]
set_output_delay -clock clk 150 [all_outputs]
set_load 0.003 [all_outputs]
