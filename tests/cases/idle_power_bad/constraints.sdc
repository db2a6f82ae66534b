# ----------------------------------------------------------------------
#  constraints.sdc    clock of the free-running flop
# ----------------------------------------------------------------------

create_clock -name clk_root -period 10.000 [get_ports clk]
