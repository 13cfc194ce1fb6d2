# Bad case for the ECO's constraints: a flow constraint file that sets no
# driving cell, so that the ECO's copy would time the inputs as the flow does
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_load 10 [all_outputs]
