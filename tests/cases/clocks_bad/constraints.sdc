# ----------------------------------------------------------------------
#  constraints.sdc    clocks of the unbalanced tree
# ----------------------------------------------------------------------

create_clock -name clk_root -period 13.333 [get_ports clk_root]
create_clock -name clk_half -period 26.666 [get_ports clk_half]

set_input_delay  1.000 -clock clk_root [get_ports d]
set_output_delay 1.000 -clock clk_half [get_ports q]
