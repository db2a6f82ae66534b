# ----------------------------------------------------------------------
#  place_repair.tcl    setup repair after placement buffering
# ----------------------------------------------------------------------

# Both corners are loaded, so repair_timing sees setup at ss. Hold waits
# for the clock tree.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max
report_tns

# Cells added since the power grid need their supply pins joined.
global_connect
