# ----------------------------------------------------------------------
#  constraints.sdc    a cut crossing and one that cannot close
# ----------------------------------------------------------------------

create_clock -name clk_root -period 0.300 [get_ports clk_root]
create_clock -name clk_half -period 0.600 [get_ports clk_half]

# The crossing into clk_half is cut, so it is left unconstrained.
set_false_path -from [get_clocks clk_root] -to [get_clocks clk_half]
