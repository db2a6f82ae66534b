# ----------------------------------------------------------------------
#  views_model.tcl    Liberty timing model at one corner
# ----------------------------------------------------------------------

foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# The port budgets take the registers' mean arrival once the tree is
# built, so the flag is set before the SDC is read.
set clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

report_tns
report_wns
report_worst_slack -min

set corner $::env(VIEWS_CORNER)
write_timing_model -library_name teak_ct_$corner -cell_name teak_ct $::env(VIEWS_MODEL)
