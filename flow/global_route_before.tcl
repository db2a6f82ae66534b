# ----------------------------------------------------------------------
#  global_route_before.tcl    layer capacity and legalizer padding
# ----------------------------------------------------------------------

# ======================================================================
#  Layer capacity
# ======================================================================
# Met1 carries the pin escapes of a flat block beside eight SRAMs, so
# only it is derated, and only by a tenth, because the row receivers in
# the north channel need every horizontal track that it has. Set here and
# not in the floorplan, because the placer reads the same figures and
# would inflate the cells.
set_global_routing_layer_adjustment met1 0.10
set_global_routing_layer_adjustment met2 0.0
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0

# Clock nets may use every signal layer. Confined to met3 and met4, the
# 8,291 leaf and delay-cell nets of the tree held most of the overflow
# of the frozen placement, and on met2 to met4 they still filled met3
# over the row receivers.
set_routing_layers -signal met1-met4 -clock met1-met4

# ======================================================================
#  Legalizer padding
# ======================================================================
# A tie cell that abuts some cells breaks npc.2, so it keeps one site
# clear on each side through the repairs of this stage.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ======================================================================
#  Forwarded clock
# ======================================================================
# With both corners loaded, bf_clk at its port takes the slow corner's
# latency at the fast one too, so the repair after global routing would
# chase a hold miss of the bf outputs that one corner alone does not
# show (+0.04 ns at ff). Their hold is left out until this stage ends.
set_false_path -hold -to [get_ports {bf_data[*] bf_valid}]

# ======================================================================
#  Scan enable
# ======================================================================
# The SDC holds scan_en at 0, and repair_design skips a constant net, which
# left 725 scan enable pins over the slew limit at ss in the routed block.
# It stays free through this stage, so that the repairs buffer its tree
# and the hold repair sees the shift paths as well.
unset_case_analysis [get_ports scan_en]
