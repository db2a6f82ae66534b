# ----------------------------------------------------------------------
#  global_route_after.tcl    antenna repair on the global routes
# ----------------------------------------------------------------------

unset_path_exceptions -hold -to [get_ports {bf_data[*] bf_valid}]

repair_antennas -iterations 5 -ratio_margin 30

# The diodes load their nets, and a weak driver can then break the slew
# limit at ss. A repair here stopped with EST-0104 (inconsistent parasitics
# state) straight after repair_antennas, so those nets are left to the ECO
# stage, which repairs against sign-off's extraction.
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
global_connect
