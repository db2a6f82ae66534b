# ----------------------------------------------------------------------
#  global_route_after.tcl    antenna repair on the global routes
# ----------------------------------------------------------------------

unset_path_exceptions -hold -to [get_ports {bf_data[*] bf_valid}]

repair_antennas -iterations 5 -ratio_margin 30

# The diodes load their nets, and a weak driver then breaks the slew limit
# at ss. Repair once more with the diodes in place, and route the changes.
estimate_parasitics -global_routing
repair_design -slew_margin 30 -cap_margin 20
global_route -start_incremental
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_route -end_incremental
repair_antennas -iterations 3 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
global_connect
