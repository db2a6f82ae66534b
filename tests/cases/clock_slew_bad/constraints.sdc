# ----------------------------------------------------------------------
#  constraints.sdc    clock-path slew limit over a weak buffer
# ----------------------------------------------------------------------

create_clock -name clk_root -period 13.333 [get_ports clk_root]

set_input_delay  1.000 -clock clk_root [get_ports {enable d}]
set_output_delay 1.000 -clock clk_root [get_ports q]

# The weak buffer drives a long line, which its wire load stands for.
set_load 0.200 [get_nets weak_clk]

set_max_transition -clock_path 0.500 [all_clocks]
