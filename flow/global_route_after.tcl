# ----------------------------------------------------------------------
#  global_route_after.tcl    antenna repair on the global routes
# ----------------------------------------------------------------------

unset_path_exceptions -hold -to [get_ports {bf_data[*] bf_valid}]

repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
global_connect
