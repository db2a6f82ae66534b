# ----------------------------------------------------------------------
#  eco_extract.tcl    parasitics of the routed database for the ECO
# ----------------------------------------------------------------------

# Extraction leaves the router's wires in a form that the detailed router
# cannot read again (DRT-1010), so it runs in a session of its own.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_base.odb 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route_base.spef
